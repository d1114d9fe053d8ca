# ----------------------------------------------------------------------------
# replay_settings.tcl : settings of the replay ECO
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The start database is an argument of the stage, and so are the output
# folder and the period, which the flow's settings read
set replay_start_db      [flow_env REPLAY_START build/config_type_fix/6_final.odb]
set replay_found_file    [flow_env REPLAY_FOUND $results_dir/replay_nets.tcl]
set replay_cameras       4

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The frame table's and the channels' registers are scan flip-flops on the
# ungated core clock, and the new ones match them.
set replay_flop_master   SDFHx1_ASAP7_75t_R
set replay_logic_vt      R

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set replay_place_passes  4
set replay_pull_fanout   24
set replay_displacement  {20 10}
set replay_setup_margin  5.0
set replay_hold_margin   4.0
