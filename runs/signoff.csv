name,figure,value
cpb,bench_cycles,24001
cpb,bench_in_beats_per_cycle,1
cpb,bench_ingress_to_drain_cycles,28
cpb,bench_out_beats_per_cycle,1
cpb,cell_area_um2,14915.5
cpb,core_area_um2,64864.8
cpb,die_area_um2,64864.8
cpb,excepted_endpoints,1556
cpb,exceptions,16
cpb,hold_slack_ns,0.004378
cpb,max_delays_ns,0.851
cpb,period_ns,0.851
cpb,power_mw,208.058
cpb,setup_slack_ns,0.022156
cpb,synth_cells,72524
cpb,timed_endpoints,91240
cpb,wire_length_um,1.27536e+06
