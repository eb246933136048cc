# Drain pin move on the routed base layout: pins, port buffers, repeaters, legal placement and fill
source flow/eco_settings.tcl

read_corners
read_db $base_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $eco_func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Start state of every cell, to tell later which ones the ECO added, moved or resized
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Fill comes out here and goes back once the new cells are legal
remove_fillers

# Pin move
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set drain_order {}
foreach pattern $drain_ports {
  lappend drain_order {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}
set first [expr {$width - $pin_margin}]
set last [expr {$width / 2 + $pin_margin}]
set step [expr {($first - $last) / ([llength $drain_order] - 1)}]
set along $first
foreach name $drain_order {
  place_pin -pin_name $name -layer $edge_layer_north_south -location [list $along $height] -force_to_die_boundary
  set along [expr {$along - $step}]
}
write_db $eco_dir/pins.odb

# Drain paths
# Each output is followed back through its buffers and inverters to the port register. Those cells and the nets
# between them are the only ones that repair may touch; the register and everything else stay as routed.
# drain_ready moves only 3 um, round the corner, so its buffer stays and only its wire is routed again.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set path_insts {}
set path_nets {}
set port_buffers {}
foreach name $drain_order {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    continue
  }
  set driver [driver_of $net]
  dict set port_buffers $name $driver
  while {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    dict set path_nets [$net getName] 1
    dict set path_insts [$driver getName] 1
    set net [[$driver findITerm A] getNet]
    set driver [driver_of $net]
  }
}
set path_nets [dict keys $path_nets]
puts [format "eco: %d drain ports, %d cells and %d nets on their paths" [llength $drain_order] [dict size $path_insts] \
  [llength $path_nets]]

# Port buffers at their new pins
# A buffer whose pin lies over a bank is set on the pin and left to the legalizer, which takes it to the nearest row,
# at the top of a channel or in the east zone.
set row_top [expr {$height - 2 * $row_height}]
dict for {name inst} $port_buffers {
  set pin_box [[$block findBTerm $name] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation $x [expr {round($row_top * $dbu)}]
  dict set path_insts [$inst getName] 1
}

# Everything off the drain paths is held
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![dict exists $path_insts [$inst getName]]}]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {![$net isSpecial]}]
}
foreach name $path_nets {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Repeaters and sizing
estimate_parasitics -placement
report_checks -path_delay max -corner slow -to [get_ports $drain_order] -format full_clock_expanded \
  -fields {slew capacitance fanout} > $eco_dir/reports/place_drain_before.txt
repair_design -max_wire_length $repeater_length -slew_margin 10 -cap_margin 10
write_db $eco_dir/repeaters.odb
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_remap \
  -skip_cell_moves -skip_last_gasp -skip_buffer_removal
write_db $eco_dir/sized.odb

# Legal placement of the new, moved and resized cells alone
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start $name] || [dict get $start $name] ne $now} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts [format "eco: %d cells added, moved or resized before fill" [dict size $changed]]

# Wires of every net on a changed cell go, and the route stage routes them again
set ready_net [[$block findBTerm drain_ready] getNet]
odb::dbWire_destroy [$ready_net getWire]
set rerouted 1
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: $rerouted more nets to route again"

filler_placement $fill_cells
check_placement

estimate_parasitics -placement
report_checks -path_delay max -corner slow -to [get_ports $drain_order] -format full_clock_expanded \
  -fields {slew capacitance fanout} > $eco_dir/reports/place_drain_after.txt
report_worst_slack -max -digits 1

# The hold on cells and nets is let go, but for the clock nets, which the router must leave as they are
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {[$net getSigType] eq "CLOCK"}]
}
global_connect
write_db $eco_dir/place.odb
