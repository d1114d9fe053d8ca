# ----------------------------------------------------------------------------
# ports.tcl : port groups of the port by interface
# ----------------------------------------------------------------------------

# Camera inputs
set camera_inputs [get_ports cam*]

# Memory port
set memory_inputs  [get_ports -filter "direction == input" m_axi_*]
set memory_outputs [get_ports -filter "direction == output" m_axi_*]

# Emulator link
set link_inputs  [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]

# Test ports. The chains of clk_link take the highest indexes, one chain
# unless scan_link_chains says otherwise.
set chain_count [llength [get_ports scan_out*]]
set link_chain_count 1
if {[info exists ::scan_link_chains]} {
  set link_chain_count $::scan_link_chains
}
set core_test_inputs  [get_ports {scan_en test_mode}]
set core_test_outputs {}
set link_test_inputs  {}
set link_test_outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < $chain_count - $link_chain_count} {
    set core_test_inputs  [concat $core_test_inputs [get_ports "scan_in\[$chain\]"]]
    set core_test_outputs [concat $core_test_outputs [get_ports "scan_out\[$chain\]"]]
  } else {
    set link_test_inputs  [concat $link_test_inputs [get_ports "scan_in\[$chain\]"]]
    set link_test_outputs [concat $link_test_outputs [get_ports "scan_out\[$chain\]"]]
  }
}
