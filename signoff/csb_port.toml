# ----------------------------------------------------------------------------
# csb_port.toml : sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = ["signoff/csb_port.limits.toml", "signoff/csb_port.common.toml"]
design  = "design.json"

# Core period and memory-port delay that the constraints read, in ps
[vars]
core_period_ps = "938"
axi_delay_ps   = "420"

[files]
synth = "build/synth/csb_port.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps", AXI_DELAY_PS = "$axi_delay_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }
