# Liberty timing model of one revision at one corner, in a session of its own
source flow/settings.tcl
set_thread_count 2
set corner $::env(VIEWS_CORNER)
set library_corner [dict get {slow SS fast FF} $corner]

foreach lib [corner_libraries $library_corner] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The constraints carry no driving cell, because the model would count its delay into every arc from a port.
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

write_timing_model -library_name cpb_$corner -cell_name cpb $::env(VIEWS_LIBERTY)
