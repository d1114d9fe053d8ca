# ----------------------------------------------------------------------------
# clock_nets.tcl : clock-tree pins over a slew, with their nets
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl

set layout_file [flow_env NETS_LAYOUT ""]
set spef_file   [flow_env NETS_SPEF   ""]
set table_file  [flow_env NETS_TABLE  ""]
set threshold   [flow_env NETS_SLEW   $cts_max_slew]

foreach file [list $layout_file $spef_file] {
  if {$file eq "" || ![file readable $file]} {
    puts "clock nets: FAIL cannot read '$file'"
    exit 1
  }
}
foreach name {CORE_PERIOD_PS AXI_DELAY_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock nets: FAIL $name is not set"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design at the slow corner, functional mode
# ----------------------------------------------------------------------------

set corner_names    {slow}
set corner_lib_tags {slow SS}
set cell_vt_tags    {L R SL}
load_corner_liberty
load_lefs
read_def $layout_file
read_spef -corner slow $spef_file
set ::clock_tree_built 1
load_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set scene [sta::find_scene slow]

proc worst_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge [list $scene] max 0 3]
      if {[string is double -strict $text] && $text > $worst} {
        set worst $text
      }
    }
  }
  return $worst
}

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Clock pins over the threshold
# ----------------------------------------------------------------------------

set rows {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || ![$pin is_load]} continue
  set slew [worst_slew $pin $scene]
  if {$slew <= $threshold} continue
  set net [$pin net]
  set driver ""
  set loads 0
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver]} {
      set driver $other
    } elseif {[$other is_load]} {
      incr loads
    }
  }
  $iterator finish
  set load_inst [$block findInst [get_full_name [$pin instance]]]
  set driver_inst [$block findInst [get_full_name [$driver instance]]]
  lassign [$load_inst getLocation] load_x load_y
  lassign [$driver_inst getLocation] driver_x driver_y
  set distance [um [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]]
  lappend rows [list $slew [get_full_name $pin] [get_property [$pin instance] ref_name] \
                  [get_full_name $net] [get_full_name $driver] \
                  [get_property [$driver instance] ref_name] $loads \
                  $distance [um $load_x] [um $load_y]]
}

set header {slew pin cell net driver driver_cell loads distance_um x_um y_um}
set channel [open $table_file w]
puts $channel [join $header ,]
foreach row [lsort -real -decreasing -index 0 $rows] {
  puts $channel [join $row ,]
  puts [format "clock nets: %6.2f %-40s %-22s loads %3d, %6s um from driver" \
          [lindex $row 0] [lindex $row 1] [lindex $row 5] [lindex $row 6] [lindex $row 7]]
}
close $channel
puts "clock nets: [llength $rows] clock pins over $threshold ps at the slow corner, table in $table_file"
