# ----------------------------------------------------------------------------
# csb_port_eco.toml : sign-off configuration of the ECO revision
# ----------------------------------------------------------------------------

include = ["signoff/csb_port.limits.toml", "signoff/csb_port.common.toml"]
name    = "csb_port-eco"
design  = "design.json"

[files]
synth = "build/synth/csb_port.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { AXI_DELAY_PS = "515" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memory-port budget
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "clock_tree", "logic", "placement", "pins", "outline"]
except = ["m_axi_r*", "port_buffer*", "hold*"]
reason = "the read-return pins move to the northern half of the east edge, the port buffers behind them follow, and the hold delay cells that the base put behind those buffers are removed"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Instances added, resized or moved, as a share of the base's placed cells
[[goal]]
figure = "eco_change_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 3.0
