# Rows, taps and blockages around the macros

# Rows stop a halo short of every macro, so that no cell sits against a macro's pins
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Placement density limits
# The drain corner is held to a quarter full, because the pin move after routing needs room for buffers there, and
# the drain's read words and port wires cross the north-east over the banks on M6 to reach it. At half full the
# global route overflowed by 394 gcells there and at the channel tops, at a quarter by 51.
set corner_blockage [odb::dbBlockage_create $block \
  [expr {round($payload_right * $dbu)}] [expr {round($core_height / 2 * $dbu)}] \
  [expr {round($core_width * $dbu)}] [expr {round($core_height * $dbu)}]]
$corner_blockage setMaxDensity 25

# The north ends of the payload channels are held to half full over 24 um, to leave M6 room for the words that turn
# east there. With the corner at a quarter, that took the overflow from 51 to 27 gcells.
for {set column 0} {$column < 4} {incr column} {
  set channel_left [expr {$payload_left + $column * ($payload_pair_width + $back_gap) + $ram_width}]
  set channel_top [odb::dbBlockage_create $block \
    [expr {round($channel_left * $dbu)}] [expr {round(($core_height - 24.0) * $dbu)}] \
    [expr {round(($channel_left + $payload_channel) * $dbu)}] [expr {round($core_height * $dbu)}]]
  $channel_top setMaxDensity 50
}

# Every bank's pins face its channel on M4, and each pin leaves the macro sideways. Bands of 2 um along the pin
# edges are held to half full, so that the channel logic leaves M2 and M4 room for those escapes. Without them,
# global routing overflowed in the gcells at the pin edges of banks 9, 11, 13 and 15.
set pin_band 2.0
set channels [list [list [expr {$descriptor_left + $ram_width}] $descriptor_channel]]
for {set column 0} {$column < 4} {incr column} {
  lappend channels [list [expr {$payload_left + $column * ($payload_pair_width + $back_gap) + $ram_width}] $payload_channel]
}
foreach channel $channels {
  lassign $channel channel_left channel_width
  foreach band_left [list $channel_left [expr {$channel_left + $channel_width - $pin_band}]] {
    foreach tier [list [list 0 $tier_height] [list $north_tier $core_height]] {
      lassign $tier tier_bottom tier_top
      set band [odb::dbBlockage_create $block \
        [expr {round($band_left * $dbu)}] [expr {round($tier_bottom * $dbu)}] \
        [expr {round(($band_left + $pin_band) * $dbu)}] [expr {round($tier_top * $dbu)}]]
      $band setMaxDensity 50
    }
  }
}
