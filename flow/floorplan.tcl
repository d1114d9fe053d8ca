# ----------------------------------------------------------------------------
# floorplan.tcl : die, macros, rows, tracks and taps of the port
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

load_lefs
load_liberty
read_verilog $netlist_file
link_design $design_top

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Die and core from the synthesized area
# ----------------------------------------------------------------------------

# Scan flops replace the plain ones first, so the core is sized on the cells
# that placement starts from, and the constraints name the new cells' pins.
source $flow_dir/scan_swap.tcl
load_constraints

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_sites  [expr {int(round(sqrt($core_area / $core_aspect) / $site_width))}]
set core_rows   [expr {int(round($core_area / ($core_sites * $site_width) / $row_height))}]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
# A revision that keeps the release's place on the chip gives its core
if {[llength $core_size]} {
  lassign $core_size width height
  set core_sites  [expr {int(round($width / $site_width))}]
  set core_rows   [expr {int(round($height / $row_height))}]
  set core_width  [expr {$core_sites * $site_width}]
  set core_height [expr {$core_rows * $row_height}]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Positions snap to whole sites and rows first, and place_macro then moves
# each macro by a few nanometres to put its M4 pins on their tracks.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_at {inst x y orient} {
  global site_width row_height
  set x [snap $x $site_width]
  set y [snap $y $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

set scale_x     [expr {$core_width / $plan_core_width}]
set scale_y     [expr {$core_height / $plan_core_height}]
set core_x0     $core_margin
set core_y0     $core_margin

# Bank array, rows of four split about the spine at mid-height
set banks [macros_of fakeram_256x128]
set bank_rows [expr {([llength $banks] + $bank_columns - 1) / $bank_columns}]
if {[llength $banks] == 0 || [llength $banks] % 2 != 0} {
  error "floorplan: [llength $banks] line-store banks found, an even number planned"
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height

set array_x      [expr {$core_x0 + $plan_array_x * $scale_x}]
set spine_center [expr {$core_y0 + $core_height / 2.0}]
set spine_height [expr {$plan_spine_height * $scale_y}]
set rows_below   [expr {($bank_rows + 1) / 2}]
set row_y {}
for {set row 0} {$row < $bank_rows} {incr row} {
  if {$row < $rows_below} {
    set steps [expr {$rows_below - $row}]
    lappend row_y [expr {$spine_center - $spine_height / 2 - $steps * $bank_height - ($steps - 1) * $bank_row_gap}]
  } else {
    set steps [expr {$row - $rows_below}]
    lappend row_y [expr {$spine_center + $spine_height / 2 + $steps * ($bank_height + $bank_row_gap)}]
  }
}

# Banks 2k and 2k+1 form a pair on one channel, rows of four from the south
foreach inst $banks {
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  set row    [expr {$index / $bank_columns}]
  set column [expr {$index % $bank_columns}]
  place_at $inst \
    [expr {$array_x + [lindex $bank_column_x $column]}] \
    [lindex $row_y $row] \
    [lindex $bank_column_orient $column]
}

# Frame table
proc macro_named {master part} {
  foreach inst [macros_of $master] {
    if {[string first $part [$inst getName]] >= 0} {
      return $inst
    }
  }
  error "floorplan: no $master named *$part*"
}

set tables {}
set table_y [expr {[lindex $row_y end] + $bank_height + $table_gap}]
foreach {part column} $table_plan {
  set inst [macro_named fakeram7_128x64 $part]
  place_at $inst \
    [expr {$array_x + [lindex $bank_column_x $column]}] \
    $table_y \
    [lindex $bank_column_orient $column]
  lappend tables $inst
}

# Link FIFO
set fifos {}
set core_center_x [expr {$core_x0 + $core_width / 2.0}]
foreach {part orient} $fifo_plan {
  set inst [macro_named fakeregfile_64x64 $part]
  lassign [macro_size $inst] fifo_width fifo_height
  if {$orient eq "MY"} {
    set x [expr {$core_center_x - $fifo_channel / 2 - $fifo_width}]
  } else {
    set x [expr {$core_center_x + $fifo_channel / 2}]
  }
  place_at $inst $x [expr {$core_y0 + $core_height - $fifo_height}] $orient
  lappend fifos $inst
}

foreach inst [concat $banks $tables $fifos] {
  set box [$inst getBBox]
  puts [format "macro %-48s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# Rows under 14 um beside a macro can be left without a tap. Any row that has
# none gets one at its start, so no cell there is beyond the tap distance.
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_y $y $x
  }
}
set tapped_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $taps_by_y [$box yMin]]} {
    foreach x [dict get $taps_by_y [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} continue
  set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[incr tapped_rows]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIXED
}
puts "floorplan: $tapped_rows short rows tapped"

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Pins and power grid
# ----------------------------------------------------------------------------

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

file mkdir $results_dir $reports_dir
report_design_area
write_db  $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
