# Routing of the nets that the drain pin move changed
source flow/eco_settings.tcl

read_corners
read_db $eco_dir/place.odb
set block [ord::get_db_block]
set tech [[$block getDb] getTech]
set dbu [$block getDefUnits]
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

set eco_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend eco_nets $net
  }
}
puts "eco: [llength $eco_nets] nets to route"

# Base wires held
# The detailed router moves the wires of routed nets to make way for new ones, and neither dont_touch nor fixed wires
# stop it. Given the base's critical nets as first nets it still took a bank's output net from 41 to 105 um, and the
# sign-off then failed that path's setup and nine bank outputs' slew. So every clock net, and every base signal net
# whose driver has less than $eco_held_slack ps of setup slack or whose loads see more than $eco_held_slew ps on the
# global routes, is made special for the route, with a special copy of every shape of its wire, which the router
# takes as fixed metal of that net. It leaves the wire of a special net alone, and the copy goes afterwards.
set eco_held_slack 150.0
set eco_held_slew 150.0
estimate_parasitics -global_routing
proc hold_wire {net} {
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
}

proc worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

set clock_nets {}
set held_nets {}
set free_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
    continue
  }
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {[get_property [sta::db_to_sta_pin $driver] slack_max] < $eco_held_slack || [worst_slew $net] > $eco_held_slew} {
    lappend held_nets $net
  } else {
    lappend free_nets $net
  }
}

# Base nets held for their slew on the extracted wires
# The global-route estimate reads some long bank nets far under their extracted slew. On the base of 89f7945 three
# of them read under both figures above, were routed again around the drain wires and ended over the 320 ps limit
# (up to 331.7 ps in the sign-off). So the base's own extracted wires are read over the estimate, and a free net
# whose loads see more than $eco_held_slew_extracted ps on them is held too, unless one of its shapes on M1 to M3
# lies within $eco_pin_room um of a pin of a net to route. Such a wire, held, shut in the input of a new repeater
# (load_slew26135/A), so that the router found no access point for it and stopped.
set eco_held_slew_extracted 200.0
set eco_pin_room 0.3
set base_spef [file rootname $::env(ECO_BASE)].spef
read_spef -corner slow $base_spef
read_spef -corner fast $base_spef

set room [expr {round($eco_pin_room * $dbu)}]
set bin [expr {2 * $dbu}]
set pin_boxes [dict create]
foreach net $eco_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $room}]
    set y0 [expr {[$box yMin] - $room}]
    set x1 [expr {[$box xMax] + $room}]
    set y1 [expr {[$box yMax] + $room}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend pin_boxes "$bx,$by" [list $x0 $y0 $x1 $y1]
      }
    }
  }
}
proc near_pin {net pin_boxes bin} {
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {M1 M2 M3}} {
      continue
    }
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $pin_boxes "$bx,$by"]} {
          continue
        }
        foreach box [dict get $pin_boxes "$bx,$by"] {
          lassign $box px0 py0 px1 py1
          if {$x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
set slew_held 0
set slew_free 0
foreach net $free_nets {
  if {[worst_slew $net] > $eco_held_slew_extracted} {
    if {[near_pin $net $pin_boxes $bin]} {
      incr slew_free
    } else {
      lappend held_nets $net
      incr slew_held
    }
  }
}

foreach net [concat $clock_nets $held_nets] {
  hold_wire $net
}
puts "eco: [llength $clock_nets] clock nets and [llength $held_nets] base signal nets held, $slew_held of them for their\
  extracted slew ($slew_free more left free at the pins of the nets to route)"

# Detailed routing
detailed_route -output_drc $eco_dir/reports/route_drc_held.rpt -verbose 1

# New wires kept off the clock wires
# A new wire on the track beside a clock wire adds its coupling to that clock net, and the clock arrives later at the
# registers below it, though no clock cell or wire moved. Each new net that runs beside a clock wire for at least
# $clock_neighbour_run um loses its wire, the stretch that it held beside the clock becomes a routing obstruction, and
# the net is routed again. The obstruction takes only the place where the new wire lay, so no other wire meets it.
# The obstructions go once the rounds are over.
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

proc clock_neighbours {eco_nets clock_nets gap run bin} {
  set index [dict create]
  foreach net $clock_nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set rect [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
          for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
            dict lappend index "[lindex $rect 0],$bx,$by" $rect
          }
        }
      }
    }
  }
  set hits [dict create]
  foreach net $eco_nets {
    foreach rect [wire_rects $net] {
      lassign $rect layer x0 y0 x1 y1
      set seen {}
      for {set bx [expr {($x0 - $gap) / $bin}]} {$bx <= ($x1 + $gap) / $bin} {incr bx} {
        for {set by [expr {($y0 - $gap) / $bin}]} {$by <= ($y1 + $gap) / $bin} {incr by} {
          if {![dict exists $index "$layer,$bx,$by"]} {
            continue
          }
          foreach clock [dict get $index "$layer,$bx,$by"] {
            lassign $clock - cx0 cy0 cx1 cy1
            set overlap_x [expr {min($x1, $cx1) - max($x0, $cx0)}]
            set overlap_y [expr {min($y1, $cy1) - max($y0, $cy0)}]
            if {($overlap_x >= $run && $overlap_y < 0 && -$overlap_y <= $gap)
                || ($overlap_y >= $run && $overlap_x < 0 && -$overlap_x <= $gap)} {
              if {$rect ni $seen} {
                lappend seen $rect
                dict lappend hits $net $rect
              }
            }
          }
        }
      }
    }
  }
  return $hits
}

set gap [expr {round($clock_neighbour_gap * $dbu)}]
set run [expr {round($clock_neighbour_run * $dbu)}]
set obstructions {}
set neighbour_report [open $eco_dir/reports/clock_neighbours.txt w]
for {set round 1} {1} {incr round} {
  set hits [clock_neighbours $eco_nets $clock_nets $gap $run [expr {10 * $dbu}]]
  set stretches 0
  dict for {net rects} $hits {
    incr stretches [llength $rects]
  }
  puts $neighbour_report "round $round: [dict size $hits] new nets beside clock wires, $stretches stretches"
  puts "eco: round $round: [dict size $hits] new nets beside clock wires, $stretches stretches"
  if {[dict size $hits] == 0 || $round > $clock_neighbour_rounds} {
    break
  }
  global_route -start_incremental
  dict for {net rects} $hits {
    foreach rect $rects {
      lassign $rect layer x0 y0 x1 y1
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion_round$round.rpt -allow_congestion
  detailed_route -output_drc $eco_dir/reports/route_drc_round$round.rpt -verbose 1
}
dict for {net rects} $hits {
  foreach rect $rects {
    puts $neighbour_report "left [$net getName] $rect"
  }
}
close $neighbour_report
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# The copies go, and the rules are checked again on the held nets' own wires, because the router counts each held
# via twice against its copy.
foreach net [concat $clock_nets $held_nets] {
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
