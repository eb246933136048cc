# Routing of the nets that the drain pin move changed
source flow/eco_settings.tcl

read_corners
read_db $eco_dir/place.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $eco_func_sdc
source $platform/setRC.tcl

# Global routing
# Every net gets guides, with the base's layers and adjustments, but the detailed router keeps the wires that the
# place stage left and routes only the nets that lost theirs.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_report_file $eco_dir/reports/congestion.rpt -allow_congestion

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"

# Detailed routing
detailed_route -output_drc $eco_dir/reports/route_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
puts "eco: $markers markers of the router's rule check left"
set route_report [open $eco_dir/reports/route_summary.txt w]
puts $route_report "markers $markers"
close $route_report
set route_dir $eco_dir
source_hook route_end
check_antennas -report_file $eco_dir/reports/antenna.txt

write_db $eco_dir/route.odb
