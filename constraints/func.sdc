# ----------------------------------------------------------------------------
# func.sdc : functional mode constraints of the port
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir revision.tcl]
source [file join $constraints_dir ports.tcl]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_link -period 4000 [get_ports clk_link]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# Functional mode takes every reset through its synchronizer, not the test bypass.
set_case_analysis 0 [get_ports test_mode]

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

# Camera inputs
set_input_delay {*}$core_arrival -max 330 $camera_inputs
set_input_delay {*}$core_arrival -min 0 $camera_inputs

# Memory port, 420 ps on the base revision and 515 ps after the ECO and at 1,200 MHz
set memory_budget [revision_figure AXI_DELAY_PS]
set_input_delay {*}$core_arrival -max $memory_budget $memory_inputs
set_input_delay {*}$core_arrival -min 0 $memory_inputs
set_output_delay {*}$core_arrival -max $memory_budget $memory_outputs
set_output_delay {*}$core_arrival -min 0 $memory_outputs

# Reset pin
set_input_delay {*}$core_arrival -max 470 [get_ports rst_core_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_core_n]

# Test ports of the core chains
set_input_delay {*}$core_arrival -max 470 $core_test_inputs
set_input_delay {*}$core_arrival -min 0 $core_test_inputs
set_output_delay {*}$core_arrival -max 470 $core_test_outputs
set_output_delay {*}$core_arrival -min 0 $core_test_outputs

# ----------------------------------------------------------------------------
# clk_link ports
# ----------------------------------------------------------------------------

set link_arrival [at_mean_arrival clk_link]

# Emulator link
set_input_delay {*}$link_arrival -max 1600 $link_inputs
set_input_delay {*}$link_arrival -min 0 $link_inputs
set_output_delay {*}$link_arrival -max 1600 $link_outputs
set_output_delay {*}$link_arrival -min 0 $link_outputs

# Reset pin
set_input_delay {*}$link_arrival -max 470 [get_ports rst_link_n]
set_input_delay {*}$link_arrival -min 0 [get_ports rst_link_n]

# Test ports of the link chains
set_input_delay {*}$link_arrival -max 470 $link_test_inputs
set_input_delay {*}$link_arrival -min 0 $link_test_inputs
set_output_delay {*}$link_arrival -max 470 $link_test_outputs
set_output_delay {*}$link_arrival -min 0 $link_test_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source [file join $constraints_dir crossings.tcl]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# Each reset pin is a clocked input of its own domain, timed like any other
# port up to the first stage of its own synchronizer.

# The first stage of each pin's synchronizer in the other domain samples it
# with no fixed phase, so that path is bounded in place of a setup check. The
# bound is a fixed 938 ps in every revision and does not follow the core
# period, because the pin has no phase to the receiving clock at all. It is
# far inside the minimum reset length of 20 ns.
set reset_crossings [get_pins {u_rst_core_in_link.first_stage*/D u_rst_link_in_core.first_stage*/D}]
set_max_delay 938 -ignore_clock_latency -to $reset_crossings
set_false_path -hold -to $reset_crossings \
  -comment "no hold check into the other domain's synchronizer, as the pin has no fixed phase to that clock"
