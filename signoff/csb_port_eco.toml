# ----------------------------------------------------------------------------
# csb_port_eco.toml : sign-off configuration of the ECO revision
# ----------------------------------------------------------------------------

include = [
  "signoff/csb_port_eco.limits.toml",
  "signoff/csb_port.limits.toml",
  "signoff/csb_port.common.toml",
]
name    = "csb_port-eco"
design  = "design_patched.json"

# Core period and memory-port delay that the constraints read, in ps; the
# budget is in the ECO revision's limits file
[vars]
core_period_ps = "938"
axi_delay_ps   = "515"

[files]
synth = "build/reference/csb_port.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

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

# The ring-count test writes BUF_COUNT with the ring empty, with frames
# stored, after a drop at capture, while a frame's writes are held and
# around a refused claim, and checks the buffer order on AW and AR. The
# held case runs on camera 0 and again on camera 2. The race case sweeps a
# claim and a last write response across a BUF_COUNT write, cycle by cycle.
[[extra_bench]]
top      = "csb_ring_count_tb"
files    = ["tb/csb_ref_pkg.sv", "tb/csb_axi_mem.sv", "tb/csb_cam_driver.sv",
            "tb/csb_link_sink.sv", "tb/csb_link_source.sv", "tb/csb_ring_count_tb.sv"]
plusargs = ["+case=shrink", "+case=stored", "+case=drop", "+case=shrink_stored", "+case=hold",
            "+case=hold_camera2", "+case=refused", "+case=race"]

# The lineless-frame test puts the FE of a frame without lines at each cycle
# before a due time, and runs frames without lines at FRAME_TIME 0 to 13
[[extra_bench]]
top      = "csb_lineless_frame_tb"
files    = ["tb/csb_ref_pkg.sv", "tb/csb_axi_mem.sv", "tb/csb_cam_driver.sv",
            "tb/csb_link_sink.sv", "tb/csb_link_source.sv", "tb/csb_lineless_frame_tb.sv"]
plusargs = ["+case=sweep", "+case=short"]

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

[frozen]
start  = "build/replay_fix/final.def"
keep   = ["ports", "clock_tree", "logic", "placement", "pins", "outline"]
except = ["m_axi_r*", "port_m_axi_r*"]
reason = "the read-return pins move to the northern half of the east edge; the base names the buffer at each input pin and the hold delay cells behind it after the port (port_<port>, port_<port>_hold<k>), and of those only the read-return ports' buffers follow their pins and their hold cells are removed"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Instances added, resized or moved, as a share of the base's placed cells
[[goal]]
figure = "eco_change_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 3.0
