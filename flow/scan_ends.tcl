# Scan chain ends near the mean clock arrival, on the built trees
# A chain's first and last flops are port registers, which must lie within 5% of the period of their clock's mean
# arrival. Stitching picks them by place before the trees exist, and one branch of a gate can come out late, so
# each end that lies more than end_share of the period from the mean changes places with the flop of its own chain,
# among the ones nearest its pin, whose arrival lies nearest the mean. Only scan inputs change nets, so no functional
# net is touched, and the chain keeps its length and so its inversions. The share is 2% of the period, well inside
# the 5% bound, because these arrivals come from placement estimates and a late gated branch reads about twice as
# far from the mean once routed (chain 8's last flop: 22.6 ps here, 45.6 ps on the routed layout of 004152b).
set end_share 0.02
set end_candidates 40

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# The single driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Flops of a chain from scan_in to scan_out. Each comes with the load that carries the chain on from it (the next
# flop's SI, a buffer's input or the port itself) and the net that the load sits on, which is the QN net or a copy
# of it behind buffers that repair shares with functional loads. Buffers that serve the scan path alone go with the
# load. A path with any other cell than a buffer is not moved.
proc chain_flops {chain} {
  global block
  set flops {}
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set load [list bterm $port]
  set load_net $net
  set fixed 0
  set movable 1
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan_ends: chain $chain breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 [list $inst $load $load_net $movable]]
      set input [$inst findITerm SI]
      set load [list iterm $input]
      set load_net [$input getNet]
      set fixed 0
      set movable 1
    } else {
      if {![string match BUF* $master]} {
        set movable 0
      }
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads != 1} {
        set fixed 1
      }
      set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      if {!$fixed} {
        set load [list iterm $input]
        set load_net [$input getNet]
      }
    }
    set net [$input getNet]
  }
  return $flops
}

proc move_load {load net} {
  lassign $load kind object
  $object disconnect
  $object connect $net
}

# Mean arrival over every register of the clock
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Two flops of a chain change places: their SI pins swap nets, and so do the loads that carry the chain on from
# them. Neighbours are left alone, since the swap would close a loop.
proc swap_in_chain {chain_list first_index second_index} {
  if {abs($first_index - $second_index) < 2} {
    return 0
  }
  lassign [lindex $chain_list $first_index] first first_load first_net first_movable
  lassign [lindex $chain_list $second_index] second second_load second_net second_movable
  if {!$first_movable || !$second_movable} {
    return 0
  }
  set si_first [[$first findITerm SI] getNet]
  set si_second [[$second findITerm SI] getNet]
  move_load [list iterm [$first findITerm SI]] $si_second
  move_load [list iterm [$second findITerm SI]] $si_first
  move_load $first_load $second_net
  move_load $second_load $first_net
  return 1
}

set moved 0
foreach clock {core_clk hclk stc_clk} {
  lassign $chain_of_clock($clock) first_chain last_chain
  set mean [mean_arrival $clock]
  set bound [expr {$end_share * [get_property [get_clocks $clock] period]}]
  for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
    foreach end {first last} port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set chain_list [chain_flops $chain]
      set end_index [expr {$end eq "first" ? 0 : [llength $chain_list] - 1}]
      set flop [lindex $chain_list $end_index 0]
      if {[string match *stage* [$flop getName]]} {
        continue
      }
      set gap [expr {abs([clock_arrival $flop] - $mean)}]
      if {$gap <= $bound} {
        puts [format "scan_ends: chain %d %s end %s, %.1f ps from the mean" $chain $end [$flop getName] $gap]
        continue
      }
      set pin [pin_center [$block findBTerm $port]]
      set near {}
      for {set index 2} {$index < [llength $chain_list] - 2} {incr index} {
        set candidate [lindex $chain_list $index 0]
        if {[is_first_stage [$candidate getName]] || [string match *stage* [$candidate getName]]
            || ![lindex $chain_list $index 3]} {
          continue
        }
        lassign [$candidate getLocation] x y
        lappend near [list [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}] $index]
      }
      set best ""
      set best_gap $gap
      foreach item [lrange [lsort -integer -index 0 $near] 0 [expr {$end_candidates - 1}]] {
        set index [lindex $item 1]
        set candidate_gap [expr {abs([clock_arrival [lindex $chain_list $index 0]] - $mean)}]
        if {$candidate_gap < $best_gap} {
          set best $index
          set best_gap $candidate_gap
        }
      }
      if {$best eq "" || ![swap_in_chain $chain_list $end_index $best]} {
        puts [format "scan_ends: chain %d %s end %s stays, %.1f ps from the mean" $chain $end [$flop getName] $gap]
        continue
      }
      puts [format "scan_ends: chain %d %s end %s (%.1f ps from the mean) changes places with %s (%.1f ps)" \
        $chain $end [$flop getName] $gap [[lindex $chain_list $best 0] getName] $best_gap]
      incr moved
    }
  }
}
puts "scan_ends: $moved chain ends changed places"
