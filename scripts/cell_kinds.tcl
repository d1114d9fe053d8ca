# ----------------------------------------------------------------------------
# cell_kinds.tcl : placed cells of a layout by kind
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl

set layout_file [flow_env KINDS_LAYOUT ""]
if {$layout_file eq "" || ![file readable $layout_file]} {
  puts "cell kinds: FAIL no readable layout in KINDS_LAYOUT ('$layout_file')"
  exit 1
}
load_lefs
read_def $layout_file
set block [ord::get_db_block]

# Clock-tree cells drive a clock net or gate a clock. Buffers named after a
# port are the port buffers; the other buffers come from repair.
set clock_drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      dict set clock_drivers [[$term getInst] getName] 1
    }
  }
}

set kinds {registers logic clock_tree hold repair_buffers port_buffers ties}
foreach kind $kinds {
  set count($kind) 0
}
set skipped 0
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || $name eq $tap_cell || [lsearch -exact $fill_cells $name] >= 0} {
    incr skipped
    continue
  }
  incr total
  if {[dict exists $clock_drivers [$inst getName]] || [regexp $clock_gate_pattern $name]} {
    set kind clock_tree
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    set kind registers
  } elseif {[regexp {^TIE} $name]} {
    set kind ties
  } elseif {[regexp {^HB} $name]} {
    set kind hold
  } elseif {[regexp $buffer_pattern $name]} {
    set kind [expr {[string match port_* [$inst getName]] ? "port_buffers" : "repair_buffers"}]
  } else {
    set kind logic
  }
  incr count($kind)
}

if {$total == 0} {
  puts "cell kinds: FAIL no placed standard cell in $layout_file"
  exit 1
}
puts "cell kinds: $layout_file"
foreach kind $kinds {
  puts [format "cell kinds: %-15s %7d  %5.1f %%" $kind $count($kind) [expr {100.0 * $count($kind) / $total}]]
}
puts [format "cell kinds: %-15s %7d" placed $total]
puts [format "cell kinds: %-15s %7d" "left out" $skipped]
