# Global-route usage and capacity by layer over the strip, and the nets that cross each channel mouth
# Sourced after global_route with strip_report set to the file to write.

set gcell_grid [$block getGCellGrid]
set dbu [$block getDefUnits]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend routing_layers $layer
  }
}

# Strip and channels, from the south-tier banks
set strip_bottom 0
set strip_top [[$block getDieArea] yMax]
set south_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == 0} {
    set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
    lappend south_banks [list [$box xMin] [$box xMax]]
  } else {
    set strip_top [expr {min($strip_top, [$box yMin])}]
  }
}
set south_banks [lsort -integer -index 0 $south_banks]

# Segments of the strip from west to east: west zone, then each bank and channel, then the east zone
set segments [list [list west_zone 0 [lindex $south_banks 0 0]]]
set channel 0
foreach bank $south_banks next [lrange $south_banks 1 end] {
  lassign $bank left right
  lappend segments [list bank [expr {$left}] $right]
  if {$next ne "" && [lindex $next 0] - $right > 2 * $dbu} {
    lappend segments [list mouth_$channel $right [lindex $next 0]]
    incr channel
  }
}
lappend segments [list east_zone [lindex $south_banks end 1] [[$block getDieArea] xMax]]

# Gcells whose centre lies in x range [low, high) of the strip
proc strip_gcells {low high} {
  global grid_x grid_y strip_bottom strip_top
  set cells {}
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
    if {$x < $low || $x >= $high} {
      continue
    }
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set y [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
      if {$y >= $strip_bottom && $y < $strip_top} {
        lappend cells [list $i $j]
      }
    }
  }
  return $cells
}

set report [open $strip_report w]
puts $report [format "strip from %.2f to %.2f um, %d by %d gcells" [expr {double($strip_bottom) / $dbu}] \
  [expr {double($strip_top) / $dbu}] [llength $grid_x] [llength $grid_y]]
puts $report [format "%-10s %8s %8s %-5s %9s %9s %6s %6s %6s" segment x_from x_to layer usage capacity used over worst]
set bank_index 0
foreach segment $segments {
  lassign $segment name low high
  if {$name eq "bank"} {
    set name bank_$bank_index
    incr bank_index
  }
  set cells [strip_gcells $low $high]
  foreach layer $routing_layers {
    set usage 0
    set capacity 0
    set over 0
    set worst 0
    foreach cell $cells {
      lassign $cell i j
      set cell_usage [$gcell_grid getUsage $layer $i $j]
      set cell_capacity [$gcell_grid getCapacity $layer $i $j]
      set usage [expr {$usage + $cell_usage}]
      set capacity [expr {$capacity + $cell_capacity}]
      if {$cell_usage > $cell_capacity} {
        incr over
        set worst [expr {max($worst, $cell_usage - $cell_capacity)}]
      }
    }
    puts $report [format "%-10s %8.2f %8.2f %-5s %9.0f %9.0f %5.0f%% %6d %6.0f" $name [expr {double($low) / $dbu}] \
      [expr {double($high) / $dbu}] [$layer getName] $usage $capacity [expr {100.0 * $usage / max(1, $capacity)}] $over $worst]
  }
}

# Overflowing gcells of the whole die, by layer
puts $report "\ngcells over capacity in the whole die, by layer"
foreach layer $routing_layers {
  set over 0
  set strip_over 0
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      if {[$gcell_grid getUsage $layer $i $j] > [$gcell_grid getCapacity $layer $i $j]} {
        incr over
        set y [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
        if {$y >= $strip_bottom && $y < $strip_top} {
          incr strip_over
        }
      }
    }
  }
  puts $report [format "%-5s %6d in the die, %6d in the strip" [$layer getName] $over $strip_over]
}

# Kind of a net, by the first register or macro found behind it through logic
proc net_kind {net} {
  if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
    return clock
  }
  set seen 0
  set pending [list $net]
  while {[llength $pending] && $seen < 24} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr seen
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return macro_out
    }
    if {[[$inst getMaster] isSequential]} {
      set name [string map {\\ {}} [$inst getName]]
      switch -glob -- $name {
        u_packer.write_a* { return write_a }
        u_packer.write_b* { return write_b }
        g_bank*.read_data* { return gather }
        g_bank* { return bank_logic }
        u_drain.gather* { return rewind }
        default { return other }
      }
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
  return other
}

# East-west nets across the middle of each segment of the payload block, in the strip and within 24 um of it
set band 24.0
set cuts {}
set bank_index 0
foreach segment $segments {
  lassign $segment name low high
  if {$name eq "bank"} {
    set name bank_$bank_index
    incr bank_index
  }
  if {[string match bank_* $name] || [string match mouth_* $name]} {
    lappend cuts [list $name [expr {($low + $high) / 2}]]
  }
}
set near_bottom [expr {$strip_bottom - round($band * $dbu)}]
set near_top [expr {$strip_top + round($band * $dbu)}]
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set hits {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box dx] <= [$box dy] || [$box yMax] < $near_bottom || [$box yMin] > $near_top} {
      continue
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set place [expr {$middle >= $strip_bottom && $middle < $strip_top ? "strip" : "near"}]
    foreach cut $cuts {
      lassign $cut name x
      if {[$box xMin] < $x && [$box xMax] > $x} {
        dict set hits "$name $place" 1
      }
    }
  }
  if {[dict size $hits]} {
    set kind [net_kind $net]
    foreach hit [dict keys $hits] {
      dict incr crossing "$hit $kind"
    }
  }
}
set kinds {write_a write_b gather rewind bank_logic clock macro_out other}
puts $report [format "\nnets crossing the middle of each segment east-west, in the strip and within %.0f um of it" $band]
puts $report [format "%-8s %-6s %s %6s" segment where [join [lmap kind $kinds { format %10s $kind }] ""] total]
foreach cut $cuts {
  foreach place {strip near} {
    set row {}
    set total 0
    foreach kind $kinds {
      set key "[lindex $cut 0] $place $kind"
      set count [expr {[dict exists $crossing $key] ? [dict get $crossing $key] : 0}]
      incr total $count
      lappend row [format %10d $count]
    }
    puts $report [format "%-8s %-6s %s %6d" [lindex $cut 0] $place [join $row ""] $total]
  }
}
close $report
puts "strip_congestion: wrote $strip_report"
