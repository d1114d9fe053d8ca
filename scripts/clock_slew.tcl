# ----------------------------------------------------------------------------
# clock_slew.tcl : clock tree slew at every pin, by corner
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl

set layout_file [flow_env SLEW_LAYOUT      $results_dir/final.def]
set spef_file   [flow_env SLEW_SPEF        ""]
set mode        [flow_env SLEW_MODE        func]
set limit       [flow_env CLOCK_SLEW_LIMIT $cts_max_slew]
set listed_pins 20

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "clock slew: FAIL $text"
}

proc stop {text} {
  puts "clock slew: FAIL $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set sdc_file [file normalize $flow_dir/../constraints/$mode.sdc]
if {$spef_file eq ""} {
  stop "no parasitics given (SLEW_SPEF)"
}
foreach file [list $layout_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {![string is double -strict $limit] || $limit <= 0} {
  stop "limit '$limit' is not a slew in ps"
}

# settings.tcl gives the memory budget a default, which must never stand in
# for the revision's own figure, so both figures are taken from the caller.
foreach name {CORE_PERIOD_PS AXI_DELAY_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}

# ----------------------------------------------------------------------------
# Design at every corner
# ----------------------------------------------------------------------------

# Three corners and every Vt flavour, so that any layout can be read. The
# macros' one typical view serves all three corners.
set corner_names    {slow typical fast}
set corner_lib_tags {slow SS typical TT fast FF}
set cell_vt_tags    {L R SL}

if {[catch {
  load_corner_liberty
  if {[file extension $layout_file] eq ".odb"} {
    read_db $layout_file
  } else {
    load_lefs
    read_def $layout_file
  }
  foreach corner $corner_names {
    read_spef -corner $corner $spef_file
  }
  set ::clock_tree_built 1
  load_constraints
} message]} {
  stop "cannot load $layout_file in $mode: $message"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

proc pin_loads {driver} {
  set loads {}
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_load]} {
      lappend loads $pin
    }
  }
  $iterator finish
  return $loads
}

proc cell_pins {inst} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

# Every pin from a clock port to the register and macro pins that end its
# tree. Any other cell passes the clock on from the input it reaches to its
# outputs, so buffers, inverters, clock gates and muxes are all followed.
# Returns the tree's pins by name, the cells that pass the clock on and the
# pins that end the tree.
proc trace_tree {port} {
  global register_pattern macro_masters
  set source [sta::get_port_pin_error pin $port]
  set tree [dict create $port $source]
  set cells [dict create]
  set sinks [dict create]
  set pending [list $source]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    foreach pin [pin_loads $driver] {
      set name [get_full_name $pin]
      if {[dict exists $tree $name]} continue
      dict set tree $name $pin
      set inst [$pin instance]
      set cell [get_property $inst ref_name]
      if {$cell in $macro_masters || [regexp $register_pattern $cell]} {
        dict set sinks $name $pin
        continue
      }
      dict set cells [get_full_name $inst] $inst
      foreach out [cell_pins $inst] {
        if {[$out is_driver] && ![dict exists $tree [get_full_name $out]]} {
          dict set tree [get_full_name $out] $out
          lappend pending $out
        }
      }
    }
  }
  return [list $tree $cells $sinks]
}

set traced [dict create]
set clock_of [dict create]
set side [dict create]
foreach port $clock_port_names {
  if {[catch {trace_tree $port} result]} {
    stop "cannot trace $port: $result"
  }
  lassign $result tree cells sinks
  dict set clock_of $port $tree
  set traced [dict merge $traced $tree]

  # Enable, test-enable and select inputs of the tree cells are data pins,
  # which the clock-path limit does not cover. They are reported alone.
  dict for {name inst} $cells {
    foreach pin [cell_pins $inst] {
      if {[$pin is_load] && ![dict exists $tree [get_full_name $pin]]} {
        dict set side [get_full_name $pin] $pin
      }
    }
  }
  puts [format "clock slew: %-5s %-8s %6d tree cells %7d sinks %7d pins" \
          $mode $port [dict size $cells] [dict size $sinks] [dict size $tree]]
  if {[dict size $sinks] == 0} {
    fault "$port reaches no register or macro"
  }
}

# ----------------------------------------------------------------------------
# Trees against the timer
# ----------------------------------------------------------------------------

# Every register and macro clock pin is reached
set register_pins [all_registers -clock_pins]
set missing {}
foreach pin $register_pins {
  if {![dict exists $traced [get_full_name $pin]]} {
    lappend missing [get_full_name $pin]
  }
}
set macro_pins 0
foreach master $macro_masters {
  foreach inst [get_cells -filter "ref_name == $master" *] {
    foreach name $macro_clock_pins {
      set pin [$inst find_pin $name]
      if {$pin eq "NULL"} continue
      incr macro_pins
      if {![dict exists $traced [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
      }
    }
  }
}
if {$macro_pins == 0} {
  fault "no macro clock pins found"
}
if {[llength $missing] > 0} {
  fault "[llength $missing] register or macro clock pins outside every tree, such as [join [lrange $missing 0 3] {, }]"
}

# Every pin that the timer counts as a clock pin is in a tree
set untraced {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && ![dict exists $traced [get_full_name $pin]]} {
    lappend untraced [get_full_name $pin]
  }
}
if {[llength $untraced] > 0} {
  fault "[llength $untraced] clock pins of the timer outside the traced trees, such as [join [lrange $untraced 0 3] {, }]"
}
set unclocked 0
dict for {name pin} $traced {
  if {![sta::is_clock $pin]} {
    incr unclocked
  }
}
puts [format "clock slew: %-5s %6d register and %d macro clock pins reached, %d tree pins untimed as clock" \
        $mode [llength $register_pins] $macro_pins $unclocked]

# Every tree net has extracted wires
set drivers [dict create]
dict for {name pin} $traced {
  if {[$pin is_driver]} {
    dict set drivers $name 1
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![string match "*unannotated drivers*" $annotation]} {
  fault "cannot read the parasitic annotation"
}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[dict exists $drivers $name]} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fault "[llength $bare] tree drivers without parasitics, such as [join [lrange $bare 0 3] {, }]"
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

# Worst of the rising and falling max slew at one corner, in ps
proc worst_slew {pin scene} {
  set worst ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge [list $scene] max 0 3]
      if {![string is double -strict $text]} {
        return ""
      }
      if {$worst eq "" || $text > $worst} {
        set worst $text
      }
    }
  }
  return $worst
}

set over_total 0
set worst_all  ""
foreach corner $corner_names {
  set scene [sta::find_scene $corner]
  set over {}
  set unread {}
  dict for {port tree} $clock_of {
    set worst ""
    set worst_pin ""
    set count 0
    dict for {name pin} $tree {
      set slew [worst_slew $pin $scene]
      if {$slew eq ""} {
        lappend unread $name
        continue
      }
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $limit} {
        lappend over [list $slew $name]
        incr count
      }
    }
    if {$worst eq ""} {
      fault "$corner $port: no slew read"
      continue
    }
    puts [format "clock slew: %-5s %-8s %-8s %7d pins  worst %7.2f ps at %-50s %5d over %.1f ps" \
            $mode $corner $port [dict size $tree] $worst $worst_pin $count $limit]
    if {$worst_all eq "" || $worst > [lindex $worst_all 0]} {
      set worst_all [list $worst $corner $worst_pin]
    }
  }
  if {[llength $unread] > 0} {
    fault "$corner: [llength $unread] pins without a slew, such as [join [lrange $unread 0 3] {, }]"
  }

  set worst ""
  set worst_pin ""
  dict for {name pin} $side {
    set slew [worst_slew $pin $scene]
    if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
      set worst $slew
      set worst_pin $name
    }
  }
  if {$worst ne ""} {
    puts [format "clock slew: %-5s %-8s %-8s %7d pins  worst %7.2f ps at %s, data pins, not held to the limit" \
            $mode $corner enables [dict size $side] $worst $worst_pin]
  }

  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 $listed_pins-1] {
    puts [format "clock slew: %-5s %-8s over     %7.2f ps  %s" $mode $corner {*}$entry]
  }
  if {[llength $over] > $listed_pins} {
    puts [format "clock slew: %-5s %-8s over     and %d more" $mode $corner [expr {[llength $over] - $listed_pins}]]
  }
  incr over_total [llength $over]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$over_total > 0} {
  fault [format "%d pin readings over %.1f ps" $over_total $limit]
}
if {$worst_all eq ""} {
  stop "$mode: no slew read in any corner"
}
lassign $worst_all worst corner pin
set summary [format "%s, %d pins at %d corners, worst %.2f ps at %s on %s, limit %.1f ps" \
               $mode [dict size $traced] [llength $corner_names] $worst $corner $pin $limit]
if {[llength $faults] > 0} {
  puts "clock slew: FAIL $summary, faults [llength $faults]"
  exit 1
}
puts "clock slew: pass $summary"
