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

# Clock wires held
# The detailed router moves the wires of routed nets to make way for new ones, and neither dont_touch nor fixed wires
# stop it. So each clock net is made special for the route, with a special copy of every shape of its wire, which the
# router takes as fixed metal of that net. It leaves the wire of a special net alone, and the copy goes afterwards.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set copy [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $copy $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
  lappend clock_nets $net
}
puts "eco: [llength $clock_nets] clock nets held"

# Detailed routing
detailed_route -output_drc $eco_dir/reports/route_drc_held.rpt -verbose 1

# The copies go, and the rules are checked again on the clock nets' own wires, because the router counts each held
# via twice against its copy.
foreach net $clock_nets {
  foreach copy [$net getSWires] {
    odb::dbSWire_destroy $copy
  }
  $net clearSpecial
}
detailed_route -check_only -output_drc $eco_dir/reports/route_drc.rpt
set markers [detailed_route_num_drvs]
puts "eco: $markers markers of the router's rule check left"
set route_report [open $eco_dir/reports/route_summary.txt w]
puts $route_report "markers $markers"
close $route_report

set route_dir $eco_dir
source_hook route_end
check_antennas -report_file $eco_dir/reports/antenna.txt

write_db $eco_dir/route.odb
