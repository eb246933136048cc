# Last setup misses of the routed layout, on extracted wires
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
read_db $route_dir/route.odb
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $route_dir/route_fix_before.spef
read_spef -corner slow $route_dir/route_fix_before.spef
read_spef -corner fast $route_dir/route_fix_before.spef

# Constraints read after the wires, as the final timing reads them, because the port budgets count from the register
# nearest the mean clock arrival, and that register is chosen on the wires loaded when the constraints are read
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_worst_slack -max -digits 1 > $route_dir/reports/route_fix_summary.txt
report_worst_slack -min -digits 1 >> $route_dir/reports/route_fix_summary.txt

# Hold buffers that the extracted wires no longer need
# Hold is repaired on estimated wires, at the tree stage and again at global routing. On the scan inputs the
# extracted wires then leave chains of delay cells with 40 to 70 ps of hold slack at FF, where setup at SS is short
# (scan_in[8], -12.9 ps with four delay cells and 66.5 ps of hold slack). A delay cell on a path short of
# $fix_setup_margin ps of setup goes when the hold slack behind it, less its own delay at FF, stays above
# $fix_hold_keep ps. The slowest cells go first, and each removal is charged to the hold slack of the cells left
# on its path.
set fix_setup_margin 5.0
set fix_hold_keep 15.0
set candidates {}
foreach inst [get_cells hold*] {
  if {![string match HB* [get_property $inst ref_name]]} {
    continue
  }
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set input [get_pins -of_objects $inst -filter "direction == input"]
  set setup [get_property $output slack_max]
  if {$setup >= $fix_setup_margin} {
    continue
  }
  set hold [get_property $output slack_min]
  set fast_delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  set slow_delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
  lappend candidates [list $slow_delay $fast_delay $hold $setup [get_full_name $inst]]
}

set fix_report [open $route_dir/reports/route_fix.txt w]
puts $fix_report [format "%-16s %9s %9s %9s %9s %s" cell setup_ps hold_ps fast_ps slow_ps action]
set removed {}
set spent [dict create]
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slow_delay fast_delay hold setup name
  # Cells on one path share their setup slack, so that slack names the path
  set path [format %.3f $setup]
  set used [expr {[dict exists $spent $path] ? [dict get $spent $path] : 0.0}]
  if {$hold - $used - $fast_delay > $fix_hold_keep} {
    dict set spent $path [expr {$used + $fast_delay}]
    lappend removed $name
    set action removed
  } else {
    set action kept
  }
  puts $fix_report [format "%-16s %9.1f %9.1f %9.1f %9.1f %s" $name $setup $hold $fast_delay $slow_delay $action]
}
close $fix_report
puts "route fix: [llength $candidates] delay cells on paths under $fix_setup_margin ps of setup, [llength $removed] removed"

# Drivers over the slew limit at SS
# Hold repair puts delay cells, all of xp67 drive, on estimated wires, and a few of them end up driving long wires to
# the macro pins (hold23379, 39 um to a bank's wd_in[96], 323.0 ps on the extracted wires of the base of 89f7945
# against the 320 ps limit). A driver with any pin of its net over $fix_slew_limit ps is swapped for the smallest
# cell of the same function, family and threshold voltage (a buffer for a delay cell) that brings the net under that
# figure, leaves $fix_hold_keep ps of hold at FF and costs the worst setup slack nothing below $fix_setup_margin ps.
# The swapped cells are wider, so placement is legalized again and every cell that moved has its nets routed again.
# Note that the nets routed again can come out longer: with the figure at 225 ps, 74 swaps and 44 moved cells left
# net10515 at 267 um and 356 ps, so the figure stays close to the limit.
set fix_slew_limit 300.0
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
  if {$slew > $fix_slew_limit} {
    lappend slew_nets [list $slew $net]
  }
}
set swapped {}
foreach entry [lsort -real -decreasing -index 0 $slew_nets] {
  lassign $entry slew net
  set inst [[$net getFirstOutput] getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set action kept
  if {![$inst isDoNotTouch] && $name ni $removed} {
    set setup_floor [expr {min([sta::worst_slack -max], $fix_setup_margin)}]
    foreach cell [stronger_cells $master] {
      replace_cell $name $cell
      set new_slew [net_slew $net]
      set hold [get_property $output slack_min]
      if {$new_slew <= $fix_slew_limit && $hold > $fix_hold_keep && [sta::worst_slack -max] >= $setup_floor} {
        set action "$cell [format %.1f $new_slew] ps, hold [format %.1f $hold] ps"
        lappend swapped $name
        break
      }
      replace_cell $name $master
    }
  }
  puts "route fix: $name ($master) drives [$net getName] at [format %.1f $slew] ps, $action"
}
report_worst_slack -max -digits 1 >> $route_dir/reports/route_fix_summary.txt
puts "route fix: [llength $slew_nets] nets over $fix_slew_limit ps of slew at SS, [llength $swapped] drivers swapped"

# Clock nets routed the long way round
# The detailed router can take a clock net far round the crowded strip between the bank rows. On the base of
# 95b88a7 two nets from the bank staging gates ran 130 and 112 um for a span of about 25 um, and their far buffers
# read 76.3 and 64.4 ps at SS against the 60 ps limit. Routed again alone, they took 51 and 55 um and read 22.6 ps.
# A clock net with any pin over $fix_clock_slew ps at SS loses its wire and is routed again with the nets below.
set fix_clock_slew 55.0
set rerouted_clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set slew [net_slew $net]
  if {$slew > $fix_clock_slew} {
    lappend rerouted_clocks [$net getName]
    puts "route fix: clock net [$net getName] at [format %.1f $slew] ps, routed again"
  }
}
puts "route fix: [llength $rerouted_clocks] clock nets over $fix_clock_slew ps at SS routed again"

# Cells moved by the legalization of the swapped ones, with their places before it
set moved {}
if {[llength $swapped]} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  remove_fillers
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  puts "route fix: legalization moved [llength $moved] cells"
}

# The nets of each removed, swapped or moved cell lose their wires, and the router routes them again
set changed [concat $swapped $moved]
if {[llength $removed] || [llength $changed] || [llength $rerouted_clocks]} {
  set touched $rerouted_clocks
  foreach name [concat $removed $changed] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Fill the sites that the removed cells leave, as the route stage fills the rest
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
  global_route -congestion_report_file $route_dir/reports/congestion_fix.rpt -allow_congestion
  detailed_route -output_drc $route_dir/reports/route_fix_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
  puts "route fix: $markers markers of the router's rule check left"
  set route_report [open $route_dir/reports/route_summary.txt w]
  puts $route_report "markers $markers"
  close $route_report
  source_hook route_end
}

write_db $route_dir/route_fixed.odb
