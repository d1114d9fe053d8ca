# ----------------------------------------------------------------------------
# csb_port.toml : sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = ["signoff/csb_port.limits.toml", "signoff/csb_port.common.toml"]
design  = "design_patched.json"

# Core period and memory-port delay that the constraints read, in ps
[vars]
core_period_ps = "938"
axi_delay_ps   = "420"

# The netlist of the RTL with all three patches is the reference, and the
# replay ECO's database the layout
[files]
synth = "build/reference/csb_port.v"
def   = "build/replay_fix/final.def"
gds   = "build/replay_fix/final.gds"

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
# Frozen start
# ----------------------------------------------------------------------------

[frozen]
start  = "build/config_type_fix/final.def"
keep   = ["ports", "pins", "outline", "clock_tree", "placement"]
except = [
  "u_frame_table.capturing[0]$_SDFFE_PP0P_",
  "u_frame_table.capturing[1]$_SDFFE_PP0P_",
  "u_frame_table.capturing[2]$_SDFFE_PP0P_",
  "u_frame_table.capturing[3]$_SDFFE_PP0P_",
  "u_frame_table.replay_wrap[0]$_DFFE_PP_",
  "u_frame_table.replay_wrap[1]$_DFFE_PP_",
  "u_frame_table.replay_wrap[2]$_DFFE_PP_",
  "u_frame_table.replay_wrap[3]$_DFFE_PP_",
  "u_frame_table.restart_pending[0]$_DFFE_PP_",
  "u_frame_table.restart_pending[1]$_DFFE_PP_",
  "u_frame_table.restart_pending[2]$_DFFE_PP_",
  "u_frame_table.restart_pending[3]$_DFFE_PP_",
  "u_frame_table.restart_buffer[0]$_DFFE_PP_",
  "u_frame_table.restart_buffer[1]$_DFFE_PP_",
  "u_frame_table.restart_buffer[2]$_DFFE_PP_",
  "u_frame_table.restart_buffer[3]$_DFFE_PP_",
  "u_frame_table.restart_buffer[4]$_DFFE_PP_",
  "u_frame_table.restart_buffer[5]$_DFFE_PP_",
  "u_frame_table.restart_buffer[6]$_DFFE_PP_",
  "u_frame_table.restart_buffer[7]$_DFFE_PP_",
  "u_frame_table.restart_buffer[8]$_DFFE_PP_",
  "u_frame_table.restart_buffer[9]$_DFFE_PP_",
  "u_frame_table.restart_buffer[10]$_DFFE_PP_",
  "u_frame_table.restart_buffer[11]$_DFFE_PP_",
  "u_frame_table.restart_buffer[12]$_DFFE_PP_",
  "u_frame_table.restart_buffer[13]$_DFFE_PP_",
  "u_frame_table.restart_buffer[14]$_DFFE_PP_",
  "u_frame_table.restart_buffer[15]$_DFFE_PP_",
  "u_frame_table.restart_buffer[16]$_DFFE_PP_",
  "u_frame_table.restart_buffer[17]$_DFFE_PP_",
  "u_frame_table.restart_buffer[18]$_DFFE_PP_",
  "u_frame_table.restart_buffer[19]$_DFFE_PP_",
  "u_repacer.g_channel[0].u_channel.reset_on_take$_SDFFE_PP0P_",
  "u_repacer.g_channel[1].u_channel.reset_on_take$_SDFFE_PP0P_",
  "u_repacer.g_channel[2].u_channel.reset_on_take$_SDFFE_PP0P_",
  "u_repacer.g_channel[3].u_channel.reset_on_take$_SDFFE_PP0P_",
  # the replay pointers' old next-state logic, removed as the ECO's change
  # report lists it
  "_062854_",
  "_063025_",
  "_063026_",
  "_063027_",
  "_063029_",
  "_063030_",
  "_063033_",
  "_063034_",
  "_063035_",
  "_063036_",
  "_063037_",
  "_063038_",
  "_063039_",
  "_063040_",
  "_063041_",
  "_063042_",
  "_063043_",
  "_063044_",
  "_063045_",
  "_063046_",
  "_063047_",
  "_063048_",
  "_063049_",
  "_063050_",
  "_063051_",
  "_063052_",
  "_063053_",
  "_063054_",
  "_063055_",
  "_063056_",
  "_063057_",
  "_063058_",
  "_063059_",
  "_063060_",
  "_063061_",
  "_063062_",
  "_082242_",
  "_082243_",
  "_082244_",
  "_082245_",
  "_082246_",
  "_082247_",
  "_082248_",
  "_082249_",
  "_082250_",
  "_082251_",
  "_082252_",
  "_082253_",
  "_082254_",
  "_102298_",
  "remap13666",
  "remap13764",
  "remap13765",
]
reason = "the replay ECO adds a capture flag, a wrap flag, a restart flag and a restart buffer for each camera to the frame table and a link-reset flag to each replay channel, each a new sink on an existing clk_core leaf; it moves or resizes no cell of release 1.4's base and removes only the replay pointers' old next-state logic"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Instances added, resized, moved or removed, as a share of the start's
# placed cells
[[goal]]
figure = "fix_change_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max    = 0.5
