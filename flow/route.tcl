# ----------------------------------------------------------------------------
# route.tcl : global route, repair on routes and detailed route
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
set_thread_count $thread_count

load_corner_liberty
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
load_constraints
unset_dont_use [get_lib_cells $hold_delay_cells]
set_wire_rc -clock -layer $cts_wire_layer

file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# No -allow_congestion: a route that ends with overflow stops the stage.
global_route \
  -congestion_report_file $reports_dir/5_route_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design_free_ports
repair_setup $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
buffer_input_ports
detailed_placement -max_displacement $cts_displacement
check_placement -verbose

# The repair's cells and moves are routed in full again, since an
# incremental update left an edge over its derated capacity.
global_route \
  -congestion_report_file $reports_dir/5_route_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
set grt_report $reports_dir/5_route_grt_timing.rpt
report_clock_skew                                    >  $grt_report
foreach corner $corner_names {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count $report_path_count \
      -endpoint_path_count 1 -format end                >> $grt_report
  }
}
write_db $results_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $reports_dir/5_route_drc.rpt \
  -or_seed    $route_seed \
  -verbose    1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The global routes foretell hold to within some 10 ps, and the SRAM inputs
# end closest. One round on extracted wires mends what is left, and only the
# nets that it touches are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $results_dir/5_route.spef
write_spef $spef_file
foreach corner $corner_names {
  read_spef -corner $corner $spef_file
}

global_route -start_incremental
if {[llength $clock_buffer_ladder]} {
  size_clock_buffers
}
repair_setup $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
buffer_input_ports
detailed_placement -max_displacement $cts_displacement
check_placement -verbose
global_route -end_incremental

detailed_route \
  -output_drc $reports_dir/5_route_drc.rpt \
  -or_seed    $route_seed \
  -verbose    1
file delete $spef_file

write_db $results_dir/5_route.odb
