# Opens, dead ends and rings of the routed wires, by the router's own trace
set wiring_faults [check_wiring -verbose]
set wiring_report [open $::route_dir/reports/route_wiring.txt w]
puts $wiring_report "wiring_faults $wiring_faults"
close $wiring_report
puts "route: $wiring_faults wiring faults (opens, dead ends, rings)"
