# ----------------------------------------------------------------------------
# cts.tcl : clock trees, macro clocks and repair at both corners
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
set_thread_count $thread_count

load_corner_liberty
read_db $results_dir/3_detail.odb
load_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Reset pins' first loads beside their pins
# ----------------------------------------------------------------------------

# Each reset pin has one period to reach the first stages of its two
# synchronizers and the test bypass, counted from the mean register arrival,
# so about a tenth of the period is left for wire. Those cells, with the
# buffers and inverters in front of them, move next to the pin before the
# tree is built.
set core_box [$block getCoreArea]
foreach port $reset_ports {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set x [expr {min(max($pin_x, [$core_box xMin] + $reset_inset * $dbu), [$core_box xMax] - $reset_inset * $dbu)}]
  set y [expr {min(max($pin_y, [$core_box yMin] + $reset_inset * $dbu), [$core_box yMax] - $reset_inset * $dbu)}]
  set pending [list [$bterm getNet]]
  set moved {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $buffer_pattern $master] || [regexp $inverter_pattern $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      lappend moved [$inst getName]
    }
  }
  puts "cts: [llength $moved] first loads of $port moved beside its pin"
}
detailed_placement -max_displacement $cts_displacement

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------

buffer_input_ports

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would balance the SRAMs on a macro tree of their own,
# clocked well before the registers. Their clock pins are taken off and hung
# beside the nearest register leaf of the same clock once the tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    lappend macro_clocks [list $term [[$term getNet] getName]]
    $term disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree is estimated with M5's resistance, since the platform's default
# for clock wires is some 2.7 times that and makes the tree too deep.
set_wire_rc -clock -layer $cts_wire_layer

# Clock-pin slew is held well under the typical corner's limit at the slow
# corner, and the leaves keep a quarter of their load in hand, so that later
# flip-flops can join them.
set_max_transition -clock_path $cts_max_slew [all_clocks]
clock_tree_synthesis \
  -root_buf                   $cts_root_buffer \
  -buf_list                   $cts_buffers \
  -sink_buffer_max_cap_derate $cts_cap_derate

# ----------------------------------------------------------------------------
# Macro clock pins on the register leaves
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Nets of the tree below a root net that reach register clock pins directly,
# through buffers and inverters only, so no leaf behind a clock gate is taken
proc register_leaves {root} {
  global buffer_pattern inverter_pattern register_pattern
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set master [[[$term getInst] getMaster] getName]
      if {[regexp $buffer_pattern $master] || [regexp $inverter_pattern $master]} {
        set out [[$term getInst] findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[regexp $register_pattern $master]} {
        set is_leaf 1
      }
    }
    if {$is_leaf && [net_driver $net] ne ""} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves_of [dict create]
foreach entry $macro_clocks {
  lassign $entry term root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [register_leaves [$block findNet $root_name]]
  }
  lassign [$term getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach net [dict get $leaves_of $root_name] {
    lassign [[net_driver $net] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $root_name for [[$term getInst] getName]"
  }

  # A leaf buffer of its own, fed from the net above the nearest register
  # leaf, so the macro arrives with the registers and loads no leaf.
  set parent [[[net_driver $best] getInst] findITerm A]
  $term connect [$parent getNet]
  set macro_pin [get_pins "[get_full_name [get_cells [[$term getInst] getName]]]/[[$term getMTerm] getName]"]
  insert_buffer -load_pins $macro_pin -buffer_cell $macro_clock_buffer \
    -buffer_name macro_clock -net_name macro_clock_net \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  puts [format "cts: %-44s %-5s below %-28s %6.1f um" [[$term getInst] getName] \
    [[$term getMTerm] getName] [[$parent getNet] getName] [expr {double($best_distance) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port delays refer to the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Link tree delayed to the core tree
# ----------------------------------------------------------------------------

# In scan shift both clock ports carry the one test clock, and the reset pins
# reach registers of both trees. The small link tree is delayed at its root
# until its mean arrival matches the core tree's at the slow corner, so those
# paths see no skew between the trees.
set link_root [get_nets [[[$block findBTerm clk_link] getNet] getName]]
lassign [[$block findBTerm clk_link] getFirstPinLocation] found link_x link_y
set link_location [list [expr {double($link_x) / $dbu}] [expr {double($link_y) / $dbu - 2.0}]]
set link_delays 0
while {$link_delays < $link_delay_limit} {
  set behind [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_link slow]}]
  if {$behind < $link_delay_step / 2} break
  insert_buffer -net $link_root -buffer_cell $link_delay_buffer \
    -buffer_name link_delay -net_name link_delay_net -location $link_location
  estimate_parasitics -placement
  incr link_delays
}
puts [format "cts: %d buffers at the link root, core tree %.1f ps, link tree %.1f ps" $link_delays \
  [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_link slow]]

file mkdir $reports_dir
report_clock_skew                 >  $reports_dir/4_cts_skew_built.rpt
report_clock_latency              >> $reports_dir/4_cts_skew_built.rpt
report_worst_slack -max           >> $reports_dir/4_cts_skew_built.rpt
report_worst_slack -min           >> $reports_dir/4_cts_skew_built.rpt

# ----------------------------------------------------------------------------
# Stronger drivers on clock nets with slow edges
# ----------------------------------------------------------------------------

if {[llength $clock_buffer_ladder]} {
  size_clock_buffers
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

detailed_placement -max_displacement $cts_displacement
estimate_parasitics -placement
repair_design_free_ports
repair_setup $cts_setup_margin

# The delay cells are barred by the platform's size pattern but hold a path
# at about half the cells that plain buffers take.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement -max_displacement $cts_displacement
check_placement -verbose

write_db $results_dir/4_cts.odb

# Reports read the constraints as written
load_constraints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set timing_report $reports_dir/4_cts_timing.rpt
report_design_area
report_cell_usage                                    >  $reports_dir/4_cts_cells.rpt
report_clock_skew                                    >  $timing_report
report_clock_skew -hold                              >> $timing_report
report_clock_latency                                 >> $timing_report
foreach corner $corner_names {
  foreach side {max min} {
    set scene [sta::find_scene $corner]
    puts [format "cts %s %s: worst %.1f tns %.1f" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    report_checks -path_delay $side -scenes $corner -group_path_count $report_path_count \
      -endpoint_path_count 1 -format end                >> $timing_report
  }
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $timing_report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
