# ----------------------------------------------------------------------------
# frame_settings.tcl : settings of the frame-number ECO
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set fix_base_db          [flow_env FIX_BASE build/flow/6_final.odb]
set fix_channels         4

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The re-pacer's registers are RVT scan flip-flops, and the new registers
# match them. The select terms drive sixteen loads each, so their gates are
# LVT at the larger sizes.
set fix_flop_master      SDFHx1_ASAP7_75t_R
set fix_logic_vt         R
set fix_select_vt        L

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set fix_place_passes     4
set fix_pull_fanout      24
set fix_late_weight      8
set fix_displacement     {20 10}
set fix_setup_margin     5.0
set fix_hold_margin      4.0
