# Routed setup at SS or hold at FF in one mode, on extracted wires
source flow/settings.tcl
set route_dir [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "build/route"}]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$route_dir/final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$route_dir/final.spef"}]
set constraints [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]/$mode.sdc
set check [dict get {SS max FF min} $corner]
set out $route_dir/checks/slack_${mode}_$corner
file mkdir $route_dir/checks

# One corner a session. With both corners in one session the cells link to the slow library, and the fast
# corner's RVT XOR2 and XNOR2 arcs are passed by, so hold at FF is read with the fast library alone.
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $database
read_spef $parasitics

# Constraints after the wires, as the final timing reads them: the port budgets count from the register nearest the
# mean clock arrival, which is chosen on the wires loaded when the constraints are read
set ::clock_tree_built 1
read_sdc $constraints

report_worst_slack -$check -digits 1 > $out.txt
report_tns -$check -digits 1 >> $out.txt
report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded > ${out}_paths.txt
