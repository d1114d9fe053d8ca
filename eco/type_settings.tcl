# ----------------------------------------------------------------------------
# type_settings.tcl : settings of the configuration-type ECO
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The start database is an argument of the stage, and so are the output
# folder and the period, which the flow's settings read
set type_start_db        [flow_env TYPE_START build/frame_fix/6_final.odb]
set type_found_file      [flow_env TYPE_FOUND $results_dir/type_nets.tcl]
set type_cameras         4

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The capture units' registers are scan flip-flops on the ungated core
# clock, and the two new ones per unit match them. The gates that join the
# line start, which arrives late in the cycle, are LVT.
set type_flop_master     SDFHx1_ASAP7_75t_R
set type_logic_vt        R
set type_late_vt         L

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set type_place_passes    4
set type_pull_fanout     24
set type_reach_limit     4000
set type_displacement    {20 10}
set type_setup_margin    5.0
set type_hold_margin     4.0
