# Final layout files of cpb and their timing on extracted wires
source flow/settings.tcl
set route_dir [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "build/route"}]
file mkdir $route_dir/reports

define_corners slow fast
foreach lib [corner_libraries SS] {
  read_liberty -corner slow $lib
}
foreach lib [corner_libraries FF] {
  read_liberty -corner fast $lib
}
read_db $route_dir/route_fixed.odb
global_connect

# Layout files, written before extraction
write_db $route_dir/final.odb
write_def $route_dir/final.def
write_verilog $route_dir/final.v

# Parasitics from the platform's extraction rules, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $route_dir/final.spef
read_spef -corner slow $route_dir/final.spef
read_spef -corner fast $route_dir/final.spef

# Timing in functional mode, with scan_en held as sign-off holds it
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set summary $route_dir/reports/final_summary.txt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_design_area >> $summary
report_cell_usage >> $summary
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $route_dir/reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $route_dir/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $route_dir/reports/final_limits.txt
