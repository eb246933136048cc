# Holds a floorplan or placed DEF to the floorplan and scan targets of the flow's settings
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failed 0
set passed 0

proc verdict {ok text} {
  global failed passed
  if {$ok} {
    incr passed
    puts "PASS $text"
  } else {
    incr failed
    puts "FAIL $text"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$core dx]]
set height [um [$core dy]]
verdict [expr {[$die dx] == [$core dx] && [$die dy] == [$core dy]}] "the core fills the die"
verdict [expr {abs($width / $height - 1.0 / $aspect_ratio) < 0.001}] [format "outline %.2f x %.2f um is 2:1, long east-west" $width $height]

# Cells by kind
set macros {}
set cells {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set stage [expr {$placed > 0 ? "placed" : "floorplan"}]
puts "check_floorplan: $::env(CHECK_DEF) ($stage)"

# Utilization, counted before placement as scan-mapped cells plus macros over the core
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$area / ($width * $height)}]
  set least_height [expr {2 * $tier_height + $least_strip + $row_height}]
  set met [expr {abs($utilization - $target_utilization) < 0.005 || ($utilization < $target_utilization && $height <= $least_height)}]
  set text [format "starting utilization %.1f%% (target %.0f%%, or the least height that holds both tiers)" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

  # The outline stays as fixed at the RTL freeze, so RTL added since can raise the figure. That miss passes only
  # where signoff/pending lists it under check-floorplan-utilization.
  if {!$met && [file exists signoff/pending]} {
    set pending [open signoff/pending]
    set listed [regexp -line {^check-floorplan-utilization\s} [read $pending]]
    close $pending
    if {$listed} {
      puts "LISTED $text, in signoff/pending"
      set met 1
    }
  }
  verdict $met $text
}

# Macros: 27, placed and fixed, banks in two tiers with pins to their channel and clock pins to the strip
verdict [expr {[llength $macros] == 27}] "[llength $macros] macros"
set strip_low $tier_height
set strip_high [expr {$height - $tier_height - 0.1}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pins_left [expr {$orient in {R0 MX}}]
  set clock [$inst findITerm clk]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm rclk]
  }
  set clock_y [um [[$clock getBBox] yMin]]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set south [expr {[$box yMin] == 0}]
    set north [expr {[um [$box yMax]] > $height - 0.2}]
    set facing [expr {$south ? $orient in {R0 MY} : $orient in {MX R180}}]
    set to_strip [expr {$south ? $clock_y > [um [$box yMax]] - 1.0 : $clock_y < [um [$box yMin]] + 1.0}]
    verdict [expr {($south || $north) && $facing && $to_strip && [$inst isFixed]}] "$name $orient in the [expr {$south ? "south" : "north"}] tier, clock pin to the strip"
  }
  # The neighbour across the pin side must face back, a channel's width away
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set partner ""
    set gap 0
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || abs([$other_box yMin] - [$box yMin]) > $dbu} {
        continue
      }
      if {$pins_left} {
        set distance [expr {[$box xMin] - [$other_box xMax]}]
      } else {
        set distance [expr {[$other_box xMin] - [$box xMax]}]
      }
      if {$distance >= 0 && ($partner eq "" || $distance < $gap)} {
        set partner $other
        set gap $distance
      }
    }
    set back [expr {$partner ne "" && ([$partner getOrient] in {R0 MX}) != $pins_left}]
    set channel [um $gap]
    verdict [expr {$back && (abs($channel - $payload_channel) < 0.01 || abs($channel - $descriptor_channel) < 0.01)}] \
      [format "%s faces its partner across a %.2f um channel" $name $channel]
  }
}

# Small macros beside their logic
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  switch -glob $name {
    u_ingress.* { verdict [expr {[um [$box xMax]] < 0.1 * $width}] "$name near the west edge" }
    u_drain.* { verdict [expr {[um [$box xMin]] > 0.9 * $width && [um [$box yMin]] > $height / 2}] "$name in the north-east corner" }
    u_packer.* { verdict [expr {[um [$box yMax]] < $tier_height + 1.0}] "$name in the south tier at the strip" }
  }
}

# Keep-outs: no cell within the halo of a macro
if {$stage eq "placed"} {
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
        incr intruders
      }
    }
  }
  verdict [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
}

# Pin sides and the drain order
proc side_of {bterm} {
  global width height
  set box [$bterm getBBox]
  if {[$box xMin] == 0} { return west }
  if {abs([um [$box xMax]] - $width) < 0.001} { return east }
  if {[$box yMin] == 0} { return south }
  if {abs([um [$box yMax]] - $height) < 0.001} { return north }
  return inside
}
set wrong {}
set drain {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set side [side_of $bterm]
  set box [$bterm getBBox]
  switch -glob $name {
    in_* { set want west }
    drain_* { set want east }
    evt_* { set want north }
    default { set want south }
  }
  if {$side ne $want} {
    lappend wrong "$name ($side)"
  }
  if {$want eq "east" && [um [$box yMin]] < $height / 2} {
    lappend wrong "$name (south half)"
  }
  if {$want eq "north" && [um [$box xMax]] > $width / 2} {
    lappend wrong "$name (east half)"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend wrong "$name (above M7)"
      }
    }
  }
  if {$want eq "east"} {
    lappend drain [list [$box yMin] $name]
  }
}
verdict [expr {![llength $wrong]}] "pins on their edges and layers[expr {[llength $wrong] ? ": [lrange $wrong 0 9]" : ""}]"
set team_order {}
foreach group {drain_valid drain_ready drain_program drain_offset drain_first drain_last drain_data} {
  set bits {}
  foreach item $drain {
    if {[regexp "^${group}(\\\[|\$)" [lindex $item 1]]} {
      lappend bits [lindex $item 1]
    }
  }
  lappend team_order {*}[lsort -dictionary $bits]
}
set from_north [lmap item [lsort -integer -decreasing -index 0 $drain] { lindex $item 1 }]
verdict [expr {$from_north eq $team_order && [llength $team_order] == 172}] "[llength $from_north] drain pins in the team's order from the north-east corner"

# Layers: signals end at M7, and the grid's M7 straps stay within the kit's 0.64 um width for M7
verdict [expr {[lindex [split $signal_layers -] end] in {M1 M2 M3 M4 M5 M6 M7}}] "signal layers $signal_layers end at M7 or lower"
set wide_m7 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7" && [$shape getDX] > round(0.64 * $dbu)} {
        incr wide_m7
      }
    }
  }
}
verdict [expr {$wide_m7 == 0}] "$wide_m7 supply wires on M7 wider than 0.64 um"
set signals_above_m7 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
          incr signals_above_m7
        }
      }
    }
  }
}
verdict [expr {$signals_above_m7 == 0}] "$signals_above_m7 signal wires above M7"

# Scan: every flop a scan flop, and after placement 16 chains that keep to one clock each
set plain_flops 0
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain_flops
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  }
}
verdict [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, $plain_flops plain flops"
if {$stage eq "placed"} {
  source flow/scan_trace.tcl
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
