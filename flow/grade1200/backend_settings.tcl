# ----------------------------------------------------------------------------
# backend_settings.tcl : clock tree and routing settings at 1,200 MHz
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

# Repair on the routes aims well past zero. The READY fan-out paths end
# within a few ps of the budget, the flow's extraction reads them 1 to 3 ps
# better than sign-off, and the layout's slack moves by some 30 ps from one
# netlist draw to another.
set route_setup_margin   25.0
set routed_setup_margin  20.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree's buffers on nets whose loads see slow edges step up to BUFx16f
# and BUFx24, because the 50 ps clock-path limit holds on the routed wires.
set clock_buffer_ladder  {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_slew_aim       45.0

# The tree is held to 40 ps of skew. Unbounded, the builder spread the
# registers over 78 ps and clocked the read-address and write port
# registers some 60 ps before the mean arrival that their budget counts
# from, which cost those paths 12 ps at 0.833 ns.
set cts_max_skew         40.0
