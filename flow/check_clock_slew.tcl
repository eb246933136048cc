# Slew at every pin of the clock trees against the SDC's clock-path limit, in one mode at one corner.
# CHECK_MODE (func, shift) and CHECK_CORNER (SS, TT, FF) choose them; exits 1 where a pin is over its limit or a
# clock has none.
source flow/settings.tcl
set route_dir [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "build/route"}]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$route_dir/final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$route_dir/final.spef"}]
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
set out $route_dir/checks/clock_slew_${mode}_$corner
file mkdir $route_dir/checks

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $constraints
read_spef $parasitics

# Clock-path limits as the SDC gives them, read back from the timer
write_sdc $out.sdc
set limits {}
set file [open $out.sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_max_transition\s+-clock_path\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clocks]} {
    foreach clock $clocks {
      dict set limits $clock $value
    }
  }
}
close $file

# The kit's integrated clock gates are sequential cells, so the walk asks the library whether a sequential
# master gates the clock and goes on through its output if it does
proc clock_gate {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  return [expr {$cell ne "" && $cell ne "NULL" && [get_property $cell is_clock_gate]}]
}

# Pins of a clock's tree: the source net, and every net behind a buffer, inverter, mux or clock gate of the tree,
# down to the clock pins of registers and macros. Each pin comes with a flag that is set behind a clock gate.
proc tree_pins {port} {
  set pins {}
  set seen {}
  set pending [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set sink [expr {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![clock_gate $master]))}]
      lappend pins [list [sta::db_to_sta_pin $iterm] $gated $sink]
      if {![$iterm isInputSignal] || [$master isBlock]} {
        continue
      }
      set gate [clock_gate $master]
      if {[$master isSequential] && !$gate} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$gated || $gate}]]
        }
      }
    }
  }
  return $pins
}

set lines {}
set failed 0
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set source [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set pins [tree_pins $source]
  if {![dict exists $limits $clock]} {
    lappend lines "FAIL $clock: the SDC sets no clock-path transition limit, so its [llength $pins] pins cannot be judged"
    incr failed
    continue
  }
  set limit [dict get $limits $clock]
  set worst 0.0
  set worst_pin ""
  set sinks 0
  set gated_count 0
  set gated_worst 0.0
  set gated_pin "none"
  set over {}
  foreach item $pins {
    lassign $item pin gated sink
    incr sinks $sink
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$gated} {
      incr gated_count
      if {$slew > $gated_worst} {
        set gated_worst $slew
        set gated_pin [get_full_name $pin]
      }
    }
    if {$slew > $limit} {
      lappend over [list $slew [get_full_name $pin] [expr {$gated ? "behind a clock gate" : ""}]]
    }
  }
  set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
  lappend lines [format "%s %s: %d pins (%d register and macro clock pins), worst %.1f ps at %s, limit %.1f ps, %d over" \
    $verdict $clock [llength $pins] $sinks $worst $worst_pin $limit [llength $over]]
  lappend lines [format "  behind clock gates: %d pins, worst %.1f ps at %s" $gated_count $gated_worst $gated_pin]
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    lappend lines [format "  %7.1f ps  %s  %s" {*}$item]
  }
  if {[llength $over]} {
    incr failed
  }
}
set report [open $out.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {$failed} {
  puts "check_clock_slew: $mode $corner FAILS"
  exit 1
}
puts "check_clock_slew: $mode $corner passes"
