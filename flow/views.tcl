# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
set_thread_count $thread_count

set views_dir   [flow_env VIEW_DIR    $results_dir/views]
set view_corner [flow_env VIEW_CORNER ""]
set view_mode   [flow_env VIEW_MODE   func]
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Constraints of one mode, with the abstract and parasitics in the first
# ----------------------------------------------------------------------------

# Each mode is read in a session of its own, so that no constraint of one
# mode stays behind in the other's file.
if {$view_corner eq ""} {
  load_corner_liberty
  read_db $results_dir/6_final.odb
  set ::clock_tree_built 1
  set sdc_file constraints/$view_mode.sdc
  load_constraints
  write_sdc -no_timestamp $views_dir/${design_top}_$view_mode.sdc
  if {$view_mode ne "func"} {
    exit
  }

  write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/$design_top.spef
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# One corner a session, since with several loaded the fast model takes the
# slow corner's clock-to-output. The driving cell is left out of the
# constraints, or it would count into every arc of the model.
set corner_names [list $view_corner]
set corner_lib_tags [list $view_corner [dict get {slow SS fast FF} $view_corner]]
load_corner_liberty
read_db $results_dir/6_final.odb
set ::clock_tree_built 1
set ::timing_model_view 1
set sdc_file constraints/$view_mode.sdc
load_constraints
read_spef $views_dir/$design_top.spef
write_timing_model -library_name ${design_top}_$view_corner -corner $view_corner \
  $views_dir/${design_top}_$view_corner.lib
