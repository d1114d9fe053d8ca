# ----------------------------------------------------------------------------
# crossings.tcl : bounds on the paths between the two clocks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Bit synchronizers
# ----------------------------------------------------------------------------

# First stages of the bit synchronizers, without those of the reset pins
set sync_inputs {}
foreach pin [get_pins *first_stage*/D] {
  if {![string match u_rst_* [get_full_name $pin]]} {
    lappend sync_inputs $pin
  }
}

# A first stage samples a signal of the other clock, so its path is bounded
# to one functional core period in place of a setup check, in both modes.
set_max_delay $core_period -ignore_clock_latency -to $sync_inputs

set_false_path -hold -to $sync_inputs \
  -comment "no hold check into a synchronizer, whose launch has no fixed phase to its clock"

# ----------------------------------------------------------------------------
# Configuration requests
# ----------------------------------------------------------------------------

# Registers that the link side holds from its request toggle until the
# acknowledge returns
set held_requests [get_cells {u_link_rx.cfg_req_write* u_link_rx.cfg_req_error*
                              u_link_rx.cfg_req_addr* u_link_rx.cfg_req_data*}]

# The core reads a held request only after its synchronizer has seen the
# toggle, so these paths are bounded to one functional core period in place
# of a setup check.
set_max_delay $core_period -ignore_clock_latency -from $held_requests -to [get_clocks clk_core]

set_false_path -hold -from $held_requests -to [get_clocks clk_core] \
  -comment "no hold check on a held request, which is stable when the core reads it"
