# Worst setup (slow corner) and hold (fast corner) slack of the ingress and drain port paths, in ps, for one layout
# and one SDC: SLACK_DB, SLACK_SPEF, SLACK_SDC and SLACK_OUT
source flow/settings.tcl

define_corners slow fast
foreach lib [corner_libraries SS] {
  read_liberty -corner slow $lib
}
foreach lib [corner_libraries FF] {
  read_liberty -corner fast $lib
}
read_db $::env(SLACK_DB)
read_spef -corner slow $::env(SLACK_SPEF)
read_spef -corner fast $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

set groups [dict create \
  "ingress inputs" [get_ports {in_valid in_sop in_eop in_program[*] in_data[*]}] \
  "in_ready" [get_ports in_ready] \
  "drain outputs" [get_ports {drain_valid drain_program[*] drain_offset[*] drain_first[*] drain_last[*] drain_data[*]}] \
  "drain_ready" [get_ports drain_ready]]

set report [open $::env(SLACK_OUT) w]
dict for {group ports} $groups {
  set direction [get_property [lindex $ports 0] direction]
  if {$direction eq "input"} {
    set setup_path [find_timing_paths -from $ports -path_delay max -corner slow]
    set hold_path [find_timing_paths -from $ports -path_delay min -corner fast]
  } else {
    set setup_path [find_timing_paths -to $ports -path_delay max -corner slow]
    set hold_path [find_timing_paths -to $ports -path_delay min -corner fast]
  }
  set line [format "%-16s setup %7.1f  hold %7.1f" $group [get_property $setup_path slack] [get_property $hold_path slack]]
  puts $report $line
  puts $line
}
close $report
