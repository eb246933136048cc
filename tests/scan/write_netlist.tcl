# Verilog netlist of a placed or routed database, with its stitched scan chains
read_db $::env(SCAN_DB)

# Fill, decap, tap and edge cells have no function and no simulation model, so they stay out of the netlist
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(SCAN_NETLIST)
