# Final layout files of the ECO revision and their timing on extracted wires
source flow/eco_settings.tcl

read_corners
read_db $eco_dir/route.odb
set block [ord::get_db_block]
global_connect

# Markers left by the ECO route
# Once the held copies go, the rule check can find shorts that the held wires hid from the router: on the base of
# 95b88a7, 84 markers (30 M6 shorts) at the pins on the west edge of g_bank[7]'s SRAM. Their signal nets lose their
# wires and are routed again, for at most three rounds. Clock nets and the grid keep theirs.
proc marker_nets {block report} {
  set nets {}
  set file [open $report]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
        && $net ni $nets} {
      lappend nets $net
    }
  }
  close $file
  return $nets
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set summary_file [open $eco_dir/reports/route_summary.txt]
regexp -line {^markers (\d+)$} [read $summary_file] - markers
close $summary_file
set marker_report $eco_dir/reports/route_drc.rpt
for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
  set nets [marker_nets $block $marker_report]
  if {![llength $nets]} {
    break
  }
  puts "eco: round $round routes [llength $nets] nets with markers again"
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -congestion_report_file $eco_dir/reports/congestion_markers$round.rpt -allow_congestion
  set marker_report $eco_dir/reports/route_drc_markers$round.rpt
  detailed_route -output_drc $marker_report -verbose 1
  set markers [detailed_route_num_drvs]
  puts "eco: $markers markers of the router's rule check left after round $round"
}
set route_report [open $eco_dir/reports/route_summary.txt a]
puts $route_report "markers_after_repair $markers"
close $route_report

# Timing in functional mode under the ECO's budgets, on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/route.spef
read_spef -corner slow $eco_dir/route.spef
read_spef -corner fast $eco_dir/route.spef
set ::clock_tree_built 1
read_sdc $eco_func_sdc

# Drivers over the slew limit at SS
# The new drain wires add coupling to base nets that stay in place, and a few base nets are routed again the long
# way round: on the base of 89f7945 rebuffer22000 (INVx1) went from 248.5 to 338.3 ps on the same 96 um wire, and
# _001351_ from 33 to 118 um. As in the base's fix stage, a combinational driver with any pin of its net over
# $eco_slew_limit ps is swapped for the smallest stronger cell of its family and threshold voltage that brings the
# net under that figure, keeps $eco_hold_keep ps of hold at FF and costs the worst setup slack nothing below
# $eco_setup_floor ps. Registers and clock cells are left alone, since the clock tree is frozen.
set eco_slew_limit 300.0
set eco_hold_keep 15.0
set eco_setup_floor 5.0
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
proc stronger_cells {master} {
  if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)_ASAP7_75t_([A-Z]+)$} $master -> stem size vt]} {
    return {}
  }
  set family [expr {[string match HB* $stem] ? "BUF" : $stem}]
  set current [get_property [lindex [get_lib_cells */$master] 0] area]
  set cells {}
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set area [get_property $cell area]
    if {$area > $current || ($family ne $stem && $area >= $current)} {
      lappend cells [list $area [get_name $cell]]
    }
  }
  return [lmap cell [lsort -real -index 0 -unique $cells] {lindex $cell 1}]
}

set slew_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set slew [net_slew $net]
  if {$slew > $eco_slew_limit} {
    lappend slew_nets [list $slew $net]
  }
}
set swapped {}
set unmended {}
foreach entry [lsort -real -decreasing -index 0 $slew_nets] {
  lassign $entry slew net
  set inst [[$net getFirstOutput] getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set width [[$inst getMaster] getWidth]
  set action kept
  lappend unmended $net
  if {![$inst isDoNotTouch] && ![[$inst getMaster] isSequential]} {
    set setup_floor [expr {min([sta::worst_slack -max], $eco_setup_floor)}]
    foreach cell [stronger_cells $master] {
      replace_cell $name $cell
      set new_slew [net_slew $net]
      set hold [get_property $output slack_min]
      if {$new_slew <= $eco_slew_limit && $hold > $eco_hold_keep && [sta::worst_slack -max] >= $setup_floor} {
        set action "$cell [format %.1f $new_slew] ps, hold [format %.1f $hold] ps"
        lappend swapped [list $name $master $width $net]
        set unmended [lrange $unmended 0 end-1]
        break
      }
      replace_cell $name $master
    }
  }
  puts "eco: $name ($master) drives [$net getName] at [format %.1f $slew] ps, $action"
}
puts "eco: [llength $slew_nets] nets over $eco_slew_limit ps of slew at SS, [llength $swapped] drivers swapped"

# Register paths short of setup
# The drain wires add coupling to base paths along the strip: on the base of 95b88a7 the path from g_bank[15]'s
# read_data_valid to u_drain.gather_data[50] went from +30.1 to -15.0 ps at SS with the same cells and wire lengths,
# each net a few ps slower. On the worst path to each endpoint under $eco_setup_target ps, drivers are swapped for
# stronger cells of their family one at a time, where the endpoint gains and hold keeps $eco_hold_keep ps, until it
# reaches that figure. Drain outputs are left out, because this session takes another budget reference register for
# them than the sign-off does (signoff/pending, routed-slack-eco).
set eco_setup_target 5.0
proc endpoint_slack {name} {
  return [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $name] 0] slack]
}
set setup_swaps 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $eco_setup_target] {
  set endpoint [get_property $path_end endpoint]
  if {[get_property $endpoint is_port]} {
    continue
  }
  set endpoint_name [get_full_name $endpoint]
  set slack [get_property $path_end slack]
  set start_slack $slack
  set drivers {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [get_property $pin full_name]
    }
  }
  foreach driver $drivers {
    if {$slack >= $eco_setup_target} {
      break
    }
    set name [file dirname $driver]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential] || $name in [lmap entry $swapped {lindex $entry 0}]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set width [[$inst getMaster] getWidth]
    set output [get_pins $driver]
    foreach cell [stronger_cells $master] {
      replace_cell $name $cell
      set new_slack [endpoint_slack $endpoint_name]
      set hold [get_property $output slack_min]
      if {$new_slack > $slack + 1.0 && $hold > $eco_hold_keep} {
        puts "eco: $name ($master) on the path to $endpoint_name, $cell, [format %.1f $slack] to [format %.1f $new_slack] ps"
        lappend swapped [list $name $master $width {}]
        set slack $new_slack
        incr setup_swaps
        break
      }
      replace_cell $name $master
    }
  }
  puts "eco: $endpoint_name from [format %.1f $start_slack] to [format %.1f $slack] ps of setup at SS"
}
puts "eco: $setup_swaps drivers swapped for setup"

# The swapped cells are wider, and each takes the fill or decap sites beside it
# Legalizing the whole layout again moved cells of the ECO's own placement by up to 49 um, so a swapped cell keeps
# its place, or moves left by its growth, where only fill and decap cells lie in the way. Those go, the cell's nets
# are routed again, and the sites left over are filled again. A cell with no such room gets its old master back.
proc overlapping {block inst x0 y0 x1 y1} {
  set found {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend found $other
    }
  }
  return $found
}
set touched {}
foreach entry $swapped {
  lassign $entry name master old_width net
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  lassign [$inst getLocation] x y
  set room 0
  foreach shift [list 0 [expr {$old_width - $width}]] {
    set x0 [expr {[$box xMin] + $shift}]
    set blockers [overlapping $block $inst $x0 [$box yMin] [expr {$x0 + $width}] [$box yMax]]
    set cells [lmap blocker $blockers {
      set blocker_master [$blocker getMaster]
      if {[$blocker_master getType] eq "CORE_SPACER" || [string match DECAP* [$blocker_master getName]]} continue
      set blocker
    }]
    if {[llength $cells] == 0} {
      foreach blocker $blockers {
        odb::dbInst_destroy $blocker
      }
      $inst setLocation [expr {$x + $shift}] $y
      set room 1
      break
    }
  }
  if {!$room} {
    replace_cell $name $master
    puts "eco: $name has no fill beside it and keeps $master"
    if {$net ne ""} {
      lappend unmended $net
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend touched [$net getName]
    }
  }
}

# A net still over the limit gets a buffer after its driver
# Registers stay as they are and a swap may find no room, so the buffer goes into the nearest run of fill or
# decap sites within $eco_buffer_reach um of the driver and takes every load of the net. On the base of 89f7945
# that case held _001351_ (a bank register's output, routed again at 118 um) and two inverters without room.
set eco_buffer_cell BUFx4f_ASAP7_75t_L
set eco_buffer_reach 20.0
set buffer_master [[ord::get_db] findMaster $eco_buffer_cell]
set buffer_width [$buffer_master getWidth]
set dbu [$block getDbUnitsPerMicron]
proc fill_runs {block x y reach} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) < $reach && abs([$box yMin] - $y) < $reach} {
      lappend found [list [$box yMin] [$box xMin] [$box xMax] $inst]
    }
  }
  set runs {}
  set run {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {
    lassign $entry row x0 x1 inst
    if {[llength $run] && [lindex $run 0] == $row && [lindex $run 2] == $x0} {
      lset run 2 $x1
      lset run 3 [concat [lindex $run 3] [list $inst]]
    } else {
      if {[llength $run]} {
        lappend runs $run
      }
      set run [list $row $x0 $x1 [list $inst]]
    }
  }
  if {[llength $run]} {
    lappend runs $run
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $runs]]
}
set buffered 0
foreach net $unmended {
  set net_name [$net getName]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set best {}
  set best_distance 0
  foreach run [fill_runs $block $driver_x $driver_y [expr {round($eco_buffer_reach * $dbu)}]] {
    lassign $run row x0 x1 cells
    if {$x1 - $x0 < $buffer_width} {
      continue
    }
    set distance [expr {abs($x0 - $driver_x) + abs($row - $driver_y)}]
    if {![llength $best] || $distance < $best_distance} {
      set best $run
      set best_distance $distance
    }
  }
  if {![llength $best]} {
    puts "eco: no fill within $eco_buffer_reach um of [$driver getName], $net_name stays over the limit"
    continue
  }
  lassign $best row x0 x1 cells
  set orient [[lindex $cells 0] getOrient]
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMin] < $x0 + $buffer_width} {
      odb::dbInst_destroy $cell
    }
  }
  set buffer [sta::sta_to_db_inst [insert_buffer -net $net_name -buffer_cell $eco_buffer_cell \
    -buffer_name eco_slew_buffer -net_name eco_slew_net \
    -location [list [expr {double($x0) / $dbu}] [expr {double($row) / $dbu}]]]]
  set buffer_name [$buffer getName]
  set buffer_net [[[$buffer findITerm A] getNet] getName]
  $buffer setOrient $orient
  $buffer setLocation $x0 $row
  $buffer setPlacementStatus PLACED
  foreach name [list $net_name $buffer_net] {
    set wire_net [$block findNet $name]
    if {$wire_net ne "NULL" && [$wire_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$wire_net getWire]
    }
    lappend touched $name
  }
  puts "eco: $buffer_name ($eco_buffer_cell) after [$driver getName] on $net_name at\
    ([format %.2f [expr {double($x0) / $dbu}]], [format %.2f [expr {double($row) / $dbu}]]) um"
  incr buffered
}
puts "eco: [llength $unmended] nets left over the limit by the swaps, $buffered buffered"
puts "eco: [llength $touched] nets of the swapped and buffered cells to route again"

if {[llength $touched]} {
  set fill_cells {}
  foreach vt {R L SL} {
    lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
      DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2-M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -congestion_report_file $eco_dir/reports/congestion_fix.rpt -allow_congestion
  detailed_route -output_drc $eco_dir/reports/route_fix_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
  puts "eco: $markers markers of the router's rule check left after the swaps"
  set route_report [open $eco_dir/reports/route_summary.txt a]
  puts $route_report "markers_after_swaps $markers"
  close $route_report
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Timing in functional mode under the ECO's budgets, on the final wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef -corner slow $eco_dir/final.spef
read_spef -corner fast $eco_dir/final.spef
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
