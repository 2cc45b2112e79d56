run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth_first,569d482,synth,,,,,,8988,64230,full RTL; planned size corrected to about 64000 (synth_first.rst)
place_first,a6cd0a1,place,-75.3,-1185,,,,,66018,scan_en held at 0 in the report; no setup repair yet; 53.1% at floorplan
place_timing_1,a6cd0a1,place,-43.3,-61,,,,10133,65837,requantizer tap mask removed and result registered; step not committed (place_timing.rst)
place_timing_2,a6cd0a1,place,-51.4,-194,,,,10248,66069,plus merge register and lane and kernel average; merge-table read now worst (place_timing.rst)
place_timing_3,a6cd0a1,place,4.9,0,,,,10280,66165,RTL of 0acf4f8 on the stream units of a6cd0a1 (place_timing.rst)
place_timing_4,0acf4f8,place,4.6,0,,,,10285,66160,scan_en held at 0 in the report (place_timing.rst)
place_timing_5,faed8b6,place,8.1,0,,,,10263,66087,31-bit magnitude adder (place_timing.rst)
place_abc650,a6cd0a1,place,40.2,0,,,,10316,66423,run 3 with abc -D 650 in flow/synth.tcl; tried only (place_timing.rst)
tree_1,d0048c8,cts,8.5,0,7.5,,,11333,78246,placement of d0048c8; level balancing; SRAMs 100 ps ahead; 5913 hold buffers (clock_tree.rst)
tree_1,d0048c8,global route,-3.4,-31.7,-3.7,0,,11340,78314,24.7% usage; repaired at route parasitics (route.rst)
tree_1,d0048c8,detailed route,,,,,16846,11340,78314,stopped in iteration 1 after 22080 markers in iteration 0 (route.rst)
tree_2,b7dbb47,cts,9.5,0,6.8,,,,,placement of a6cd0a1; gated branches delayed; 10984 hold buffers at 10 ps margin (clock_tree.rst)
tree_3,6ea9108,cts,7.8,0,-1.9,,,11086,72955,placement of a6cd0a1; HB delay cells for hold at 3 ps margin; 4667 hold buffers (clock_tree.rst)
tree_3,6ea9108,global route,-32.3,-130.1,-4.5,0,,11147,73503,25.5% usage; merge table read path left (route.rst)
route_frozen,934faa8,cts,15.1,0,1.9,,,11236,72561,frozen placement (RTL faed8b6); 3984 hold cells; SS latency 388-480 ps (clock_tree.rst)
route_frozen,934faa8,global route,-30.0,-32.0,-2.0,0,,11262,72817,24.7% usage; one clock-gate enable left (route.rst)
place_frozen,598d992,place,37.5,0,,,,10289,66223,frozen RTL faed8b6 with abc -D 650; scan_en held at 0 in the report
route_frozen,934faa8,detailed route,84.3,0,-33.1,,1,11262,72817,extracted; hold TNS -5825 ps at FF and -1276 at SS; marker at the weight-bank abutment (route.rst)
signoff_first,e06b236,final (no ECO),-15.9,-28.2,-10.3,0,1,11262,,signoff groups on the unrepaired route; drc and lvs pass; netlist name clash stops power/ir/logic (signoff_first.rst)
route_frozen,934faa8,eco,,,,,,,,stopped: GRT-0232 in hold repair; with allow_congestion 916905 markers in the first router pass (eco.rst)
route_frozen,934faa8,final,84.3,0,-33.1,,1,11262,72819,made from 5_route.odb without ECO; targets PASS, slice registers at their sites (route.rst)
route_2,ab52aa1,global route,1.3,0,-2.0,0,,,,banks 0.48 um apart; 25.0% usage; repaired at route parasitics (route.rst)
route_2,ab52aa1,detailed route,6.9,0,-12.6,,0,,,0 markers after 87 min (28.3 GB); flow timing from the new extraction (eco.rst)
route_2,ea68be3,eco,,,,,,,,177 hold cells and 53 ties; stopped with DRT-1231 in router iteration 2 (eco.rst)
signoff_2,ea68be3,final (ECO=none),6.9,0,-13.7,0,0,,,whole signoff run with --record; hold -24.0 ps at SS; IR 3.006% (signoff.rst)
route_3,ee59432,place,,,,,,,,synthesis with -keepdc (13665 flops); 378 TIELO and 6 TIEHI placed by repair_tie_fanout; die 218.700 x 145.800; M7 straps at 5.4 um
route_3,ee59432,cts,11.8,0,-5.3,,,18332,,8 clock nets buffered for slew; SS latency 405.0-502.5 ps; 319 hold buffers
route_3,ee59432,global route,-2.0,-2.0,0.3,0,,18362,,25.2% usage (M7 3.2%); input ports repaired with 30 ps of hold margin; SS hold +10.4
route_3,47f1b9c,detailed route,1.8,0,-4.0,,0,,,0 markers after 87 min (28.5 GB); 562 mm of wire and 790220 vias; 0 slew violations (route.rst)
route_3,47f1b9c,eco,1.8,0,2.0,,0,,,71 cells swapped to a slower threshold flavour for hold; no wire changed (eco.rst)
route_3,47f1b9c,eco (clock swaps),1.8,0,2.0,,0,,,14 clock cells of late gated port-register branches to the fastest flavour: worst port register 56.3 -> 37.8 ps from the mean at SS; then 71 hold swaps (eco.rst)
signoff_3,c1ec0bb,final,1.8,0,2.0,0,0,11635,,whole signoff run: FAIL on port skew (56.3 ps at SS) and a stale constant_output allowance; everything else passed (signoff.rst)
signoff_4,ccabec6,final,1.8,0,2.0,0,0,11635,75166,whole signoff run with --record: SIGNOFF PASS, 28 passed; IR 0.73%; port skew 37.8 ps (signoff.rst)
clean_1,9656ad2,route,-7.4,-7.4,-22.3,0,,,,clean-checkout make signoff stopped in detailed route: FF hold -22.3 ps after the incremental route that followed repair (route.rst)
clean_2,896d6f9,route,7.3,0,3.0,0,,,,clean-checkout make signoff with repair repeated on each new route; stopped in detailed route when the memory grid's unfed rail was found (ir_drop.rst)
release_1,4fb0439,final,2.0,0,2.0,0,0,11641,75225,clean-checkout make signoff: SIGNOFF PASS and checks PASS in 2 h 13 min; one register input at 293.1 ps of slew (slew.rst)
release_2,3dad5c3,final,2.0,0,2.0,0,0,11641,75225,make signoff again in the same clone from the ECO stage (slew step): SIGNOFF PASS and checks PASS; worst slew 287.6 ps (release.rst)
signoff_5,3dad5c3,final,2.0,0,2.0,0,0,11641,75225,whole signoff run with --record of the release layout from the project checkout: SIGNOFF PASS with the lock compared; runs/signoff.csv renewed
eco_on_1_0,07a3ced*,eco,20.1,0,2.0,0,,,75225,ECO with the release 1.1 targets on release 1.0's routed database: setup -12.9 to +20.1 ps (87 swaps) and hold -4.4 to +2.0 ps (2237 swaps); the scan-input misses left have no cell to swap (margin.rst)
tree_trial_1,07a3ced*,eco,26.7,0,10.0,0,0,,79037,new tree and SRAM buffers with repair margins of 30 and 12 ps: mean insertion 337.2 ps at SS after routing; global route setup 19.0 and hold 12.0 ps; 8007 hold cells break the cell target (margin.rst)
tree_trial_2,07a3ced*,route,28.5,0,11.8,0,,,76196,trial 1 with the chains reordered by clock arrival: hold cells 1886 after the tree (3533 in trial 1) and 5161 after global route; cell target still missed; stopped at global route (margin.rst)
tree_trial_3,07a3ced*,route,27.9,0,1.5,0,,,75246,trial 2 with a hold margin of 9 ps: the incremental route after each repair moved FF hold back to -2.3 and +1.5 ps; stopped at global route (margin.rst)
release_1_1,9521d3c,final,25.8,0,9.98,0,0,11608,75104,fresh-clone make signoff: same layout and figures as trial 4; SIGNOFF FAIL on rebuilt only (scan_en arcs of the FF Liberty view related to cfg_clk instead of clk); checks PASS (release.rst)
tree_trial_5,9521d3c*,eco,26.0,0,10.0,0,,,75104,ECO aiming 1 ps higher with SLVT cells returned to LVT (clock cells left alone): 2636 cells returned; flow hold still 10.0 ps at FF; not signed off (margin.rst)
record_1_1_trial_5,b6bcbae,final,25.97,0,9.98,0,0,11608,75104,whole signoff run --record -j 6 of trial 5 (the ECO with SLVT cells returned to LVT) from the project checkout: SIGNOFF PASS with 29 passed and the lock compared; 53.756 mW; SLVT 1.3%; checks PASS (margin.rst)
release_1_1_clone,b6bcbae,final,25.97,0,9.98,0,0,11608,75104,fresh-clone make signoff beside the checkout: SIGNOFF PASS with 30 passed (lock; rebuilt; record 17 of 17); checks PASS; 2 h 05 min; same DEF and netlist as the checkout's build (release.rst)
record_1_2,b086f9e,final,25.97,0,9.98,0,0,11608,75104,layout rebuilt on a new machine from the flow of b6bcbae and whole signoff run --record -j 10 with the release 1.2 testbench: SIGNOFF PASS with 29 passed; every figure equal to release 1.1; coverage 100% (release.rst)
release_1_2_clone,e30fe17,final,25.97,0,9.98,0,0,11608,75104,fresh-clone make signoff beside the checkout: SIGNOFF PASS with 30 passed (lock; rebuilt; record 17 of 17; bench 16 of 16); checks PASS; 2 h 23 min; DEF and netlist equal to the checkout build (release.rst)
views_base,da23a90,final,25.97,0,9.98,0,0,11608,75104,base layout rebuilt on a new machine at c66823e (DEF and netlist equal to release 1.2); views with scan_en held and SDC per corner; whole signoff run --release -j 2: SIGNOFF PASS with 30 passed; checks PASS; view-timing 8 of 8 equal to sign-off (views.rst)
grade_1200_rebuild,da23a90,final,21.34,0,-29.35,0,0,11773,76774,grade rebuilt on a new machine by the flow of c66823e; clock stage differs from the first build; whole signoff run --record -j 6: SIGNOFF FAIL with 27 passed (clocks: slew 85.1 ps at TT on 2 pins and port skew 59.0 ps; slack open: hold FF on 2 endpoints); checks PASS; view-timing 8 of 8 (grade_1200.rst)
