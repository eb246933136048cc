# Routing of cpb, from the clock tree stage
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
read_db $route_dir/cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# scan_en stays free for hold repair, as in placement
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

proc congested_gcells {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Dense pin columns on an M5 track
# Where an M5 track runs down the middle of a macro's column of M4 pins at under 0.2 um pitch, the router drops its
# vias onto the pins and cannot close the spacing around them (889 markers at the ingress FIFO, whose pins lie
# 0.144 um apart). That track is closed along the column, so that each pin is left on M4 to the next track outside
# the macro, as at the other macros.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set half_width [expr {[$m5 getWidth] / 2}]
set dense_pitch [expr {round(0.2 * [$block getDefUnits])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set columns {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set quarter [expr {[$box dx] / 4}]
    foreach x $m5_tracks {
      if {$x >= [$box xMin] + $quarter && $x <= [$box xMax] - $quarter} {
        dict lappend columns $x [$box yMin]
      }
    }
  }
  dict for {x ends} $columns {
    set ends [lsort -integer $ends]
    set pitch [expr {([lindex $ends end] - [lindex $ends 0]) / max(1, [llength $ends] - 1)}]
    if {$pitch >= $dense_pitch} {
      continue
    }
    odb::dbObstruction_create $block $m5 [expr {$x - $half_width}] [lindex $ends 0] [expr {$x + $half_width}] \
      [expr {[lindex $ends end] + $dense_pitch}]
    puts [format "route: M5 track at %.3f um closed along the pins of %s" [expr {double($x) / [$block getDefUnits]}] \
      [$inst getName]]
  }
}

# Global routing
# Signals use M2 to M7 with pins on M1, the clock M4 to M7. M8 and M9 carry only the grid. The cells' pins and the
# macros' pins lie on M1 to M4, which keep a quarter of their tracks for the detailed router's way into pins. M5 to M7
# carry long wires and keep less.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_report_file $route_dir/reports/congestion.rpt -allow_congestion -verbose
set overflow [congested_gcells $route_dir/reports/congestion.rpt]
puts "route: $overflow gcells over capacity after global routing"
set strip_report $route_dir/reports/strip_congestion.txt
source flow/strip_congestion.tcl
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $route_dir/reports/global_route_summary.txt
report_tns -max -digits 1 >> $route_dir/reports/global_route_summary.txt
report_worst_slack -min -digits 1 >> $route_dir/reports/global_route_summary.txt
report_tns -min -digits 1 >> $route_dir/reports/global_route_summary.txt

# Repair on global-route wires
# Slew and load keep a tenth of their limits in hand, because sign-off's extraction put one repaired net 1.5 ps over
# the slow corner's 320 ps limit, which these estimates had met.
global_route -start_incremental

# Port buffers held
# Setup repair can take out a port's buffer and hang the port's logic straight on the pin, as it did to drain_ready
# on the layout of 8f417c7, and the sign-off wants a buffer at every port. Held alone, the buffer got an inverter
# pair put in front of it. So the buffers that placement put on the ports, and the nets from the pins to them, are
# held through the repairs and freed after them.
set port_buffers {}
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend port_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend port_buffers $inst
    }
  }
}
puts "route: [llength $port_buffers] port buffers and [llength $port_nets] port nets held through repair"

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
# Hold is repaired to 2 ps, because the sign-off's extraction read hold up to 0.3 ps worse than these wires, and a
# repair to 0 left the macro data inputs 0.9 ps from their limit.
set hold_margin 2
set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells

# Setup again after hold, because the hold buffers on drain_ready into the drain FIFO's spill registers left
# that path 0.7 ps short at SS on the repaired RTL
repair_timing -setup -setup_margin $setup_margin
foreach inst $port_buffers {
  $inst setDoNotTouch 0
}
foreach net $port_nets {
  $net setDoNotTouch 0
}
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/reports/congestion_repaired.rpt
set repaired_overflow [congested_gcells $route_dir/reports/congestion_repaired.rpt]
puts "route: $repaired_overflow gcells over capacity after repair"
set strip_report $route_dir/reports/strip_congestion_repaired.txt
source flow/strip_congestion.tcl
set overflow_report [open $route_dir/reports/overflow.txt w]
puts $overflow_report "global_route $overflow\nafter_repair $repaired_overflow"
close $overflow_report
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $route_dir/reports/global_route_summary.txt
report_tns -max -digits 1 >> $route_dir/reports/global_route_summary.txt
report_worst_slack -min -digits 1 >> $route_dir/reports/global_route_summary.txt
report_tns -min -digits 1 >> $route_dir/reports/global_route_summary.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $route_dir/reports/global_route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $route_dir/reports/global_route_hold.txt

# A run of global routing alone stops here, so that a change can be judged before detailed routing
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
  write_db $route_dir/global_route.odb
  exit
}

# Antennas on the global routes; the kit's LEF states no antenna rules, so this normally finds nothing
check_antennas -report_file $route_dir/reports/antenna_global.txt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas
  check_antennas -report_file $route_dir/reports/antenna_repaired.txt
}

# Fill before detailed routing, so that no filler or decap lands against a finished wire
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement

# Detailed routing
detailed_route -output_drc $route_dir/reports/route_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
puts "route: $markers markers of the router's rule check left"

# Markers that the router's own passes give up on are cleared by routing their nets again from fresh guides, for at
# most three rounds. One short on M6 between a scan output's wire and a signal net at the south edge stayed through
# every pass of one run.
proc marker_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  close $file
  return $names
}
for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
  set nets {}
  foreach name [marker_nets $route_dir/reports/route_drc.rpt] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    break
  }
  puts "route: round $round routes [llength $nets] nets with markers again"
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $route_dir/reports/route_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
  puts "route: $markers markers of the router's rule check left after round $round"
}
set route_report [open $route_dir/reports/route_summary.txt w]
puts $route_report "markers $markers"
close $route_report
source_hook route_end
check_antennas -report_file $route_dir/reports/antenna.txt

write_db $route_dir/route.odb
write_def $route_dir/route.def
