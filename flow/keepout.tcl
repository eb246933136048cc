# Rows, taps and blockages around the macros

# Rows stop a halo short of every macro, so that no cell sits against a macro's pins
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The drain corner is kept half empty, because the pin move after routing needs room for buffers there
set corner_blockage [odb::dbBlockage_create $block \
  [expr {round($payload_right * $dbu)}] [expr {round($core_height / 2 * $dbu)}] \
  [expr {round($core_width * $dbu)}] [expr {round($core_height * $dbu)}]]
$corner_blockage setMaxDensity 50
