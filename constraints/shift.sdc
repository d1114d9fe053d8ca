# ----------------------------------------------------------------------------
# shift.sdc : scan shift constraints of the port
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir revision.tcl]
source [file join $constraints_dir ports.tcl]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clock ports carry the 100 MHz scan clock, each through its own tree.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_link -period 10000 [get_ports clk_link]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift selects the scan input of every register and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Test mode takes every reset straight from its port.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# A timing model for the chip is written without the driving cell, which
# would otherwise count into every arc of the model.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so their delays take a 10% derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# clk_core ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set core_inputs  [concat $camera_inputs $memory_inputs [get_ports rst_core_n] $core_test_inputs]
set core_outputs [concat $memory_outputs $core_test_outputs]

set_input_delay {*}$core_arrival -max 3000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 3000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# ----------------------------------------------------------------------------
# clk_link ports
# ----------------------------------------------------------------------------

set link_arrival [at_mean_arrival clk_link]
set link_side_inputs  [concat $link_inputs [get_ports rst_link_n] $link_test_inputs]
set link_side_outputs [concat $link_outputs $link_test_outputs]

set_input_delay {*}$link_arrival -max 3000 $link_side_inputs
set_input_delay {*}$link_arrival -min 0 $link_side_inputs
set_output_delay {*}$link_arrival -max 3000 $link_side_outputs
set_output_delay {*}$link_arrival -min 0 $link_side_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source [file join $constraints_dir crossings.tcl]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# Each reset pin is a clocked input of its own domain here too. Its first
# stage in the other domain keeps the scan clock's setup check.
set reset_crossings [get_pins {u_rst_core_in_link.first_stage*/D u_rst_link_in_core.first_stage*/D}]
set_false_path -hold -to $reset_crossings \
  -comment "no hold check into the other domain's synchronizer, as the reset pins stay high through the shift"
