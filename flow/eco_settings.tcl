# Settings of the drain pin move on the routed base layout
source flow/settings.tcl

# The ECO shares the machine with other jobs
set_thread_count 4

set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set base_db [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/route/final.odb"}]
file mkdir $eco_dir/reports

# Constraints by mode
set eco_func_sdc constraints/eco/func.sdc
set eco_shift_sdc constraints/eco/shift.sdc

# Drain pins on the eastern half of the north edge, in the base's order from the north-east corner
set drain_ports {drain_valid drain_ready drain_program drain_offset drain_first drain_last drain_data}
set pin_margin 2.0

# Repeaters and sizing on the drain paths
set repeater_length 170
set drain_slew 60
set eco_setup_margin 90

# New wires beside clock wires: a run of this length (um) on the next track (gap in um) is routed again, for at most
# this many rounds
set clock_neighbour_gap 0.05
set clock_neighbour_run 1.0
set clock_neighbour_rounds 6

# Fill as the base route stage places it
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

proc read_corners {} {
  define_corners slow fast
  foreach lib [corner_libraries SS] {
    read_liberty -corner slow $lib
  }
  foreach lib [corner_libraries FF] {
    read_liberty -corner fast $lib
  }
}
