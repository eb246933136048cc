# Netlist of a layout database for the equivalence check, run by the router with EQUIV_DB and EQUIV_NETLIST set
read_db $::env(EQUIV_DB)

# Fill, decap, tap and edge cells hold no logic and have no function in the Liberty
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(EQUIV_NETLIST)
