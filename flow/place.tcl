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
