# Scan stitching by location, after a first global placement.
# Chains never mix clocks: 14 on core_clk, one on hclk and one on stc_clk. SDFH has only QN, so each chain
# inverts at every stage. The first stage of a synchronizer is always followed by its own second stage, so that
# no chain ends on it and its output still feeds only the next flop.

source flow/scan_common.tcl

# Output net of a pin, made if the pin has none
proc output_net {iterm} {
  global block
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Orders units (lists of flops) from the bottom of the left half up, then down the right half
proc u_order {units} {
  set positions {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    lappend positions [list $x $y $unit]
  }
  set positions [lsort -integer -index 0 $positions]
  set half [expr {[llength $positions] / 2}]
  set band [expr {round(5.0 * [[ord::get_db_block] getDefUnits])}]
  set ordered {}
  foreach side {up down} part [list [lrange $positions 0 [expr {$half - 1}]] [lrange $positions $half end]] {
    set banded {}
    foreach item $part {
      lassign $item x y unit
      lappend banded [list [expr {$y / $band}] $x $unit]
    }
    set direction [expr {$side eq "up" ? "-increasing" : "-decreasing"}]
    set rows {}
    foreach item [lsort -integer $direction -index 0 [lsort -integer -index 1 $banded]] {
      dict lappend rows [lindex $item 0] $item
    }
    set flip 0
    foreach row [dict keys $rows] {
      set items [dict get $rows $row]
      if {$flip} {
        set items [lreverse $items]
      }
      foreach item $items {
        lappend ordered [lindex $item 2]
      }
      set flip [expr {!$flip}]
    }
  }
  return $ordered
}

# The unit whose first flop lies nearest a port's pin
proc nearest_unit {units bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] unit_x unit_y
    set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $unit
      set best_distance $distance
    }
  }
  return $best
}

# Instance or port that drives a flop's clock net: its clock gate, or the clock port for an ungated flop
proc clock_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return [[[$net getFirstOutput] getInst] getName]
}

# Scan flops by clock, with each synchronizer's first stage bound to its second
set flops_of {}
set followed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict set flops_of [clock_source [$inst findITerm CLK]] [$inst getName] $inst
  if {[is_first_stage [$inst getName]]} {
    set second [next_flop $inst]
    if {$second eq ""} {
      error "scan_stitch: no second stage after the synchronizer flop [$inst getName]"
    }
    dict set followed [$second getName] [$inst getName]
  }
}
foreach clock [dict keys $flops_of] {
  if {![info exists chain_of_clock($clock)]} {
    error "scan_stitch: flops on an unexpected clock '$clock'"
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach clock [lsort [dict keys $flops_of]] {
  lassign $chain_of_clock($clock) first_chain last_chain
  set flops [dict get $flops_of $clock]
  set units {}
  dict for {name inst} $flops {
    if {[dict exists $followed $name]} {
      continue
    }
    if {[is_first_stage $name]} {
      set second [next_flop $inst]
      lappend units [list $inst $second]
    } else {
      lappend units [list $inst]
    }
  }

  # Slices of equal flop count from west to east, one for each chain
  set units [lsort -command {apply {{a b} {expr {[lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0]}}}} $units]
  set chains [expr {$last_chain - $first_chain + 1}]
  set total [dict size $flops]
  set slices {}
  set count 0
  foreach unit $units {
    dict lappend slices [expr {min($chains - 1, $count * $chains / $total)}] $unit
    incr count [llength $unit]
  }
  # Within a slice, the flops of one clock-gate branch follow each other in the order of the snake, placed where the
  # branch first comes up on it. A hop between two branches is a hold race as wide as their skew, and hopping at every
  # flop by location had taken 8,677 hold cells on the scan inputs.
  for {set slice 0} {$slice < $chains} {incr slice} {
    set chain [expr {$first_chain + $slice}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set branches {}
    foreach unit [u_order [dict get $slices $slice]] {
      dict lappend branches [clock_branch [lindex $unit 0]] $unit
    }

    # Ends at the pins
    # The chain starts at the unit nearest its scan_in pin and ends at the one nearest its scan_out pin, each
    # with its branch, to keep the port wires short. The snake alone had started chain 13 in the drain FIFO, far
    # from its pin, and that input path was the worst of the sign-off.
    set first [nearest_unit [concat {*}[dict values $branches]] $scan_in]
    set first_branch [clock_branch [lindex $first 0]]
    set others {}
    dict for {branch units} $branches {
      if {$branch ne $first_branch || [llength $branches] == 2} {
        lappend others {*}[lsearch -all -inline -not -exact $units $first]
      }
    }
    set last [nearest_unit $others $scan_out]
    set last_branch [clock_branch [lindex $last 0]]
    set ordered [dict create $first_branch {}]
    dict for {branch units} $branches {
      if {$branch ne $last_branch} {
        dict set ordered $branch $units
      }
    }
    dict set ordered $last_branch [dict get $branches $last_branch]
    dict set ordered $first_branch [concat [list $first] [lsearch -all -inline -not -exact [dict get $ordered $first_branch] $first]]
    dict set ordered $last_branch [concat [lsearch -all -inline -not -exact [dict get $ordered $last_branch] $last] [list $last]]
    set order [concat {*}[concat {*}[dict values $ordered]]]

    # scan_in to the first flop, each flop's QN to the next SI, the last QN to scan_out
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set net [$scan_in getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      [$flop findITerm SE] connect $scan_enable
      set net [output_net [$flop findITerm QN]]
    }
    set tied [$scan_out getNet]
    set driver ""
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      [$driver findITerm A] connect $net
    } else {
      $scan_out disconnect
      $scan_out connect $net
    }
    puts [format "scan_stitch: chain %2d on %s: %d flops" $chain $clock [llength $order]]
  }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
      }
    }
  }
}
