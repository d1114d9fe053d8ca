# ----------------------------------------------------------------------------
# slvt_share.tcl : share of SLVT cells among the standard cells
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl

set layout_file [flow_env SLVT_LAYOUT $results_dir/3_detail.def]
set limit       [flow_env SLVT_LIMIT  28.0]

if {[file extension $layout_file] eq ".odb"} {
  read_db $layout_file
} else {
  read_lef $tech_lef
  foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_def $layout_file
}
set block [ord::get_db_block]

# Fill and decap cells (LEF class CORE SPACER), tap cells (CORE WELLTAP) and
# end caps are left out by class, and by name in case a LEF lacks the class.
set excluded_types   {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                      ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set excluded_pattern {^(FILLER|DECAP|TAPCELL)}

set counts [dict create SL 0 L 0 R 0 other 0]
set excluded [dict create]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![$master isCore]} {
    incr macros
    continue
  }
  if {[$master getType] in $excluded_types || [regexp $excluded_pattern $name]} {
    dict incr excluded [regsub {x[0-9p]+.*$|_ASAP7.*$} $name {}]
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
    dict incr counts $tag
  } else {
    dict incr counts other
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "slvt share: FAIL no standard cells in $layout_file"
  exit 1
}

dict for {kind count} $excluded {
  puts [format "slvt share: %8d  %-8s left out" $count $kind]
}
puts [format "slvt share: %8d  macros left out" $macros]
foreach tag {SL L R other} {
  puts [format "slvt share: %8d  %-8s %5.1f %%" [dict get $counts $tag] $tag \
          [expr {100.0 * [dict get $counts $tag] / $total}]]
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
puts [format "slvt share: %s %.2f %% SLVT of %d standard cells, limit %.1f %%" $verdict $share $total $limit]
if {$verdict ne "pass"} {
  exit 1
}
