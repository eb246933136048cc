# Verilog netlist of a placed or routed database, with its stitched scan chains
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
