# Power grid: M1 and M2 rails, M5 to M7 straps, and an M8 and M9 mesh whose M9 straps are the block's supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 climbs to the mesh through M7 straps every 5.4 um, at the widest that M7 takes (0.544 um). With M7 every
# 21.6 um, the climb from M6 held most of the static drop. The default cut arrays break the V6 and V8 spacing,
# hence the cut pitches. M8 and M9 carry only the grid, at the kit's widest (2.0 um) every 10.8 um.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# Each macro draws its current through its own M4 supply pins, so M5 straps cross them at 1.08 um and join the
# core's M6 straps above. They stay 1 um inside both long edges, clear of the signal pins. The core's straps run up
# to the macros' north and south edges, because rows end a halo short of a macro and the first row beyond it
# otherwise met no M5 strap over 18 um of rail.
foreach {grid cells straps} {banks fakeram_256x128 14 register_files {fakeregfile_64x64 fakeregfile_128x64} 6} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cells -halo [list $macro_halo 0 $macro_halo 0]
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0 -number_of_straps $straps
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen
