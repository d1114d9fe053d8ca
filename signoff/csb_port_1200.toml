# ----------------------------------------------------------------------------
# csb_port_1200.toml : sign-off configuration of the 1,200 MHz revision
# ----------------------------------------------------------------------------

include = [
  "signoff/csb_port_1200.limits.toml",
  "signoff/csb_port.limits.toml",
  "signoff/csb_port.common.toml",
]
name    = "csb_port-1200"
design  = "design_1200.json"

# Core period and memory-port delay that the constraints read, in ps; the
# bounds are in the revision's limits file
[vars]
core_period_ps = "833"
axi_delay_ps   = "515"

[files]
synth = "build/patched_synth/csb_port.v"
def   = "build/grade1200/final.def"
gds   = "build/grade1200/final.gds"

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
