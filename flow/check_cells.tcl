# Utilization and threshold-voltage shares of the final layout; exits 1 where SLVT cells exceed 35% of the cells
source flow/settings.tcl
set route_dir [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "build/route"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$route_dir/final.odb"}]
set slvt_limit 0.35
file mkdir $route_dir/checks

read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Logic cells by threshold voltage. Taps, fill and decaps are left out, since they switch nothing.
set counts {L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      puts "check_cells: $name has no threshold voltage in its name"
      exit 1
    }
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set lines {}
lappend lines [format "cells %d: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)" $cells \
  [dict get $counts L] [expr {100.0 * [dict get $counts L] / $cells}] \
  [dict get $counts R] [expr {100.0 * [dict get $counts R] / $cells}] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
lappend lines [format "utilization %.1f%%: cells %.1f, taps %.1f and macros %.1f um2 over a core of %.1f um2" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $cell_area $tap_area $macro_area $core_area]
set share [expr {double([dict get $counts SL]) / $cells}]
set verdict [expr {$share > $slvt_limit ? "FAIL" : "PASS"}]
lappend lines [format "%s SLVT share %.1f%%, limit %.0f%%" $verdict [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]

set report [open $route_dir/checks/cells.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {$verdict eq "FAIL"} {
  exit 1
}
