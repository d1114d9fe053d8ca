# ----------------------------------------------------------------------------
# settings.tcl : layout settings of the 1,200 MHz revision
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The release's core, so that the revision takes the released outline and
# macro places on the chip
set core_size            {134.73 538.92}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The ECO revision's sides: the read return joins the write channels in the
# northern half of the east edge. Each memory channel has a part of the edge
# of its own, so that its registers can stand together at its pins.
set pin_plan             {
  cam0_*        left    0.00 0.25
  cam1_*        left    0.25 0.50
  cam2_*        left    0.50 0.75
  cam3_*        left    0.75 1.00
  m_axi_ar*     right   0.40 0.48
  clk_core      right   0.48 0.52
  rst_core_n    right   0.48 0.52
  m_axi_r*      right   0.52 0.74
  m_axi_w*      right   0.75 0.955
  m_axi_aw*     right   0.955 0.985
  m_axi_b*      right   0.985 1.00
  link_tx_*     top     0.00 0.46
  clk_link      top     0.46 0.54
  rst_link_n    top     0.46 0.54
  link_rx_*     top     0.54 1.00
  scan_in*      bottom  0.00 1.00
  scan_out*     bottom  0.00 1.00
  scan_en       bottom  0.40 0.60
  test_mode     bottom  0.40 0.60
}

set pin_centres          {
  m_axi_wready  m_axi_w*
  m_axi_awready m_axi_aw*
  m_axi_arready m_axi_ar*
  link_tx_ready link_tx_*
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The read-return registers stand beside their own pins here, in the group
# below, and not at mid-height.
set return_registers     {}

# The registers of every channel stand in a band along its pins. A sender's
# READY input reaches all of its channel's output registers within one
# cycle, so that band is kept shallow.
set port_groups          {
  read_return   m_axi_r*   4.0
  write         m_axi_w*   4.0
  write_address m_axi_aw*  4.0
  write_reply   m_axi_b*   4.0
  read_address  m_axi_ar*  4.0
  link_transmit link_tx_*  4.0
  link_receive  link_rx_*  4.0
}

set unit_regions         {}
