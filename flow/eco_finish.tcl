# Final layout files of the ECO revision and their timing on extracted wires
source flow/eco_settings.tcl

read_corners
read_db $eco_dir/route.odb
global_connect

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef -corner slow $eco_dir/final.spef
read_spef -corner fast $eco_dir/final.spef

# Timing in functional mode under the ECO's budgets
set ::clock_tree_built 1
read_sdc $eco_func_sdc
set summary $eco_dir/reports/final_summary.txt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_design_area >> $summary
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $eco_dir/reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $eco_dir/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/final_limits.txt
