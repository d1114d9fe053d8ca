# ----------------------------------------------------------------------------
# backend_settings.tcl : clock tree and routing settings at 1,200 MHz
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

# Repair on the routes aims past zero, because the flow's extraction reads
# the READY fan-out paths some 1 to 3 ps better than sign-off, and those
# paths end within a few ps of the budget.
set route_setup_margin   15.0
set routed_setup_margin  10.0
