# ----------------------------------------------------------------------------
# path_classes.tcl : worst setup path of each path class of a layout
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl

set layout      [flow_env CLASS_LAYOUT $results_dir/3_detail.def]
set parasitics  [flow_env CLASS_PARASITICS placement]
set class_set   [flow_env CLASS_SET all]
set report_file [flow_env CLASS_REPORT $reports_dir/path_classes.rpt]
set fail_below  [flow_env CLASS_FAIL_BELOW ""]

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  load_lefs
  read_def $layout
}
load_liberty

# A routed layout is timed on its extracted wires and built tree, a placed
# one on estimated wires and ideal clocks. Parasitics are the placement
# estimate, an extraction here, or a SPEF file.
# The constraints are read after the parasitics, since the port delays
# count from the clock arrival that the wires give.
if {$parasitics eq "placement"} {
  load_constraints
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  # The extraction reaches the timer only through a SPEF file
  if {$parasitics eq "extract"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics [file rootname $report_file].spef
    write_spef $parasitics
  }
  read_spef $parasitics
  load_constraints
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set register_names {}
foreach cell [all_registers -cells] {
  lappend register_names [get_full_name $cell]
}

proc registers_of {pattern} {
  global register_names
  set found {}
  foreach name $register_names {
    if {[string match $pattern $name]} {
      lappend found [get_cells $name]
    }
  }
  if {[llength $found] == 0} {
    error "path classes: no register matches $pattern"
  }
  return $found
}

set memory_inputs  [get_ports {m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast m_axi_rvalid
                               m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set memory_outputs [get_ports -filter "direction == output" m_axi_*]
set banks          [get_cells -quiet {u_line_store.g_bank*}]
set spine_write    [registers_of u_line_store.write_*]
set spine_read     [registers_of u_line_store.rdata*]
set group_regs     [registers_of u_line_store.g_group*]
set arbiter_regs   [registers_of u_line_store.u_arbiter.*]
set capture_regs   [registers_of u_cap*]
set repacer_regs   [registers_of u_repacer.*]
set spill_regs     [registers_of u_spill.*]
set reset_firsts   [get_pins {u_rst_core_in_link.first_stage*/D u_rst_link_in_core.first_stage*/D}]

# Name, then the arguments that select the class's paths
set classes [list \
  wready_fanout    [list -from [get_ports m_axi_wready]] \
  awready_fanout   [list -from [get_ports m_axi_awready]] \
  arready_fanout   [list -from [get_ports m_axi_arready]] \
  memory_inputs    [list -from $memory_inputs] \
  memory_outputs   [list -to $memory_outputs] \
  camera_inputs    [list -from [get_ports cam*]] \
  link_ports       [list -from [get_ports -filter "direction == input" link_*]] \
  read_to_groups   [list -from [concat $spine_write $arbiter_regs] -to $group_regs] \
  read_to_banks    [list -from $group_regs -to $banks] \
  read_from_banks  [list -from $banks] \
  read_to_spine    [list -from $group_regs -to $spine_read] \
  read_to_spill    [list -from $spine_read -to $spill_regs] \
  arbiter_loop     [list -from $arbiter_regs -to $arbiter_regs] \
  crossbar_write   [list -from [concat $capture_regs $spill_regs] -to $spine_write] \
  capture_logic    [list -from $capture_regs -to $capture_regs] \
  repacer_logic    [list -to $repacer_regs] \
  scan_inputs      [list -from [get_ports scan_in*]] \
  scan_outputs     [list -to [get_ports scan_out*]] \
  reset_crossings  [list -to $reset_firsts] \
  all_paths        {} \
]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The memory-port classes alone, or every class
set memory_classes {wready_fanout awready_fanout arready_fanout memory_inputs memory_outputs}
if {$class_set eq "memory"} {
  set chosen {}
  foreach {name selection} $classes {
    if {$name in $memory_classes} {
      lappend chosen $name $selection
    }
  }
  set classes $chosen
} elseif {$class_set ne "all"} {
  error "path classes: unknown class set $class_set"
}

set report [open $report_file w]
puts $report [format "layout %s, parasitics %s, core period %s ps, memory budget %s ps" \
  $layout $parasitics $CORE_PERIOD_PS $AXI_DELAY_PS]
puts $report [format "%-16s %9s %7s  %-44s %s" class slack failing startpoint endpoint]
set failed {}
foreach {name selection} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$selection]
  if {[llength $paths] == 0} {
    puts $report [format "%-16s %9s" $name "no path"]
    lappend failed "$name: no path"
    continue
  }
  set path  [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 {*}$selection]]
  puts $report [format "%-16s %9.1f %7d  %-44s %s" $name $slack $failing $start $end]
  if {$fail_below ne "" && $slack < $fail_below} {
    lappend failed [format "%s: %.1f ps" $name $slack]
  }
}
close $report
puts [exec cat $report_file]

if {[llength $failed]} {
  puts "path classes: FAIL [join $failed {, }]"
  exit 1
}
puts "path classes: every class timed"
