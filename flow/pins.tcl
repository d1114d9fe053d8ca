# ----------------------------------------------------------------------------
# pins.tcl : port placement on the edges of the strip
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Fixed pins
# ----------------------------------------------------------------------------

# Each chain's input and output sit side by side, the pairs spread evenly
# along the south edge in index order.
set pair_pitch [expr {($die_x1 - $die_x0) / $scan_chain_count}]
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set x [expr {$die_x0 + ($i + 0.5) * $pair_pitch}]
  place_pin -pin_name "scan_in\[$i\]"  -layer $pin_layer_v -location [list [expr {$x - 0.5}] $die_y0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$i\]" -layer $pin_layer_v -location [list [expr {$x + 0.5}] $die_y0] -force_to_die_boundary
}

# Core clock enters at mid-height, next to the spine
set middle_y [expr {($die_y0 + $die_y1) / 2.0}]
place_pin -pin_name clk_core   -layer $pin_layer_h -location [list $die_x1 $middle_y] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $pin_layer_h -location [list $die_x1 [expr {$middle_y - 1.0}]] -force_to_die_boundary

# READY inputs at the middle of their channel's part of the edge
foreach {ready channel} $pin_centres {
  set span ""
  foreach {pattern edge from to} $pin_plan {
    if {$pattern eq $channel} {
      set span [list $edge [expr {($from + $to) / 2.0}]]
      break
    }
  }
  if {$span eq ""} {
    error "pins: channel $channel of $ready is not in the pin plan"
  }
  lassign $span edge share
  switch $edge {
    left   { set layer $pin_layer_h; set location [list $die_x0 [expr {$die_y0 + $share * ($die_y1 - $die_y0)}]] }
    right  { set layer $pin_layer_h; set location [list $die_x1 [expr {$die_y0 + $share * ($die_y1 - $die_y0)}]] }
    bottom { set layer $pin_layer_v; set location [list [expr {$die_x0 + $share * ($die_x1 - $die_x0)}] $die_y0] }
    top    { set layer $pin_layer_v; set location [list [expr {$die_x0 + $share * ($die_x1 - $die_x0)}] $die_y1] }
  }
  place_pin -pin_name $ready -layer $layer -location $location -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Edge regions
# ----------------------------------------------------------------------------

set assigned [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set planned 0
  foreach {pattern edge from to} $pin_plan {
    if {[string match $pattern $name]} {
      dict lappend assigned [list $edge $from $to] $name
      set planned 1
      break
    }
  }
  if {!$planned} {
    error "pins: port $name has no planned edge"
  }
}

dict for {region names} $assigned {
  lassign $region edge from to
  if {$edge eq "left" || $edge eq "right"} {
    set low  [expr {$die_y0 + $from * ($die_y1 - $die_y0)}]
    set high [expr {$die_y0 + $to   * ($die_y1 - $die_y0)}]
  } else {
    set low  [expr {$die_x0 + $from * ($die_x1 - $die_x0)}]
    set high [expr {$die_x0 + $to   * ($die_x1 - $die_x0)}]
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
}

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v
