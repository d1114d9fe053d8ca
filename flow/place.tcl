# ----------------------------------------------------------------------------
# place.tcl : global placement and scan stitching
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_db $results_dir/1_floorplan.odb
load_liberty
load_constraints

# ----------------------------------------------------------------------------
# Read-return pin registers
# ----------------------------------------------------------------------------

# An inclusive region, so other cells may share it
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
if {$return_registers ne ""} {
  set box_x1 [$core xMax]
  set box_x0 [expr {$box_x1 - int([dict get $return_box width] * $dbu)}]
  set box_y0 [expr {([$core yMin] + [$core yMax]) / 2 + int(([dict get $return_box offset] - [dict get $return_box height] / 2.0) * $dbu)}]
  set box_y1 [expr {$box_y0 + int([dict get $return_box height] * $dbu)}]
  set return_region [odb::dbRegion_create $block return_registers]
  odb::dbBox_create $return_region $box_x0 $box_y0 $box_x1 $box_y1
  set return_count 0
  foreach inst [$block getInsts] {
    if {[regexp $return_registers [$inst getName]]} {
      $return_region addInst $inst
      incr return_count
    }
  }
  if {$return_count == 0} {
    error "place: no read-return pin register found"
  }
  puts [format "place: %d read-return pin registers in %.1f to %.1f um of height" $return_count \
    [expr {double($box_y0) / $dbu}] [expr {double($box_y1) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Unit regions and port register groups
# ----------------------------------------------------------------------------

# A region's box is clipped to the core
proc make_region {name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [expr {max(int($x0), [$core xMin])}]
  set y0 [expr {max(int($y0), [$core yMin])}]
  set x1 [expr {min(int($x1), [$core xMax])}]
  set y1 [expr {min(int($y1), [$core yMax])}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  return $region
}

# The placer keeps other cells out of a region, so a unit's region takes
# the unit's logic too: its named cells, and every cell in the fan-in of
# those that no other unit's cells need. The rest of the logic is free.
proc is_logic {inst} {
  global register_pattern
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE" && ![regexp $register_pattern [$master getName]]}]
}

set unit_of [dict create]
set shared  [dict create]
foreach {unit pattern box} $unit_regions {
  set seeds {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend seeds $inst
    }
  }
  if {[llength $seeds] == 0} {
    error "place: no cell of unit $unit"
  }
  set pending $seeds
  foreach inst $seeds {
    dict set unit_of $inst $unit
  }
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] || ![$term isInputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {![is_logic $source] || [dict exists $shared $source]} continue
        if {[dict exists $unit_of $source]} {
          if {[dict get $unit_of $source] ne $unit} {
            dict unset unit_of $source
            dict set shared $source 1
          }
          continue
        }
        dict set unit_of $source $unit
        lappend pending $source
      }
    }
  }
}

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_dx [expr {[$core xMax] - [$core xMin]}]
set core_dy [expr {[$core yMax] - [$core yMin]}]
set regions [dict create]
foreach {unit pattern box} $unit_regions {
  lassign $box x0 y0 x1 y1
  dict set regions $unit [make_region unit_$unit \
    [expr {$core_x0 + $x0 * $core_dx}] [expr {$core_y0 + $y0 * $core_dy}] \
    [expr {$core_x0 + $x1 * $core_dx}] [expr {$core_y0 + $y1 * $core_dy}]]
}
set unit_cells [dict create]
set unit_area  [dict create]
foreach {unit pattern box} $unit_regions {
  dict set unit_cells $unit 0
  dict set unit_area $unit 0.0
}
dict for {inst unit} $unit_of {
  [dict get $regions $unit] addInst $inst
  dict incr unit_cells $unit
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
foreach {unit pattern box} $unit_regions {
  lassign $box x0 y0 x1 y1
  set region_area [expr {($x1 - $x0) * ($y1 - $y0) * $core_dx * $core_dy / $dbu / $dbu}]
  puts [format "place: %-12s %6d cells, %7.1f um2 in %.3f-%.3f x %.3f-%.3f of the core, %4.1f %% full" \
    $unit [dict get $unit_cells $unit] [dict get $unit_area $unit] $x0 $x1 $y0 $y1 \
    [expr {100.0 * [dict get $unit_area $unit] / $region_area}]]
}
if {[llength $unit_regions]} {
  puts "place: [dict size $shared] cells in the fan-in of more than one unit left free"
}

# Registers behind a port: through buffers and inverters from an input to
# the registers that it reaches, or from an output back to its register
proc port_registers {bterm} {
  global register_pattern buffer_pattern inverter_pattern
  set found {}
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set through [expr {[regexp $buffer_pattern $master] || [regexp $inverter_pattern $master]}]
      if {[$bterm getIoType] eq "INPUT"} {
        if {[$term isOutputSignal]} continue
        if {$through} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[regexp $register_pattern $master]} {
          lappend found $inst
        }
      } else {
        if {![$term isOutputSignal]} continue
        if {$through} {
          lappend pending [[$inst findITerm A] getNet]
        } elseif {[regexp $register_pattern $master]} {
          lappend found $inst
        }
      }
    }
  }
  return $found
}

# A channel's registers along its part of the edge, which the pin plan gives
foreach {group channel depth} $port_groups {
  set span ""
  foreach {pattern edge from to} $pin_plan {
    if {$pattern eq $channel} {
      set span [list $edge $from $to]
      break
    }
  }
  if {$span eq ""} {
    error "place: channel $channel of group $group is not in the pin plan"
  }
  lassign $span edge from to
  set die [$block getDieArea]
  set inset [expr {int($depth * $dbu)}]
  switch $edge {
    right {
      set box [list [expr {[$core xMax] - $inset}] [expr {[$die yMin] + $from * [$die dy]}] \
                    [$core xMax] [expr {[$die yMin] + $to * [$die dy]}]]
    }
    left {
      set box [list [$core xMin] [expr {[$die yMin] + $from * [$die dy]}] \
                    [expr {[$core xMin] + $inset}] [expr {[$die yMin] + $to * [$die dy]}]]
    }
    top {
      set box [list [expr {[$die xMin] + $from * [$die dx]}] [expr {[$core yMax] - $inset}] \
                    [expr {[$die xMin] + $to * [$die dx]}] [$core yMax]]
    }
    bottom {
      set box [list [expr {[$die xMin] + $from * [$die dx]}] [$core yMin] \
                    [expr {[$die xMin] + $to * [$die dx]}] [expr {[$core yMin] + $inset}]]
    }
  }
  set region [make_region port_$group {*}$box]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $channel [$bterm getName]]} continue
    foreach inst [port_registers $bterm] {
      set old [$inst getRegion]
      if {$old ne "NULL"} {
        $old removeInst $inst
      }
      $region addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "place: no register behind the ports of group $group"
  }
  puts [format "place: %4d registers of the %s ports along %s %.2f-%.2f, %.1f um deep" \
    $count $group $edge $from $to $depth]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A first placement by wire length alone gives the pin placer the cells'
# places, then the pins are placed again and the cells follow them.
global_placement -skip_io -density $place_density -random_seed $place_seed
source $flow_dir/pins.tcl

# The placer's own repair would buffer the scan enable and the shift tie as
# deep chains, since both are constant in this mode. Both stay untouched until
# the chains are stitched, and the scan enable gets its tree at repair.
set scan_nets [get_nets {scan_en scan_si_tie}]
set_dont_touch $scan_nets
global_placement -timing_driven -density $place_density -random_seed $place_seed
unset_dont_touch $scan_nets

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl

file mkdir $reports_dir
report_design_area
write_db  $results_dir/2_place.odb
write_def $results_dir/2_place.def
