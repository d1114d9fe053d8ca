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

# The netlist of the RTL with all three patches is the reference, and the
# replay ECO on the revision's configuration-type layout is its layout
[files]
synth = "build/reference/csb_port.v"
def   = "build/grade1200_replay_fix/final.def"
gds   = "build/grade1200_replay_fix/final.gds"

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
start  = "build/grade1200_config_type/final.def"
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
  "_065289_",
  "_077329_",
  "_077547_",
  "_078328_",
  "_078329_",
  "_078330_",
  "_078331_",
  "_078332_",
  "_078333_",
  "_078335_",
  "_078336_",
  "_078354_",
  "_078355_",
  "_078356_",
  "_078358_",
  "_086028_",
  "_086122_",
  "_086410_",
  "_086412_",
  "_086413_",
  "_086414_",
  "_086415_",
  "_086416_",
  "_086417_",
  "_086418_",
  "_086421_",
  "_086422_",
  "_086423_",
  "_086424_",
  "_086425_",
  "_091912_",
  "_091913_",
  "_091914_",
  "_091915_",
  "_091916_",
  "_091917_",
  "_091920_",
  "_091921_",
  "_091922_",
  "_091923_",
  "_091924_",
  "_091944_",
  "_091945_",
  "_091946_",
  "_091947_",
  "_091948_",
  "_091949_",
  "_091950_",
  "_091951_",
  "_102281_",
  "rebuffer2491",
  "rebuffer2500",
  "rebuffer9161",
  "remap14200",
  "remap14823",
  "remap14824",
  "remap14825",
  "remap17952",
  "remap18049",
  "remap18050",
  "remap21215",
  "remap21216",
]
reason = "the replay ECO adds a capture flag, a wrap flag, a restart flag and a restart buffer for each camera to the frame table and a link-reset flag to each replay channel, each a new sink on an existing clk_core leaf; it moves or resizes no cell of the revision's release 1.4 layout and removes only the replay pointers' old next-state logic"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Instances added, resized, moved or removed, as a share of the start's
# placed cells
[[goal]]
figure = "fix_change_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max    = 0.5
