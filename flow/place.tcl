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
