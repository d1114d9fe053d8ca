# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain and location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc output_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Clock port behind buffers, inverters and clock gates
proc clock_port {net} {
  global clock_gate_pattern buffer_pattern inverter_pattern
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
    set name [master_of $inst]
    if {[regexp $clock_gate_pattern $name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp $buffer_pattern $name] || [regexp $inverter_pattern $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Driver of a net behind buffers and inverters: a register or a port
proc data_source {net} {
  global buffer_pattern inverter_pattern
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [output_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set name [master_of $inst]
    if {[regexp $buffer_pattern $name] || [regexp $inverter_pattern $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Registers by clock domain
# ----------------------------------------------------------------------------

set domain_of [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp $scan_pattern [master_of $inst]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chain_plan $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock'"
  }
  dict set domain_of $inst $clock
  dict lappend registers $clock $inst
}

# First stages of synchronizers: from the other domain, a reset port, or by name
set first_stages [dict create]
dict for {inst clock} $domain_of {
  set source [data_source [[$inst findITerm D] getNet]]
  set first 0
  if {[lindex $source 0] eq "inst"} {
    set from [lindex $source 1]
    if {[dict exists $domain_of $from] && [dict get $domain_of $from] ne $clock} {
      set first 1
    }
  } elseif {[lindex $source 0] eq "port" && [lsearch -exact $async_ports [lindex $source 1]] >= 0} {
    set first 1
  }
  if {[regexp $sync_first_pattern [$inst getName]]} {
    set first 1
  }
  if {$first} {
    dict set first_stages $inst 1
  }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages kept off the chain ends"

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# Stripes across the strip, each run north on its west half and back south
# on its east half, so that both ends lie at the south edge. Within a half
# the chain snakes across bands a few rows high, which keeps it from crossing
# a macro column at every step where a stripe spans one.
proc sort_by {list index {order -increasing}} {
  return [lsort -integer $order -index $index $list]
}

proc snake {items order} {
  global scan_band_height dbu
  set band [expr {int($scan_band_height * $dbu)}]
  set bands [dict create]
  foreach item $items {
    dict lappend bands [expr {[lindex $item 2] / $band}] $item
  }
  set result {}
  set flip 0
  foreach key [lsort -integer $order [dict keys $bands]] {
    set result [concat $result [sort_by [dict get $bands $key] 1 [expr {$flip ? "-decreasing" : "-increasing"}]]]
    set flip [expr {!$flip}]
  }
  return $result
}

set chains {}
dict for {clock count} $scan_chain_plan {
  if {![dict exists $registers $clock]} {
    error "scan stitch: no registers on $clock"
  }
  set insts [dict get $registers $clock]
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[center_of $inst]]
  }
  set placed [sort_by $placed 1]
  set size [llength $placed]
  for {set k 0} {$k < $count} {incr k} {
    set stripe [lrange $placed [expr {$k * $size / $count}] [expr {($k + 1) * $size / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set north [snake [lrange $stripe 0 [expr {$half - 1}]] -increasing]
    set south [snake [lrange $stripe $half end] -decreasing]
    set chain [lmap item [concat $north $south] {lindex $item 0}]

    # A chain must not end on a synchronizer's first stage
    set last [expr {[llength $chain] - 1}]
    for {set back $last} {$back > 0 && [dict exists $first_stages [lindex $chain $back]]} {incr back -1} {}
    if {$back != $last} {
      set chain [concat [lreplace $chain $back $back] [list [lindex $chain $back]]]
    }

    lappend chains [list $clock $chain]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Port indexes follow the plan's order and, within a domain, the stripes
# from west to east, as the port pairs do.
set buffer_master [[ord::get_db] findMaster $scan_buffer_cell]
set scan_tie_net  [$block findNet scan_si_tie]

proc net_of_output {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "scan_[$inst getId]_$pin"]
    $term connect $net
  }
  return $net
}

set index -1
foreach chain $chains {
  lassign $chain clock insts
  incr index
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set previous ""
  foreach inst $insts {
    set here [center_of $inst]
    if {$previous ne ""} {
      incr length [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set net [net_of_output $inst QN]
  }

  # The output port gets its own buffer, after the tie that drove it is cut
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {[llength [$port_net getBTerms]] != 1} {
    error "scan stitch: scan_out\[$index\] shares its net"
  }
  foreach term [$port_net getITerms] {
    if {![$term isOutputSignal]} continue
    set driver [$term getInst]
    $term disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [center_of [lindex $insts end]] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED

  puts [format "scan stitch: chain %2d  %-9s %6d registers %8.0f um" $index $clock [llength $insts] [expr {double($length) / $dbu}]]
}

if {$scan_tie_net ne "NULL"} {
  if {[llength [$scan_tie_net getITerms]] > 1} {
    error "scan stitch: shift inputs are still tied"
  }
  foreach term [$scan_tie_net getITerms] {
    odb::dbInst_destroy [$term getInst]
  }
  odb::dbNet_destroy $scan_tie_net
}
