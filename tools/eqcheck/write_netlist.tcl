# ----------------------------------------------------------------------------
# write_netlist.tcl : logic netlist of a layout database
# ----------------------------------------------------------------------------

read_db $::env(EQUIV_DB)

# Taps, fill and decaps have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
