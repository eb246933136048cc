# One line from the checker's report: tclsh summary.tcl REPORT.json LABEL. Exits 1 unless the verdict is EQUIVALENT.
package require json
lassign $argv report_file label

if {![file exists $report_file]} {
  puts "equiv $label: no report $report_file"
  exit 1
}
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel

set verdict [dict get $report verdict]
set compared [dict get $report comparison compare_points_compared]
set golden_points [dict get [lindex [dict get $report designs] 0] compare_points collected]
set state_elements [dict get $report counted stores]
set resources [dict get $report resources]
puts [format "equiv %s: %s, %d of %d compare points, state elements %d (RTL) and %d (netlist), wall %.0f s, cpu %.0f s, peak memory %.1f GB" \
  $label $verdict $compared $golden_points {*}$state_elements \
  [dict get $resources wall_s] [dict get $resources cpu_s] [expr {[dict get $resources peak_rss_mb] / 1024.0}]]

if {$verdict ne "EQUIVALENT"} {
  puts "equiv $label: [dict get $report why]"
  exit 1
}
