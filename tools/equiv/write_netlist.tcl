# Netlist of a layout database for the equivalence check, run by the router with EQUIV_DB and EQUIV_NETLIST set
read_db $::env(EQUIV_DB)

# Tap, fill and decap cells hold no logic and have no function in the Liberty
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(EQUIV_NETLIST)
