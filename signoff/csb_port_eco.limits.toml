# ----------------------------------------------------------------------------
# csb_port_eco.limits.toml : memory-port budget of the ECO revision
# ----------------------------------------------------------------------------
# Included ahead of the block's limits, so that its entry is the first that
# matches the memory-port pins in functional mode and binds. It only tightens
# the block's 0.42 ns budget and keeps its driver, load and reference point.

[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0
