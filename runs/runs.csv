run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth-p32,4466f13+,synthesis,-64,not run,not run,not run,not run,45500.8,103064,first_synthesis.rst
place-p32-scan-en,c01dd6e+,placement,-160.8,-884525.6,-12.3,not run,not run,50537.6,125595,scan_enable_setup.rst
place-p32,c01dd6e+,placement,24.4,0.0,-11.3,not run,not run,49755.9,118820,scan_enable_setup.rst
synth-p12,6047d0d,synthesis,-25,not run,not run,not run,not run,40234.4,70873,placement_p12.rst
place-p12,6047d0d,placement,-23.7,-29.4,-11.6,not run,not run,43282.8,80144,placement_p12.rst
synth-p12b,6e907c1,synthesis,-98,not run,not run,not run,not run,40217.9,70478,placement_p12.rst
place-p12b,6e907c1,placement,25.9,0.0,-11.3,not run,not run,43312.9,80119,placement_p12.rst
place-p12-gap,6e907c1,placement,-5.3,-10.3,-13.6,not run,not run,43249.0,79817,bank_gap.rst
place-p12-gap-margin15,6e907c1,placement,-10.7,-20.1,-13.6,not run,not run,43258.8,79970,bank_gap.rst
place-p12-regions,6e907c1,placement,-1.5,-2.7,-11.1,not run,not run,43397.3,81527,port_regions.rst
place-p12-flop-sizing,6e907c1,placement,36.9,0.0,-10.9,not run,not run,43394.7,80943,flop_sizing.rst
sizing-p12,7fd3ea8,placement,63.5,0.0,-11.4,not run,not run,43375,79407,programs_sizing.rst
sizing-p13,7fd3ea8,placement,27.8,0.0,-11.2,not run,not run,43746,81833,programs_sizing.rst
route-r1,1930377,detailed route,-94.8,-719.1,2.8,709,889 router,44814.8,94348,clock_tree_and_routing.rst
route-s1,c982f2e,signoff,40.2,0.0,3.9,253,8 router + 1468 deck,45001.2,94510,clock_tree_and_routing.rst
route-r3,c982f2e,final,5.3,0.0,2.7,241,4 router (deck not run),44784.2,94179,clock_tree_and_routing.rst
ci-41f5ea6,41f5ea6,detailed route,28.8,0.0,8.3,117,0 router,44781,89433,ci_gates.rst
route-p13-half,1812223,final,35.4,0.0,4.1,394,0 router (deck not run),44861,not kept,route_p13.rst
route-p13,1812223,final,28.8,0.0,8.3,117,0 router (deck not run),44781,100288,route_p13.rst
signoff-p13,1812223,signoff,44.9,0.0,8.0,117,0 router + 0 deck,44781,100288,route_p13.rst
route-frozen-hold0,1812223,final,30.0,0.0,0.9,99,0 router (deck not run),44854,not kept,ir_grid.rst
route-frozen,1812223,final,10.5,0.0,8.5,99,0 router (deck not run),44909,90241,ir_grid.rst
signoff-frozen,1812223,signoff,15.2,0.0,8.4,99,0 router + 0 deck,44909,90241,signoff_frozen.rst
ir-grid-analysis,1812223,grid rebuilt on the routed layout of route-p13,not run,not run,not run,not run,not run,not run,not run,ir_grid.rst
ci-b5b9c3a,1812223,detailed route,10.5,0.0,8.5,99,0 router,44909,90241,ci_gates.rst
signoff-frozen-ir-mutants,1812223,signoff (ir and mutants only),not run,not run,not run,99,not run,44909,90241,signoff_frozen.rst
ci-5bca86f,1812223,detailed route,10.5,0.0,8.5,99,0 router,44909,90241,ci_gates.rst
synth-underflow-mark,483625f,synthesis,-3,not run,not run,not run,not run,40590.3,72551,backpressure_seed4.rst
strip-regions-fence,1812223,global route (stopped in repair),-229.7 (placed),-2099.7 (placed),-5.4 (placed),20000,not run,not kept,not kept,global_route_strip.rst
strip-regions-guide,1812223,global route (stopped),-22.5 (tree),-59.1 (tree),6.1 (tree),not converged,not run,45143,not kept,global_route_strip.rst
strip-scan-ends,1812223,global route,-47.0,-4031.1,5.3,117,not run,not kept,not kept,global_route_strip.rst
strip-bus-layers,1812223,global route,-58.5,-823.3,4.5,126,not run,not kept,not kept,global_route_strip.rst
strip-density,1812223,global route (stopped before repair),-232.6,-16509.2,-7.4,577,not run,not kept,not kept,global_route_strip.rst
route-strip-final,1812223,final,10.5,0.0,8.5,99,0 router (deck not run),44909,90241,global_route_strip.rst
sim-seeds-8a5e110,1812223,simulation: 12 runs on seeds 1 to 20 with the bench of 8a5e110 (223 of 240 pass),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
sim-programs-8a5e110,1812223,simulation: 12 runs at PROGRAMS 12 32 and 48 with the bench of 8a5e110 (33 of 36 pass),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
sim-random-start-1812223,1812223,simulation: 4 reset runs from random starts 1 to 8 (20 of 32 pass; checks fire at 556 ps from starts 1 2 and 4),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
synth-cc5fb72,cc5fb72,synthesis (netlist identical to that of 1812223),-10,not run,not run,not run,not run,40630.0,73026,seed_sweep.rst
sim-random-start-cc5fb72,cc5fb72,simulation: 4 reset runs from random starts 1 to 8 (32 of 32 pass) and a forced bad state (3 checks fire),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
sim-seeds-6b8323b,cc5fb72,simulation: 12 runs on seeds 1 to 20 (232 of 240 pass; the 8 failures listed in tb/pending),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
sim-programs-6b8323b,cc5fb72,simulation: 12 runs at PROGRAMS 12 32 and 48 (36 of 36 pass),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
sim-seeds-wide-6b8323b,cc5fb72,simulation: 12 runs on seeds 21 to 60 (464 of 480 pass; the 16 failures listed in tb/pending),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
sim-seeds-155a75a,cc5fb72,simulation: 12 runs on seeds 1 to 60 (698 of 720 pass; the 22 failures are the listed backpressure fault),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
sim-programs-155a75a,cc5fb72,simulation: 12 runs at PROGRAMS 12 32 and 48 (36 of 36 pass),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
eco-trial,1812223,ECO detailed route,-14.6,-55.8,8.5,58,0 router,45016,90826,eco.rst
sim-seeds-8f417c7,483625f,simulation: 13 runs on seeds 1 to 60 with the bench of 8f417c7 (780 of 780 pass),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
sim-programs-68a385b,483625f,simulation: 13 runs at PROGRAMS 12 32 and 48 (38 of 39 pass; latency at 12 misses its staging cover),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
route-fix-snake,483625f,final,-8.5,-8.5,8.2,256,0 router,45050,not counted,route_closure.rst
route-closure,483625f,final,18.2,0.0,7.4,351,0 router,45042,91666,route_closure.rst
signoff-8f417c7,483625f,whole sign-off (base),23.2,0.0,5.9,351,0 deck,45042,91666,signoff_closure.rst
route-port-buffers,483625f,final,17.6,0.0,6.1,351,0 router,not counted,not counted,signoff_closure.rst
signoff-0d5e146,483625f,whole sign-off (base),22.2,0.0,4.4,351,0 deck,45042,91651,signoff_closure.rst
eco-0d5e146,483625f,ECO sign-off (layout and timing checks only),22.6,0.0,4.3,not run,not run,not counted,752 added and moved,eco.rst
ci-7893502,483625f,landing check (10 of 10),not run,not run,not run,351,0 router,not counted,not counted,ci_gates.rst
signoff-eco-316aec0,483625f,whole sign-off (ECO; FAIL on the mutant row's key only),20.9,0.0,4.4,66 (ECO global route),0 deck,45142,92170 (752 added and moved),eco.rst
ci-53aa954,483625f,landing check with the ECO (15 of 15),not run,not run,not run,351,0 router,not counted,not counted,ci_gates.rst
signoff-eco-bc5a676,483625f,whole sign-off (ECO; OPEN: mutants only),20.9,0.0,4.4,66 (ECO global route),0 deck,45142,92170 (752 added and moved),eco.rst
eco-clock-neighbours,483625f,ECO route (make eco; new wires kept off clock tracks),-23.3 (router; sign-off +20.9),-171.8 (router),6.1 (router),66 (ECO global route),0 router,45142,752 added and moved,eco.rst
mutant-equiv-1fda4f9,483625f,mutant equivalence (2 survivors EQUIVALENT; control differs),not run,not run,not run,not run,not run,not counted,not counted,mutant_survivors.rst
signoff-2bbce2b-base,483625f,whole sign-off of both revisions in one make signoff (base; OPEN: mutants only),22.2,0.0,4.4,351,0 deck,45042,91651,signoff_closure.rst
mutants-57aefb6,483625f,sign-off mutant check alone (FAIL 25 of 30: survivor 21's mutation is program 7's compare alone),not run,not run,not run,not run,not run,not counted,not counted,mutant_survivors.rst
signoff-2bbce2b-eco,483625f,whole sign-off of both revisions in one make signoff (ECO; OPEN: mutants only),20.9,0.0,4.4,66 (ECO global route),0 deck,45142,92170 (752 added and moved),eco.rst
mutants-8ba847f,483625f,sign-off bench and mutant checks alone (PASS: 26 of 30; control 19 of 20),not run,not run,not run,not run,not run,not counted,not counted,mutant_survivors.rst
ci-b3c5639,483625f,landing check with the overflow order check (16 of 16),not run,not run,not run,351,0 router,not counted,not counted,ci_gates.rst
sim-seeds-b3c5639,483625f,simulation: 13 runs on seeds 1 to 20 with the overflow order check (260 of 260 pass),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
sim-programs-b3c5639,483625f,simulation: 13 runs at PROGRAMS 12 32 and 48 with the overflow order check (38 of 39 pass; latency at 12 misses its staging cover),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
sim-mutant21-ae596cb,483625f,simulation: overflow run on RTL copies with survivor 21 (exact and broader) (BENCH FAIL on the order check; the RTL passes),not run,not run,not run,not run,not run,not run,not run,mutant_survivors.rst
sim-seeds-67f9c02,483625f,simulation: 13 runs on seeds 21 to 60 with the overflow order check (520 of 520 pass),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
sim-verilator-67f9c02,483625f,simulation: 13 runs in Verilator with the overflow order check (13 of 13 pass),not run,not run,not run,not run,not run,not run,not run,seed_sweep.rst
signoff-67f9c02-base,483625f,whole sign-off of both revisions in one make signoff (base; SIGNOFF PASS),22.2,0.0,4.4,351,0 deck,45042,91651,signoff_closure.rst
signoff-67f9c02-eco,483625f,whole sign-off of both revisions in one make signoff (ECO; SIGNOFF PASS),20.9,0.0,4.4,66 (ECO global route),0 deck,45142,92170 (752 added and moved),eco.rst
ci-67f9c02,483625f,landing check (passed in 3671 s; output not kept),not run,not run,not run,not run,not run,not counted,not counted,ci_gates.rst
ci-b3dcf82,483625f,landing check on the records of the signed-off run (16 of 16 in 3227 s),not run,not run,not run,351,0 router,not counted,not counted,ci_gates.rst
signoff-004152b-base,2256b54,whole make signoff of the base (SIGNOFF PASS 28 checks; clock-tree script failed on chain 8's end),8.1,0.0,7.9,332,0 deck,45037,not counted,signoff_closure.rst
final-433f590-base,2256b54,final base with chain ends swapped after the tree (sign-off slack electrical equiv routing),8.3,0.0,7.8,298,0 router,45035,90744,signoff_closure.rst
eco-433f590,2256b54,ECO on the final base with the repair hook (sign-off slack frozen goals),9.8,0.0,7.8,not counted,0 router,45132,91259 (763 added and moved),eco.rst
signoff-433f590-eco,2256b54,whole make signoff of the ECO (SIGNOFF PASS 29 checks; its scripts and views not on record),9.8,0.0,7.8,not counted,0 deck,45132,91259 (763 added and moved),eco.rst
ci-433f590,2256b54,landing check rehearsal beside two sign-off runs (flow parts pass; eco-layout killed for memory and passed alone; bench coverage mutants stopped),not run,not run,not run,298,0 router,not counted,not counted,ci_gates.rst
sim-seeds-deadc9e,2256b54,make sim-seeds seeds 1 to 20 (260 of 260 earlier runs; rewind 0 of 20) and make sim-programs (38 of 42),not run,not run,not run,not run,not run,not counted,not counted,seed_sweep.rst
signoff-021ee6b-base,2256b54,whole make signoff of both revisions: the base (SIGNOFF PASS 28 checks; scripts and views pass),8.3,0.0,7.8,298,0 deck,45035,90717,signoff_closure.rst
signoff-021ee6b-eco,2256b54,whole make signoff of both revisions: the ECO (SIGNOFF PASS 29 checks; scripts and views pass),9.8,0.0,7.8,not counted,0 deck,45132,91232 (763 added and moved),eco.rst
sim-seeds-1efc07f,2256b54,make sim-seeds seeds 1 to 60 after the model mends of the overflow run (780 of 840 with rewind 0 of 60; 778 before) and the overflow run at 48 programs on seeds 1 to 60 (57 of 60),not run,not run,not run,not run,not run,not counted,not counted,seed_sweep.rst
sim-rewind-1eb6ee8,2256b54,rewind run seeds 1 to 60 on the rate rule alone after the dropped-boundary mends on top of the overflow mends; make sim 13 of 14; make sim-seeds seeds 1 to 60 (780 of 840; overflow 60 of 60; rewind 0 of 60),not run,not run,not run,not run,not run,not counted,not counted,rewind_timestamps.rst
sim-seeds-6e80fe2,2256b54,make sim-seeds seeds 1 to 60 (780 of 900: rewind and underflow_discard 0 of 60 as listed) make sim-programs (38 of 45) make sim-verilator (13 of 15) and overflow at 48 programs on seeds 1 to 60 (58 of 60),not run,not run,not run,not run,not run,not counted,not counted,seed_sweep.rst
ci-6e80fe2,2256b54,landing check rehearsal alone on a clean clone with HOME unset (18 of 18 in 1843 s; bench 17 of 17; coverage 98.6 and 97.2; mutants 26 of 30 and 19 of 20),7.0,not run,7.4,298,0 router,not counted,not counted,ci_gates.rst
sim-programs-staging-12,2256b54,latency run at 12 programs reaches both staging age orders at every bank (program 0 sends the short packet below 13 programs); make sim-programs 39 of 45 (38 before) make sim 13 of 15 make sim-seeds seeds 1 to 20 (260 of 300; latency 20 of 20),not run,not run,not run,not run,not run,not counted,not counted,seed_sweep.rst
sim-overflow-48-19-32,2256b54,trace of overflow at 48 programs seeds 19 and 32 (model faults); a trial silent search weighted by the drain image passed 60 of 60 with make sim-seeds seeds 1 to 60 (780 of 900) make sim (13 of 15) and make sim-programs (38 of 45) unchanged but was not kept (seed 19 passed on chance matches),not run,not run,not run,not run,not run,not counted,not counted,seed_sweep.rst
sim-staging-rewind-entry1,4d9f9fc,latency run serves a read-back from staging entry 1 at every bank (one entry full at 13 programs; both full at 32 and 48; none at 12) and compares every bank read with its row's newest write; make sim 13 of 15 make sim-programs 39 of 45 make sim-seeds seeds 1 to 20 (260 of 300; latency 20 of 20),not run,not run,not run,not run,not run,not counted,not counted,mutant_survivors.rst
ci-aced48d,2256b54,landing check rehearsal on a clean clone with HOME unset (18 of 18 in 2206 s),7.0,not run,7.4,298,0 router,not counted,not counted,ci_gates.rst
ci-bb1b5b7,2256b54,landing check rehearsal on a clean clone with HOME unset (18 of 18 in 2343 s; bench 17 of 17; coverage 98.6 and 97.2; mutants 26 of 30 and 19 of 20),7.0,not run,7.4,298,0 router,not counted,not counted,ci_gates.rst
sim-seeds-bb1b5b7,2256b54,make sim-seeds seeds 1 to 60 (780 of 900: rewind and underflow_discard 0 of 60 as listed; latency 60 of 60) and make sim-verilator (13 of 15),not run,not run,not run,not run,not run,not counted,not counted,seed_sweep.rst
ci-700d1c3,2256b54,landing check (failed: bench coverage and mutant parts timed out at 60 minutes compiling one C++ function of 292756 lines; 15 of 18 passed),not run,not run,not run,298,0 router,not counted,not counted,ci_gates.rst
bench-build-021ee6b,2256b54,sign-off's Verilator bench build with each test in its own initial block (largest function 52368 lines; 2 min 41 s at make -j 4 -O1; 1.6 GB),not run,not run,not run,not run,not run,not counted,not counted,ci_gates.rst
route-fix-be10cd6,be10cd6,final timing of the flow on a trial build without and then with the fix stage (-12.9 then +10.8 setup; sign-off macros grid routing pass after it),10.8,0.0,3.1,529,0 router,46009,not counted,route_fix.rst
pack-slots-22ab9b0,22ab9b0,read-back slots in the packer on the kept-slot RTL: route stage only (did not route; extraction stopped on 1693 shorts),-273.7,-2077.4,2.2,10244,5630 router,46655,80316 from synthesis,ingress_discards.rst
sim-seeds-be10cd6,be10cd6,make sim-seeds seeds 1 to 60 (840 of 960: rewind and underflow_two_discards 0 of 60 as listed; the fourteen runs of the bench list 840 of 840) and make sim-verilator (14 of 16),not run,not run,not run,not run,not run,not counted,not counted,seed_sweep.rst
signoff-base-0590ce1,be10cd6,base sign-off stopped (design: 14 bench runs of at most 12; rtl: kept slot read as a memory $mem_v2),not run,not run,not run,529,0 router,not counted,not counted,signoff_closure.rst
signoff-base-e1b06d3,28ebdc5,base sign-off (27 passed; electrical failed: drain_ready port buffer folded into logic by the place stage repair),11.7,0.0,2.1,529,0 router,not counted,96019,signoff_closure.rst
signoff-base-a8f17e1,28ebdc5,base sign-off in make signoff SIGNOFF_REVISIONS=base (SIGNOFF PASS cpb 28 passed; make checks failed at SS: clock slew 62.8 ps 3 pins over and 2 port registers over 42.6 ps),18.5,0.0,1.4,760,0 router,15764,95773,signoff_closure.rst
signoff-eco-f8164b4,28ebdc5,ECO sign-off in make signoff SIGNOFF_REVISIONS=eco (SIGNOFF FAIL cpb_eco 27 passed; slack -12.1 ps on one bank path and electrical 9 slew pins over on bank nets moved by the ECO route; drain outputs pass; make checks-eco failed at SS),-12.1,-12.1,1.7,not counted,0 router,15866,96319 (782 added and moved),eco.rst
ci-a588b19,28ebdc5,landing check rehearsal on a clean clone with HOME unset (17 of 18 in 5215 s; floorplan failed on starting utilization 67.0% and is listed since c33f42f),8.9,not run,3.1,760,0 router,not counted,not counted,ci_gates.rst
eco-try-be10cd6-plain,be10cd6,ECO as at 1bd938c on the trial base (sign-off --only slack: drain outputs -15.2 ps on 8 endpoints; router -85.3),-15.2,not run,2.1,not counted,0 router,not counted,not counted,eco.rst
eco-try-be10cd6-layers,be10cd6,ECO with drain nets held to M4-M7 (sign-off --only slack: outputs met; bank output path -55.7 ps after the router moved _061292_ from 41 to 105 um),-55.7,not run,2.1,not counted,0 router,not counted,not counted,eco.rst
eco-try-be10cd6-allfirst,be10cd6,ECO with held layers and every base net first in every round (sign-off --only slack: -28.4 ps bank path and -23.4 ps drain outputs); the try with nets under 100 ps first in every round and the area and reachable-end tries were stopped,-28.4,not run,2.1,not counted,0 router,not counted,not counted,eco.rst
layout-7bbca6b-trial,7bbca6b,base layout with the flow of 981319e (router's routed timing; sign-off --only slack and electrical passed at +42.0 ps setup and +3.5 ps hold; make checks passed),34.1,0.0,3.4,58,0 router,45952,96411,layout_89f7945.rst
eco-7bbca6b-margin40,7bbca6b,ECO with the walk through delay cells (router -35.7 ps on drain outputs; sign-off --only slack electrical frozen passed at +21.5 ps setup and +3.6 ps hold),-35.7,not run,3.3,not counted,0 router,not counted,911 added and moved before fill,layout_89f7945.rst
eco-7bbca6b-margin90,7bbca6b,ECO with the drain repair margin at 90 ps (router -21.2 ps on drain outputs; not given to the sign-off),-21.2,not run,3.2,not counted,0 router,not counted,914 added and moved before fill,layout_89f7945.rst
layout-89f7945,89f7945,base layout with the flow of 0d2b392 (router's routed timing; make checks passed),10.7,0.0,6.6,1797,0 router,45853,95134,layout_89f7945.rst
signoff-89f7945,89f7945,base sign-off in make signoff at 4a6c88d (SIGNOFF FAIL cpb 27 passed; electrical 1 pin at 320.2 ps),12.7,not counted,6.1,not counted,0 router; deck DRC and LVS pass,15715.9,95134,layout_89f7945.rst
signoff-eco-89f7945,89f7945,ECO sign-off in make signoff SIGNOFF_REVISIONS=eco at cf4e7d1 (SIGNOFF OPEN cpb_eco 28 passed; electrical open on 3 pins up to 331.7 ps; drain outputs +20.6 ps),13.8,not counted,6.1,not counted,0 router; deck DRC and LVS pass,15805.2,95639,layout_89f7945.rst
fix300-89f7945,89f7945,base fix stage with slew swaps over 300 ps (2 swapped; router's routed timing; sign-off --only slack and electrical passed at +14.9 ps setup and +6.1 ps hold),9.4,0.0,6.6,1797,0 router,not counted,95134,layout_89f7945.rst
fix225-89f7945,89f7945,base fix stage with slew swaps over 225 ps (74 swapped and 44 moved; sign-off --only electrical failed on _110053_/A2 at 340.3 ps after net10515 was routed again at 267 um; setup +13.7 ps),7.3,0.0,6.6,1797,0 router,not counted,not counted,layout_89f7945.rst
eco-extracted-89f7945,89f7945,ECO with the held set taken on the base's extracted wires alone (stopped before routing: no access point for load_slew26135/A),not run,not run,not run,not counted,not run,not counted,not counted,layout_89f7945.rst
eco-pinroom-89f7945,89f7945,ECO with the held set on extracted wires and held wires kept 0.3 um from the pins to route (1160 router markers after 7 rounds),not run,not run,not run,not counted,1160 router,not counted,not counted,layout_89f7945.rst
eco-fix300-try1,89f7945,ECO on the base fix300 with nets over 200 ps on extracted wires held as well (router's final report: 7 pins over 320 ps up to 395.4 ps; _001351_ rerouted from 33 to 118 um),not run,not run,not run,not counted,0 router,not counted,not counted,layout_89f7945.rst
signoff-fix300-89f7945,89f7945,base sign-off in make signoff SIGNOFF_FLAGS=--record at e74a30a with the flow of 0948f7d (SIGNOFF PASS cpb 28 passed; scan shift; four-state check; make checks and views pass),14.9,not counted,6.1,1797,0 router; deck DRC and LVS pass,15716.0,95134,layout_89f7945.rst
signoff-eco-fix300-89f7945,89f7945,ECO sign-off in the same make signoff at e74a30a (electrical open on 7 pins up to 375.0 ps; frozen; equiv; slack 36 of 36; last line and scripts not recorded; figures from runs/signoff.csv),3.8,not counted,6.1,not counted,not recorded,15805.3,not counted,layout_89f7945.rst
sim-95b88a7,95b88a7,make sim with the bench of 95b88a7 (19 of 19) and with the bench of 81cf9e8 (20 of 20 with third_repeated); make xcheck (4169 core cycles known) and make sim-random-start (32 of 32; 3 checks fire on the forced bad state),not run,not run,not run,not run,not run,not counted,not counted,rewind_paths.rst
sim-seeds-81cf9e8,95b88a7,make sim-seeds seeds 1 to 20 (400 of 400) and make sim-programs (57 of 60; rewind_paths at 12 32 and 48 on scene needs alone); every scene 1.0000 beats per cycle and in_ready never low,not run,not run,not run,not run,not run,not counted,not counted,ingress_rate.rst
sim-verilator-95b88a7,95b88a7,make sim-verilator with the bench of 95b88a7 (19 of 19; build 24.5 minutes on 2 threads) and of 81cf9e8 (20 of 20; build 29 minutes),not run,not run,not run,not run,not run,not counted,not counted,rewind_paths.rst
sim-third-repeated-e74a30a,e74a30a,third_repeated run of the bench of 1ebce9c without probes on the packer that waits (BENCH FAIL: in_ready low in 163 of 4255 cycles at 13 programs and 135 of 4275 at 48),not run,not run,not run,not run,not run,not counted,not counted,ingress_rate.rst
model-95b88a7,95b88a7,make model (FAIL: both models past the 300 s limit; with it raised bank_messages passes in 341 s and bank_pipeline in 428 s) and make model-variants (stops at variant 7 of bank_messages at 300 s; with the limit raised 20 of 20 fail as required and variant 7 in 330 s),not run,not run,not run,not run,not run,not counted,not counted,rewind_paths.rst
sim-1f9e467,95b88a7,make sim with the bench of 1f9e467 (20 of 20 in 31 s; rewind_paths every scene at its first try),not run,not run,not run,not run,not run,not counted,not counted,rewind_paths.rst
sim-programs-1f9e467,95b88a7,make sim-programs with the bench of 1f9e467 (60 of 60 in 2.0 minutes; rewind_paths passes at 12 32 and 48 with at most 4 tries a scene; every scene 1.0000 beats per cycle and in_ready never low),not run,not run,not run,not run,not run,not counted,not counted,ingress_rate.rst
sim-seeds-1f9e467,95b88a7,make sim-seeds seeds 1 to 20 with the bench of 1f9e467 (400 of 400 in 9.0 minutes; no rewind_paths scene built again; every scene 1.0000 beats per cycle and in_ready never low),not run,not run,not run,not run,not run,not counted,not counted,ingress_rate.rst
sim-rewind-paths-bad-restart,95b88a7,rewind_paths seed 1 at 13 programs in a bench copy of 1f9e467 whose restart packets keep their counter (BENCH FAIL: three scenes miss their needs on all 8 tries; watchdog at 400000 ns),not run,not run,not run,not run,not run,not counted,not counted,rewind_paths.rst
model-cut-a9c8046,95b88a7,make model on a9c8046 (PASS: bank_messages 8829738 states in 135 s and bank_pipeline 1923061 states in 86 s on four threads with every cover hit) and make model-variants (20 of 20 fail as required within the 300 s limit; variant 7 of bank_messages in 138 s),not run,not run,not run,not run,not run,not counted,not counted,model_cut.rst
sim-5fe1a61,95b88a7,make sim (20 of 20 in 65 s; discontinuity run waits 4 cycles on a held word) and make sim-verilator (20 of 20; the sign-off's twelve runs 23.4 s) with the bench of 5fe1a61; discontinuity run on copies of the RTL with survivor 3 (BENCH FAIL on drained bytes at seeds 1 to 3 and 12 and 48 programs) and survivor 16 (BENCH PASS),not run,not run,not run,not run,not run,not counted,not counted,mutant_survivors.rst
mutants-5fe1a61,95b88a7,signoff run signoff/cpb.toml --only mutants -j 3 on the bench of 5fe1a61 (FAIL in 1426 s: all 25 of 30 with survivor 3 caught by the discontinuity run and 16 18 20 22 25 left; control 18 of 20),not run,not run,not run,not run,not run,not counted,not counted,mutant_survivors.rst
layout-95b88a7,95b88a7,base layout with the flow of b7ca57a (router's routed timing; make checks passed after the fix stage routed 3 clock nets again),10.6,0.0,8.1,412,0 router,46060,97082,layout_95b88a7.rst
eco-95b88a7,95b88a7,ECO with the finish of d8cd996 (84 markers cleared in one round; 6 slew and 6 setup swaps; 3 slew buffers; router's timing -26.3 ps on drain outputs only),-26.3,not counted,8.1,not counted,0 router,not counted,97618,layout_95b88a7.rst
signoff-95b88a7,95b88a7,base sign-off in make signoff SIGNOFF_FLAGS=--record started at 4741d54 (SIGNOFF FAIL cpb 27 passed; mutants 24 of 30; scan shift; four-state check; make checks and views pass),14.3,not counted,7.5,412,0 router; deck DRC and LVS pass,15922,97082,layout_95b88a7.rst
signoff-eco-95b88a7,95b88a7,ECO sign-off in the same make signoff with the files of 702cdd5 (SIGNOFF FAIL cpb_eco 28 passed; mutants 24 of 30; scan shift; equivalence; checks-eco and views pass; eco-report fails on 35 clock wires),8.0,not counted,5.7,not counted,0 router; deck DRC and LVS pass,16021,97618,layout_95b88a7.rst
clock-reroute-trial-95b88a7,95b88a7,the two long clock nets of the first base routed again alone on route_fixed.odb (51 and 55 um; 22.6 ps at SS; 0 markers; led to the fix stage's clock reroute),not counted,not counted,not counted,not counted,0 router,not counted,not counted,layout_95b88a7.rst
signoff-try-base-95b88a7,95b88a7,signoff run of the base alone at b7ca57a before the whole run (stopped at 66 minutes to free the machine; every check that ran passed with slack 36 of 36 and electrical 13 of 13; DRC and mutants not reached),not counted,not counted,not counted,not counted,not run,not counted,not counted,layout_95b88a7.rst
signoff-try-eco-95b88a7,95b88a7,signoff run --only frozen slack electrical of the ECO with the finish of d8cd996 (frozen 8 of 8; slack 36 of 36; electrical failed only on the listed slew row that nothing failed under; led to its removal),not counted,not counted,not counted,not counted,not run,not counted,not counted,layout_95b88a7.rst
