# ----------------------------------------------------------------------------
# csb_port.toml : sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = ["signoff/csb_port.limits.toml", "signoff/csb_port.common.toml"]
design  = "design.json"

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
vars = { AXI_DELAY_PS = "420" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
