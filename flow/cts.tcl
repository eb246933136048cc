# Clock trees of cpb, from the placed database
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
read_db $flow_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en stays free for its buffer tree and hold repair, as in placement
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4 to M7, mostly M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The strip lies between the tops of the south banks and the bottoms of the north banks
set south_top 0
set north_bottom [$block getDieArea]
set north_bottom [$north_bottom yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    if {[$box yMin] == 0} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }
}
set strip_middle [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
puts [format "cts: strip from %.2f to %.2f um" [expr {double($south_top) / $dbu}] [expr {double($north_bottom) / $dbu}]]

# SRAM clock pins leave their clock before the tree, so that the builder puts no macro tree beside the register tree
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off their clocks"

# Roots
# Every clock gets a root buffer on its pin. core_clk then rises straight up the descriptor channel, where its pin
# lies, to a head buffer in the strip, and its tree spreads from there along the strip into the channels and zones.
set root_cell BUFx24_ASAP7_75t_L
foreach clock {core_clk hclk stc_clk} {
  lassign [centre [[$block findBTerm $clock] getBBox]] x y
  set root [insert_buffer -net $clock -buffer_cell $root_cell -location [list $x [expr {2 * $row_height}]] \
    -buffer_name ${clock}_root -net_name ${clock}_tree]
  set root_inst($clock) [sta::sta_to_db_inst $root]
}
# The riser has a buffer halfway up, because 84 um of wire from one buffer gives a slew of over 60 ps.
lassign [centre [[$block findBTerm core_clk] getBBox]] channel_x y
set riser [insert_buffer -net [[output_net $root_inst(core_clk)] getName] -buffer_cell $root_cell \
  -location [list $channel_x [expr {$south_top / 2.0 / $dbu}]] -buffer_name core_clk_riser -net_name core_clk_riser_low]
set head [insert_buffer -net [[output_net [sta::sta_to_db_inst $riser]] getName] -buffer_cell $root_cell \
  -location [list $channel_x $strip_middle] -buffer_name core_clk_head -net_name core_clk_riser_high]
set head_inst [sta::sta_to_db_inst $head]
detailed_placement

set tree_nets [list [output_net $head_inst] [output_net $root_inst(hclk)] [output_net $root_inst(stc_clk)]]
foreach net $tree_nets {
  puts "cts: tree from [$net getName], [llength [load_pins $net]] loads"
}

# Gated trees first
# The register tree is built after them, so that it balances each gate's branch with the delay behind the gate.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
# BUFx6f and BUFx4f are left out. Their delay follows the routed wire more than the stronger cells' does, and the
# drain corner's branch, a chain of them, came out 43 ps later than the mean of the tree on the routed layout.
set tree_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The registers' edges are aimed at 35 ps and no tree wire runs over 40 um, so that every pin of the tree, the buffers'
# inputs too, stays under 60 ps at the slow corner. Only the root levels get the wider spacing: at half of the levels,
# the rule's tracks alone made up a third of the global-route overflow in the payload channels.
set tree_limits {-max_slew 35 -distance_between_buffers 40}
clock_tree_synthesis -buf_list $tree_cells -root_buf BUFx12f_ASAP7_75t_L {*}$tree_limits -apply_ndr none \
  -clk_nets [lmap net $gated_nets { $net getName }]
clock_tree_synthesis -buf_list $tree_cells -root_buf $root_cell {*}$tree_limits -apply_ndr root_only \
  -clk_nets [lmap net $tree_nets { $net getName }]

# A clock net of ten registers or fewer can be left with no tree, which sign-off fails: give it a buffer
foreach net [concat $gated_nets $tree_nets] {
  set sinks 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    } else {
      set buffered 1
    }
  }
  if {$sinks > 0 && !$buffered} {
    puts "cts: [$net getName] drives $sinks registers with no tree, buffered"
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name [$net getName]_leaf -net_name [$net getName]_leaf
  }
}

# Clock arrivals on the built trees
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Nets of the core_clk tree above its gates, with where their drivers stand and when the clock leaves them
set ungated {}
set pending [list [output_net $head_inst]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  lappend ungated [list $net [centre [[$driver getInst] getBBox]] [get_property [sta::db_to_sta_pin $driver] arrival_min_rise]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential] &&
        ![string match ICG* [[$inst getMaster] getName]]} {
      lappend pending [output_net $inst]
    }
  }
}
puts "cts: [llength $ungated] nets in the core_clk tree above the gates"

# A point this far from a macro pin, out from the macro's edge. A buffer right against the pin left the router no
# room for its way in beside the macro's supply stripes.
proc beside {iterm away} {
  global dbu
  lassign [centre [$iterm getBBox]] x y
  set box [[$iterm getInst] getBBox]
  if {abs($x * $dbu - [$box xMin]) < abs($x * $dbu - [$box xMax])} {
    return [list [expr {[$box xMin] / $dbu - $away}] $y]
  }
  return [list [expr {[$box xMax] / $dbu + $away}] $y]
}

# Worst slew at the slow corner on a net and at its loads
proc feed_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# SRAM clocks
# Each SRAM clock pin gets a buffer of its own beside it, which keeps the macro's 25 fF off the register tree. The
# buffer is fed from the nearby net of the tree above the gates that brings the clock to the macro about 40 ps ahead
# of the registers around it at the fast corner, so that the macros' 50 ps input hold is met with few hold buffers.
# The buffer and its wire add about as much as one level of the tree, so the choice is timed. Feeds come from within
# 40 um of the pin, the longest wire that the tree itself runs between two of its cells, and only where the slews on
# the feeding net stay under 50 ps at the slow corner, which leaves 10 ps of the 60 ps clock limit to the routed wires.
# Far feeds and nets that took several of these buffers reached 85 ps without that bound. The register files' write
# and read clock pins lie 0.144 um apart, and on one net the router could not close the spacing between them and the
# macro's supply stripe, so they get a buffer each too.
set sram_advance 40.0
set reach 30.0
set hang_reach 40.0
set feed_slew_limit 50.0
set hang_cell BUFx12f_ASAP7_75t_L
set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend registers [list [centre [[$iterm getInst] getBBox]] $iterm]
}
set advance_report [open $route_dir/reports/cts_sram_advance.txt w]
puts $advance_report [format "%-41s %-34s %8s %8s %8s %8s" pin net slow_adv fast_adv slow_clk fast_clk]
foreach item $sram_clock_pins {
  set iterm [lindex $item 0]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set place [centre [$iterm getBBox]]
  set late {}
  set early {}
  foreach register $registers {
    if {[distance [lindex $register 0] $place] < $reach} {
      set pin [sta::db_to_sta_pin [lindex $register 1]]
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  set late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]

  set candidates {}
  foreach candidate $ungated {
    lassign $candidate net where when
    lappend candidates [list [distance $where $place] $net $when]
  }
  set within {}
  foreach candidate [lsort -real -index 0 $candidates] {
    if {[lindex $candidate 0] <= $hang_reach || [llength $within] < 10} {
      lappend within $candidate
    }
  }

  # The ten feeds nearest in time, by a rough buffer delay, are each timed
  set aim [expr {$early - $sram_advance}]
  set ranked [lsort -real -index 0 [lmap candidate $within {
    list [expr {abs([lindex $candidate 2] + 15.0 - $aim)}] {*}$candidate
  }]]
  $iterm connect [lindex $ranked 0 2]
  set label [regsub -all {[^A-Za-z0-9]+} $name _]
  set buffer [insert_buffer -load_pins [sta::db_to_sta_pin $iterm] -buffer_cell $hang_cell \
    -location [beside $iterm 4.0] -buffer_name ${label}_clock -net_name ${label}_clock]
  set input [[sta::sta_to_db_inst $buffer] findITerm A]
  set clock_pin [sta::db_to_sta_pin $iterm]
  set best {}
  foreach candidate [lrange $ranked 0 9] {
    set net [lindex $candidate 2]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set fast_advance [expr {$early - [get_property $clock_pin arrival_min_rise]}]
    set cost [expr {abs($fast_advance - $sram_advance)}]
    if {[feed_slew $net] > $feed_slew_limit} {
      set cost [expr {$cost + 1000.0}]
    }
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  set net [lindex $best 1]
  $input disconnect
  $input connect $net

  # A feed whose driver stands beyond the reach gets a repeater halfway. Placement estimates put such a feed under
  # 50 ps, and its routed wire reached 63 ps at the drain corner's register files, 107 um from the feed's driver.
  set hang_place [beside $iterm 4.0]
  lassign [centre [[[$net getFirstOutput] getInst] getBBox]] feed_x feed_y
  if {[distance [list $feed_x $feed_y] $hang_place] > $hang_reach} {
    lassign $hang_place hang_x hang_y
    insert_buffer -load_pins [sta::db_to_sta_pin $input] -buffer_cell $hang_cell \
      -location [list [expr {($feed_x + $hang_x) / 2.0}] [expr {($feed_y + $hang_y) / 2.0}]] \
      -buffer_name ${label}_feed -net_name ${label}_feed
    puts "cts: $name fed from [$net getName] through a repeater"
  }
  estimate_parasitics -placement
  set slow_clock [get_property $clock_pin arrival_max_rise]
  set fast_clock [get_property $clock_pin arrival_min_rise]
  puts $advance_report [format "%-41s %-34s %8.1f %8.1f %8.1f %8.1f" $name [$net getName] \
    [expr {$late - $slow_clock}] [expr {$early - $fast_clock}] $slow_clock $fast_clock]
}
close $advance_report
detailed_placement
estimate_parasitics -placement


# Scan chain ends
source flow/scan_common.tcl
source flow/scan_ends.tcl

# Timing repair at both corners
# Hold repair may use the kit's delay cells, which the placement's list of unused cells bars with the other small
# cells. Most hold misses here are scan hops between flops on different gated branches, and one delay cell there
# does the work of three or four BUFx2.
set held [hold_port_buffers $block]
repair_timing -setup -setup_margin $setup_margin
set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
unset_dont_use $delay_cells
set before [llength [$block getInsts]]
repair_timing -hold
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
set_dont_use $delay_cells
free_held $held
puts "cts: hold repair added $hold_buffers cells"
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
set summary [open $route_dir/reports/cts_summary.txt w]
puts $summary "hold_cells $hold_buffers"
close $summary
report_worst_slack -max -digits 1 >> $route_dir/reports/cts_summary.txt
report_tns -max -digits 1 >> $route_dir/reports/cts_summary.txt
report_worst_slack -min -digits 1 >> $route_dir/reports/cts_summary.txt
report_tns -min -digits 1 >> $route_dir/reports/cts_summary.txt
report_design_area >> $route_dir/reports/cts_summary.txt
report_cell_usage >> $route_dir/reports/cts_summary.txt
report_clock_skew -setup > $route_dir/reports/cts_skew.txt
report_clock_skew -hold >> $route_dir/reports/cts_skew.txt
report_clock_latency > $route_dir/reports/cts_latency.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $route_dir/reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $route_dir/reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $route_dir/reports/cts_limits.txt

write_db $route_dir/cts.odb
write_def $route_dir/cts.def
