# ----------------------------------------------------------------------------
# config_type.tcl : configuration-type packets kept out of the line store
# ----------------------------------------------------------------------------

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $eco_dir/type_settings.tcl
set_thread_count $thread_count

load_corner_liberty
read_db $type_start_db
set ::clock_tree_built 1
load_constraints
unset_dont_use [get_lib_cells $hold_delay_cells]
set_wire_rc -clock -layer $cts_wire_layer

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $reports_dir
puts "type eco: start $type_start_db, period $CORE_PERIOD_PS ps, results in $results_dir"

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
puts "type eco: [dict size $start_cells] placed cells in the start"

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
puts "type eco: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells held"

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
    error "type eco: no register $name"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "type eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "type eco: no net $name in the start"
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

# Worst slack of the whole block and of the capture units' packet registers,
# at the slow corner for setup and the fast corner for hold
proc report_type_timing {stage} {
  global reports_dir type_cameras
  set endpoints {}
  for {set c 0} {$c < $type_cameras} {incr c} {
    foreach pattern {remain* crc_acc* crc_hi_wait* crc_rx* pkt_err* hdr_long* config_* ev_crc_error*} {
      foreach inst [get_cells -quiet "u_cap$c.$pattern"] {
        set endpoints [concat $endpoints [get_pins -quiet "[get_full_name $inst]/D"]]
      }
    }
  }
  set file $reports_dir/type_timing_$stage.rpt
  set lines {}
  foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set paths [find_timing_paths -path_delay $side -scenes $corner -to $endpoints]
    set packet [sta::time_sta_ui [[lindex $paths 0] slack]]
    lappend lines [format "type eco %s %s %s: worst %.1f, packet registers %.1f" $stage $corner $side $worst $packet]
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

read_extracted type_start
report_type_timing before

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
    error "type eco: cell $name of $master not created"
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
  global type_logic_vt inverter_count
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
  return [gate INVx1 $type_logic_vt type_fix_inverter_$inverter_count $place [list A $net]]
}

# The value of a register, or its complement, near a place
proc value {name place} {
  return [signal [pin_net [register $name] QN] 1 $place]
}

proc complement {name place} {
  return [signal [pin_net [register $name] QN] 0 $place]
}

# ----------------------------------------------------------------------------
# Fan-out split
# ----------------------------------------------------------------------------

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

# Whether the logic behind a net reaches the D input of a target register,
# and whether it reaches any other register pin, macro or port
proc reach {net targets} {
  global type_reach_limit
  set inside 0
  set outside 0
  set queue [list $net]
  set seen [dict create [$net getId] 1]
  while {[llength $queue] > 0 && !($inside && $outside)} {
    if {[dict size $seen] > $type_reach_limit} {
      error "type eco: the logic behind [$net getName] passes $type_reach_limit nets"
    }
    set queue [lassign $queue current]
    if {[llength [$current getBTerms]] > 0} {
      set outside 1
    }
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[sequential $inst]} {
        if {[dict exists $targets [$inst getName]] && [[$term getMTerm] getName] eq "D"} {
          set inside 1
        } else {
          set outside 1
        }
        continue
      }
      foreach output [outputs_of $inst] {
        set next [$output getNet]
        if {[dict exists $seen [$next getId]]} continue
        dict set seen [$next getId] 1
        lappend queue $next
      }
    }
  }
  return [list $inside $outside]
}

set split_moved  0
set split_copies 0

# The members of a signal are nets of equal function, each with 0 or 1 for
# its polarity, and the replacement gives the new signal in both. A gate fed
# by the signal that leads only to the target registers takes the
# replacement. A gate that leads to them and to other logic is copied for the
# targets, and its own fan-out is split in turn. The new signal's own gates
# are left out.
proc split {members replacement targets tag} {
  global block split_moved added_cells
  set member_ids [dict create]
  foreach member $members {
    dict set member_ids [[lindex $member 0] getId] 1
  }
  set consumers [dict create]
  foreach member $members {
    lassign $member net polarity
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[lsearch -exact $added_cells $inst] >= 0} continue
      set inner 0
      foreach output [outputs_of $inst] {
        if {[dict exists $member_ids [[$output getNet] getId]]} {
          set inner 1
        }
      }
      if {$inner} continue
      dict lappend consumers [$inst getName] [list [[$term getMTerm] getName] $polarity]
    }
  }

  dict for {name pins} $consumers {
    set inst [$block findInst $name]
    if {[sequential $inst]} {
      set inside [expr {[dict exists $targets $name] && [lsearch -index 0 $pins D] >= 0}]
      set outside [expr {!$inside}]
    } else {
      set inside 0
      set outside 0
      foreach output [outputs_of $inst] {
        lassign [reach [$output getNet] $targets] in out
        set inside  [expr {$inside || $in}]
        set outside [expr {$outside || $out}]
      }
    }
    if {!$inside} continue
    if {!$outside} {
      foreach pin $pins {
        lassign $pin pin_name polarity
        set term [$inst findITerm $pin_name]
        touch [$term getNet]
        $term disconnect
        $term connect [lindex $replacement $polarity]
        touch [lindex $replacement $polarity]
        incr split_moved
      }
      continue
    }
    copy_gate $inst $pins $replacement $targets $tag
  }
}

proc copy_gate {inst pins replacement targets tag} {
  global block split_copies
  incr split_copies
  set name ${tag}_copy_$split_copies
  set copy [add_instance [[$inst getMaster] getName] $name [place_of $inst] {}]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term isOutputSignal]} continue
    set pin_name [[$term getMTerm] getName]
    set index [lsearch -index 0 $pins $pin_name]
    if {$index >= 0} {
      set net [lindex $replacement [lindex $pins $index 1]]
    }
    [$copy findITerm $pin_name] connect $net
    touch $net
  }
  foreach term [outputs_of $inst] {
    set pin_name [[$term getMTerm] getName]
    set out [odb::dbNet_create $block ${name}_$pin_name]
    [$copy findITerm $pin_name] connect $out
    touch $out
    split [list [list [$term getNet] 0]] [list $out ""] $targets $tag
  }
}

# ----------------------------------------------------------------------------
# Capture units
# ----------------------------------------------------------------------------

# Nets of the line start, the payload word and the line check of each unit,
# found by their function in the start's netlist
source $type_found_file

set new_flops {}
for {set c 0} {$c < $type_cameras} {incr c} {
  set unit u_cap$c
  set name type_fix_c$c
  set members {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend members [register $unit.remain\[$bit\]] [register $unit.crc_acc\[$bit\]]
  }
  set p [centre $members]

  # Two new registers per unit, named as in the reference netlist
  foreach {field suffix} {config_payload {$_SDFFE_PP0P_} config_check {$_SDFF_PP0_}} {
    set inst [add_instance $type_flop_master "$unit.$field$suffix" $p {}]
    set qn [odb::dbNet_create $block ${name}_${field}_qn]
    [$inst findITerm QN] connect $qn
    touch $qn
    lappend new_flops $inst
    set flop($field) $inst
  }
  set payload_low [pin_net $flop(config_payload) QN]
  set check_low   [pin_net $flop(config_check) QN]
  set payload     [gate INVx1 $type_logic_vt ${name}_payload $p [list A $payload_low]]
  set check       [gate INVx1 $type_logic_vt ${name}_check $p [list A $check_low]]

  # DT 0x39 at the header registers, and at their inputs
  set dt_high   [gate NOR3x1 $type_logic_vt ${name}_dt_high $p [list \
    A [pin_net [register $unit.hdr_dt\[5\]] QN] B [pin_net [register $unit.hdr_dt\[4\]] QN] \
    C [pin_net [register $unit.hdr_dt\[3\]] QN]]]
  set dt_low    [gate AND3x1 $type_logic_vt ${name}_dt_low $p [list \
    A [complement $unit.hdr_dt\[2\] $p] B [complement $unit.hdr_dt\[1\] $p] \
    C [value $unit.hdr_dt\[0\] $p]]]
  set next_dt {}
  for {set bit 0} {$bit < 6} {incr bit} {
    set net [pin_net [register $unit.hdr_dt\[$bit\]] D]
    touch $net
    lappend next_dt $net
  }
  set next_high [gate AND3x1 $type_logic_vt ${name}_next_high $p [list \
    A [lindex $next_dt 5] B [lindex $next_dt 4] C [lindex $next_dt 3]]]
  set next_low  [gate NOR2x1 $type_logic_vt ${name}_next_low $p [list \
    A [lindex $next_dt 2] B [lindex $next_dt 1]]]
  set next_not  [gate NAND3x1 $type_logic_vt ${name}_next_not $p [list \
    A $next_high B $next_low C [lindex $next_dt 0]]]

  # A DT 0x39 packet is never a line
  set long_reg [register $unit.hdr_long]
  set old_long [pin_net $long_reg D]
  [$long_reg findITerm D] disconnect
  touch $old_long
  set new_long [gate AND2x2 $type_logic_vt ${name}_long [place_of $long_reg] [list A $old_long B $next_not]]
  [$long_reg findITerm D] connect $new_long

  # Start of a DT 0x39 packet with a good header, on any VC
  set good_header [gate AND4x1 $type_logic_vt ${name}_good_header $p [list \
    A [value $unit.word_valid $p] B [value $unit.word_sot $p] \
    C [complement $unit.word_err $p] D [complement $unit.hdr_uncorrectable $p]]]
  set config_start [gate AND3x2 $type_late_vt ${name}_start $p [list \
    A $good_header B $dt_high C $dt_low]]

  # Last payload word of a packet, from the packet registers
  set wide_high  [gate OR4x1 $type_logic_vt ${name}_wide_high $p [list \
    A [value $unit.remain\[15\] $p] B [value $unit.remain\[14\] $p] \
    C [value $unit.remain\[13\] $p] D [value $unit.remain\[12\] $p]]]
  set wide_mid   [gate OR4x1 $type_logic_vt ${name}_wide_mid $p [list \
    A [value $unit.remain\[11\] $p] B [value $unit.remain\[10\] $p] \
    C [value $unit.remain\[9\] $p] D [value $unit.remain\[8\] $p]]]
  set wide_low   [gate OR4x1 $type_logic_vt ${name}_wide_low $p [list \
    A [value $unit.remain\[7\] $p] B [value $unit.remain\[6\] $p] \
    C [value $unit.remain\[5\] $p] D [value $unit.remain\[4\] $p]]]
  set wide       [gate OR5x1 $type_logic_vt ${name}_wide $p [list \
    A $wide_high B $wide_mid C $wide_low D [value $unit.remain\[3\] $p] E [value $unit.remain\[2\] $p]]]
  set both_low   [gate AND2x2 $type_logic_vt ${name}_both_low $p [list \
    A [value $unit.remain\[1\] $p] B [value $unit.remain\[0\] $p]]]
  set short_end  [gate NOR2x1 $type_logic_vt ${name}_short_end $p [list A $wide B $both_low]]
  set final_word [gate OR2x2 $type_logic_vt ${name}_final $p [list \
    A [value $unit.crc_hi_wait $p] B $short_end]]

  # Payload flag and check strobe, with the unit's reset
  set no_reset   [complement $unit.rst_q $p]
  set keep       [gate OAI21x1 $type_logic_vt ${name}_keep $p [list \
    A1 [value $unit.word_sot $p] A2 $final_word B [value $unit.word_valid $p]]]
  set held       [gate AO21x1 $type_logic_vt ${name}_held $p [list A1 $payload A2 $keep B $config_start]]
  set payload_next [gate AND2x2 $type_logic_vt ${name}_payload_next $p [list A $held B $no_reset]]
  [$flop(config_payload) findITerm D] connect $payload_next
  set check_next [gate AND5x1 $type_logic_vt ${name}_check_next $p [list \
    A $no_reset B [value $unit.word_valid $p] C [complement $unit.word_sot $p] D $payload E $final_word]]
  [$flop(config_check) findITerm D] connect $check_next

  # New signals of the packet registers: a packet starts at a line start or
  # at a DT 0x39 header, a payload word belongs to either, and the CRC check
  # follows the line check or the DT 0x39 strobe
  set start_found [lsort -index 1 -integer $type_found($c,start)]
  lassign [lindex $start_found 0] start_name start_polarity
  set start_net [net_named $start_name]
  touch $start_net
  if {$start_polarity == 0} {
    set start_high [gate OR2x2 $type_late_vt ${name}_start_high $p [list A $start_net B $config_start]]
    set start_low  [gate NOR2x1 $type_late_vt ${name}_start_low $p [list A $start_net B $config_start]]
  } else {
    set config_start_low [gate INVx1 $type_late_vt ${name}_start_n $p [list A $config_start]]
    set start_high [gate NAND2x2 $type_late_vt ${name}_start_high $p [list A $start_net B $config_start_low]]
    set start_low  [gate AND2x2 $type_late_vt ${name}_start_low $p [list A $start_net B $config_start_low]]
  }

  set either     [gate OR2x2 $type_logic_vt ${name}_either $p [list A [value $unit.in_payload $p] B $payload]]
  set word_high  [gate AND3x2 $type_logic_vt ${name}_word_high $p [list \
    A [value $unit.word_valid $p] B [complement $unit.word_sot $p] C $either]]
  set word_low   [gate NAND3x1 $type_logic_vt ${name}_word_low $p [list \
    A [value $unit.word_valid $p] B [complement $unit.word_sot $p] C $either]]

  set check_high [gate OR2x2 $type_logic_vt ${name}_check_high $p [list A [value $unit.chk $p] B $check]]
  set check_low_net [gate NOR2x1 $type_logic_vt ${name}_check_low $p [list A [value $unit.chk $p] B $check]]

  # Packet registers of the unit
  set loaded [dict create]
  set counted [dict create]
  foreach field {remain crc_acc} {
    for {set bit 0} {$bit < 16} {incr bit} {
      dict set loaded [[register $unit.$field\[$bit\]] getName] 1
    }
  }
  foreach field {crc_hi_wait pkt_err} {
    dict set loaded [[register $unit.$field] getName] 1
  }
  set updated $loaded
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set updated [[register $unit.crc_rx\[$bit\]] getName] 1
  }
  set error_reg [register $unit.ev_crc_error]
  dict set counted [$error_reg getName] 1

  set members {}
  foreach entry $type_found($c,start) {
    lappend members [list [net_named [lindex $entry 0]] [lindex $entry 1]]
  }
  split $members [list $start_high $start_low] $loaded ${name}_start

  set members {}
  foreach entry $type_found($c,word) {
    lappend members [list [net_named [lindex $entry 0]] [lindex $entry 1]]
  }
  split $members [list $word_high $word_low] $updated ${name}_word

  set members {}
  foreach entry $type_found($c,check) {
    lappend members [list [net_named [lindex $entry 0]] [lindex $entry 1]]
  }
  split $members [list $check_high $check_low_net] $counted ${name}_check

  # A packet register whose logic sees the line start other than through the
  # nets found gets a select of its own in front of its D input
  if {[llength $type_select($c)] > 0} {
    set config_start_n [gate INVx1 $type_late_vt ${name}_start_select_n $p [list A $config_start]]
  }
  foreach register_name $type_select($c) {
    set reg [register $register_name]
    set old [pin_net $reg D]
    [$reg findITerm D] disconnect
    touch $old
    set here [place_of $reg]
    set field [regsub {^u_cap[0-9]\.} $register_name {}]
    if {[regexp {^remain\[([0-9]+)\]$} $field -> bit]} {
      set next [gate AO22x1 $type_late_vt ${name}_select_remain_$bit $here [list \
        A1 $config_start A2 [value $unit.hdr_wc\[$bit\] $here] B1 $config_start_n B2 $old]]
    } elseif {[regexp {^crc_acc\[([0-9]+)\]$} $field -> bit]} {
      set next [gate OR2x2 $type_late_vt ${name}_select_crc_$bit $here [list A $old B $config_start]]
    } elseif {$field in {crc_hi_wait pkt_err}} {
      set next [gate AND2x2 $type_late_vt ${name}_select_$field $here [list A $old B $config_start_n]]
    } else {
      error "type eco: no select for $register_name"
    }
    [$reg findITerm D] connect $next
  }

  # A PHY error in a DT 0x39 payload counts with the CRC errors
  set old_error [pin_net $error_reg D]
  [$error_reg findITerm D] disconnect
  touch $old_error
  set phy_error  [gate AND3x1 $type_logic_vt ${name}_phy_error $p [list \
    A $no_reset B $check C [value $unit.pkt_err $p]]]
  set error_next [gate OR2x2 $type_logic_vt ${name}_error_next [place_of $error_reg] [list \
    A $old_error B $phy_error]]
  [$error_reg findITerm D] connect $error_next
}
puts "type eco: [llength $added_cells] cells added, [llength $new_flops] registers, $inverter_count inverters, $split_copies copies and $split_moved moved loads among them"

# ----------------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------------

# Each new cell moves to the centre of the other pins on its nets, a few
# times over, so that the new cells settle among their loads in the unit's
# area. A register follows its D input alone, since its output has the whole
# cycle. Nets of wide fan-out such as the reset copies do not pull.
proc pull_place {inst} {
  global type_pull_fanout
  set sum_x 0
  set sum_y 0
  set count 0
  set register [regexp {^SDF} [[$inst getMaster] getName]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {$register && [[$term getMTerm] getName] ne "D"} continue
    if {[llength [$net getITerms]] > $type_pull_fanout} continue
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

for {set pass 0} {$pass < $type_place_passes} {incr pass} {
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
  puts "type eco: $line"
}

# The packet registers, the header's line flag and the CRC event have new
# next-state logic, so their hold is watched too.
for {set c 0} {$c < $type_cameras} {incr c} {
  foreach field {remain crc_acc crc_rx} {
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend hold_watch [register u_cap$c.$field\[$bit\]]
    }
  }
  foreach field {crc_hi_wait pkt_err hdr_long ev_crc_error} {
    lappend hold_watch [register u_cap$c.$field]
  }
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
detailed_placement -max_displacement $type_displacement
check_placement -verbose
reroute $touched_nets
puts "type eco: [llength $touched_nets] nets routed again"
global_route -end_incremental
unlock_start $locked

detailed_route \
  -output_drc $reports_dir/type_drc.rpt \
  -or_seed    $route_seed \
  -verbose    1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Only what misses the margin now is repaired. The start meets both corners
# by more than the margin, so that is the new logic and the paths it loads.
read_extracted type_routed
report_type_timing routed

set before_repair [llength [$block getInsts]]
set locked [lock_start]
global_route -start_incremental
set_opt_config -keep_logic 1
repair_design
repair_timing -setup -setup_margin $type_setup_margin -skip_last_gasp -skip_remap -skip_cell_moves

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
puts [format "type eco: worst hold of the changed registers %.1f ps" $hold_worst]
if {$hold_worst < $type_hold_margin} {
  repair_timing -hold -hold_margin $type_hold_margin -skip_last_gasp
}
detailed_placement -max_displacement $type_displacement
check_placement -verbose
global_route -end_incremental
unlock_start $locked
puts "type eco: repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"

detailed_route \
  -output_drc $reports_dir/type_drc.rpt \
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
drt::check_drc -output_file $reports_dir/type_final_drc.rpt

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
set removed [expr {[dict size $start_cells] - ([dict size $seen] - $added)}]
set changed [expr {$added + $resized + $moved + $removed}]
set share   [expr {100.0 * $changed / [dict size $start_cells]}]
set report [open $reports_dir/type_change.rpt w]
puts $report [format "start           %s" $type_start_db]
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
puts [format "type eco: added %d (%s), resized %d, moved %d, removed %d, %.2f%% of %d cells" \
  $added [join [dict values [dict map {kind count} $kinds {set count "$count $kind"}]] ", "] \
  $resized $moved $removed $share [dict size $start_cells]]

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------

read_extracted type_final
report_type_timing after
