# ----------------------------------------------------------------------------
# scan_chains.tcl : scan chains traced from the layout into a header
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl

set layout_file [flow_env SCAN_LAYOUT $results_dir/3_detail.def]
set header_file [flow_env SCAN_HEADER build/checks/scan_chains.svh]

# Falling-edge scan flops, and registers that give Q rather than QN
set falling_pattern  {^SDFL}
set true_out_pattern {^(DHL|DLL)}

if {[file extension $layout_file] eq ".odb"} {
  read_db $layout_file
} else {
  read_lef $tech_lef
  foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_def $layout_file
}
set block [ord::get_db_block]

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "scan chains: FAIL $text"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  global buffer_pattern
  return [regexp $buffer_pattern [master_of $inst]]
}

proc is_inverter {inst} {
  global inverter_pattern
  return [regexp $inverter_pattern [master_of $inst]]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock of a register
# ----------------------------------------------------------------------------

# Port and inversion of a clock pin, behind buffers, inverters and clock gates
proc clock_source {inst} {
  global clock_gate_pattern
  set net [[$inst findITerm CLK] getNet]
  set invert 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $invert]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[regexp $clock_gate_pattern [master_of $driver]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[is_inverter $driver]} {
      set net [[$driver findITerm A] getNet]
      set invert [expr {!$invert}]
    } else {
      return {}
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Shift loads of a net
# ----------------------------------------------------------------------------

# Every shift input and scan output that a net reaches through buffers and
# inverters, each with the inversion on the way. Other loads are functional.
proc shift_loads {start} {
  global scan_pattern
  set found {}
  set seen [dict create]
  set queue [list [list $start 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net invert
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend found [list port $index $invert]
      }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI" && [regexp $scan_pattern [master_of $inst]]} {
        lappend found [list flop $inst $invert]
      } elseif {[is_buffer $inst] || [is_inverter $inst]} {
        set out [output_term $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$invert ^ [is_inverter $inst]}]]
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp $scan_pattern [master_of $inst]]} {
    lappend scan_flops $inst
  }
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
for {set index 0} {$index < $chain_count} {incr index} {
  if {[$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
    fault "scan_in\[$index\] has no scan_out\[$index\]"
  }
}
if {$chain_count != $scan_chain_count} {
  fault "$chain_count scan input ports, $scan_chain_count planned"
}

# Shift timing in quarters of the shift clock: the testbench drives each
# scan input one quarter after the rising edge and samples each scan output
# three quarters after it, so a delay counts whole cycles between the two.
set member   [dict create]
set lengths  {}
set delays   {}
set inverts  {}
set table    {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set clocks {}
  set invert 0
  set time 1
  set fault_text ""
  if {$net eq "NULL"} {
    set fault_text "scan_in\[$index\] is not connected"
  }
  while {$fault_text eq ""} {
    set loads [shift_loads $net]
    if {[llength $loads] == 0} {
      set fault_text "breaks after [llength $chain] registers, at net [$net getName]"
      break
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : "scan_out\[[lindex $load 1]\]"}}]
      set fault_text "forks after [llength $chain] registers, to [join [lrange $names 0 3] {, }]"
      break
    }
    lassign [lindex $loads 0] kind object step
    set invert [expr {$invert ^ $step}]
    if {$kind eq "port"} {
      if {$object != $index} {
        set fault_text "ends at scan_out\[$object\]"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $member $name]} {
      set fault_text "reaches $name twice (chain [dict get $member $name]), a loop"
      break
    }
    dict set member $name $index
    lappend chain $name

    set source [clock_source $object]
    if {[llength $source] == 0} {
      set fault_text "clock of $name does not come from a port"
      break
    }
    lassign $source clock clock_invert
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set falling [expr {[regexp $falling_pattern [master_of $object]] ^ $clock_invert}]
    set edge [expr {$falling ? 2 : 0}]
    set time [expr {$time + (($edge - $time) % 4 + 4 - 1) % 4 + 1}]

    set pin [expr {[regexp $true_out_pattern [master_of $object]] ? "Q" : "QN"}]
    if {$pin eq "QN"} {
      set invert [expr {!$invert}]
    }
    set net [[$object findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set fault_text "breaks after $name, whose $pin is open"
      break
    }
  }
  if {$fault_text ne ""} {
    fault "chain $index $fault_text"
    continue
  }
  set sample [expr {$time + (3 - $time) % 4}]
  lappend lengths [llength $chain]
  lappend delays  [expr {($sample - 3) / 4}]
  lappend inverts $invert
  lappend table   [list $index [join $clocks ,] [llength $chain] [lindex $delays end] $invert \
                     [lindex $chain 0] [lindex $chain end]]
  puts [format "scan chains: chain %2d  %-9s %6d registers  delay %6d  inverting %d" \
          $index [join $clocks ,] [llength $chain] [lindex $delays end] $invert]
}

set outside {}
foreach inst $scan_flops {
  if {![dict exists $member [$inst getName]]} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside] > 0} {
  fault "[llength $outside] scan flops in no chain, such as [join [lrange $outside 0 3] {, }]"
}
puts "scan chains: [dict size $member] of [llength $scan_flops] scan flops in $chain_count chains"

if {[llength $faults] > 0} {
  puts "scan chains: [llength $faults] faults, no header written"
  exit 1
}

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

proc sv_list {values} {
  return "'{[join $values {, }]}"
}

set rule [string repeat - 76]
file mkdir [file dirname $header_file]
set out [open $header_file.new w]
puts $out "// $rule"
puts $out "// [file tail $header_file] : chain table generated by scripts/scan_chains.tcl"
puts $out "// $rule"
puts $out ""
puts $out "// Traced from $layout_file"
puts $out ""
puts $out "localparam int SCAN_CHAINS     = $chain_count;"
puts $out "localparam int SCAN_FLOPS      = [dict size $member];"
puts $out "localparam int SCAN_MAX_LENGTH = [tcl::mathfunc::max {*}$lengths];"
puts $out "localparam int SCAN_MAX_DELAY  = [tcl::mathfunc::max {*}$delays];"
puts $out ""
puts $out "localparam int SCAN_LENGTH \[SCAN_CHAINS\] = [sv_list $lengths];"
puts $out "localparam int SCAN_DELAY  \[SCAN_CHAINS\] = [sv_list $delays];"
puts $out "localparam bit SCAN_INVERT \[SCAN_CHAINS\] = [sv_list $inverts];"
puts $out ""
puts $out [format "// %5s  %-9s %9s %7s %6s  %s" chain clock registers delay invert "first and last register"]
foreach row $table {
  lassign $row index clock length delay invert first last
  puts $out [format "// %5d  %-9s %9d %7d %6d  %s .. %s" $index $clock $length $delay $invert $first $last]
}
close $out
file rename -force $header_file.new $header_file
puts "scan chains: wrote $header_file"
