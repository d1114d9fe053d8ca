# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flip-flops replaced by scan flip-flops
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan swap: port scan_en has no net"
}

# Shift input tie, removed again by stitching
set scan_tie_net [odb::dbNet_create $block scan_si_tie]
set scan_tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_si_tie_cell]
[$scan_tie findITerm L] connect $scan_tie_net

set swapped [dict create]
set kept    [dict create]
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  set old_name   [$old_master getName]
  set new_name   ""
  foreach {pattern replacement} $scan_swap_map {
    if {[regsub $pattern $old_name $replacement new_name]} break
    set new_name ""
  }
  if {$new_name eq ""} {
    if {[regexp $register_pattern $old_name] && ![regexp $scan_pattern $old_name]} {
      dict incr kept $old_name
    }
    continue
  }
  set new_master [$db findMaster $new_name]
  if {$new_master eq "NULL"} {
    error "scan swap: no scan twin $new_name for $old_name"
  }

  # Same name and same nets on D, CLK and QN
  set name [$inst getName]
  set nets [dict create]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      dict set nets [[$term getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $new_master $name]
  foreach term [$twin getITerms] {
    set pin [[$term getMTerm] getName]
    if {[dict exists $nets $pin]} {
      $term connect [dict get $nets $pin]
    } elseif {$pin eq "SE"} {
      $term connect $scan_enable_net
    } elseif {$pin eq "SI"} {
      $term connect $scan_tie_net
    }
  }
  if {$status ne "NONE"} {
    $twin setOrient $orient
    $twin setLocation $x $y
    $twin setPlacementStatus $status
  }
  dict incr swapped "$old_name -> $new_name"
}

dict for {pair count} $swapped {
  puts [format "scan swap: %6d  %s" $count $pair]
}
dict for {master count} $kept {
  puts [format "scan swap: %6d  %s has no scan twin" $count $master]
}
if {[dict size $kept] > 0} {
  error "scan swap: registers without a scan twin remain"
}
