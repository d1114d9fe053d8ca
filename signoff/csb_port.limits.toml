# ----------------------------------------------------------------------------
# csb_port.limits.toml : sign-off limits of the camera speed-bridge port
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128   = 2.0
fakeram7_128x64   = 0.8
fakeregfile_64x64 = 0.8

[timing]
max_delay_ns = 0.938

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk_link"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["cam*"]
modes     = ["func"]
input_ns  = [0.0, 0.33]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["link_*"]
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Port budgets, scan shift
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_capture_gbps"
min    = 72.0

[[goal]]
figure = "die_aspect"
value  = "die_height_um / die_width_um"
min    = 3.6
max    = 4.4

# Outline at the specified 48% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 76000.0
