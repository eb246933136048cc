# Macro placement: two tiers of 256x128 banks around the strip, small macros beside the logic that uses them

# Moves a placed macro up to the nearest M4 track for its pins, so that every pin is reached on track
proc put_on_track {name} {
  global block
  set inst [$block findInst $name]
  set track [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      break
    }
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach y $track {
    if {$y >= $centre} {
      break
    }
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x origin
  $inst setLocation $x [expr {$origin + $y - $centre}]
  $inst setPlacementStatus $status
}

# A column of four banks: a face-to-face pair in each tier, pins to the channel and clock pins to the strip
proc place_column {names left channel} {
  global ram_width north_tier
  lassign $names south_left south_right north_left north_right
  set right [expr {$left + $ram_width + $channel}]
  place_macro -macro_name $south_left -location [list $left 0] -orientation MY -exact
  place_macro -macro_name $south_right -location [list $right 0] -orientation R0 -exact
  place_macro -macro_name $north_left -location [list $left $north_tier] -orientation R180 -exact
  place_macro -macro_name $north_right -location [list $right $north_tier] -orientation MX -exact
  foreach name $names {
    put_on_track $name
  }
}

# Descriptor column: banks 0 and 1 south, 2 and 3 north
set descriptor_rams [lmap k {0 1 2 3} { string cat "u_desc.g_ram\[$k\].u_ram.u_macro" }]
place_column $descriptor_rams $descriptor_left $descriptor_channel

# Payload block: four columns of four banks, bank controllers in the channels
for {set column 0} {$column < 4} {incr column} {
  set banks [lmap row {0 1 2 3} { string cat "g_bank\[[expr {4 * $column + $row}]\].u_bank.u_ram.u_macro" }]
  place_column $banks [expr {$payload_left + $column * ($payload_pair_width + $back_gap)}] $payload_channel
}

# Partial words: a stack in the south tier, backed against the descriptor column, pins west to the packer
# Three of them fill the 84 um tier, so the top one reaches a little into the strip to leave gaps between them.
# Their pins on the west edge are moved to lie midway between two M5 tracks, as at the banks, because a track down
# the middle of a pin column leaves the router no way onto the pins.
set partial_x [expr {$descriptor_left - 8.36 - $macro_halo}]
set m5_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_first [expr {double([lindex $m5_grid 0]) / $dbu}]
set m5_pitch [expr {double([lindex $m5_grid 1] - [lindex $m5_grid 0]) / $dbu}]
set pin_centre [expr {$partial_x + 0.012}]
set between [expr {$m5_first + $m5_pitch * (floor(($pin_centre - $m5_first) / $m5_pitch - 0.5) + 0.5)}]
set partial_x [expr {$partial_x + $between - $pin_centre}]
for {set k 0} {$k < 3} {incr k} {
  set name "u_packer.g_ram\[$k\].u_ram.u_macro"
  place_macro -macro_name $name -location [list $partial_x [expr {(2 - $k) * 28.3}]] -orientation R0 -exact
  put_on_track $name
}

# Ingress FIFO: a pair stacked about the strip near the west edge, pins east to the parser, clock pins to the middle
# The odd 24 nm puts the pins between two M5 tracks, as at the other macros. At x = 10.0 a track ran down the middle
# of the pin column, and the router could not reach the pins beside the macro's supply stripe.
set ingress_x 10.024
place_macro -macro_name "u_ingress.g_ram\[0\].u_ram.u_macro" -location [list $ingress_x [expr {$strip_middle - 33.6}]] -orientation MY -exact
place_macro -macro_name "u_ingress.g_ram\[1\].u_ram.u_macro" -location [list $ingress_x [expr {$strip_middle + 0.1}]] -orientation R180 -exact
put_on_track "u_ingress.g_ram\[0\].u_ram.u_macro"
put_on_track "u_ingress.g_ram\[1\].u_ram.u_macro"

# Drain FIFO: north-east corner behind the payload block, pins east to the drain port registers
set drain_x [expr {$payload_right + $macro_halo}]
place_macro -macro_name "u_drain.g_ram\[0\].u_ram.u_macro" -location [list $drain_x [expr {$north_tier + $tier_height - 28.0}]] -orientation R180 -exact
place_macro -macro_name "u_drain.g_ram\[1\].u_ram.u_macro" -location [list $drain_x [expr {$north_tier + $tier_height - 56.1}]] -orientation MY -exact
put_on_track "u_drain.g_ram\[0\].u_ram.u_macro"
put_on_track "u_drain.g_ram\[1\].u_ram.u_macro"
