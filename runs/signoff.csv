name,figure,value
cpb,bench_cycles,24001
cpb,bench_in_beats_per_cycle,1
cpb,bench_in_beats_per_cycle_discards,1
cpb,bench_in_beats_per_cycle_full_rings,1
cpb,bench_ingress_to_drain_cycles,28
cpb,bench_out_beats_per_cycle,1
cpb,cell_area_um2,15716
cpb,core_area_um2,64864.8
cpb,die_area_um2,64864.8
cpb,excepted_endpoints,1556
cpb,exceptions,16
cpb,hold_slack_ns,0.006096
cpb,max_delays_ns,0.851
cpb,period_ns,0.851
cpb,power_mw,206.875
cpb,setup_slack_ns,0.014947
cpb,synth_cells,76267
cpb,timed_endpoints,97332
cpb,wire_length_um,1.38209e+06
cpb_eco,bench_cycles,24001
cpb_eco,bench_in_beats_per_cycle,1
cpb_eco,bench_in_beats_per_cycle_discards,1
cpb_eco,bench_in_beats_per_cycle_full_rings,1
cpb_eco,bench_ingress_to_drain_cycles,28
cpb_eco,bench_out_beats_per_cycle,1
cpb_eco,cell_area_um2,15805.3
cpb_eco,core_area_um2,64864.8
cpb_eco,die_area_um2,64864.8
cpb_eco,eco_cells_added_and_moved,777
cpb_eco,excepted_endpoints,1556
cpb_eco,exceptions,16
cpb_eco,hold_slack_ns,0.006096
cpb_eco,max_delays_ns,0.851
cpb_eco,period_ns,0.851
cpb_eco,power_mw,208.142
cpb_eco,setup_slack_ns,0.003825
cpb_eco,synth_cells,76267
cpb_eco,timed_endpoints,97332
cpb_eco,wire_length_um,1.41014e+06
