# Settings shared by the layout stages of cpb

# Run folders, from the environment that make sets
set synth_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
file mkdir $flow_dir/reports

set_thread_count 8

# Platform files
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_names {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs [lmap name $macro_names { string cat $platform/lef/$name.lef }]

# Liberty by corner, macros last (their views are typical only and serve both corners)
proc corner_libraries {corner} {
  global platform macro_names
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind release
      lappend files $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach name $macro_names {
    lappend files $platform/lib/NLDM/$name.lib
  }
  return $files
}

# Cells
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set scan_flop_vt L
# Every flop is a scan flop by now, so repair may size flops and clock gates only within LVT SDFH and ICGx
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL ICG*DC*}

# Floorplan targets
set target_utilization 0.66
set aspect_ratio 0.5
set tier_height 84.0
set least_strip 10.0
set descriptor_channel 8.0
set payload_channel 12.0
set east_zone 24.0
set macro_halo 1.0

# Pairs stand back to back with a small gap, because the banks' obstructions cover them up to M4 and must not touch
set back_gap 0.2

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set edge_layer_east_west M4
set edge_layer_north_south M5

# Scan: chains 0 to 13 on core_clk, 14 on hclk, 15 on stc_clk
set core_chains 14
set chain_of_clock(core_clk) {0 13}
set chain_of_clock(hclk) {14 14}
set chain_of_clock(stc_clk) {15 15}

# Placement
set place_density 0.70
set setup_margin 0

# Port buffers held through a stage's repairs
# Repair can fold a port's buffer into the logic behind it, as the place stage did to drain_ready on the layout of
# e1b06d3, and the sign-off wants a buffer at every port. The buffers on the port nets, and those nets, are held
# while the stage repairs, and free_held frees what this call held.
proc hold_port_buffers {block} {
  set held {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  return $held
}

proc free_held {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Steps that a tool adds of its own stand in FLOW_HOOKS/NAME.tcl, sourced where the stage names them
proc source_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}
