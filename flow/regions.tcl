# Port registers in regions beside their pins: ingress at the west edge, decode events under their pins on
# the north edge, and the drain link in the north-east corner. The drain registers serve both the east pins and
# the north-edge pins of the later pin move, so they must not follow their logic west.
source flow/scan_common.tcl

# Flops that drive the interface's outputs or take its inputs at D, looked for through buffers
proc port_registers {pattern} {
  global block
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      set pins [list [driver_through_buffers $bterm]]
    } else {
      set pins [loads_through_buffers [$bterm getNet]]
    }
    foreach pin $pins {
      if {[string match *ITerm* $pin] && [string match SDFH* [[[$pin getInst] getMaster] getName]]
          && [[$pin getMTerm] getName] in {QN D}} {
        dict set registers [[$pin getInst] getName] [$pin getInst]
      }
    }
  }
  return [dict values $registers]
}

proc make_region {name box registers} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach register $registers {
    $group addInst $register
  }
  puts "regions: [llength $registers] registers in $name"
}

set band 20.0
make_region ingress_port [list 0 0 $ingress_x $core_height] [port_registers in_*]
make_region event_port [list 0 [expr {$core_height - $band}] $descriptor_left $core_height] [port_registers evt_*]
make_region drain_port [list $payload_right [expr {$core_height / 2}] $core_width $core_height] [port_registers drain_*]
