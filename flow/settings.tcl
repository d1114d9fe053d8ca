# ----------------------------------------------------------------------------
# settings.tcl : layout settings of the port by flow stage
# ----------------------------------------------------------------------------

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set design_top           csb_port
set platform_dir         [flow_env FLOW_PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set netlist_file         [flow_env FLOW_NETLIST      build/synth/csb_port.v]
set sdc_file             [flow_env FLOW_SDC          constraints/func.sdc]
set results_dir          [flow_env FLOW_RESULTS      build/flow]
set reports_dir          $results_dir/reports
set thread_count         [flow_env FLOW_THREADS      8]

# Memory-port budget read by the constraints. Optimization aims at the
# revised 515 ps, so the base layout already holds the later budget.
set AXI_DELAY_PS         [flow_env AXI_DELAY_PS 515]

# Core period read by the constraints, which stop if the revision's make
# include leaves it out
set CORE_PERIOD_PS       [flow_env CORE_PERIOD_PS ""]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set tech_lef             $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_vt_tags         {L R}
set macro_masters        {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64}
set lib_groups           {AO_PLACEHOLDER_SS_nldm_211120.lib.gz
                          INVBUF_PLACEHOLDER_SS_nldm_220122.lib.gz
                          OA_PLACEHOLDER_SS_nldm_211120.lib.gz
                          SIMPLE_PLACEHOLDER_SS_nldm_211120.lib.gz
                          SEQ_PLACEHOLDER_SS_nldm_220123.lib}
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* DFFASRHQN*}
set tie_low_cell         TIELOx1_ASAP7_75t_L
set scan_buffer_cell     BUFx2_ASAP7_75t_L

# Threshold flavours that setup repair takes only where the others are not
# enough: a first turn bars them, and a second turn at zero margin may use
# them on the ends that still miss. Hold repair never takes them.
set late_vt_tags         {}

proc late_vt_cells {} {
  global late_vt_tags dont_use_cells
  set cells {}
  foreach tag $late_vt_tags {
    foreach cell [get_lib_cells -quiet *_ASAP7_75t_$tag] {
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern [get_name $cell]]} {
          set barred 1
          break
        }
      }
      if {!$barred} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

proc repair_setup {margin} {
  global late_vt_tags
  if {![llength $late_vt_tags]} {
    repair_timing -setup -setup_margin $margin
    return
  }
  set late [late_vt_cells]
  set_dont_use $late
  repair_timing -setup -setup_margin $margin
  unset_dont_use $late
  repair_timing -setup -setup_margin 0
  set_dont_use $late
}

proc load_lefs {} {
  global tech_lef cell_vt_tags macro_masters platform_dir
  read_lef $tech_lef
  foreach tag $cell_vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

proc load_liberty {} {
  global cell_vt_tags macro_masters lib_groups platform_dir
  foreach tag $cell_vt_tags {
    foreach group $lib_groups {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list PLACEHOLDER ${tag}VT] $group]
    }
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# The constraints carry the derates and the scan port groups. They read the
# memory budget and the number of link chains from global variables.
proc load_constraints {} {
  global sdc_file dont_use_cells platform_dir scan_chain_plan
  set ::scan_link_chains [dict get $scan_chain_plan clk_link]
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization     0.48
set core_aspect          4.0
# Core width and height in um, or empty to size the core from the netlist
set core_size            {}
set core_margin          2.16
set site_name            asap7sc7p5t
set macro_halo           2.0

# Plan of the bank array in a core of 128 x 514 um. Columns 0 and 2 are
# mirrored so that every bank pair faces its 12-um channel with its pins.
set plan_core_width      128.0
set plan_core_height     514.0
set plan_array_x         20.0
set plan_spine_height    22.0
set bank_column_x        {0.00  28.72 49.56 78.28}
set bank_column_orient   {MY   R0    MY    R0}
set bank_row_gap         4.0
set bank_columns         4

# Frame table on top of the inner columns, link FIFO against the north edge,
# its two halves facing one channel
set table_gap            4.0
set table_plan           {u_table_a 1 u_table_b 2}
set fifo_channel         12.0
set fifo_plan            {u_rf_lo MY u_rf_hi R0}

# Taps
set tap_cell             TAPCELL_ASAP7_75t_L
set tap_distance         25.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_h          M4
set pin_layer_v          M5

# Edge of every port group: pattern, edge, part of the edge (from its start,
# south or west, as a share of its length)
set pin_plan             {
  cam0_*        left    0.00 0.25
  cam1_*        left    0.25 0.50
  cam2_*        left    0.50 0.75
  cam3_*        left    0.75 1.00
  m_axi_aw*     right   0.52 1.00
  m_axi_w*      right   0.52 1.00
  m_axi_b*      right   0.52 1.00
  m_axi_ar*     right   0.00 0.48
  m_axi_r*      right   0.00 0.48
  clk_core      right   0.48 0.52
  rst_core_n    right   0.48 0.52
  link_*        top     0.00 1.00
  clk_link      top     0.40 0.60
  rst_link_n    top     0.40 0.60
  scan_in*      bottom  0.00 1.00
  scan_out*     bottom  0.00 1.00
  scan_en       bottom  0.40 0.60
  test_mode     bottom  0.40 0.60
}

# READY inputs placed at the middle of their channel's part of the edge: pin,
# then the channel's pattern in the plan above
set pin_centres          {}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width           0.018
set m5_strap             {width 0.120 spacing 0.072 pitch  5.40 offset 0.300}
set m6_strap             {width 0.288 spacing 0.096 pitch  5.40 offset 0.513}
set m7_strap             {width 0.544 spacing 4.856 pitch 10.80 offset 2.000}
set m6_m7_cut_pitch      {0.078 0.078}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains take port indexes in this order, so the link chain comes last
set scan_chain_count     16
set scan_chain_plan      {clk_core 15 clk_link 1}
set scan_band_height     1.08
set scan_swap_map        {{^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} {SDFH\1_\2}
                          {^DFFLQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} {SDFL\1_\2}}
set register_pattern     {^(DFF|SDF|DHL|DLL)}
set scan_pattern         {^SDF}
set clock_gate_pattern   {^ICG}
set buffer_pattern       {^(BUF|HB|CKBUF)}
set inverter_pattern     {^(INV|CKINV)}
# First stages of synchronizers by name, in addition to those found by their
# inputs (driven straight from the other domain or from a reset port)
set sync_first_pattern   {first_stage}
set async_ports          {rst_core_n rst_link_n}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_density        0.60
set place_seed           1

# Read-return pin registers held at mid-height of the east band, so that the
# ECO revision's pins in the northern half reach them as the base's southern
# pins do. The box is given by its width, height and offset from the middle.
set return_registers     {^u_spill\.u_r_skid\.(seen_|pin_ready)}
set return_box           {width 12.0 height 24.0 offset 0.0}

# Registers of a channel's ports held along that channel's part of the edge,
# as deep as given: group name, the channel's pattern in the pin plan, depth
set port_groups          {}

# Registers of a unit held to its region of the floorplan: unit, pattern of
# its cell names, box as shares of the core's width and height
set unit_regions         {}
set signal_layers        M2-M7
set clock_layers         M4-M7

# ----------------------------------------------------------------------------
# Detailed placement and placed timing
# ----------------------------------------------------------------------------

set max_displacement     {20 10}
set place_repair_timing  1
# Clocks are still ideal here, and the tree's skew and the 5% derate on its
# unshared branches take some 25 ps from the tightest paths later.
set setup_margin         25.0
set report_paths         20
set congestion_adjust    0.30

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

set check_util_band      {46.0 50.0}
set check_util_placed    65.0
set check_aspect_band    {3.6 4.4}
set check_top_layer      M7
set check_macro_count    20
set check_chain_skew     1

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

# A revision with a layout of its own names its folder, whose settings file
# then changes some of the values above.
set revision_dir         [flow_env FLOW_REVISION ""]
if {$revision_dir ne "" && [file exists $revision_dir/settings.tcl]} {
  source $revision_dir/settings.tcl
}
