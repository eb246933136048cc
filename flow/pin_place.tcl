# Pin placement by interface and edge, in the team's order

# Bits of the named ports and buses, each bus in ascending bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

# Spreads the ports evenly along one edge, from begin to end (um along the edge)
proc spread_pins {names edge begin end} {
  global core_width core_height edge_layer_east_west edge_layer_north_south
  set step [expr {($end - $begin) / max(1, [llength $names] - 1)}]
  set along $begin
  foreach name $names {
    switch $edge {
      west  { set layer $edge_layer_east_west; set location [list 0 $along] }
      east  { set layer $edge_layer_east_west; set location [list $core_width $along] }
      south { set layer $edge_layer_north_south; set location [list $along 0] }
      north { set layer $edge_layer_north_south; set location [list $along $core_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

set margin 2.0

# Ingress on the west edge
spread_pins [port_names {in_valid in_ready in_sop in_eop in_program in_data}] west $margin [expr {$core_height - $margin}]

# Drain link on the northern half of the east edge, first pin at the north-east corner
set drain_order [port_names {drain_valid drain_ready drain_program drain_offset drain_first drain_last drain_data}]
spread_pins $drain_order east [expr {$core_height - $margin}] [expr {$core_height / 2 + $margin}]

# Decode events on the western half of the north edge
spread_pins [port_names {evt_valid evt_ready evt_kind evt_program evt_desc}] north $margin [expr {$core_width / 2 - $margin}]

# AHB, its clock and reset, then the STC clock and reset, under the west zone
set ahb_order [port_names {hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready hreadyout hrdata hresp}]
spread_pins $ahb_order south $margin [expr {0.75 * $descriptor_left}]
spread_pins [port_names {stc_clk stc_rst_n scan_in[14] scan_out[14] scan_in[15] scan_out[15]}] south \
  [expr {0.75 * $descriptor_left + $margin}] [expr {$descriptor_left - $margin}]

# core_clk enters at the descriptor channel, which leads it straight up to the strip
set channel_middle [expr {$descriptor_left + $ram_width + $descriptor_channel / 2}]
spread_pins {core_rst_n core_clk} south [expr {$channel_middle - 2.0}] $channel_middle

# Scan chains 0 to 13 under the payload block, each chain's input beside its output
set scan_order {scan_en}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend scan_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $scan_order south [expr {$payload_left + $margin}] [expr {$payload_right - $margin}]
