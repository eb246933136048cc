name,figure,value
cpb,bench_cycles,24001
cpb,bench_in_beats_per_cycle,1
cpb,bench_ingress_to_drain_cycles,28
cpb,bench_out_beats_per_cycle,1
cpb,cell_area_um2,14771.1
cpb,core_area_um2,64864.8
cpb,die_area_um2,64864.8
cpb,excepted_endpoints,1556
cpb,exceptions,16
cpb,hold_slack_ns,0.008387
cpb,max_delays_ns,0.851
cpb,period_ns,0.851
cpb,power_mw,206.583
cpb,setup_slack_ns,0.01521
cpb,synth_cells,72999
cpb,timed_endpoints,91236
cpb,wire_length_um,1.2042e+06
