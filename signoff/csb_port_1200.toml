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

# The netlist of the RTL with both patches is the reference, and the
# configuration-type ECO on the revision's routed layout is its layout
[files]
synth = "build/reference/csb_port.v"
def   = "build/grade1200_config_type/final.def"
gds   = "build/grade1200_config_type/final.gds"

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

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The frame-number test puts a link reset in each cycle from an FS offer to
# its FIFO write, with the FIFO free, full and behind a configuration
# response, so that coverage and mutants see the patch's lines too
[[extra_bench]]
top      = "csb_frame_number_tb"
files    = ["tb/csb_ref_pkg.sv", "tb/csb_axi_mem.sv", "tb/csb_cam_driver.sv",
            "tb/csb_link_sink.sv", "tb/csb_link_source.sv", "tb/csb_frame_number_tb.sv"]
plusargs = ["+case=free", "+case=full", "+case=response"]

# The capture queue test holds line writes back while lines of every camera
# pass through each descriptor entry
[[extra_bench]]
top      = "csb_capture_queue_tb"
files    = ["tb/csb_ref_pkg.sv", "tb/csb_axi_mem.sv", "tb/csb_cam_driver.sv",
            "tb/csb_link_sink.sv", "tb/csb_link_source.sv", "tb/csb_capture_queue_tb.sv"]
plusargs = ["+case=backlog", "+case=shrink"]

# The read-back test stops each channel while the others stream read-back
# data into the line store
[[extra_bench]]
top      = "csb_readback_tb"
files    = ["tb/csb_ref_pkg.sv", "tb/csb_axi_mem.sv", "tb/csb_cam_driver.sv",
            "tb/csb_link_sink.sv", "tb/csb_link_source.sv", "tb/csb_readback_tb.sv"]
plusargs = ["+case=stop"]

# The configuration-type test sends DT 0x39 packets inside and outside
# frames, with errors by position and each reset in mid-packet, so that
# coverage and mutants see the patch's lines too
[[extra_bench]]
top      = "csb_config_type_tb"
files    = ["tb/csb_ref_pkg.sv", "tb/csb_axi_mem.sv", "tb/csb_cam_driver.sv",
            "tb/csb_link_sink.sv", "tb/csb_link_source.sv", "tb/csb_config_type_tb.sv"]
plusargs = ["+case=inside", "+case=outside", "+case=errors", "+case=cut", "+case=long",
            "+case=adjacent", "+case=queue", "+case=link_reset", "+case=core_reset",
            "+case=gaps"]

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------

[frozen]
start  = "build/grade1200/final.def"
keep   = ["ports", "pins", "outline", "clock_tree", "placement"]
except = [
  "u_cap0.config_payload$_SDFFE_PP0P_",
  "u_cap0.config_check$_SDFF_PP0_",
  "u_cap1.config_payload$_SDFFE_PP0P_",
  "u_cap1.config_check$_SDFF_PP0_",
  "u_cap2.config_payload$_SDFFE_PP0P_",
  "u_cap2.config_check$_SDFF_PP0_",
  "u_cap3.config_payload$_SDFFE_PP0P_",
  "u_cap3.config_check$_SDFF_PP0_",
]
reason = "the configuration-type ECO adds a payload flag and a check strobe to each capture unit, each a new sink on an existing clk_core leaf; it replaces no cell of the revision's routed layout, whose cells keep their places"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Instances added, resized, moved or removed, as a share of the start's
# placed cells
[[goal]]
figure = "fix_change_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max    = 0.5
