# ----------------------------------------------------------------------------
# detail_place.tcl : electrical repair, legal placement and placed timing
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_db $results_dir/2_place.odb
load_liberty
load_constraints

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

if {$place_repair_timing} {
  repair_setup $setup_margin
}

detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

file mkdir $reports_dir
write_db  $results_dir/3_detail.odb
write_def $results_dir/3_detail.def

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set timing_report $reports_dir/3_detail_timing.rpt
report_design_area
report_cell_usage                                    >  $reports_dir/3_detail_cells.rpt
report_worst_slack -max -digits 1                    >  $timing_report
report_tns -max -digits 1                            >> $timing_report
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
  -format end                                        >> $timing_report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1        >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                     >> $timing_report
report_worst_slack -max -digits 1
report_tns -max -digits 1

# ----------------------------------------------------------------------------
# Routing estimate
# ----------------------------------------------------------------------------

# Global routing here only measures congestion, and its routes are not kept.
set_global_routing_layer_adjustment $signal_layers $congestion_adjust
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/3_detail_congestion.rpt
