run,commit,list_depth,stage,wns_ns,tns_ns,hold_ns,overflow,drc,logic_cells,cell_area_um2,utilization_pct,record,flow_wns_ns,signoff_wns_ns
01,67a3d3d,32,detailed placement (before repair),-28.575,-18731.062,-0.261,618 (21% of tiles; placer estimate),not run,61214,825037,52.6,01_trial_place.rst,,
02,3ed471e,32,detailed placement (before repair),-6.283,-5567.777,-0.264,473 (21% of tiles; placer estimate),not run,57917,803771,53.0,02_list_rebuilt.rst,,
03,7489ff0,16,detailed placement (before repair),-3.988,-392.542,-0.253,664 (22% of tiles; placer estimate),not run,51647,746438,53.0,03_pipelined.rst,,
03r,7489ff0,16,placement with timing repair,-0.067,-0.102,-0.003,664 (22% of tiles; placer estimate),not run,51647,746438,53.0,03_pipelined.rst,,
04a,524e514,16,global route (flow derates 0.65/0.5/0.15; stopped),+0.002 (after tree; placement parasitics),not run,0.050 (flow),330 after 25 rounds (not converging),not run,51647,746438,56.0,04_first_route.rst,,
04b,ca1d243,16,global route (0.5/0.35/0.1),not run,not run,not run,1 on Metal5 after 30 rounds (GRT-0116),not run,51647,746438,56.0,04_first_route.rst,,
04c,ff40982,16,global route with repair (0.5/0.35/0.05; 60 rounds),-0.20 (flow report; -0.067 after repair),-1.61 (flow report),0.050 (flow),0 after 17 rounds,not run,51647,746438,,04_first_route.rst,,
05,ff40982,16,detailed route (stopped at round 43),not run,not run,not run,0 (global route of 04c),4 router markers on Metal2 from round 24 to 43,51647,746438,,05_detailed_route.rst,,
06,daa30ba,16,detailed route and sign-off (database of 04c; gated clock nets on the default rule),-2.736 (sign-off slow; flow report -1.87),-264.5 (sign-off slow),-0.191 (sign-off fast),0 (global route of 04c),0 router markers after 7 rounds; sign-off drc: see 06 record,51647,746438,57.4,06_routed_signoff.rst,-1.87 (nominal report),-2.736
07,bbe6f16,16,RTL of a031be4 to GDS; fitted layer capacitance (resistance zero by fault); outline for 1.54x,-0.87 (flow report; test_mode port path),-9.34 (flow report),1235 hold endpoints (flow report),0 after global route,0 router markers after 5 rounds; sign-off not run,51807,744346,52.6,07_calibrated.rst,-0.87 (nominal report; no wire resistance),not run
08,a46cc50,16,RTL of a031be4 to GDS and whole sign-off; bank keep-outs; corner-scaled parasitics; timing-driven placement,-1.495 (sign-off slow),-3.045 (sign-off slow),-0.163 (sign-off slow; -0.072 fast),0 after global route,0 router markers after 5 rounds; sign-off drc clean (extra rules not run),51807,744346,53.0,08_floorplan_and_correlation.rst,-1.495 (scripts/final_timing.tcl; nominal report -0.79),-1.4946
09,41faeeb,16,trial ECO round 1 at 8.695 ns on a copy of run 07 (timing frozen goals equiv rtl only),-0.480 (sign-off slow; start -1.763),-1.136 (sign-off slow),-0.521 (sign-off fast),not run,0 router markers,51807,744346,,09_eco_trial.rst,not run,-0.480
10,cdcc876,16,RTL of a031be4 to GDS; routing guard over the banks; scan output buffers; clock nets split to fanout 8 and gates balanced,-1.9317 (sign-off slow; antenna reroute round the map banks),-2.378 (sign-off slow),-0.669 (sign-off slow; -0.601 fast),0 after global route,0 router markers; sign-off drc not run,51807,744346,,10_bank_routes_and_tree.rst,-1.932 (scripts/final_timing.tcl),-1.9317
11,2260359,16,run 10 plus repair after the antenna reroutes and tree loads moved off bank crossings,-0.0538 (sign-off slow),-0.084 (sign-off slow),-0.153 (sign-off slow; -0.112 fast),0 after global route,0 router markers; sign-off drc clean (extra rules not run),51807,744346,53.1,10_bank_routes_and_tree.rst,-0.054 (scripts/final_timing.tcl),-0.0538
11c,112c43d,16,closure round 1 on run 11 (base_closed); SIGNOFF PASS,+0.3255 (sign-off slow),0,+0.015 (sign-off),0 after global route,0 router markers; sign-off drc clean,51807,744346,53.1,11_closure.rst,+0.325 (scripts/final_timing.tcl),0.32547
12,f21ce1f,16,ECO rounds 1 to 5 at 8.695 ns on run 11's closed base; SIGNOFF PASS foyle_det_eco; 46 cells changed,+0.0542 (sign-off slow),0,+0.015 (sign-off),not run (incremental),0 router markers; sign-off drc clean,51807,744346,53.1,12_eco.rst,not run,0.054209
14,4875ab5,16,"make signoff from a clean checkout (38d3f36, then 4875ab5 for the ECO rules): databases identical to runs 11 and 12; SIGNOFF PASS foyle_det and foyle_det_eco",+0.3255 (sign-off slow; eco +0.0542 at 8.695 ns),0,+0.015 (sign-off),0 after global route,0 router markers; sign-off drc clean (extra rules not run),51807,744346,53.1,14_clean_signoff.rst,+0.325 (scripts/final_timing.tcl),0.32547
15,2cf3358,16,"make signoff from a clean checkout, one run: db5a98e stopped at its ECO step on a stamp race (base SIGNOFF PASS); 2cf3358 (the fix) passed every step: SIGNOFF PASS foyle_det and foyle_det_eco, figures equal to runs 11 and 12; release 1.0",+0.3255 (sign-off slow; eco +0.0542 at 8.695 ns),0,+0.015 (sign-off),0 after global route,0 router markers; sign-off drc clean (extra rules not run),51807,744346,53.1,15_release_1_0.rst,+0.325 (scripts/final_timing.tcl),0.32547
16,2cc2628,16,power breakdown of release 1.0's closed base (make power-breakdown on run 15's base sign-off): clock network 24.231 of 80.077 mW,+0.3255 (sign-off slow),0,+0.015 (sign-off),0 after global route,not run,51807,744346,53.1,16_power_breakdown.rst,,0.32547
17,2cc2628,16,"planned clock tree (CLOCK_TREE=planned) on release 1.0's placement, routed, before closure: power 62.45 mW, clock 7.24 mW, mean 1.529 ns, skew 0.659 ns at slow",+0.158 (sign-off slow),0,-0.051 (sign-off),0 after global route,0 router markers; sign-off drc not run,51807,,,17_clock_tree.rst,+0.158 (scripts/final_timing.tcl),0.15833
18,2b13d15,16,"planned clock tree balanced on the routed extraction and closed (make closure): SIGNOFF PASS foyle_det, 29 passed, 63.07 mW, clock network 7.81 mW, skew 0.270 ns and mean 1.580 ns at slow; 115 MHz revision by two ECO rounds found by path: SIGNOFF PASS foyle_det_eco, 30 passed, 65.92 mW, 6 cells changed",+0.3814 (sign-off slow; eco +0.0656 at 8.695 ns),0,+0.038 (sign-off),0 after global route,0 router markers; sign-off drc clean (extra rules not run),51807,744346,50.1,18_tree_balance.rst,+0.381 (scripts/final_timing.tcl),0.381432
19,2cf3358,16,"the kit's extra DRC rules on release 1.0's 115 MHz GDS (round 5 of run 15's clean build): 862 rules, no marker, 4 h 07 min",,,,,0 (extra rules),51807,,,19_drc_extra_eco_1_0.txt,,
20,2753459,16,"time-reference mend (d387530) on release 1.1's flow, outline fixed at the freeze (93dc03c), pin guide stacks for the closure's incremental routing (239cee1): clean build, then make signoff of 2753459 on its stages, every step passed: SIGNOFF PASS foyle_det, 29 passed, 63.74 mW, clock network 8.25 mW, skew 0.369 ns and mean 1.544 ns at slow; 115 MHz revision by ECO round 1 alone, no cell changed: SIGNOFF PASS foyle_det_eco, 30 passed, 66.63 mW (rerun at c652a68 for the bound 2,168)",+0.7172 (sign-off slow; eco +0.3222 at 8.695 ns),0,+0.030 (sign-off),0 after global route (Metal2 33.1%; Metal3 32.4%; Metal4 10.7%; Metal5 12.5%),0 router markers; sign-off drc clean (extra rules not run),51991,749189,50.4,20_time_reference_fix.rst,+0.717 (scripts/final_timing.tcl),0.717167
21,87235f8,16,"release 1.1: one clean make signoff of 87235f8 passed every step in 2 h 05 min (SIGNOFF PASS foyle_det, 30 passed; foyle_det_eco, 31 passed, 0 cells changed), its GDS equal to run 20's apart from date stamps; signoff run --release passed on both revisions (30 and 31 passed); the kit's extra DRC rules on run 20's GDS of both revisions: 862 rules, no marker",+0.7172 (sign-off slow; eco +0.3222 at 8.695 ns),0,+0.030 (sign-off),0 after global route (as run 20),0 router markers; sign-off drc clean; extra rules clean on both GDS,51991,749189,50.4,21_release_1_1.rst,+0.717 (scripts/final_timing.tcl),0.717167
