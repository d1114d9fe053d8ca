# ----------------------------------------------------------------------------
# csb_port.common.toml : sign-off settings shared by both revisions
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["m_axi_bid[2]", "m_axi_bid[3]", "m_axi_rid[2]", "m_axi_rid[3]"]
reason = "the port sends the IDs 0 to 3 only, so the two upper bits of a returned ID carry nothing"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awsize", "m_axi_awburst", "m_axi_arsize", "m_axi_arburst"]
reason = "every burst moves 32-byte beats as INCR, so burst size and type are fixed"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_link_n"]
modes  = ["func"]
reason = "outside reset pins, each synchronized into both clock domains"

# The FIFO words themselves cross inside the two-clock register files, where
# the check does not look, so only their pointers are listed.
[[crossing]]
scheme = "synchroniser"
from   = ["u_link_fifo.wr_ptr_gray", "u_link_fifo.rd_ptr_gray"]
reason = "Gray-coded pointers of the link FIFO, one bit changing per clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.cfg_req_toggle", "u_config.cfg_ack_toggle"]
reason = "request and acknowledge toggles of the configuration crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_link_rx.cfg_req_write", "u_link_rx.cfg_req_error",
          "u_link_rx.cfg_req_addr", "u_link_rx.cfg_req_data"]
reason = "held from the request toggle until the acknowledge returns, and loaded by the core only after its synchronizer has seen the toggle"

[power]
workload = "test=workload"
