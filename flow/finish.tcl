# ----------------------------------------------------------------------------
# finish.tcl : fill, final checks, final views and timing
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
set_thread_count $thread_count

load_corner_liberty
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
load_constraints

file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Port cell names
# ----------------------------------------------------------------------------

# The buffer at each input pin and the chain of hold delay cells behind it
# take the port's name: port_<port> and port_<port>_hold<k>, with brackets as
# underscores. A later change to one interface's pins can then name exactly
# the cells it may touch.
set hold_cell_pattern HB*
proc port_cell_name {port} {
  return "port_[string map {[ _ ] {}} $port]"
}

proc single_load_inst {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads [$term getInst]
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  return [lindex $loads 0]
}

set block   [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in $clock_port_names} continue
  set inst [single_load_inst [$bterm getNet]]
  if {$inst eq "" || ![regexp $buffer_pattern [[$inst getMaster] getName]]} continue
  set base [port_cell_name [$bterm getName]]
  if {![$inst rename $base]} {
    error "port cell names: $base is taken"
  }
  incr renamed
  set index 0
  set load [single_load_inst [[$inst findITerm Y] getNet]]
  while {$load ne "" && [string match $hold_cell_pattern [[$load getMaster] getName]]} {
    if {![$load rename ${base}_hold$index]} {
      error "port cell names: ${base}_hold$index is taken"
    }
    incr renamed
    incr index
    set load [single_load_inst [[$load findITerm Y] getNet]]
  }
}
puts "port cell names: $renamed cells named after their input port"

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

drt::check_drc -output_file $reports_dir/6_final_drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db  $results_dir/6_final.odb
write_def $results_dir/final.def

set physical_only [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical_only $results_dir/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $results_dir/6_final.spef
write_spef $spef_file
foreach corner $corner_names {
  read_spef -corner $corner $spef_file
}

set timing_report $reports_dir/6_final_timing.rpt
report_design_area
report_cell_usage                                    >  $reports_dir/6_final_cells.rpt
report_clock_skew                                    >  $timing_report
report_clock_skew -hold                              >> $timing_report
report_clock_latency                                 >> $timing_report
foreach corner $corner_names {
  foreach side {max min} {
    set scene [sta::find_scene $corner]
    puts [format "final %s %s: worst %.1f tns %.1f" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    report_checks -path_delay $side -scenes $corner -group_path_count $report_path_count \
      -endpoint_path_count 1 -format end                >> $timing_report
  }
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $timing_report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
file delete $spef_file
