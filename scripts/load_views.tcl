# ----------------------------------------------------------------------------
# load_views.tcl : hand-off views read into a wrapper top
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set_thread_count [flow_env VIEW_THREADS 2]

set view_dir    [flow_env VIEW_DIR    $results_dir/views]
set view_corner [flow_env VIEW_CORNER slow]
set view_mode   [flow_env VIEW_MODE   func]
set work_dir    [flow_env VIEW_WORK   [file dirname $view_dir]/views_load/${view_corner}_$view_mode]
file mkdir $work_dir

set failures 0
proc verdict {ok item text} {
  global failures
  if {$ok} {
    puts [format "pass  %-13s %s" $item $text]
  } else {
    puts [format "FAIL  %-13s %s" $item $text]
    incr failures
  }
}

puts "views $view_dir, corner $view_corner, mode $view_mode"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $view_dir/$design_top.lef

set master [[ord::get_db] findMaster $design_top]
set dbu    [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set width  [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
puts [format "abstract %s, %.2f x %.2f um" $design_top $width $height]

# Pin edges and positions
set pin_edge      {}
set pin_position  {}
set pin_direction {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set box  [$mterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] <= 0} {
    dict set pin_edge $name west
    dict set pin_position $name $y
  } elseif {[$box xMax] >= [$master getWidth]} {
    dict set pin_edge $name east
    dict set pin_position $name $y
  } elseif {[$box yMax] >= [$master getHeight]} {
    dict set pin_edge $name north
    dict set pin_position $name $x
  } elseif {[$box yMin] <= 0} {
    dict set pin_edge $name south
    dict set pin_position $name $x
  } else {
    dict set pin_edge $name inside
    dict set pin_position $name $x
  }
  dict set pin_direction $name [string tolower [$mterm getIoType]]
}
verdict [expr {"inside" ni [dict values $pin_edge]}] edges \
  "[dict size $pin_edge] signal pins, [llength [lsearch -all [dict values $pin_edge] inside]] off the edges"

# Expected read-return range
set expect_return [flow_env VIEW_EXPECT_RETURN south]
switch -glob -- $expect_return {
  south   { set return_range [list 0.0 [expr {$height / 2}]] }
  north   { set return_range [list [expr {$height / 2}] $height] }
  *:*     { set return_range [split $expect_return :] }
  default { error "VIEW_EXPECT_RETURN is south, north or LOW:HIGH in um, not '$expect_return'" }
}

# Pin groups against the plan. The read-return group is held to the
# expected range instead, since its planned span is the base revision's.
set compass {left west right east top north bottom south}
set placed  {}
foreach {pattern plan_edge share_low share_high} $pin_plan {
  set names [lsearch -all -inline -glob [dict keys $pin_edge] $pattern]
  set placed [concat $placed $names]
  set edges     [lsort -unique [lmap name $names {dict get $pin_edge $name}]]
  set positions [lmap name $names {dict get $pin_position $name}]
  set edge      [dict get $compass $plan_edge]
  set length    [expr {$edge in {west east} ? $height : $width}]
  if {![llength $names]} {
    verdict 0 pins "$pattern has no pin"
    continue
  }
  set low  [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  if {$pattern eq "m_axi_r*"} {
    lassign $return_range range_low range_high
    set span "expected $expect_return, $range_low to $range_high"
  } else {
    set range_low  [expr {$share_low * $length}]
    set range_high [expr {$share_high * $length}]
    set span "planned $share_low to $share_high"
  }
  set ok [expr {$edges eq $edge && $low >= $range_low && $high <= $range_high}]
  verdict $ok pins [format "%-11s %4d  %-5s %7.2f to %7.2f um (%.3f to %.3f), %s" \
    $pattern [llength $names] [join $edges ,] $low $high \
    [expr {$low / $length}] [expr {$high / $length}] $span]
}
set unplanned [lmap name [dict keys $pin_edge] {if {$name in $placed} continue; set name}]
verdict [expr {![llength $unplanned]}] pins \
  "[llength $unplanned] pins in no planned group [lrange $unplanned 0 4]"

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

read_liberty $view_dir/${design_top}_$view_corner.lib
set model [lindex [get_lib_cells */$design_top] 0]
set library_name [get_name [$model liberty_library]]
verdict [expr {$library_name eq "${design_top}_$view_corner"}] model \
  "library $library_name read for the $view_corner corner"

# Model ports against the abstract
set model_pins [lmap pin [get_lib_pins $library_name/$design_top/*] {get_name $pin}]
set bus_names  [lsort -unique [lmap name [dict keys $pin_direction] {
  if {![regexp {^(.+)\[[0-9]+\]$} $name -> base]} continue
  set base
}]]
set only_model [lmap name $model_pins {
  if {[dict exists $pin_direction $name] || $name in $bus_names} continue
  set name
}]
set only_abstract [lmap name [dict keys $pin_direction] {if {$name in $model_pins} continue; set name}]
verdict [expr {![llength $only_model] && ![llength $only_abstract]}] model \
  "[llength $only_model] pins only in the model [lrange $only_model 0 4],\
   [llength $only_abstract] only in the abstract [lrange $only_abstract 0 4]"

# Arcs by role and pin
set role_count {}
set pin_roles  {}
foreach arc_set [$model timing_arc_sets] {
  set role [$arc_set role]
  dict incr role_count $role
  dict lappend pin_roles [get_name [$arc_set to]] $role
}
puts "model arcs [tcl::mathop::+ {*}[dict values $role_count]]: $role_count"

# Pins that the interface fixes have no arc. These are the constant
# outputs and the ID bits above the four IDs in use, which nothing reads.
set fixed_pins {m_axi_awsize* m_axi_awburst* m_axi_arsize* m_axi_arburst*
                {m_axi_bid\[[23]\]} {m_axi_rid\[[23]\]}}
proc is_fixed {name} {
  global fixed_pins
  foreach pattern $fixed_pins {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Memory-port arcs
set missing {}
foreach name [lsearch -all -inline -glob [dict keys $pin_direction] m_axi_*] {
  if {[is_fixed $name]} continue
  set roles [expr {[dict exists $pin_roles $name] ? [dict get $pin_roles $name] : {}}]
  if {[dict get $pin_direction $name] eq "input"} {
    if {"setup" ni $roles || "hold" ni $roles} {
      lappend missing $name
    }
  } elseif {"Reg Clk to Q" ni $roles} {
    lappend missing $name
  }
}
verdict [expr {![llength $missing]}] arcs \
  "[llength $missing] memory-port pins without their arcs [lrange $missing 0 4]"

# ----------------------------------------------------------------------------
# Wrapper top
# ----------------------------------------------------------------------------

# Buses from the abstract's bits
set wrapper  ${design_top}_wrapper
set bus_bits {}
foreach name [lsort -dictionary [dict keys $pin_direction]] {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend bus_bits $base $bit
    dict set bus_direction $base [dict get $pin_direction $name]
  } else {
    dict set bus_bits $name {}
    dict set bus_direction $name [dict get $pin_direction $name]
  }
}

set declarations {}
set connections  {}
dict for {base bits} $bus_bits {
  set direction [dict get $bus_direction $base]
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  } else {
    set range ""
  }
  lappend declarations "  $direction $range$base;"
  lappend connections  "    .$base\($base\)"
}

set wrapper_file $work_dir/$wrapper.v
set channel [open $wrapper_file w]
puts $channel "module $wrapper ("
puts $channel "  [join [dict keys $bus_bits] ",\n  "]"
puts $channel ");"
puts $channel [join $declarations \n]
puts $channel ""
puts $channel "  $design_top u_port ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel

read_verilog $wrapper_file
link_design $wrapper
puts "wrapper $wrapper: [llength [get_cells *]] instance, [llength [get_ports *]] ports"

# ----------------------------------------------------------------------------
# Block constraints on the wrapper's ports
# ----------------------------------------------------------------------------

# Interfaces and budgets in ps
if {$view_mode eq "shift"} {
  set memory_budget [flow_env VIEW_BUDGET 3000]
  set other_budget  {3000 3000 3000 3000}
} else {
  set memory_budget [flow_env VIEW_BUDGET 420]
  set other_budget  {330 1600 470 470}
}
lassign $other_budget camera_budget link_budget reset_budget test_budget
set interfaces [list \
  read_return  {m_axi_r*}                     $memory_budget \
  read_address {m_axi_ar*}                    $memory_budget \
  write        {m_axi_aw* m_axi_w* m_axi_b*}  $memory_budget \
  camera       {cam*}                         $camera_budget \
  link         {link_*}                       $link_budget   \
  reset        {rst_core_n rst_link_n}        $reset_budget  \
  test         {scan_* test_mode}             $test_budget   ]

# The block's port delays count from the clock arrival at one of its
# registers, a pin that the wrapper can't see, taken late for setup and
# early for hold. They are moved onto the macro's clock pin by the model's
# internal clock latency in the same way: its late end where the reference
# launches or captures late, its early end otherwise.
#
# Commands that name the block's cells, pins or library cells have nothing
# to match at the top and are left out. The driving cell is left out too,
# since the chip's own drivers count once, and so are the derates, which the
# model's arcs already carry.
set sdc_file  $view_dir/${design_top}_$view_mode.sdc
set top_sdc   $work_dir/${wrapper}_$view_mode.sdc
set insertion {}
set left_out  {}
set sdc_delay {}
set constants {}
set command   ""
set delay_pattern [join {
  {^(\S+) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay }
  {(-reference_pin \[get_pins \{[^\}]*\}\] )?\[get_ports \{(\S+)\}\]$}
} ""]
set source_channel [open $sdc_file]
set top_channel    [open $top_sdc w]
while {[gets $source_channel line] >= 0} {
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} continue
  set text    [string trim $command]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} continue

  set verb [lindex [split $text] 0]
  if {$verb in {set_input_delay set_output_delay}} {
    if {![regexp $delay_pattern $text -> verb delay clock side reference port]} {
      verdict 0 sdc "unread [string range $text 0 119]"
      continue
    }
    dict set sdc_delay $port $side $delay

    # The budget given replaces the block's late memory-port delay, so that
    # another budget can be timed. Any difference fails below.
    if {$side eq "max" && [string match m_axi_* $port]} {
      set delay $memory_budget
    }
    if {$reference ne ""} {
      if {![dict exists $insertion $clock]} {
        with_output_to_variable latency_text \
          [list report_clock_latency -clocks $clock -include_internal_latency -digits 3]
        if {![regexp {rise -> rise.*?([-0-9.]+)\s+([-0-9.]+) internal clock latency} \
              $latency_text -> early late]} {
          error "no internal clock latency of $clock in the model"
        }
        dict set insertion $clock [list $early $late]
        puts [format "clock %-9s internal latency %.1f ps early, %.1f ps late" $clock $early $late]
      }
      lassign [dict get $insertion $clock] early late
      switch -- "$verb $side" {
        "set_input_delay max"  { set delay [expr {$delay + $late}] }
        "set_input_delay min"  { set delay [expr {$delay + $early}] }
        "set_output_delay max" { set delay [expr {$delay - $early}] }
        "set_output_delay min" { set delay [expr {$delay - $late}] }
      }
    }
    set text [format "%s %.3f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
      $verb $delay $clock $side $port]
  } elseif {$verb eq "current_design"} {
    dict incr left_out "current_design"
    continue
  } elseif {[regexp {get_(pins|cells|lib_cells|nets) } $text -> kind]} {
    dict incr left_out "$verb on block $kind"
    continue
  } elseif {$verb in {set_driving_cell set_timing_derate}} {
    dict incr left_out $verb
    continue
  }

  if {$verb eq "set_case_analysis" && [regexp {get_ports \{(\S+)\}} $text -> port]} {
    lappend constants $port
  }
  puts $top_channel $text
  uplevel #0 $text
}
close $source_channel
close $top_channel
puts "constraints $sdc_file, top-level copy $top_sdc"
dict for {what count} $left_out {
  puts [format "  left out %5d %s" $count $what]
}

# Port delays against the budgets
foreach {interface patterns budget} $interfaces {
  set late  {}
  set early {}
  foreach pattern $patterns {
    dict for {port sides} $sdc_delay {
      if {[string match $pattern $port]} {
        lappend late  [expr {round([dict get $sides max])}]
        lappend early [expr {round([dict get $sides min])}]
      }
    }
  }
  set late  [lsort -unique -integer $late]
  set early [lsort -unique -integer $early]
  verdict [expr {$late eq $budget && $early eq "0"}] budget \
    [format "%-13s block constraints %s ps late, %s ps early, budget %s ps" \
      $interface [join $late ,] [join $early ,] $budget]
}

# ----------------------------------------------------------------------------
# Slack through the model
# ----------------------------------------------------------------------------

# A path from a port of one clock into an arc of the other ends at a
# synchronizer, which the block bounds by exceptions on its own pins. Those
# paths are listed, and only paths within one clock are held to the budget.
set path_report [open $work_dir/paths.rpt w]
set crossings      {}
set crossing_slack {}
puts [format "%-13s %5s %5s %7s %10s %10s %10s %10s" \
  interface ports arcs budget "setup in" "hold in" "setup out" "hold out"]
foreach {interface patterns budget} $interfaces {
  set ports   [get_ports $patterns]
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set arcs    0
  foreach port $ports {
    if {[dict exists $pin_roles [get_name $port]]} {
      incr arcs [llength [dict get $pin_roles [get_name $port]]]
    }
  }
  set figures {}
  set worst   {}
  foreach {ends side} {-from max -from min -to max -to min} {
    set group [expr {$ends eq "-from" ? $inputs : $outputs}]
    set paths {}
    if {[llength $group]} {
      set paths [find_timing_paths $ends $group -path_delay $side \
                   -group_path_count [llength $group] -endpoint_path_count 1]
    }
    set same {}
    foreach path $paths {
      set launch  [get_name [get_property $path startpoint_clock]]
      set capture [get_name [get_property $path endpoint_clock]]
      set slack   [get_property $path slack]
      if {$launch eq $capture} {
        lappend same [list $slack $path]
      } else {
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        dict set crossings "$start $side" [format "%-13s %-4s %-12s to %-20s %s to %s" \
          $interface $side $start $end $launch $capture]
        dict set crossing_slack "$start $side" $slack
      }
    }
    if {![llength $same]} {
      lappend figures "-"
      continue
    }
    lassign [lindex [lsort -real -index 0 $same] 0] slack path
    lappend figures [format "%.1f" $slack]
    lappend worst $slack
    with_output_to_variable path_text [list sta::report_path_ends [list $path]]
    set direction [expr {$ends eq "-from" ? "from its inputs" : "to its outputs"}]
    puts $path_report "$interface, worst $side path $direction\n$path_text"
  }
  puts [format "%-13s %5d %5d %7s %10s %10s %10s %10s" \
    $interface [llength $ports] $arcs $budget {*}$figures]
  set low [expr {[llength $worst] ? [tcl::mathfunc::min {*}$worst] : 0.0}]
  verdict [expr {[llength $worst] && $low >= 0.0}] slack \
    [format "%-13s worst %.1f ps through the model" $interface $low]
}
close $path_report
puts "worst paths in $work_dir/paths.rpt"

puts "crossings between the clocks, bounded inside the block:"
dict for {key text} $crossings {
  puts [format "  %s %8.1f ps" $text [dict get $crossing_slack $key]]
}

# ----------------------------------------------------------------------------
# Unconstrained
# ----------------------------------------------------------------------------

# Setup checks less the fixed pins
foreach check {-no_clock -no_input_delay -no_output_delay -unconstrained_endpoints
               -multiple_clock -loops -generated_clocks} {
  with_output_to_variable check_text [list check_setup -verbose $check]
  set lines [split [string trim $check_text] \n]
  set items [lmap line $lines {if {![string match "  *" $line]} continue; string trim $line}]
  set fixed [lmap item $items {if {![is_fixed $item]} continue; set item}]
  set left  [lmap item $items {if {[is_fixed $item]} continue; set item}]
  if {[llength $lines] && ![llength $items]} {
    set left $lines
  }
  verdict [expr {![llength $left]}] constrained [format "%-24s %3d found, %2d of them fixed pins %s" \
    $check [llength $items] [llength $fixed] [lrange $left 0 4]]
}

# Pins without an arc
set no_arc [lmap name [dict keys $pin_direction] {if {[dict exists $pin_roles $name]} continue; set name}]
set loose  [lmap name $no_arc {if {$name in $constants || [is_fixed $name]} continue; set name}]
puts "pins without an arc: [llength $no_arc] ([join $no_arc {, }])"
puts "held constant in $view_mode: [join $constants {, }]"
verdict [expr {![llength $loose]}] constrained \
  "[llength $loose] pins without an arc, not fixed and not held constant [lrange $loose 0 4]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "views load: $failures failed"
  exit 1
}
puts "views load: passed"
exit 0
