# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the port netlist
# ----------------------------------------------------------------------------

set root      [file normalize [file join [file dirname [info script]] ..]]
set top       [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "csb_port"}]
set out_dir   [file normalize [lindex $argv 0]]
set sources   [lrange $argv 1 end]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units, and its threshold gives the flops and clock
# gates. SLVT stays out unless SYNTH_VT names it, to leave its share to repair.
set thresholds {LVT RVT}
if {[info exists ::env(SYNTH_VT)]} {
  set thresholds $::env(SYNTH_VT)
}
foreach vt $thresholds {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macros {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Layout swaps each DFFHQN flop for its SDFH scan twin, so no other register
# cell may appear. Clock gates are the wrapper's ICGx1 alone, and the smallest
# fractional sizes stay barred as in the platform.
set barred {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
foreach vt [lrange $thresholds 1 end] {
  set suffix [dict get {LVT L RVT R SLVT SL} $vt]
  lappend barred DFFHQN*_ASAP7_75t_$suffix ICG*_ASAP7_75t_$suffix
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads

read_rtl -top $top {*}$sources

# Registers pair by name with the RTL and store its polarity, so the RTL check
# and equivalence see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build against the ECO's memory-port budget, so the base revision closes both.
set AXI_DELAY_PS [expr {[info exists ::env(AXI_DELAY_PS)] ? $::env(AXI_DELAY_PS) : 515}]
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# Sign-off counts port budgets from the mean clock arrival at the registers,
# so the estimate leaves the depth of the clock tree out of port paths.
set_layout_estimate -figures {latency 0}

# Clock gates from the RTL stay, also those that are always open.
set_dont_touch [get_cells -quiet *u_icg]

# A revision with a small change of the text is built like the release's
# netlist, from the choices that the release run wrote, so that it keeps its
# area and can be proved against it.
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
set like   {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort $effort {*}$like -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/$top.v
report_choices > $out_dir/$top.choices
report_results > $out_dir/$top.results.txt
report_cell_usage > $out_dir/$top.cells.txt
report_estimate -path_count 4 > $out_dir/$top.estimate.txt
report_checks -path_count 20 -format end > $out_dir/$top.paths.txt
report_checks -path_count 5 >> $out_dir/$top.paths.txt

# Counts by kind
set kinds {cells 0 logic 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0
           lvt 0 rvt 0 slvt 0}
set cell_area  0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area   [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  dict incr kinds cells
  if {[string match fake* $master]} {
    dict incr kinds macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match BUF* $master] || [string match HB* $master]} {
    dict incr kinds buffers
  } elseif {[string match TIE* $master]} {
    dict incr kinds ties
  } else {
    dict incr kinds logic
  }
  if {[string match DFF* $master]} {
    dict incr kinds flops
  }
  if {[string match ICG* $master]} {
    dict incr kinds clock_gates
  }
  switch -glob -- $master {
    *_75t_SL { dict incr kinds slvt }
    *_75t_R  { dict incr kinds rvt }
    *_75t_L  { dict incr kinds lvt }
  }
}
set standard [expr {[dict get $kinds cells] - [dict get $kinds macros]}]
set summary [open $out_dir/$top.summary.txt w]
puts $summary [format "%-22s %s" design $top]
dict for {kind count} $kinds {
  puts $summary [format "%-22s %d" $kind $count]
}
puts $summary [format "%-22s %.1f" slvt_pct [expr {100.0 * [dict get $kinds slvt] / $standard}]]
puts $summary [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-22s %.4f" worst_slack [worst_slack -max]]
puts $summary [format "%-22s %.4f" total_negative_slack [total_negative_slack -max]]
close $summary
