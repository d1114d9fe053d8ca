# ----------------------------------------------------------------------------
# settings.tcl : settings of the read-return ECO
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set eco_base_db          [flow_env ECO_BASE build/flow/6_final.odb]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The read-return channel moves to the northern half of the east edge. Its
# pins keep a gap of three M4 tracks to every pin that stays, and to each other.
set eco_moved_ports      {m_axi_r*}
set eco_half_margin      2.0
set eco_pin_gap          0.144
set eco_buffer_inset     1.0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set eco_displacement     {40 20}
set eco_setup_margin     15.0
set eco_routed_margin    5.0
set eco_slew_margin      10.0
set eco_hold_cells       HB*
set eco_hold_margin      4.0
