# ----------------------------------------------------------------------------
# macro_clocks.tcl : clock arrival at each SRAM and register file, against
#                    the mean arrival at the registers of its clock
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl

set layout_file [flow_env MACRO_LAYOUT ""]
set spef_file   [flow_env MACRO_SPEF   ""]
foreach file [list $layout_file $spef_file] {
  if {$file eq "" || ![file readable $file]} {
    puts "macro clocks: FAIL cannot read '$file'"
    exit 1
  }
}

# Slow corner, functional mode, on the given extraction
set corner_names {slow}
set corner_lib_tags {slow SS}
load_corner_liberty
load_lefs
read_def $layout_file
read_spef -corner slow $spef_file
set ::clock_tree_built 1
load_constraints

set mean(clk_core) [mean_clock_arrival clk_core slow]
set mean(clk_link) [mean_clock_arrival clk_link slow]
puts [format "mean register arrival: clk_core %.1f ps, clk_link %.1f ps" \
  $mean(clk_core) $mean(clk_link)]

# The write clocks of the link FIFO and every other macro clock are on
# clk_core, the read clocks on clk_link.
set count 0
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin_name $macro_clock_pins {
    set pin [$inst find_pin $pin_name]
    if {$pin eq "NULL"} continue
    set clock [expr {$pin_name eq "rclk" ? "clk_link" : "clk_core"}]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts "macro clocks: FAIL no arrival at [get_full_name $inst]/$pin_name"
      exit 1
    }
    puts [format "macro %-45s %-4s %-8s %8.1f ps  %+7.1f ps from the mean" \
      [get_full_name $inst] $pin_name $clock $arrival [expr {$arrival - $mean($clock)}]]
    incr count
  }
}
if {$count != 22} {
  puts "macro clocks: FAIL $count macro clock pins found, 22 expected"
  exit 1
}
puts "macro clocks: $count pins read"
