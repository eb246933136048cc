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
