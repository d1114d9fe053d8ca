# ----------------------------------------------------------------------------
# replay_fix.tcl : ring pointers and frames without lines in replay
# ----------------------------------------------------------------------------

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $eco_dir/replay_settings.tcl
set_thread_count $thread_count

load_corner_liberty
read_db $replay_start_db
set ::clock_tree_built 1
load_constraints
unset_dont_use [get_lib_cells $hold_delay_cells]
set_wire_rc -clock -layer $cts_wire_layer

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $reports_dir
puts "replay eco: start $replay_start_db, period $CORE_PERIOD_PS ps, results in $results_dir"

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Every placed cell of the start with its master and place, to count the
# change. Fill, taps and macros are left out.
set physical_only [list $tap_cell {*}$fill_cells]
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch -exact $physical_only [$master getName]] >= 0} continue
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [$master getName] $x $y]
}
puts "replay eco: [dict size $start_cells] placed cells in the start"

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
puts "replay eco: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells held"

# Registers by their RTL name, without the synthesis suffix
set register_pattern {^(SDF|DFF|DHL|DLL|ICG)}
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
    error "replay eco: no register $name"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "replay eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "replay eco: no net $name in the start"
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

# Worst slack of the whole block and of the registers whose next state the
# ECO changes, at the slow corner for setup and the fast corner for hold
proc report_replay_timing {stage} {
  global reports_dir
  set endpoints {}
  foreach pattern {u_frame_table.replay_ptr* u_frame_table.replay_wrap* u_frame_table.restart_*
                   u_frame_table.capturing* u_frame_table.claim_state*
                   u_repacer.g_channel*.u_channel.frame_state* u_repacer.g_channel*.u_channel.reset_on_take*} {
    foreach inst [get_cells -quiet $pattern] {
      set endpoints [concat $endpoints [get_pins -quiet "[get_full_name $inst]/D"]]
    }
  }
  set file $reports_dir/replay_timing_$stage.rpt
  set lines {}
  foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    if {[llength $endpoints] == 0} {
      lappend lines [format "replay eco %s %s %s: worst %.1f" $stage $corner $side $worst]
      continue
    }
    set paths [find_timing_paths -path_delay $side -scenes $corner -to $endpoints]
    set changed [sta::time_sta_ui [[lindex $paths 0] slack]]
    lappend lines [format "replay eco %s %s %s: worst %.1f, changed registers %.1f" $stage $corner $side $worst $changed]
  }
  set report [open $file w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  if {[llength $endpoints] == 0} {
    return
  }
  foreach {corner side} {slow max fast min} {
    report_checks -path_delay $side -scenes $corner -to $endpoints -group_path_count 5 \
      -fields {slew capacitance fanout} >> $file
  }
}

read_extracted replay_start
report_replay_timing before

remove_fillers

# Every edit from here on is routed again at the end of the session
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

set added_cells  {}
set touched_nets {}

proc touch {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

proc cell_master {type vt} {
  return ${type}_ASAP7_75t_$vt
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

# A new cell at the given place, each output on a net of its own name
proc add_instance {master name place inputs} {
  global db block added_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "replay eco: cell $name of $master not created"
  }
  lassign $place x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added_cells $inst
  return $inst
}

proc gate {type vt name place inputs} {
  set inst [add_instance [cell_master $type $vt] $name $place $inputs]
  set out [odb::dbNet_create [ord::get_db_block] ${name}_Y]
  [$inst findITerm Y] connect $out
  touch $out
  return $out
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
  global replay_logic_vt inverter_count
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
  return [gate INVx1 $replay_logic_vt replay_fix_inverter_$inverter_count $place [list A $net]]
}

# The value of a register, or its complement, near a place
proc value {name place} {
  return [signal [pin_net [register $name] QN] 1 $place]
}

proc complement {name place} {
  return [signal [pin_net [register $name] QN] 0 $place]
}

# ----------------------------------------------------------------------------
# New registers and signal terms
# ----------------------------------------------------------------------------

set new_flops {}
set changed_registers {}
set released_nets {}

# A new register, named as in the reference netlist, with its QN on a net
# of its own
proc new_register {name place} {
  global replay_flop_master new_flops block
  set inst [add_instance $replay_flop_master $name $place {}]
  set qn [odb::dbNet_create $block replay_fix_[llength $new_flops]_qn]
  [$inst findITerm QN] connect $qn
  touch $qn
  lappend new_flops $inst
  return $inst
}

# A register's value when the bit is 1, and its complement when it is 0
proc literal {name bit place} {
  if {$bit} {
    return [value $name $place]
  }
  return [complement $name $place]
}

# The D input of a start register takes new logic, and its old net is kept
# to find the logic that no longer has a load
proc replace_input {reg net} {
  global released_nets changed_registers
  set old [pin_net $reg D]
  [$reg findITerm D] disconnect
  touch $old
  lappend released_nets $old
  [$reg findITerm D] connect $net
  touch $net
  lappend changed_registers $reg
}

set vt $replay_logic_vt

proc outputs_of {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend terms $term
    }
  }
  return $terms
}

proc sequential {inst} {
  global register_pattern
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp $register_pattern [$master getName]]}]
}

# Nets of the start that already carry a term, found by their function, so
# that only missing terms are built
source $replay_found_file

proc known {key place} {
  global replay_found
  set best ""
  foreach entry $replay_found($key) {
    lassign $entry name polarity
    set net [net_named $name]
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set gap [distance [place_of $driver] $place]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_polarity $polarity
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [signal $best $best_polarity $place]
}

set found_terms 0
set built_terms 0

# A found term, or else the gate given
proc term {key place type name inputs} {
  global vt found_terms built_terms
  set net [known $key $place]
  if {$net ne ""} {
    incr found_terms
    return $net
  }
  incr built_terms
  return [gate $type $vt $name $place $inputs]
}

# ----------------------------------------------------------------------------
# Frame table: operation terms
# ----------------------------------------------------------------------------

set table u_frame_table
set members {}
for {set bit 0} {$bit < 5 * $replay_cameras} {incr bit} {
  lappend members [register $table.replay_ptr\[$bit\]]
}
set p [centre $members]

set no_reset [complement $table.rst_q $p]
set in_reset [value $table.rst_q $p]

# TAKE_DATA is state 6 and CLAIM_WRITE state 2 of the operation sequencer
set take_data [term take_data $p AND3x1 replay_fix_take_data [list \
  A [value $table.op_state\[2\] $p] B [value $table.op_state\[1\] $p] C [complement $table.op_state\[0\] $p]]]
set claim_write [term claim_write $p AND3x1 replay_fix_claim_write [list \
  A [complement $table.op_state\[2\] $p] B [value $table.op_state\[1\] $p] C [complement $table.op_state\[0\] $p]]]

for {set c 0} {$c < $replay_cameras} {incr c} {
  set camera($c) [term camera_$c $p AND2x2 replay_fix_camera_$c [list \
    A [literal $table.op_camera\[1\] [expr {$c >> 1}] $p] B [literal $table.op_camera\[0\] [expr {$c & 1}] $p]]]
}

# ----------------------------------------------------------------------------
# Frame table: claims wait while a frame is captured
# ----------------------------------------------------------------------------

# A flag per camera is set by the claim and cleared when the spill mover's
# answer for the camera's frame is taken in OP_IDLE, and the registered state
# of the claim's buffer reads CAPTURING while it is set.
set done_accept [gate NOR4xp25 $vt replay_fix_done_accept $p [list \
  A [value $table.op_state\[2\] $p] B [value $table.op_state\[1\] $p] C [value $table.op_state\[0\] $p] \
  D [complement u_spill.u_writer.done_valid $p]]]
for {set c 0} {$c < $replay_cameras} {incr c} {
  set name replay_fix_c$c
  set capturing_reg [new_register "$table.capturing\\\[$c\\\]\$_SDFFE_PP0P_" $p]
  set capturing_low [pin_net $capturing_reg QN]
  set capturing [gate INVx1 $vt ${name}_capturing $p [list A $capturing_low]]
  set claimed  [gate AND2x2 $vt ${name}_claimed $p [list A $claim_write B $camera($c)]]
  set answered [gate AND3x1 $vt ${name}_answered $p [list A $done_accept \
    B [literal u_spill.u_writer.done_camera\[1\] [expr {$c >> 1}] $p] \
    C [literal u_spill.u_writer.done_camera\[0\] [expr {$c & 1}] $p]]]
  set still [gate NOR2x1 $vt ${name}_still $p [list A $capturing_low B $answered]]
  set capturing_next [gate OA21x2 $vt ${name}_capturing_next $p [list A1 $claimed A2 $still B $no_reset]]
  [$capturing_reg findITerm D] connect $capturing_next

  # BUF_CAPTURING is state 1
  foreach bit {0 1} {
    set reg [register $table.claim_state\[[expr {2 * $c + $bit}]\]]
    set old [pin_net $reg D]
    [$reg findITerm D] disconnect
    touch $old
    if {$bit == 0} {
      set state_next [gate AO21x1 $vt ${name}_claim_state_$bit [place_of $reg] [list \
        A1 $capturing A2 $no_reset B $old]]
    } else {
      set state_next [gate AND2x2 $vt ${name}_claim_state_$bit [place_of $reg] [list A $old B $capturing_low]]
    }
    [$reg findITerm D] connect $state_next
    touch $state_next
    lappend changed_registers $reg
  }
}

# ----------------------------------------------------------------------------
# Frame table: wrap flag of a record
# ----------------------------------------------------------------------------

set buffer_wrap [known wrap $p]
if {$buffer_wrap eq ""} {

  # BUF_COUNT of the operation's camera, complemented
  for {set bit 0} {$bit < 6} {incr bit} {
    set count_low [gate AO22x1 $vt replay_fix_count_low_$bit $p [list \
      A1 $camera(0) A2 [value u_config.g_camera\[0\].buf_count\[$bit\] $p] \
      B1 $camera(1) B2 [value u_config.g_camera\[1\].buf_count\[$bit\] $p]]]
    set count_high [gate AO22x1 $vt replay_fix_count_high_$bit $p [list \
      A1 $camera(2) A2 [value u_config.g_camera\[2\].buf_count\[$bit\] $p] \
      B1 $camera(3) B2 [value u_config.g_camera\[3\].buf_count\[$bit\] $p]]]
    set count_n($bit) [gate NOR2x1 $vt replay_fix_count_n_$bit $p [list A $count_low B $count_high]]
  }

  # The buffer after the operation's buffer, six bits wide
  for {set bit 0} {$bit < 5} {incr bit} {
    set buffer($bit) [value $table.op_buffer\[$bit\] $p]
  }
  set carry2 [gate AND2x2 $vt replay_fix_carry_2 $p [list A $buffer(1) B $buffer(0)]]
  set carry3 [gate AND3x1 $vt replay_fix_carry_3 $p [list A $buffer(2) B $buffer(1) C $buffer(0)]]
  set carry4 [gate AND4x1 $vt replay_fix_carry_4 $p [list A $buffer(3) B $buffer(2) C $buffer(1) D $buffer(0)]]
  set successor(0) [complement $table.op_buffer\[0\] $p]
  set successor(1) [gate XOR2xp5 $vt replay_fix_successor_1 $p [list A $buffer(1) B $buffer(0)]]
  set successor(2) [gate XOR2xp5 $vt replay_fix_successor_2 $p [list A $buffer(2) B $carry2]]
  set successor(3) [gate XOR2xp5 $vt replay_fix_successor_3 $p [list A $buffer(3) B $carry3]]
  set successor(4) [gate XOR2xp5 $vt replay_fix_successor_4 $p [list A $buffer(4) B $carry4]]
  set successor(5) [gate AND5x1 $vt replay_fix_successor_5 $p [list \
    A $buffer(4) B $buffer(3) C $buffer(2) D $buffer(1) E $buffer(0)]]

  # The next buffer reaches BUF_COUNT when the carry of next + ~count + 1
  # leaves bit 5
  set at_least [gate OR2x2 $vt replay_fix_at_least_0 $p [list A $successor(0) B $count_n(0)]]
  for {set bit 1} {$bit < 6} {incr bit} {
    set at_least [gate MAJx2 $vt replay_fix_at_least_$bit $p [list A $successor($bit) B $count_n($bit) C $at_least]]
  }
  set buffer_wrap $at_least
  incr built_terms
} else {
  incr found_terms
}

# Bit 34 of record table B holds the flag
set table_b [$block findInst $table.u_table_b.u_macro]
if {$table_b eq "NULL"} {
  error "replay eco: no macro $table.u_table_b.u_macro"
}
set write_pin [$table_b findITerm "wd_in\[34\]"]
set read_pin  [$table_b findITerm "rd_out\[34\]"]
if {$write_pin eq "NULL" || $read_pin eq "NULL"} {
  error "replay eco: table B has no bit 34"
}
set old_write [$write_pin getNet]
if {$old_write ne "NULL"} {
  $write_pin disconnect
  touch $old_write
  lappend released_nets $old_write
}
$write_pin connect $buffer_wrap
touch $buffer_wrap
set record_wrap [$read_pin getNet]
if {$record_wrap eq "NULL"} {
  set record_wrap [odb::dbNet_create $block replay_fix_record_wrap]
  $read_pin connect $record_wrap
}
touch $record_wrap
set record_wrap_low [gate INVx1 $vt replay_fix_record_wrap_low [place_of $table_b] [list A $record_wrap]]

# A claim restarted at buffer 0 finds the operation's buffer at 0 and the
# camera's capture pointer elsewhere
set buffer_zero [gate NOR5xp2 $vt replay_fix_buffer_zero $p [list \
  A [value $table.op_buffer\[0\] $p] B [value $table.op_buffer\[1\] $p] C [value $table.op_buffer\[2\] $p] \
  D [value $table.op_buffer\[3\] $p] E [value $table.op_buffer\[4\] $p]]]

# ----------------------------------------------------------------------------
# Frame table: replay pointer of each camera
# ----------------------------------------------------------------------------

for {set c 0} {$c < $replay_cameras} {incr c} {
  set name replay_fix_c$c
  set members {}
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend members [register $table.replay_ptr\[[expr {5 * $c + $bit}]\]]
  }
  set p [centre $members]
  set channel u_repacer.g_channel\[$c\].u_channel

  # Wrap flag of the frame being replayed, loaded when the record is read
  set wrap_reg  [new_register "$table.replay_wrap\\\[$c\\\]\$_DFFE_PP_" $p]
  set wrap_low  [pin_net $wrap_reg QN]
  set load_wrap [gate AND3x1 $vt ${name}_load_wrap $p [list A $take_data B $camera($c) C $no_reset]]
  set keep_wrap [gate INVx1 $vt ${name}_keep_wrap $p [list A $load_wrap]]
  set wrap_next [gate OAI22x1 $vt ${name}_wrap_next $p [list \
    A1 $keep_wrap A2 $record_wrap_low B1 $load_wrap B2 $wrap_low]]
  [$wrap_reg findITerm D] connect $wrap_next

  # Restart of the claim at buffer 0, with the capture pointer it left
  set pending_reg [new_register "$table.restart_pending\\\[$c\\\]\$_DFFE_PP_" $p]
  set pending_low [pin_net $pending_reg QN]
  set capture_any [gate OR5x1 $vt ${name}_capture_any $p [list \
    A [value $table.capture_ptr\[[expr {5 * $c}]\] $p] B [value $table.capture_ptr\[[expr {5 * $c + 1}]\] $p] \
    C [value $table.capture_ptr\[[expr {5 * $c + 2}]\] $p] D [value $table.capture_ptr\[[expr {5 * $c + 3}]\] $p] \
    E [value $table.capture_ptr\[[expr {5 * $c + 4}]\] $p]]]
  set record_restart [gate AND5x1 $vt ${name}_record $p [list \
    A $claim_write B $camera($c) C $buffer_zero D $capture_any E $no_reset]]
  set keep_restart [gate INVx1 $vt ${name}_keep_restart $p [list A $record_restart]]
  for {set bit 0} {$bit < 5} {incr bit} {
    set index [expr {5 * $c + $bit}]
    set restart_reg [new_register "$table.restart_buffer\\\[$index\\\]\$_DFFE_PP_" $p]
    set restart_low($bit) [pin_net $restart_reg QN]
    set restart_next [gate OAI22x1 $vt ${name}_restart_next_$bit $p [list \
      A1 $keep_restart A2 [complement $table.capture_ptr\[$index\] $p] B1 $record_restart B2 $restart_low($bit)]]
    [$restart_reg findITerm D] connect $restart_next
  }

  # The replay pointer meets the restart buffer
  for {set bit 0} {$bit < 5} {incr bit} {
    set pointer($bit) [value $table.replay_ptr\[[expr {5 * $c + $bit}]\] $p]
    set apart($bit) [gate XNOR2xp5 $vt ${name}_apart_$bit $p [list A $pointer($bit) B $restart_low($bit)]]
  }
  set miss [gate OR5x1 $vt ${name}_miss $p [list \
    A $apart(0) B $apart(1) C $apart(2) D $apart(3) E $apart(4)]]
  set release [value $channel.release_buffer $p]
  set jump [gate NOR3x1 $vt ${name}_jump $p [list A $pending_low B $miss C $release]]

  # Restart flag: set by the claim, cleared by the jump
  set leave [gate NOR2x1 $vt ${name}_leave $p [list A $miss B $release]]
  set stay  [gate NOR2x1 $vt ${name}_stay $p [list A $pending_low B $leave]]
  set pending_next [gate AO21x1 $vt ${name}_pending_next $p [list A1 $stay A2 $no_reset B $record_restart]]
  [$pending_reg findITerm D] connect $pending_next

  # Replay pointer: the next buffer, or 0 after a wrapped record, at a
  # release, 0 at the jump, and held otherwise
  set step [gate AND3x1 $vt ${name}_step $p [list A $no_reset B $release C $wrap_low]]
  set hold [gate NOR3x1 $vt ${name}_hold $p [list A $in_reset B $release C $jump]]
  set following(0) [complement $table.replay_ptr\[[expr {5 * $c}]\] $p]
  set missing 0
  for {set bit 1} {$bit < 5} {incr bit} {
    set following($bit) [known following_${c}_$bit $p]
    if {$following($bit) eq ""} {
      set missing 1
    }
  }
  set carry $pointer(0)
  for {set bit 1} {$bit < 5 && $missing} {incr bit} {
    if {$following($bit) eq ""} {
      set following($bit) [gate XOR2xp5 $vt ${name}_following_$bit $p [list A $pointer($bit) B $carry]]
      incr built_terms
    }
    if {$bit < 4} {
      set carry [gate AND2x2 $vt ${name}_carry_[expr {$bit + 1}] $p [list A $pointer($bit) B $carry]]
    }
  }
  for {set bit 0} {$bit < 5} {incr bit} {
    set reg [register $table.replay_ptr\[[expr {5 * $c + $bit}]\]]
    set pointer_next [gate AO22x1 $vt ${name}_pointer_next_$bit [place_of $reg] [list \
      A1 $step A2 $following($bit) B1 $hold B2 $pointer($bit)]]
    replace_input $reg $pointer_next
  }
}

# ----------------------------------------------------------------------------
# Re-pacer channels: frames without lines
# ----------------------------------------------------------------------------

# Line count of the taken record is zero
set members {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend members [register $table.take_lines\[$bit\]]
}
set p [centre $members]
set quarters {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set bits {}
  foreach pin {A B C D} offset {0 1 2 3} {
    lappend bits $pin [value $table.take_lines\[[expr {4 * $quarter + $offset}]\] $p]
  }
  lappend quarters [gate NOR4xp25 $vt replay_fix_no_lines_$quarter $p $bits]
}
set no_lines [gate AND4x1 $vt replay_fix_no_lines $p [list \
  A [lindex $quarters 0] B [lindex $quarters 1] C [lindex $quarters 2] D [lindex $quarters 3]]]

for {set c 0} {$c < $replay_cameras} {incr c} {
  set name replay_fix_ch$c
  set channel u_repacer.g_channel\[$c\].u_channel
  set members {}
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend members [register $channel.frame_state\[$bit\]]
  }
  set p [centre $members]

  # FRAME_TAKING is state 1, FRAME_LOADED state 2
  set taking [term taking_$c $p AND3x1 ${name}_taking [list \
    A [complement $channel.frame_state\[2\] $p] B [complement $channel.frame_state\[1\] $p] \
    C [value $channel.frame_state\[0\] $p]]]
  set answer [term answer_$c $p AND3x1 ${name}_answer [list \
    A [value $table.take_valid $p] B [literal $table.take_camera\[1\] [expr {$c >> 1}] $p] \
    C [literal $table.take_camera\[0\] [expr {$c & 1}] $p]]]

  # Link reset during the take
  set reset_reg [new_register "u_repacer.g_channel\\\[$c\\\].u_channel.reset_on_take\$_SDFFE_PP0P_" $p]
  set reset_low [pin_net $reset_reg QN]
  set link_reset_low [complement u_repacer.xrst_q $p]
  set either_reset [gate NAND2xp5 $vt ${name}_either_reset $p [list A $reset_low B $link_reset_low]]
  set during [gate NOR3x1 $vt ${name}_during $p [list \
    A [gate INVx1 $vt ${name}_not_taking $p [list A $taking]] B $answer \
    C [gate INVx1 $vt ${name}_no_reset_seen $p [list A $either_reset]]]]
  set before [gate NOR2x1 $vt ${name}_before $p [list A $taking B $reset_low]]
  set reset_next [gate OA21x2 $vt ${name}_reset_next $p [list \
    A1 $before A2 $during B [complement u_repacer.rst_q $p]]]
  [$reset_reg findITerm D] connect $reset_next

  # A frame without lines goes to FRAME_LOADED at the answer unless a link
  # reset or STOP abandons it
  set take_term [gate NAND3x1 $vt ${name}_take_term $p [list A $taking B $answer C $no_lines]]
  set keep_term [gate NAND3x1 $vt ${name}_keep_term $p [list \
    A $reset_low B $link_reset_low C [complement $channel.stopping $p]]]
  set lineless [gate NOR3x1 $vt ${name}_lineless $p [list A $take_term B $keep_term C [value u_repacer.rst_q $p]]]
  set lineless_low [gate INVx1 $vt ${name}_lineless_low $p [list A $lineless]]
  foreach bit {0 1 2} {
    set reg [register $channel.frame_state\[$bit\]]
    set old [pin_net $reg D]
    [$reg findITerm D] disconnect
    touch $old
    if {$bit == 1} {
      set state_next [gate OR2x2 $vt ${name}_state_$bit [place_of $reg] [list A $old B $lineless]]
    } else {
      set state_next [gate AND2x2 $vt ${name}_state_$bit [place_of $reg] [list A $old B $lineless_low]]
    }
    [$reg findITerm D] connect $state_next
    touch $state_next
    lappend changed_registers $reg
  }
}
puts "replay eco: [llength $added_cells] cells added, [llength $new_flops] registers, $inverter_count inverters among them, $found_terms terms found in the start and $built_terms built"

# ----------------------------------------------------------------------------
# Logic without a load
# ----------------------------------------------------------------------------

# The old next-state logic of the replay pointers and the old source of the
# record's bit 34 are removed where nothing else reads them.
set removed_logic 0
set queue {}
foreach net $released_nets {
  lappend queue [$net getName]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loaded 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} continue
  set driver [driver_of $net]
  if {$driver eq "" || [sequential $driver] || [lsearch -exact $clock_cells $driver] >= 0} continue
  if {[llength [outputs_of $driver]] != 1} continue
  foreach term [$driver getITerms] {
    set input [$term getNet]
    if {$input eq "NULL" || ![$term isInputSignal] || [$input getSigType] in {POWER GROUND}} continue
    touch $input
    lappend queue [$input getName]
  }
  set index [lsearch -exact $touched_nets $net]
  if {$index >= 0} {
    set touched_nets [lreplace $touched_nets $index $index]
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed_logic
}
puts "replay eco: $removed_logic cells of the old logic removed"

# ----------------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------------

# Each new cell moves to the centre of the other pins on its nets, a few
# times over, so that the new cells settle among their loads in the unit's
# area. A register follows its D input alone, since its output has the whole
# cycle. Nets of wide fan-out such as the reset copies do not pull.
proc pull_place {inst} {
  global replay_pull_fanout
  set sum_x 0
  set sum_y 0
  set count 0
  set register [regexp {^SDF} [[$inst getMaster] getName]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {$register && [[$term getMTerm] getName] ne "D"} continue
    if {[llength [$net getITerms]] > $replay_pull_fanout} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [[$other getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return [place_of $inst]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < $replay_place_passes} {incr pass} {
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
  puts "replay eco: $line"
}

# The replay pointers and the channels' frame states have new next-state
# logic, so their hold is watched too.
foreach inst $changed_registers {
  lappend hold_watch $inst
}

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------

# The start's cells are locked, so legalization moves only the new cells into
# free sites beside their targets.
proc lock_start {} {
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

proc unlock_start {locked} {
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

set locked [lock_start]
detailed_placement -max_displacement $replay_displacement
check_placement -verbose
reroute $touched_nets
puts "replay eco: [llength $touched_nets] nets routed again"
global_route -end_incremental
unlock_start $locked

detailed_route \
  -output_drc $reports_dir/replay_drc.rpt \
  -or_seed    $route_seed \
  -verbose    1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Only what misses the margin now is repaired. The start meets both corners
# by more than the margin, so that is the new logic and the paths it loads.
read_extracted replay_routed
report_replay_timing routed

set before_repair [llength [$block getInsts]]
set locked [lock_start]
global_route -start_incremental
set_opt_config -keep_logic 1
repair_design
repair_timing -setup -setup_margin $replay_setup_margin -skip_last_gasp -skip_remap -skip_cell_moves

# Hold repair also pads narrow endpoints anywhere in the block, which the
# start does not need, so it runs only where a changed register misses the
# margin.
set hold_pins {}
foreach inst [concat $new_flops $hold_watch] {
  set hold_pins [concat $hold_pins [get_pins "[get_full_name [get_cells [$inst getName]]]/D"] \
    [get_pins "[get_full_name [get_cells [$inst getName]]]/SI"]]
}
set hold_paths [find_timing_paths -path_delay min -scenes fast -to $hold_pins]
set hold_worst [sta::time_sta_ui [[lindex $hold_paths 0] slack]]
puts [format "replay eco: worst hold of the changed registers %.1f ps" $hold_worst]
if {$hold_worst < $replay_hold_margin} {
  repair_timing -hold -hold_margin $replay_hold_margin -skip_last_gasp
}
detailed_placement -max_displacement $replay_displacement
check_placement -verbose
global_route -end_incremental
unlock_start $locked
puts "replay eco: repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"

detailed_route \
  -output_drc $reports_dir/replay_drc.rpt \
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
drt::check_drc -output_file $reports_dir/replay_final_drc.rpt

write_db  $results_dir/6_final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $physical_only $results_dir/final.v

# ----------------------------------------------------------------------------
# Change against the start
# ----------------------------------------------------------------------------

# Each added cell by kind, then the resized, moved and removed start cells
proc cell_kind {master} {
  global buffer_pattern inverter_pattern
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
  if {![dict exists $start_cells $name]} {
    incr added
    dict incr kinds [cell_kind $master]
    lappend changes "added    $master $name"
    continue
  }
  lassign [dict get $start_cells $name] start_master start_x start_y
  lassign [$inst getLocation] x y
  if {$master ne $start_master} {
    incr resized
    lappend changes "resized  $start_master -> $master $name"
  }
  if {$x != $start_x || $y != $start_y} {
    incr moved
    lappend changes "moved    $master $name"
  }
}
dict for {name place} $start_cells {
  if {![dict exists $seen $name]} {
    lappend changes "removed  [lindex $place 0] $name"
  }
}
set removed [expr {[dict size $start_cells] - ([dict size $seen] - $added)}]
set changed [expr {$added + $resized + $moved + $removed}]
set share   [expr {100.0 * $changed / [dict size $start_cells]}]
set report [open $reports_dir/replay_change.rpt w]
puts $report [format "start           %s" $replay_start_db]
puts $report [format "start cells     %d" [dict size $start_cells]]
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
puts [format "replay eco: added %d (%s), resized %d, moved %d, removed %d, %.2f%% of %d cells" \
  $added [join [dict values [dict map {kind count} $kinds {set count "$count $kind"}]] ", "] \
  $resized $moved $removed $share [dict size $start_cells]]

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------

read_extracted replay_final
report_replay_timing after
