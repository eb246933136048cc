# Floorplan stage: outline, rows, macros, pins, taps, power grid and scan flops
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_verilog $synth_dir/cpb.v
link_design cpb
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Cell and macro area of the netlist as it will be once every flop has its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_} [$master getName] -> size]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$scan_flop_vt]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline: a 2:1 core sized for the target utilization, on whole rows and sites
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area * $aspect_ratio)}]
set least_height [expr {2 * $tier_height + $least_strip}]
puts [format "floorplan: %d flops counted as scan flops" $flop_count]
puts [format "floorplan: cells %.1f um2 + macros %.1f um2 = %.1f um2" $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "floorplan: core area %.1f / %.2f = %.1f um2, height sqrt(%.1f x %.2f) = %.2f um" \
  [expr {$cell_area + $macro_area}] $target_utilization $core_area $core_area $aspect_ratio $core_height]
if {$core_height < $least_height} {
  puts [format "floorplan: height raised from %.2f to %.2f um to fit two macro tiers and the strip" $core_height $least_height]
  set core_height $least_height
}
set rows [expr {int(ceil($core_height / $row_height))}]
puts [format "floorplan: the netlist alone would give %d rows" $rows]

# The outline was fixed at RTL freeze, from the frozen RTL's scan-mapped netlist (doc/plan.rst, Utilization and
# outline), so later netlists keep it
set frozen_rows 667
set rows $frozen_rows
set core_height [expr {$rows * $row_height}]
set core_width [expr {$core_height / $aspect_ratio}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um (%d rows, fixed), utilization %.1f%%" $core_width $core_height $rows [expr {100 * $utilization}]]

initialize_floorplan -site $site -die_area [list 0 0 $core_width $core_height] -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl

# Zones from west to east: logic, descriptor column, payload block, drain zone
set ram_width 16.72
set descriptor_width [expr {2 * $ram_width + $descriptor_channel}]
set payload_pair_width [expr {2 * $ram_width + $payload_channel}]
set payload_right [expr {$core_width - $east_zone}]
set payload_left [expr {$payload_right - 4 * $payload_pair_width - 3 * $back_gap}]
set descriptor_left [expr {$payload_left - $back_gap - $descriptor_width}]
# The north tier sits a little below the top edge, since put_on_track may raise a macro by one M4 pitch
set north_tier [expr {$core_height - $tier_height - 0.05}]
set strip_bottom $tier_height
set strip_top $north_tier
set strip_middle [expr {($strip_bottom + $strip_top) / 2}]
puts [format "floorplan: west zone 0 to %.2f, descriptor column to %.2f, payload block to %.2f, east zone to %.2f um" \
  $descriptor_left $payload_left $payload_right $core_width]
puts [format "floorplan: south tier 0 to %.2f, strip to %.2f, north tier to %.2f um" $strip_bottom $strip_top $core_height]

source flow/macro_place.tcl
source flow/pin_place.tcl
source flow/keepout.tcl
source flow/power_grid.tcl
source flow/scan_swap.tcl
source flow/regions.tcl

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
