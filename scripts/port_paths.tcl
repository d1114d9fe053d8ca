# ----------------------------------------------------------------------------
# port_paths.tcl : memory-port and READY fan-out slack of a layout
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl

set def_file    [flow_env PORT_DEF    $results_dir/3_detail.def]
set report_file [flow_env PORT_REPORT $reports_dir/port_paths.rpt]

load_lefs
load_liberty
read_def $def_file
# A routed layout is timed on its extracted wires and built tree, a placed
# one on estimated wires and ideal clocks.
if {[flow_env PORT_SPEF ""] ne ""} {
  set ::clock_tree_built 1
  load_constraints
  read_spef $::env(PORT_SPEF)
} else {
  load_constraints
  estimate_parasitics -placement
}

# Paths through each memory-port interface
set report [open $report_file w]
puts $report "memory-port budget $AXI_DELAY_PS ps, $def_file [flow_env PORT_SPEF {placement estimate}]"
foreach {label pins} {
  wready  m_axi_wready
  awready m_axi_awready
  arready m_axi_arready
  inputs  {m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_bid* m_axi_bresp* m_axi_bvalid}
  outputs {m_axi_aw* m_axi_w* m_axi_ar* m_axi_bready m_axi_rready}
} {
  set ports [get_ports $pins]
  if {$label eq "outputs"} {
    set paths [find_timing_paths -to $ports -path_delay max]
  } else {
    set paths [find_timing_paths -from $ports -path_delay max]
  }
  set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] : ""}]
  if {$worst eq ""} {
    puts $report [format "%-8s no path" $label]
    close $report
    error "port paths: no timed path for $label"
  }
  puts $report [format "%-8s worst setup slack %8.1f ps" $label [sta::time_sta_ui $worst]]
}
close $report
puts [exec cat $report_file]
