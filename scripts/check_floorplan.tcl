# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed layout held to the floorplan and scan plan
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl

set placed_def    [flow_env CHECK_DEF           $results_dir/3_detail.def]
set floorplan_def [flow_env CHECK_FLOORPLAN_DEF $results_dir/1_floorplan.def]

set failures 0
proc verdict {ok item text} {
  global failures
  if {$ok} {
    puts [format "pass  %-12s %s" $item $text]
  } else {
    puts [format "FAIL  %-12s %s" $item $text]
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Area of standard cells and macros over the core, in percent
proc utilization {block} {
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE}} continue
    set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $cells / ([um [$core dx]] * [um [$core dy]])}]
}

load_lefs

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

read_def $floorplan_def
set floorplan_util [utilization [ord::get_db_block]]
lassign $check_util_band low high
verdict [expr {$floorplan_util >= $low && $floorplan_util <= $high}] utilization \
  [format "%.1f %% at the floorplan, band %.1f to %.1f %%" $floorplan_util $low $high]
odb::dbChip_destroy [[ord::get_db] getChip]

# ----------------------------------------------------------------------------
# Placed layout
# ----------------------------------------------------------------------------

read_def $placed_def
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

set placed_util [utilization $block]
verdict [expr {$placed_util <= $check_util_placed}] utilization \
  [format "%.1f %% placed, at most %.1f %%" $placed_util $check_util_placed]

set aspect [expr {$die_h / $die_w}]
lassign $check_aspect_band low high
verdict [expr {$aspect >= $low && $aspect <= $high}] aspect \
  [format "die %.2f x %.2f um, height over width %.3f, band %.1f to %.1f" $die_w $die_h $aspect $low $high]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Planned orientation of every macro, from the floorplan settings
proc planned_orient {name master} {
  global bank_columns bank_column_orient table_plan fifo_plan
  if {$master eq "fakeram_256x128" && [regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> index]} {
    return [lindex $bank_column_orient [expr {$index % $bank_columns}]]
  }
  foreach {part column} $table_plan {
    if {$master eq "fakeram7_128x64" && [string first $part $name] >= 0} {
      return [lindex $bank_column_orient $column]
    }
  }
  foreach {part orient} $fifo_plan {
    if {$master eq "fakeregfile_64x64" && [string first $part $name] >= 0} {
      return $orient
    }
  }
  return ""
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set counts [dict create]
foreach inst $macros {
  dict incr counts [master_of $inst]
}
verdict [expr {[llength $macros] == $check_macro_count}] macros "[llength $macros] macros: $counts"

set halo_dbu [expr {int(round($macro_halo * [$block getDefUnits]))}]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict $inside macro "$name inside the core"

  set plan [planned_orient $name [master_of $inst]]
  verdict [expr {$plan ne "" && [$inst getOrient] eq $plan}] orientation \
    "$name [$inst getOrient], planned '$plan'"

  set clear 1
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$near xMin] < [$box xMax] + $halo_dbu && [$near xMax] > [$box xMin] - $halo_dbu &&
        [$near yMin] < [$box yMax] + $halo_dbu && [$near yMax] > [$box yMin] - $halo_dbu} {
      set clear 0
      verdict 0 keep-out "$name and [$other getName] closer than $macro_halo um"
    }
  }
  if {$clear} {
    verdict 1 keep-out "$name has $macro_halo um free of other macros"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge and position along it of a pin, as a share of the edge's length
proc pin_place {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    left   [expr {$x - [$die xMin]}] \
    right  [expr {[$die xMax] - $x}] \
    bottom [expr {$y - [$die yMin]}] \
    top    [expr {[$die yMax] - $y}]]
  set edge ""
  set best ""
  foreach {name distance} $distances {
    if {$best eq "" || $distance < $best} {
      set edge $name
      set best $distance
    }
  }
  if {$edge in {left right}} {
    set share [expr {($y - [$die yMin]) / double([$die dy])}]
  } else {
    set share [expr {($x - [$die xMin]) / double([$die dx])}]
  }
  return [list $edge $share]
}

set misplaced [dict create]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set planned ""
  foreach {pattern edge from to} $pin_plan {
    if {[string match $pattern $name]} {
      set planned [list $edge $from $to]
      break
    }
  }
  incr pin_count
  if {[llength [$bterm getBPins]] == 0} {
    dict lappend misplaced unplaced $name
    continue
  }
  lassign [pin_place $bterm] edge share
  lassign $planned want from to
  if {$planned eq "" || $edge ne $want || $share < $from - 0.001 || $share > $to + 0.001} {
    dict lappend misplaced "$want $from-$to" "$name ($edge [format %.3f $share])"
  }
}
set off_plan [llength [join [dict values $misplaced]]]
verdict [expr {$off_plan == 0}] pins "$pin_count ports, $off_plan off their planned edges"
dict for {plan names} $misplaced {
  puts "      [llength $names] off plan '$plan': [lrange $names 0 4]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech      [ord::get_db_tech]
set top_level [[$tech findLayer $check_top_layer] getRoutingLevel]
set high      [dict create]
proc note_layer {layer where} {
  global top_level high
  if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
    dict incr high "[$layer getName] $where"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      note_layer [$box getTechLayer] pin
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
          note_layer [$via getTopLayer] via
        } else {
          note_layer [$via getTopLayer] via
        }
      } else {
        note_layer [$box getTechLayer] strap
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      note_layer [$shape getTechLayer] wire
    }
  }
}
verdict [expr {[dict size $high] == 0}] layers "no shape above $check_top_layer [dict keys $high]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc output_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc through_buffer {inst} {
  global buffer_pattern inverter_pattern
  set name [master_of $inst]
  return [expr {[regexp $buffer_pattern $name] || [regexp $inverter_pattern $name]}]
}

proc clock_port {net} {
  global clock_gate_pattern
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [output_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp $clock_gate_pattern [master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[through_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Shift inputs and scan outputs reached from a net, behind buffers
proc shift_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set pin  [[$term getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list inst $inst]
      } elseif {[through_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

# Scan enable behind buffers
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "scan_en"}]
    }
    set driver [output_driver $net]
    if {$driver eq "" || ![through_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set registers {}
set plain {}
foreach inst [$block getInsts] {
  set name [master_of $inst]
  if {![regexp $register_pattern $name]} continue
  if {[regexp $scan_pattern $name]} {
    lappend registers $inst
  } else {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] scan-flops \
  "[llength $registers] scan flops, [llength $plain] plain registers [lrange $plain 0 4]"

set unenabled {}
foreach inst $registers {
  if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
    lappend unenabled [$inst getName]
  }
}
verdict [expr {[llength $unenabled] == 0}] scan-enable \
  "[llength $unenabled] scan flops not enabled from scan_en [lrange $unenabled 0 4]"

set in_chain [dict create]
set lengths  [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set port  "scan_in\[$index\]"
  set net   [[$block findBTerm $port] getNet]
  set chain {}
  set clocks {}
  set end ""
  set fault ""
  while {$fault eq "" && $end eq ""} {
    set loads [shift_loads $net]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] shift loads after [llength $chain] registers"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $in_chain $object]} {
      set fault "[$object getName] is reached twice"
      break
    }
    dict set in_chain $object $index
    lappend chain $object
    set clock [clock_port [[$object findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set fault "[$object getName] has no output net"
    }
  }
  if {$fault eq "" && $end ne "scan_out\[$index\]"} {
    set fault "ends at '$end'"
  }
  if {$fault eq "" && [llength $clocks] != 1} {
    set fault "crosses clocks $clocks"
  }
  if {$fault eq "" && [llength $chain] > 0 && [regexp $sync_first_pattern [[lindex $chain end] getName]]} {
    set fault "ends on the synchronizer stage [[lindex $chain end] getName]"
  }
  verdict [expr {$fault eq ""}] chain \
    [format "%2d %-9s %6d registers %s" $index [lindex $clocks 0] [llength $chain] $fault]
  if {$fault eq ""} {
    dict lappend lengths [lindex $clocks 0] [llength $chain]
  }
}

set outside [expr {[llength $registers] - [dict size $in_chain]}]
verdict [expr {$outside == 0}] chains "$outside scan flops outside every chain"

dict for {clock count} $scan_chain_plan {
  set found {}
  if {[dict exists $lengths $clock]} {
    set found [dict get $lengths $clock]
  }
  set spread [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found] : 0}]
  verdict [expr {[llength $found] == $count && $spread <= $check_chain_skew}] balance \
    "$clock: [llength $found] chains of $count planned, lengths differ by $spread"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
exit 0
