# ----------------------------------------------------------------------------
# cts.tcl : clock gates, clock trees and repair at both corners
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
# Clock gates split by register cluster
# ----------------------------------------------------------------------------

# Some gates enable registers spread along the strip, such as a capture
# unit's queue entries over 200 um. The tree below such a gate would cross
# that span in hops of 80 um and more, whose edges are too slow for the
# clock-path limit. The registers are cut along the longer side of their box
# into clusters no longer than the cluster span, and each cluster gets a copy
# of the gate at its middle. The copies share the clock, enable and test
# enable, so the function stays.
proc gate_clusters {terms axis span} {
  set sorted {}
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    lappend sorted [list [expr {$axis eq "x" ? $x : $y}] $term]
  }
  set clusters {}
  set cluster {}
  set start ""
  foreach entry [lsort -integer -index 0 $sorted] {
    lassign $entry position term
    if {$start ne "" && $position - $start > $span} {
      lappend clusters $cluster
      set cluster {}
      set start ""
    }
    if {$start eq ""} {
      set start $position
    }
    lappend cluster $term
  }
  lappend clusters $cluster
  return $clusters
}

proc terms_centre {terms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $terms])}] [expr {int($sum_y / [llength $terms])}]]
}

set split_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
  if {![regexp $clock_gate_pattern [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm $gate_output_pin] getNet]
  if {$gated eq "NULL"} continue
  set sinks {}
  set xs {}
  set ys {}
  foreach term [$gated getITerms] {
    if {[$term isOutputSignal]} continue
    lappend sinks $term
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $sinks] < 2} continue
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $gate_split_span * $dbu} continue

  set axis [expr {$width > $height ? "x" : "y"}]
  set clusters [gate_clusters $sinks $axis [expr {int($gate_cluster_span * $dbu)}]]
  lassign [$gate getLocation] gate_x gate_y
  set nearest 0
  set nearest_distance 1e30
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [terms_centre [lindex $clusters $index]] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }

  # The gate itself keeps its nearest cluster and moves to its middle.
  set copy 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    lassign [terms_centre $cluster] x y
    if {$index == $nearest} {
      $gate setLocation $x $y
      continue
    }
    incr copy
    set name "[$gate getName]_part$copy"
    set twin [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin $gate_input_pins {
      [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_part$copy"]
    $net setSigType [$gated getSigType]
    [$twin findITerm $gate_output_pin] connect $net
    foreach term $cluster {
      $term disconnect
      $term connect $net
    }
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    incr gate_copies
  }
  incr split_gates
}
puts "cts: $split_gates clock gates over $gate_split_span um split, $gate_copies copies added"
detailed_placement -max_displacement $cts_displacement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree is estimated with M5's resistance, since the platform's default
# for clock wires is some 2.7 times that and makes the tree too deep.
set_wire_rc -clock -layer $cts_wire_layer

# The SRAM clock pins stay on their nets, so the tree takes them as sinks
# on branches that it sizes for their load.
#
# Clock-pin slew is held well under the typical corner's limit at the slow
# corner, and the leaves keep a quarter of their load in hand, so that later
# flip-flops can join them.
set_max_transition -clock_path $cts_max_slew [all_clocks]
set tree_bounds {}
if {$cts_max_skew ne ""} {
  lappend tree_bounds -max_skew $cts_max_skew
}
clock_tree_synthesis \
  -root_buf                   $cts_root_buffer \
  -buf_list                   $cts_buffers \
  -sink_buffer_max_cap_derate $cts_cap_derate \
  {*}$tree_bounds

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
