# ----------------------------------------------------------------------------
# eco.tcl : read-return pins north and 515 ps memory-port budget
# ----------------------------------------------------------------------------

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $eco_dir/settings.tcl
set_thread_count $thread_count

load_corner_liberty
read_db $eco_base_db
set ::clock_tree_built 1
load_constraints
unset_dont_use [get_lib_cells $hold_delay_cells]
set_wire_rc -clock -layer $cts_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Base state
# ----------------------------------------------------------------------------

# Every placed cell of the base with its master and place, to count the
# change. Fill, taps and macros are left out.
set physical_only [list $tap_cell {*}$fill_cells]
set base_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch -exact $physical_only [$master getName]] >= 0} continue
  lassign [$inst getLocation] x y
  dict set base_cells [$inst getName] [list [$master getName] $x $y]
}
puts "eco: [dict size $base_cells] placed cells in the base"

# The clock tree is frozen: its nets and every cell that drives one stay.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
set clock_cells {}
foreach net $clock_nets {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend clock_cells [$term getInst]
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp $clock_gate_pattern [[$inst getMaster] getName]] && [lsearch -exact $clock_cells $inst] < 0} {
    lappend clock_cells $inst
  }
}
foreach net $clock_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
puts "eco: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells held"

remove_fillers

# Every edit from here on is routed again at the end of the session
global_route -start_incremental

# ----------------------------------------------------------------------------
# Read-return pins
# ----------------------------------------------------------------------------

proc net_load_y {net} {
  set total 0.0
  set count 0
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {$found} {
      set total [expr {$total + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$total / $count}]
}

set die    [$block getDieArea]
set die_x1 [$die xMax]
set die_y0 [$die yMin]
set die_y1 [$die yMax]

# Pins that stay on the east edge. The wires of those in the northern half
# would cross the new pins at the edge, so their nets are routed again.
set low        [expr {($die_y0 + $die_y1) / 2 + int($eco_half_margin * $dbu)}]
set high       [expr {$die_y1 - int($eco_half_margin * $dbu)}]
set moved_pins {}
set kept_y     {}
set kept_north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [$bterm getFirstPinLocation] found x y
  if {[string match $eco_moved_ports [$bterm getName]]} {
    lappend moved_pins $bterm
  } elseif {$x > $die_x1 - $dbu} {
    lappend kept_y $y
    if {$y >= $low} {
      lappend kept_north $bterm
    }
  }
}
set kept_y [lsort -integer $kept_y]

# Free tracks of the northern half, clear of every kept pin by the pin gap
set layer  [[$block getTech] findLayer $pin_layer_h]
set grid   [$block findTrackGrid $layer]
set gap    [expr {int($eco_pin_gap * $dbu)}]
set tracks {}
foreach y [$grid getGridY] {
  if {$y < $low || $y > $high} continue
  set clear 1
  foreach kept $kept_y {
    if {abs($kept - $y) < $gap} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend tracks $y
  }
}
puts "eco: [llength $tracks] free tracks for [llength $moved_pins] pins"
if {[llength $tracks] < [llength $moved_pins]} {
  error "eco: too few free tracks in the northern half"
}

# The pins are spread evenly over the half, each on the free track nearest
# its share, in the order of their loads' height, so that no two nets cross
# on their way to the read-return registers.
set ordered {}
foreach bterm $moved_pins {
  lappend ordered [list $bterm [net_load_y [$bterm getNet]]]
}
set ordered [lsort -real -index 1 $ordered]
set count   [llength $ordered]
set taken   [dict create]
set last_y  -1
set index   0
foreach entry $ordered {
  set bterm [lindex $entry 0]
  set target [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
  set best ""
  foreach y $tracks {
    if {[dict exists $taken $y] || $y - $last_y < $gap} continue
    if {$best eq "" || abs($y - $target) < abs($best - $target)} {
      set best $y
    }
    if {$y > $target} break
  }
  if {$best eq ""} {
    error "eco: no free track for [$bterm getName]"
  }
  dict set taken $best 1
  set last_y $best
  place_pin -pin_name [$bterm getName] -layer $pin_layer_h \
    -location [list [expr {double($die_x1) / $dbu}] [expr {double($best) / $dbu}]] \
    -force_to_die_boundary
  incr index
}
puts [format "eco: %d pins from %.2f to %.2f um" $count [expr {double($low) / $dbu}] [expr {double($last_y) / $dbu}]]

# ----------------------------------------------------------------------------
# Port buffers to their pins
# ----------------------------------------------------------------------------

proc single_load {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  return [[lindex $loads 0] getInst]
}

# The first buffer behind each moved input follows its pin. The base's repair
# made some of them hold delay cells, which become port buffers again. Every
# other cell of the base keeps its place.
set moved_nets  {}
set moved_cells {}
set port_master [[ord::get_db] findMaster $port_buffer_cell]
foreach bterm $moved_pins {
  set net [$bterm getNet]
  lappend moved_nets $net
  if {[$bterm getIoType] ne "INPUT"} continue
  set inst [single_load $net]
  if {$inst eq "" || ![regexp $buffer_pattern [[$inst getMaster] getName]]} continue
  if {[string match $eco_hold_cells [[$inst getMaster] getName]]} {
    $inst swapMaster $port_master
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  $inst setLocation [expr {$pin_x - int($eco_buffer_inset * $dbu)}] $pin_y
  $inst setPlacementStatus PLACED
  lappend moved_cells $inst
}
foreach bterm $kept_north {
  lappend moved_nets [$bterm getNet]
}

# The base put hold delay cells behind the port buffers, where the pins stood
# beside the registers. The new pins' wires give that delay, so the cells go
# and hold repair adds back what is still missing.
set hold_cells {}
foreach inst $moved_cells {
  set load [single_load [[$inst findITerm Y] getNet]]
  while {$load ne "" && [string match $eco_hold_cells [[$load getMaster] getName]]} {
    lappend hold_cells [$load getName]
    set load [single_load [[$load findITerm Y] getNet]]
  }
}
if {[llength $hold_cells]} {
  remove_buffers {*}$hold_cells
}
foreach inst $moved_cells {
  lappend moved_nets [[$inst findITerm Y] getNet]
}
puts "eco: [llength $hold_cells] hold cells behind the port buffers removed"
puts "eco: [llength $moved_cells] port buffers moved, [llength $kept_north] nets of kept pins routed again"

# ----------------------------------------------------------------------------
# Repair at the new budget
# ----------------------------------------------------------------------------

# The base's cells are locked, so legalization moves only new cells and the
# moved port buffers.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

foreach net $moved_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_placement -max_displacement $eco_displacement
estimate_parasitics -placement

set_opt_config -keep_logic 1
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_remap -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
buffer_input_ports
detailed_placement -max_displacement $eco_displacement
check_placement -verbose
global_route -end_incremental

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

detailed_route \
  -output_drc $reports_dir/eco_drc.rpt \
  -or_seed    $route_seed \
  -verbose    1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The placement estimate reads the new long wires some 10 ps short, so one
# round on extracted wires mends what is left. Sign-off read 15 ps more slew
# than this extraction on one such wire, so slew keeps a margin here. Only the nets that it touches
# are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $results_dir/eco_routed.spef
write_spef $spef_file
foreach corner $corner_names {
  read_spef -corner $corner $spef_file
}

foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_routed_margin -skip_last_gasp -skip_remap -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
buffer_input_ports
detailed_placement -max_displacement $eco_displacement
check_placement -verbose
global_route -end_incremental
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

detailed_route \
  -output_drc $reports_dir/eco_drc.rpt \
  -or_seed    $route_seed \
  -verbose    1
file delete $spef_file

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
drt::check_drc -output_file $reports_dir/eco_final_drc.rpt

write_db  $results_dir/6_final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $physical_only $results_dir/final.v

# ----------------------------------------------------------------------------
# Change against the base
# ----------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set seen [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $physical_only $master] >= 0} continue
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] base_master base_x base_y
  lassign [$inst getLocation] x y
  if {$master ne $base_master} {
    incr resized
  }
  if {$x != $base_x || $y != $base_y} {
    incr moved
  }
}
set removed [expr {[dict size $base_cells] - ([dict size $seen] - $added)}]
set changed [expr {$added + $resized + $moved}]
set report [open $reports_dir/eco_change.rpt w]
puts $report [format "base cells      %d" [dict size $base_cells]]
puts $report [format "added           %d" $added]
puts $report [format "resized         %d" $resized]
puts $report [format "moved           %d" $moved]
puts $report [format "removed         %d" $removed]
puts $report [format "changed share   %.2f %%" [expr {100.0 * $changed / [dict size $base_cells]}]]
close $report
puts [format "eco: added %d, resized %d, moved %d, removed %d, %.2f%% of %d cells" \
  $added $resized $moved $removed [expr {100.0 * $changed / [dict size $base_cells]}] [dict size $base_cells]]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $results_dir/eco.spef
write_spef $spef_file
foreach corner $corner_names {
  read_spef -corner $corner $spef_file
}

set timing_report $reports_dir/eco_timing.rpt
report_clock_skew > $timing_report
foreach corner $corner_names {
  foreach side {max min} {
    set scene [sta::find_scene $corner]
    puts [format "eco %s %s: worst %.1f tns %.1f" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    report_checks -path_delay $side -scenes $corner -group_path_count $report_path_count \
      -endpoint_path_count 1 -format end >> $timing_report
  }
}
set memory_paths [find_timing_paths -from [get_ports m_axi_*] -to [all_registers] -path_delay max]
set memory_outputs [find_timing_paths -from [all_registers] -to [get_ports m_axi_*] -path_delay max]
puts [format "eco: worst memory-port setup slack %.1f ps in, %.1f ps out" \
  [sta::time_sta_ui [[lindex $memory_paths 0] slack]] [sta::time_sta_ui [[lindex $memory_outputs 0] slack]]]
report_checks -from [get_ports m_axi_*] -path_delay max -fields {slew capacitance fanout} >> $timing_report
report_checks -to [get_ports m_axi_*] -path_delay max -fields {slew capacitance fanout} >> $timing_report
file delete $spef_file
