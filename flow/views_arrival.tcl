# Mean clock arrival at the registers of one revision, corner and mode, for the hand-off constraints
source flow/settings.tcl
set_thread_count 2
set corner $::env(VIEWS_CORNER)
set library_corner [dict get {slow SS fast FF} $corner]

foreach lib [corner_libraries $library_corner] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set arrivals [open $::env(VIEWS_ARRIVALS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $arrivals [format "%s %.2f" $name [mean_clock_arrival $name]]
}
close $arrivals

# Slack under the committed constraints, for comparison with the hand-off constraints
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
