# ----------------------------------------------------------------------------
# csb_port_1200.limits.toml : core period and memory budget at 1,200 MHz
# ----------------------------------------------------------------------------
# Included ahead of the block's limits, so that its entries are the first
# that match the core clock and the memory-port pins in functional mode and
# bind. They only tighten the block's 0.938 ns period and 0.42 ns budget, and
# keep the uncertainty, driver, load and reference point.

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0
