# ----------------------------------------------------------------------------
# backend_settings.tcl : clock tree, routing and finish settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Slow corner first, so the tree is built and judged there
set corner_names         {slow fast}
set corner_lib_tags      {slow SS fast FF}

proc load_corner_liberty {} {
  global corner_names corner_lib_tags cell_vt_tags lib_groups macro_masters platform_dir
  define_corners {*}$corner_names
  foreach {corner tag} $corner_lib_tags {
    foreach vt $cell_vt_tags {
      foreach group $lib_groups {
        set name [string map [list PLACEHOLDER ${vt}VT _SS_ _${tag}_] $group]
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$name
      }
    }
    # The macros have one typical view, which serves both corners.
    foreach master $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
}

# The mode ports are held by case analysis, so repair would leave their
# buffer trees alone. They are freed for electrical repair only, since scan
# shift drives them too.
set mode_ports           {scan_en test_mode}

proc repair_design_free_ports {} {
  global mode_ports
  unset_case_analysis [get_ports $mode_ports]
  repair_design
  set_case_analysis 0 [get_ports $mode_ports]
}

# ----------------------------------------------------------------------------
# Ports before the tree
# ----------------------------------------------------------------------------

set reset_ports          {rst_core_n rst_link_n}
set reset_inset          3.0
set clock_port_names     {clk_core clk_link}
set port_buffer_cell     BUFx2_ASAP7_75t_L
set reset_buffer_cell    BUFx6f_ASAP7_75t_L

# Every input that switches needs a buffer at its pin. Inputs that reach
# buffers alone have one already, and the clocks are left to the tree. Repair
# can move a load off a port buffer onto the port's own net, so this runs
# again after each repair.
proc buffer_input_ports {} {
  global clock_port_names reset_ports port_buffer_cell reset_buffer_cell buffer_pattern
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clock_port_names} continue
    set net [$bterm getNet]
    set unbuffered 0
    foreach term [$net getITerms] {
      if {![regexp $buffer_pattern [[[$term getInst] getMaster] getName]]} {
        set unbuffered 1
      }
    }
    if {!$unbuffered} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set buffer_cell $port_buffer_cell
    if {[$bterm getName] in $reset_ports} {
      set buffer_cell $reset_buffer_cell
    }
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
      -buffer_name port_buffer -net_name port_net \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]]
    # A reset pin has under a tenth of the period for its buffer and the
    # first stage's setup, so its buffer is a strong one. Repair would fold it
    # into its own inverter pairs, so it is kept as placed.
    if {[$bterm getName] in $reset_ports} {
      set_dont_touch $buffer
    }
    incr count
  }
  puts "port buffers: $count inputs buffered at their pins"
  return $count
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock gates whose registers spread over more than the split span get a
# copy for each cluster of at most the cluster span, in um
set gate_split_span      100.0
set gate_cluster_span    60.0
set gate_output_pin      GCLK
set gate_input_pins      {CLK ENA SE}

set cts_wire_layer       M5
set cts_root_buffer      BUFx12_ASAP7_75t_L
set cts_buffers          {BUFx12_ASAP7_75t_L}
set cts_max_slew         50.0
set cts_cap_derate       0.75
# Bound on the tree's skew in ps, or empty for the builder's own. At 58 ps
# the timing models' internal clock latency stays within the port budgets,
# so the views load, and the mean latency stays near the release's, which
# keeps the reset crossings' margin (run r22, section 4).
set cts_max_skew         58.0
set macro_clock_pins     {clk wclk rclk}
set link_delay_buffer    BUFx4_ASAP7_75t_L
set link_delay_step      25.0
set link_delay_limit     16

# Sizes that a tree buffer on a net with slow edges may step up through, and
# the slew that its loads aim under at the slow corner; no ladder, no sizing
set clock_buffer_ladder  {}
set clock_slew_aim       45.0

# Long routed wires can load some nets of the tree past the builder's own
# aim. A buffer whose loads see more than the aim at the slow corner takes
# the next size of the ladder, one size a round.
proc pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc size_clock_buffers {} {
  global clock_buffer_ladder clock_slew_aim
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set top   [expr {[llength $clock_buffer_ladder] - 1}]
  for {set round 1} {$round <= $top} {incr round} {
    set resized 0
    foreach inst [$block getInsts] {
      set size [lsearch -exact $clock_buffer_ladder [[$inst getMaster] getName]]
      if {$size < 0 || $size == $top} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {![sta::is_clock [get_pins [get_full_name [get_cells [$inst getName]]]/Y]]} continue
      set worst 0.0
      foreach term [[$output getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        set pin [get_pins "[get_full_name [get_cells [[$term getInst] getName]]]/[[$term getMTerm] getName]"]
        set worst [expr {max($worst, [pin_slew $pin $scene])}]
      }
      if {$worst > $clock_slew_aim} {
        replace_cell [get_cells [$inst getName]] [get_lib_cells [lindex $clock_buffer_ladder [expr {$size + 1}]]]
        incr resized
      }
    }
    puts "clock buffers: round $round, $resized sized up for slew over $clock_slew_aim ps"
    if {$resized == 0} break
  }
}

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

set cts_setup_margin     15.0
set cts_hold_margin      4.0
set hold_delay_cells     {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}
set cts_displacement     {20 10}

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

set route_adjust         {M2 0.30 M3 0.20 M4 0.20 M5 0.15 M6 0.10 M7 0.10}
set route_setup_margin   5.0
set route_hold_margin    10.0
set route_seed           1
set routed_setup_margin  0.0
set routed_hold_margin   4.0

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Plain fill only, since decap cells placed after routing can break spacing
set fill_cells           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set report_path_count    20

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

if {$revision_dir ne "" && [file exists $revision_dir/backend_settings.tcl]} {
  source $revision_dir/backend_settings.tcl
}
