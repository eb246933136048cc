name,figure,value
cpb,bench_cycles,24001
cpb,bench_in_beats_per_cycle,1
cpb,bench_in_beats_per_cycle_discards,1
cpb,bench_in_beats_per_cycle_full_rings,1
cpb,bench_ingress_to_drain_cycles,28
cpb,bench_out_beats_per_cycle,1
cpb,cell_area_um2,15922.2
cpb,core_area_um2,64864.8
cpb,die_area_um2,64864.8
cpb,excepted_endpoints,1556
cpb,exceptions,16
cpb,hold_slack_ns,0.007505
cpb,max_delays_ns,0.851
cpb,period_ns,0.851
cpb,power_mw,210.101
cpb,setup_slack_ns,0.014325
cpb,synth_cells,77879
cpb,timed_endpoints,98634
cpb,wire_length_um,1.4102e+06
cpb_eco,bench_cycles,24001
cpb_eco,bench_in_beats_per_cycle,1
cpb_eco,bench_in_beats_per_cycle_discards,1
cpb_eco,bench_in_beats_per_cycle_full_rings,1
cpb_eco,bench_ingress_to_drain_cycles,28
cpb_eco,bench_out_beats_per_cycle,1
cpb_eco,cell_area_um2,16021
cpb_eco,core_area_um2,64864.8
cpb_eco,die_area_um2,64864.8
cpb_eco,eco_cells_added_and_moved,806
cpb_eco,excepted_endpoints,1556
cpb_eco,exceptions,16
cpb_eco,hold_slack_ns,0.005707
cpb_eco,max_delays_ns,0.851
cpb_eco,period_ns,0.851
cpb_eco,power_mw,211.386
cpb_eco,setup_slack_ns,0.008044
cpb_eco,synth_cells,77879
cpb_eco,timed_endpoints,98634
cpb_eco,wire_length_um,1.43437e+06
