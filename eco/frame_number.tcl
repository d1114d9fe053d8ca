# ----------------------------------------------------------------------------
# frame_number.tcl : frame number given back after a link reset
# ----------------------------------------------------------------------------

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $eco_dir/frame_settings.tcl
set_thread_count $thread_count

load_corner_liberty
read_db $fix_base_db
set ::clock_tree_built 1
load_constraints
unset_dont_use [get_lib_cells $hold_delay_cells]
set_wire_rc -clock -layer $cts_wire_layer

set db    [ord::get_db]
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
puts "frame eco: [dict size $base_cells] placed cells in the base"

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
puts "frame eco: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells held"

# Registers by their RTL name, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  dict set registers $name $inst
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "frame eco: no register $name"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "frame eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

proc read_extracted {name} {
  global platform_dir results_dir corner_names
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $results_dir/$name.spef
  write_spef $spef_file
  foreach corner $corner_names {
    read_spef -corner $corner $spef_file
  }
  file delete $spef_file
}

# Worst slack of the whole block and of the re-pacer's channel registers, at
# the slow corner for setup and the fast corner for hold
proc report_frame_timing {stage} {
  global reports_dir
  set endpoints {}
  foreach pattern {*frame_number* *sent_number* *frame_state* *fs_unsent* *item_fs_written*} {
    foreach inst [get_cells -quiet "u_repacer.$pattern"] {
      set endpoints [concat $endpoints [get_pins -quiet "[get_full_name $inst]/D"]]
    }
  }
  set file $reports_dir/frame_timing_$stage.rpt
  set lines {}
  foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set paths [find_timing_paths -path_delay $side -scenes $corner -to $endpoints]
    set channel [sta::time_sta_ui [[lindex $paths 0] slack]]
    lappend lines [format "frame eco %s %s %s: worst %.1f, channel registers %.1f" $stage $corner $side $worst $channel]
  }
  set report [open $file w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  foreach {corner side} {slow max fast min} {
    report_checks -path_delay $side -scenes $corner -to $endpoints -group_path_count 5 \
      -fields {slew capacitance fanout} >> $file
  }
}

read_extracted frame_start
report_frame_timing before

remove_fillers

# Every edit from here on is routed again at the end of the session
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

set added_cells  {}
set touched_nets {}
set late_nets    {}

proc touch {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

proc cell_master {type vt} {
  return ${type}_ASAP7_75t_$vt
}

# A new cell at the given place, its output on a net of its own name
proc add_cell {master name place inputs {output Y}} {
  global db block added_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "frame eco: cell $name of $master not created"
  }
  lassign $place x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set out [odb::dbNet_create $block ${name}_$output]
  [$inst findITerm $output] connect $out
  touch $out
  lappend added_cells $inst
  return $out
}

proc gate {type vt name place inputs} {
  return [add_cell [cell_master $type $vt] $name $place $inputs]
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ----------------------------------------------------------------------------
# Signal copies
# ----------------------------------------------------------------------------

# A register's value is the complement of its QN net. Its fan-out tree of
# buffers and inverters already holds copies of both polarities, so a new
# load takes the copy whose driver is nearest, and only a missing polarity
# gets an inverter of its own.
proc copies {net} {
  global buffer_pattern inverter_pattern
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  set seen [dict create [$net getId] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current invert
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set flip [regexp $inverter_pattern $master]
      if {!$flip && ![regexp $buffer_pattern $master]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [dict exists $seen [$out getId]] || [$out getSigType] eq "CLOCK"} continue
      dict set seen [$out getId] 1
      set entry [list $out [expr {$invert ^ $flip}]]
      lappend found $entry
      lappend queue $entry
    }
  }
  return $found
}

set inverter_count 0

proc signal {net invert place} {
  global fix_logic_vt inverter_count
  set best ""
  set best_distance 0
  foreach entry [copies $net] {
    lassign $entry copy polarity
    if {$polarity != $invert} continue
    set driver [driver_of $copy]
    if {$driver eq ""} continue
    set gap [distance [place_of $driver] $place]
    if {$best eq "" || $gap < $best_distance} {
      set best $copy
      set best_distance $gap
    }
  }
  if {$best ne ""} {
    touch $best
    return $best
  }
  incr inverter_count
  return [gate INVx1 $fix_logic_vt frame_fix_inverter_$inverter_count $place [list A $net]]
}

# The value of a register, or its complement, near a place
proc value {name place} {
  return [signal [pin_net [register $name] QN] 1 $place]
}

proc complement {name place} {
  return [signal [pin_net [register $name] QN] 0 $place]
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# Four flags, set while a channel's FS is offered but not yet in the link
# FIFO, and four reports of an FS beat in the sender's write register. Each
# is named as in the synthesized netlist of the patched RTL.
set sender_place [centre [list [register u_repacer.u_sender.state\[0\]] [register u_repacer.u_sender.cur_kind\[0\]] \
  [register u_repacer.u_sender.channel\[0\]]]]
set new_flops {}
for {set c 0} {$c < $fix_channels} {incr c} {
  set channel u_repacer.g_channel\[$c\].u_channel
  set members {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend members [register $channel.frame_number\[$bit\]] [register $channel.sent_number\[$bit\]]
  }
  set channel_place($c) [centre $members]

  foreach {name place} [list \
      "u_repacer.g_channel\\\[$c\\\].u_channel.fs_unsent\$_DFFE_PP_" $channel_place($c) \
      "u_repacer.u_sender.item_fs_written\\\[$c\\\]\$_SDFF_PP0_" $channel_place($c)] {
    set inst [odb::dbInst_create $block [$db findMaster $fix_flop_master] $name]
    if {$inst eq "NULL"} {
      error "frame eco: register $name not created"
    }
    lassign $place x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set qn [odb::dbNet_create $block frame_fix_[llength $new_flops]_qn]
    [$inst findITerm QN] connect $qn
    touch $qn
    lappend added_cells $inst
    lappend new_flops $inst
  }
  set unsent($c)  [lindex $new_flops end-1]
  set written($c) [lindex $new_flops end]
}

# ----------------------------------------------------------------------------
# Sender: FS beat in the write register
# ----------------------------------------------------------------------------

# The sender leaves TX_SHORT (1) for TX_IDLE exactly when the beat is loaded,
# so the state's next value with bit 0 low marks the load. Reset, link reset
# and a kind other than FS (0) clear the report. The next value arrives late
# in the cycle, so it meets the decoded channel in the last gate.
set sender u_repacer.u_sender
set p $sender_place
set state_next0 [pin_net [register $sender.state\[0\]] D]
touch $state_next0
lappend late_nets $state_next0
set short_state [gate AND4x1 $fix_logic_vt frame_fix_sender_state $p [list \
  A [complement $sender.state\[1\] $p] B [complement $sender.state\[2\] $p] \
  C [complement $sender.state\[3\] $p] D [complement u_repacer.rst_q $p]]]
set kind_fs [gate AND3x1 $fix_logic_vt frame_fix_sender_kind $p [list \
  A [complement u_repacer.xrst_q $p] B [complement $sender.cur_kind\[0\] $p] \
  C [complement $sender.cur_kind\[1\] $p]]]
set fs_short [gate AND3x1 $fix_logic_vt frame_fix_sender_fs $p [list \
  A $short_state B $kind_fs C [value $sender.state\[0\] $p]]]
for {set c 0} {$c < $fix_channels} {incr c} {
  set bit0 [expr {($c & 1) ? [value $sender.channel\[0\] $p] : [complement $sender.channel\[0\] $p]}]
  set bit1 [expr {($c & 2) ? [value $sender.channel\[1\] $p] : [complement $sender.channel\[1\] $p]}]
  set other [gate NAND3x1 $fix_logic_vt frame_fix_sender_other_$c $p [list \
    A $fs_short B $bit0 C $bit1]]
  set report_next [gate NOR2x1 $fix_logic_vt frame_fix_sender_report_$c $p [list \
    A $state_next0 B $other]]
  [$written($c) findITerm D] connect $report_next
}

# ----------------------------------------------------------------------------
# Channels: flag, select and frame numbers
# ----------------------------------------------------------------------------

# The flag is set where the channel moves from FRAME_LOADED (2) to
# FRAME_ACTIVE (3), which is the FS offer, and the late next state enters the
# last gates. The FS report, a link reset in FRAME_ACTIVE or FRAME_ENDING
# (3, 4), CLEAR and reset clear it. The select loads the sent number back
# where a link reset meets the flag in those two states, and reset and CLEAR,
# which load 1, keep priority.
for {set c 0} {$c < $fix_channels} {incr c} {
  set channel u_repacer.g_channel\[$c\].u_channel
  set p $channel_place($c)
  set state0 [complement $channel.frame_state\[0\] $p]
  set state1 [complement $channel.frame_state\[1\] $p]
  set state2 [complement $channel.frame_state\[2\] $p]
  set next0 [pin_net [register $channel.frame_state\[0\]] D]
  set next1 [pin_net [register $channel.frame_state\[1\]] D]
  set next2 [pin_net [register $channel.frame_state\[2\]] D]
  foreach net [list $next0 $next1 $next2] {
    touch $net
    lappend late_nets $net
  }
  set no_reset  [complement u_repacer.rst_q $p]
  set no_clear  [complement u_config.cmd_clear\[$c\] $p]
  set link_rst  [value u_repacer.xrst_q $p]
  set no_link   [complement u_repacer.xrst_q $p]
  set flag_low  [pin_net $unsent($c) QN]
  set report    [signal [pin_net $written($c) QN] 1 $p]

  set name frame_fix_c$c
  set loaded    [gate AND3x1 $fix_logic_vt ${name}_loaded $p [list \
    A $state2 B $state0 C [value $channel.frame_state\[1\] $p]]]
  set offer_low [gate NAND3x1 $fix_logic_vt ${name}_offer_low $p [list A $loaded B $next0 C $next1]]
  set offer     [gate NOR2x1 $fix_logic_vt ${name}_offer $p [list A $offer_low B $next2]]
  set equal     [gate XNOR2x1 $fix_logic_vt ${name}_state_equal $p [list A $state1 B $state0]]
  set differ    [gate XOR2x1 $fix_logic_vt ${name}_state_differ $p [list A $state0 B $state2]]
  set sending   [gate AND2x2 $fix_logic_vt ${name}_sending $p [list A $equal B $differ]]
  set clearing  [gate AO22x1 $fix_logic_vt ${name}_clearing $p [list \
    A1 $link_rst A2 $sending B1 $no_link B2 $report]]
  set keep      [gate NOR2x1 $fix_logic_vt ${name}_keep $p [list A $flag_low B $clearing]]
  set flag_next [gate OA211x2 $fix_logic_vt ${name}_flag $p [list \
    A1 $offer A2 $keep B $no_reset C $no_clear]]
  [$unsent($c) findITerm D] connect $flag_next

  set armed     [gate NOR2x1 $fix_logic_vt ${name}_armed $p [list A $no_link B $flag_low]]
  set select    [gate AND4x2 $fix_select_vt ${name}_select $p [list \
    A $sending B $no_reset C $no_clear D $armed]]
  set select_n  [gate INVx2 $fix_select_vt ${name}_select_n $p [list A $select]]

  for {set bit 0} {$bit < 16} {incr bit} {
    set number [register $channel.frame_number\[$bit\]]
    set bit_place [place_of $number]
    set old [pin_net $number D]
    [$number findITerm D] disconnect
    touch $old
    set sent [value $channel.sent_number\[$bit\] $bit_place]
    set next [gate AO22x1 $fix_logic_vt ${name}_number_$bit $bit_place [list \
      A1 $select A2 $sent B1 $select_n B2 $old]]
    [$number findITerm D] connect $next
  }
}
puts "frame eco: [llength $added_cells] cells added, [llength $new_flops] registers and $inverter_count inverters among them"

# ----------------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------------

# Each new cell moves to the centre of the other pins on its nets, a few
# times over, so that the new cells settle among their loads. A register
# follows its D input alone, since its output has the whole cycle. Nets of
# wide fan-out such as the reset copies do not pull, since their centre lies
# far from any one channel. The next-state nets that the decode taps arrive
# late, so they pull harder and keep their new wires short.
proc pull_place {inst} {
  global fix_pull_fanout fix_late_weight late_nets
  set sum_x 0
  set sum_y 0
  set count 0
  set register [regexp {^SDF} [[$inst getMaster] getName]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {$register && [[$term getMTerm] getName] ne "D"} continue
    if {[llength [$net getITerms]] > $fix_pull_fanout} continue
    set weight [expr {[lsearch -exact $late_nets $net] >= 0 ? $fix_late_weight : 1}]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [[$other getInst] getLocation] x y
      incr sum_x [expr {$weight * $x}]
      incr sum_y [expr {$weight * $y}]
      incr count $weight
    }
  }
  if {$count == 0} {
    return [place_of $inst]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < $fix_place_passes} {incr pass} {
  foreach inst $added_cells {
    lassign [pull_place $inst] x y
    $inst setLocation $x $y
  }
}

# ----------------------------------------------------------------------------
# Clock leaves and scan chains
# ----------------------------------------------------------------------------

# Clock port of a register through buffers and inverters, or "" behind a
# clock gate
proc clock_root {inst} {
  global buffer_pattern inverter_pattern
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp $buffer_pattern $master] && ![regexp $inverter_pattern $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Registers of the ungated core tree, whose leaves and scan inputs the new
# registers join
set chain_links {}
foreach inst [dict values $registers] {
  if {[clock_root $inst] eq "clk_core"} {
    lappend chain_links $inst
  }
}

set hold_watch {}
for {set c 0} {$c < $fix_channels} {incr c} {
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend hold_watch [register u_repacer.g_channel\[$c\].u_channel.frame_number\[$bit\]]
  }
}
set used_links [dict create]
set flop_report {}
foreach inst $new_flops {
  set here [place_of $inst]

  # Leaf of the nearest register of the ungated core tree
  set best ""
  foreach other $chain_links {
    set gap [distance [place_of $other] $here]
    if {$best eq "" || $gap < $best_gap} {
      set best [[$other findITerm CLK] getNet]
      set best_gap $gap
    }
  }
  # The leaf is held against repair, so the hold is lifted for the connection
  # alone.
  unset_dont_touch [get_nets [$best getName]]
  [$inst findITerm CLK] connect $best
  set_dont_touch [get_nets [$best getName]]
  touch $best

  # The chain link whose detour through the new register is shortest: the
  # register takes the link's scan input and feeds the successor.
  set best_next ""
  foreach next $chain_links {
    if {[dict exists $used_links [$next getId]]} continue
    set si [[$next findITerm SI] getNet]
    if {$si eq "NULL"} continue
    set from [driver_of $si]
    set from_place [expr {$from eq "" ? [place_of $next] : [place_of $from]}]
    set detour [expr {[distance $from_place $here] + [distance $here [place_of $next]] \
      - [distance $from_place [place_of $next]]}]
    if {$best_next eq "" || $detour < $best_detour} {
      set best_next $next
      set best_detour $detour
    }
  }
  dict set used_links [$best_next getId] 1
  lappend hold_watch $best_next
  set si [[$best_next findITerm SI] getNet]
  set se [[$best_next findITerm SE] getNet]
  set from [driver_of $si]
  [$inst findITerm SI] connect $si
  [$inst findITerm SE] connect $se
  [$best_next findITerm SI] disconnect
  [$best_next findITerm SI] connect [pin_net $inst QN]
  touch $si
  touch $se
  lappend flop_report [format "%s clock %s scan after %s before %s" [$inst getName] [$best getName] \
    [expr {$from eq "" ? [$si getName] : [$from getName]}] [$best_next getName]]
}
foreach line $flop_report {
  puts "frame eco: $line"
}

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------

# The base's cells are locked, so legalization moves only the new cells into
# free sites beside their targets.
proc lock_base {} {
  global block added_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_base {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc reroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set locked [lock_base]
detailed_placement -max_displacement $fix_displacement
check_placement -verbose
reroute $touched_nets
puts "frame eco: [llength $touched_nets] nets routed again"
global_route -end_incremental
unlock_base $locked

detailed_route \
  -output_drc $reports_dir/frame_drc.rpt \
  -or_seed    $route_seed \
  -verbose    1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Only what misses the margin now is repaired. The base meets both corners by
# more than the margin, so that is the new logic and the paths that it loads.
read_extracted frame_routed
report_frame_timing routed

set before_repair [llength [$block getInsts]]
set locked [lock_base]
global_route -start_incremental
set_opt_config -keep_logic 1
repair_design
repair_timing -setup -setup_margin $fix_setup_margin -skip_last_gasp -skip_remap -skip_cell_moves

# Hold repair also pads narrow endpoints anywhere in the block, which the
# base does not need, so it runs only where a changed register misses the
# margin.
set hold_pins {}
foreach inst [concat $new_flops $hold_watch] {
  set hold_pins [concat $hold_pins [get_pins "[get_full_name [get_cells [$inst getName]]]/D"] \
    [get_pins "[get_full_name [get_cells [$inst getName]]]/SI"]]
}
set hold_paths [find_timing_paths -path_delay min -scenes fast -to $hold_pins]
set hold_worst [sta::time_sta_ui [[lindex $hold_paths 0] slack]]
puts [format "frame eco: worst hold of the changed registers %.1f ps" $hold_worst]
if {$hold_worst < $fix_hold_margin} {
  repair_timing -hold -hold_margin $fix_hold_margin -skip_last_gasp
}
detailed_placement -max_displacement $fix_displacement
check_placement -verbose
global_route -end_incremental
unlock_base $locked
puts "frame eco: repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"

detailed_route \
  -output_drc $reports_dir/frame_drc.rpt \
  -or_seed    $route_seed \
  -verbose    1

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
drt::check_drc -output_file $reports_dir/frame_final_drc.rpt

write_db  $results_dir/6_final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $physical_only $results_dir/final.v

# ----------------------------------------------------------------------------
# Change against the base
# ----------------------------------------------------------------------------

# Each added cell by kind, then the resized, moved and removed base cells
proc cell_kind {master} {
  global clock_gate_pattern buffer_pattern inverter_pattern
  if {[regexp {^SDF} $master]} {
    return register
  } elseif {[regexp {^HB} $master]} {
    return hold
  } elseif {[regexp $buffer_pattern $master]} {
    return buffer
  } elseif {[regexp $inverter_pattern $master]} {
    return inverter
  }
  return logic
}

set kinds [dict create register 0 logic 0 inverter 0 buffer 0 hold 0]
set added 0
set resized 0
set moved 0
set seen [dict create]
set changes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $physical_only $master] >= 0} continue
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $base_cells $name]} {
    incr added
    dict incr kinds [cell_kind $master]
    lappend changes "added    $master $name"
    continue
  }
  lassign [dict get $base_cells $name] base_master base_x base_y
  lassign [$inst getLocation] x y
  if {$master ne $base_master} {
    incr resized
    lappend changes "resized  $base_master -> $master $name"
  }
  if {$x != $base_x || $y != $base_y} {
    incr moved
    lappend changes "moved    $master $name"
  }
}
set removed [expr {[dict size $base_cells] - ([dict size $seen] - $added)}]
set changed [expr {$added + $resized + $moved + $removed}]
set share   [expr {100.0 * $changed / [dict size $base_cells]}]
set report [open $reports_dir/frame_change.rpt w]
puts $report [format "base cells      %d" [dict size $base_cells]]
puts $report [format "added           %d" $added]
dict for {kind count} $kinds {
  puts $report [format "  %-13s %d" $kind $count]
}
puts $report [format "resized         %d" $resized]
puts $report [format "moved           %d" $moved]
puts $report [format "removed         %d" $removed]
puts $report [format "changed share   %.2f %%" $share]
puts $report ""
foreach line $flop_report {
  puts $report $line
}
puts $report ""
foreach line [lsort $changes] {
  puts $report $line
}
close $report
puts [format "frame eco: added %d (%s), resized %d, moved %d, removed %d, %.2f%% of %d cells" \
  $added [join [dict values [dict map {kind count} $kinds {set count "$count $kind"}]] ", "] \
  $resized $moved $removed $share [dict size $base_cells]]

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------

read_extracted frame_final
report_frame_timing after
