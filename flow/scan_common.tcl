# Netlist walks shared by scan stitching and the scan check

# First stage of a two-flop synchronizer, by its register name
proc is_first_stage {name} {
  return [regexp {(^|\.)stage1(\[[0-9]+\])?(\$|$)} $name]
}

# Clock port that reaches a pin through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# Loads of a net, looking through buffers and inverters
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach load [$current getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[regexp {^(INV|BUF|HB|CKINV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend found $load
        }
      }
      foreach bterm [$current getBTerms] {
        lappend found $bterm
      }
    }
    set nets $next
  }
  return $found
}

# The scan flop whose D pin a flop's output reaches through buffers and inverters alone, or empty
proc next_flop {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach load [loads_through_buffers $net] {
    if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "D" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
      return [$load getInst]
    }
  }
  return ""
}

# What drives a pin, looking back through buffers and inverters: a port or an output pin
proc driver_through_buffers {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(INV|BUF|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
