# Placement stage: first placement, scan stitching, timing-driven placement and repair at the slow and fast corners
source flow/settings.tcl

define_corners slow fast
foreach lib [corner_libraries SS] {
  read_liberty -corner slow $lib
}
foreach lib [corner_libraries FF] {
  read_liberty -corner fast $lib
}
read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# The flow leaves scan_en free, so that its buffer tree is built and the scan inputs get hold repair. Its setup
# counts only in shift mode, at the tester's 10 ns, so it is not timed against core_clk here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook place_start

# First placement, for the chains
global_placement -density $place_density -skip_io
source flow/scan_stitch.tcl

# Port buffers
# Every port but the clocks gets a buffer of its own at its pin, so that no port drives or loads logic directly.
# The stitched scan ports are buffered too.
buffer_ports -inputs -outputs

# Timing-driven placement of the stitched netlist
global_placement -density $place_density -timing_driven -skip_initial_place

# The density limits have served the global placer. They go now, because the legalizer would treat them as hard
# blockages, and the placement check would count the fixed taps under them against them.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement
set held [hold_port_buffers $block]
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
free_held $held
detailed_placement

check_placement
source_hook place_end

# Reports at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $flow_dir/reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $flow_dir/reports/place_hold.txt
report_worst_slack -max -digits 1 > $flow_dir/reports/place_summary.txt
report_tns -max -digits 1 >> $flow_dir/reports/place_summary.txt
report_worst_slack -min -digits 1 >> $flow_dir/reports/place_summary.txt
report_tns -min -digits 1 >> $flow_dir/reports/place_summary.txt
report_design_area >> $flow_dir/reports/place_summary.txt
report_cell_usage >> $flow_dir/reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/place_limits.txt

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
