# gatesyn script: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# Slow-corner libraries, LVT first
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The SRAM views come last, because the first library sets the time unit and these are in ns.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Only LVT DFFHQNx1 to x3 may hold state, because the floorplan turns each into the SDFHx of its size. DFFHQx4 and
# the other flops have no scan twin. The fractional sizes are barred as on the platform, to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# Registers keep their names and are neither merged nor dropped, so that the RTL check can pair them
read_rtl -top cpb {*}$rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The clock-gate wrapper's cell stays even where its enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/cpb.v
