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
# Each output is followed back through its buffers, hold buffers and inverters to the port register. Repair may buffer the nets
# between them and move and size the port buffer, which belongs at the new pin. Every other cell, the register and the
# inverters behind it too, stays as routed.
# drain_ready moves only 3 um, round the corner, so its buffer stays and only its wire is routed again.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set path_nets {}
set port_buffers {}
set path_cells {}
foreach name $drain_order {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    continue
  }
  set driver [driver_of $net]
  dict set port_buffers [$driver getName] $name
  while {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    dict set path_nets [$net getName] 1
    dict set path_cells [$driver getName] 1
    set net [[$driver findITerm A] getNet]
    set driver [driver_of $net]
  }
}
set path_nets [dict keys $path_nets]
puts [format "eco: %d drain ports, %d port buffers and %d nets on their paths" [llength $drain_order] \
  [dict size $port_buffers] [llength $path_nets]]

# Port buffers at their new pins
# Each port buffer starts on its pin. Repair may place it again when it sizes it, and the legalizer takes a buffer
# that stands over a bank to the nearest free row, at the top of a channel or in the east zone.
set row_top [expr {$height - 2 * $row_height}]
dict for {buffer name} $port_buffers {
  set inst [$block findInst $buffer]
  set pin_box [[$block findBTerm $name] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation $x [expr {round($row_top * $dbu)}]
}

# Everything off the drain paths is held
# The inverters behind the port registers may be sized too: the routed base drives each long drain wire from an
# INVx1 there, which the first repeater's load made the slowest stage of the path.
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![dict exists $path_cells [$inst getName]]}]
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
# The drain wires run 100 to 250 um, mostly on M6 and M7 over the banks, so the estimate takes M6 rather than the
# platform's mean of all layers. Their slew is held to a fifth of the library's limit, which spaces the repeaters
# evenly and sizes them for the wire. Both settings, and the cut of the paths from drain_ready and of hold into
# registers, hold in this session alone, which writes no constraints. Those paths read a few ps short on these
# estimates, though extraction meets them in the base, and repair would stop at them, or take its setup repair back
# whole when it cost hold slack at a register.
set_wire_rc -signal -layer M6
set_max_transition $drain_slew [current_design]
set_false_path -from [get_ports drain_ready]
set_false_path -hold -to [all_registers -data_pins]
estimate_parasitics -placement
report_checks -path_delay max -corner slow -to [get_ports $drain_order] -format full_clock_expanded \
  -fields {slew capacitance fanout} > $eco_dir/reports/place_drain_before.txt
source_hook eco_layers
repair_design -max_wire_length $repeater_length -slew_margin 10 -cap_margin 10
write_db $eco_dir/repeaters.odb
source_hook eco_repair
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_remap \
  -skip_cell_moves -skip_last_gasp -skip_buffer_removal
write_db $eco_dir/sized.odb

# Legal placement of the new cells and the port buffers alone
# Repair shifts a few held neighbours to make room for its buffers. They go back to their base places, and only the
# new cells and the port buffers are legalized around them.
set changed {}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    dict set changed $name 1
    continue
  }
  if {[dict exists $path_cells $name]} {
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start $name] \
        || [dict exists $port_buffers $name]} {
      dict set changed $name 1
      continue
    }
  }
  lassign [dict get $start $name] master x y orient
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: $restored held cells put back in their base places"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts [format "eco: %d cells added or moved before fill" [dict size $changed]]

# Wires of every net on a changed cell go, and the route stage routes them again
set ready_net [[$block findBTerm drain_ready] getNet]
odb::dbWire_destroy [$ready_net getWire]
set drain_nets [concat $path_nets [list [$ready_net getName]]]
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend drain_nets [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set drain_nets [lsort -unique $drain_nets]
puts "eco: [llength $drain_nets] nets to route again"

filler_placement $fill_cells
check_placement

estimate_parasitics -placement
report_checks -path_delay max -corner slow -to [get_ports $drain_order] -format full_clock_expanded \
  -fields {slew capacitance fanout} > $eco_dir/reports/place_drain_after.txt
report_worst_slack -max -digits 1

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
global_connect
write_db $eco_dir/place.odb
