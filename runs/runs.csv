run,level,netlist,stage_reached,cells,area_um2,utilization_pct,wns_ss_ps,tns_ss_ps,hold_ss_ps,hold_ff_ps,overflow,drc,record
preeq_d3_place_1,txs_preeq,D=3 32310 cells,detailed placement (failed supply check),,,,-438.2,-6436.5,42.1,12.6,,,preeq_supply_check.rst
preeq_d3_place_2,txs_preeq,D=3 32310 cells,detailed placement,36840,4718,57.4,-5.0,-62.3,24.5,7.9,,,preeq_macro_halo.rst
preeq_d2_place_3,txs_preeq,D=2 25900 cells,detailed placement,32070,3953,59.9,-20.2,-204.1,24.6,7.3,0 (trial global route),,preeq_placed.rst
shaper_place_1,txs_shaper,21183 cells and 8 partition views,detailed placement (repair_design only),25150,3751,65.4,-403.0,-56596.8,13.1,1.8,,,shaper_placed.rst
shaper_place_2,txs_shaper,21183 cells and 8 partition views,detailed placement (no scan_en tree),25150,3751,65.4,-31.2,-672.8,13.1,1.8,,,shaper_placed.rst
shaper_place_3,txs_shaper,21183 cells and 8 partition views,detailed placement and global route,25730,3847,65.5,-31.8,-671.7,13.3,1.9,72104 (CUGR; row channel 362 gcells over),,shaper_placed.rst
preeq_route_1,txs_preeq,D=2 25896 cells,GDS and sign-off (FAIL: clocks slew at TT; ir 1.17%),32213,3713,62.1,13.0,0,21.7,2.7,0,0,preeq_routed.rst
preeq_route_2,txs_preeq,D=2 25896 cells,GDS and sign-off (PASS),32255,3724,62.3,15.1,0,29.0,4.4,0,0,preeq_routed.rst
shaper_place_4,txs_shaper,21183 cells and 8 routed partition views,detailed placement,24635,3733,65.4,-4.7,-19.3,-43.8,-117.2,,,shaper_routed.rst
shaper_route_1,txs_shaper,21183 cells and 8 routed partition views,tree and CUGR global route (detailed route stopped: CUGR guides on M8 and M9),27727,,,-0.1,-0.1,,5.1,318 (CUGR),209935 at 30% of pass 1,shaper_routed.rst
shaper_route_2,txs_shaper,21183 cells and 8 routed partition views,FastRoute global route (0 overflow with signals on M8 and M9; stopped),27727,,,-0.1,-0.1,,5.1,0 (M8 at 18.3%),,shaper_routed.rst
shaper_route_3,txs_shaper,21183 cells and 8 routed partition views,detailed route pass 1 of 2 (second pass not finished),27727,,,-0.1,-0.1,,5.1,81755 (CUGR M2-M7),102966 after pass 1,shaper_routed.rst
shaper_route_4,txs_shaper,21183 cells and 8 routed partition views,tree and CUGR global route (14 um strips),,,,0.7,,,12.0,63460 (CUGR M2-M7),,shaper_routed.rst
shaper_route_5,txs_shaper,21183 cells and 8 routed partition views,GDS and sign-off run (three detailed passes),29401,4352,62.5,-2134.8,-104331.4,-159.1,-221.3,19906 (CUGR M2-M7),238 router markers; 72 shorts at sign-off,shaper_routed.rst
shaper_route_6,txs_shaper,21183 cells and 8 routed partition views,trial to CUGR global route (20 um strips),,,,,,,,23808 (CUGR M2-M7),,shaper_routed.rst
shaper_route_7,txs_shaper,21183 cells and 8 routed partition views,GDS and sign-off run (six detailed passes; repair round stopped),26143,4023,62.5,-529.3,-139798.0,-4.8,-12.7,2614 (CUGR M2-M7),1365 router markers; 2 LVS shorts,shaper_closure.rst
preeq_route_3,txs_preeq,D=2 25896 cells,GDS and sign-off (PASS; grid to the core and M5/M6 edge band),32255,3724,62.3,15.1,0,,4.3,0,0,shaper_closure.rst
shaper_place_5,txs_shaper,21183 cells and 8 placed partition views,placement trial and CUGR (grid stacks of full width / two columns / one column),26563,4076,62.5,,,,,1406 / 615 / 481 (CUGR M2-M7),,shaper_closure.rst
shaper_route_8,txs_shaper,21183 cells and 8 routed partition views,GDS and sign-off run (six detailed passes; no repair on the routed database),27687,4215,62.7,-364.9,-75180.0,-47.1,-55.6,367 (CUGR M2-M7),201 router markers; 153 judged DRC markers on clock NDR nets; LVS clean,shaper_closure.rst
shaper_route_8_repair,txs_shaper,copy of shaper_route_8's routed database,repair round trial and sign-off run (130 overlaps and 3 open clock nets; not recorded),,,,-133.7,-3987.0,,-14.3,,89 LVS shorts and 2 opens,shaper_closure.rst
shaper_route_9,txs_shaper,21183 cells and 8 routed partition views,GDS and sign-off run (six detailed passes; repair round and four router passes on the routed database),29165,4461,63,-49.9,-313.2,-7.6,-15.9,246 (CUGR M2-M7),0 router markers; 124 judged DRC markers (M4.W.3); LVS clean,shaper_closure.rst
preeq_route_4,txs_preeq,D=2 25896 cells,GDS and sign-off on the second budget (FAIL: scan_out setup in func; clock pin slew at TT),32712,3759,62.9,-8.8,,,3.5,,0 router markers; DRC and LVS pass,shaper_closure.rst
preeq_route_5,txs_preeq,D=2 25896 cells,trial to GDS and sign-off (setup margin 15 ps; one macro a leaf; FAIL: one scan input hold at FF),,3768,63.0,28.2,,,-1.5,,0 router markers; DRC and LVS pass,shaper_closure.rst
shaper_route_10,txs_shaper,21183 cells and 8 routed partition views of preeq_route_4,GDS and sign-off run (repair round with buffers on every detoured net),,4538,64.1,-211.8,-127100.0,-0.3,-5.6,227 (CUGR M2-M7),6 router markers; 208 judged DRC markers (M4.W.3); 1 LVS short,shaper_closure.rst
shaper_route_10_repair,txs_shaper,routed database of shaper_route_10,repair round again (detour buffers by slew and slack; markers routed afresh) and sign-off run,29467,4491,63.4,-36.1,-199.8,-0.3,-4.5,227 (CUGR M2-M7),14 router markers; 168 judged DRC markers (M4.W.3); 2 LVS shorts,shaper_closure.rst
preeq_route_6,txs_preeq,D=2 25896 cells,GDS and sign-off (scan inputs ask 20 ps more hold in the flow; FAIL: one scan input hold at FF),,3768,63.0,28.3,,,-1.9,,0 router markers; DRC and LVS pass,shaper_closure.rst
preeq_route_7,txs_preeq,D=2 25896 cells,GDS and sign-off from preeq_route_6's placement (4 threads; scan inputs 40 ps less setup figure in the flow; func scan input figure 755 ps at sign-off: PASS),,3768,63.0,24.9,,,6.9,,0 router markers; DRC and LVS pass,shaper_closure.rst
shaper_route_11,txs_shaper,21183 cells and 8 routed partition views of preeq_route_6,GDS and sign-off run (M8 every quarter bump pitch; repair round margins 30 and 20 ps; BUFx8 detour buffers also by slew),31388,4686,,-97.9,-1085.1,22.7,5.2,282 (CUGR M2-M7),8 router markers (M6 shorts); 208 judged DRC markers (M4.W.3); 2 LVS shorts,shaper_closure.rst
shaper_route_12,txs_shaper,21183 cells and 8 routed partition views of preeq_route_7,GDS and sign-off run (M7 closed over partition side margins; M8 as in shaper_route_10; detour buffers by slew only at drivers meeting setup),30674,4622,,-37.2,-110.2,14.3,-0.8,321 (CUGR M2-M7),0 router markers; 208 judged DRC markers (M4.W.3); LVS clean,shaper_closure.rst
shaper_grt_repair,txs_shaper,shaper_route_12's global route,repair_design with global routing's parasitics (failed: RSZ-0074 on a CUGR route),,,,-359.3,-239200,,,321 (CUGR M2-M7),,shaper_closure.rst
shaper_place_13,txs_shaper,21183 cells and 8 routed partition views of preeq_route_7 (shaper_route_12's netlist),trial from floorplan to global routing (soft blockages over the row channel; link group lead),,,,-347.4,-9100,,,166 (CUGR M2-M7),,shaper_closure.rst
preeq_route_8,txs_preeq,D=2 25896 cells,GDS and sign-off (V4 pads on the tap macros' rails covered to 0.120 um; FAIL: 26 M4.AUX.3 markers where the covers meet the macros' LEF rails),,3762,,20.4,,,4.5,,0 router markers; LVS passes,shaper_closure.rst
preeq_route_9,txs_preeq,D=2 25896 cells,GDS and sign-off in the release run of commit ab7bd84 (M4 covers over the tap macros' whole rails; 8 threads; PASS),32739,3762,62.9,20.4,,26.9,4.5,,0 router markers; DRC and LVS pass,shaper_closure.rst
shaper_route_13,txs_shaper,21183 cells and 8 routed partition views of preeq_route_9,GDS and sign-off in the release run of commit ab7bd84 (row channel kept free of logic; link group lead; M8 and M9 at three straps a third; FAIL on stale pending rows; slack and electrical open),30889,4619,,-159.9,-7192.2,32.5,1.6,174 (CUGR M2-M7),0 router markers; DRC clean on judged rules; LVS clean,shaper_closure.rst
shaper_route_14,txs_shaper,shaper_route_13 routed database,second repair round by hand with the make rule commands of commit 23e6ea9 (12 threads); sign-off OPEN (slack; electrical; record),31305,4666,,-120.9,-2978.9,34.4,13.9,174 (CUGR M2-M7),0 router markers; DRC clean on judged rules; LVS clean,shaper_closure.rst
shaper_place_15a,txs_shaper,21183 cells and 8 routed partition views of preeq_route_9 (the release run's netlist),trial from global placement to global routing (all free logic fenced to the spine during global placement; failed: overflow),,,,-742.0,-29950.8,,,29967 (CUGR M2-M7),,shaper_closure.rst
shaper_place_15b,txs_shaper,21183 cells and 8 routed partition views of preeq_route_9 (the release run's netlist),trial from global placement to global routing (slot fifo moved into the spine after global placement; repair buffers to corridors by chain),,,,-127.2,-20864.0,,,180 (CUGR M2-M7),,shaper_closure.rst
shaper_place_15c,txs_shaper,21183 cells and 8 routed partition views of preeq_route_9 (the release run's netlist),trial from global placement to global routing (15b with the link inverters held out of the west strip during global placement; failed: overflow),,,,-372.3,-52211.0,,,29167 (CUGR M2-M7),,shaper_closure.rst
shaper_place_15d,txs_shaper,21183 cells and 8 routed partition views of preeq_route_9 (the release run's netlist),trial from global placement to global routing (15b with the link inverters moved beside their registers after global placement; the flow of commit 264289e),,,,-81.9,-1666.6,,,196 (CUGR M2-M7),,shaper_closure.rst
shaper_route_15,txs_shaper,21183 cells and 8 routed partition views of preeq_route_9,make signoff on a clean clone of commit 264289e (two repair rounds; FAIL: setup -17.3 ps on 2 endpoints; clock pin slew; stale record row) then the third to fifth repair rounds by hand with commits 52066a8; cd13bf0 and ffe611c (12 threads); sign-off OPEN after five rounds (clock pin slew of one register; slew 60 pins),31277,4659,,1.4,0,37.4,7.4,196 (CUGR M2-M7),0 router markers; DRC and LVS pass,shaper_closure.rst
shaper_cts_16a,txs_shaper,21183 cells and 8 routed partition views of preeq_route_9 (shaper_route_15's placement),trial of the tree stage (leaves split at the tree; each part fed from its own leaf buffer's input net: the west group's latest register 505.5 ps at SS on the placement estimate against 497.7 without the split; rejected),,,,,,,,,,shaper_closure.rst
shaper_cts_16b,txs_shaper,21183 cells and 8 routed partition views of preeq_route_9 (shaper_route_15's placement),trial from the tree stage to global routing (leaves split at the tree; each part fed from the nearest leaf buffer's input net of the same tree; the flow of commit e338aa3; the west group's latest register 457.3 ps),,,,-7.6,-15.0,,12.0,170 (CUGR M2-M7),,shaper_closure.rst
shaper_route_16,txs_shaper,21183 cells and 8 routed partition views of preeq_route_9,make signoff on a clean clone of commit e338aa3 with shaper_route_15's build copied in; tree to first final report; stopped in the first repair round (the partition pins' balance by one size step of a tail narrowed nothing),,,,-362.1,-14700.7,,-2.9,170 (CUGR M2-M7),0 router markers after six passes,shaper_closure.rst
shaper_balance_16a,txs_shaper,shaper_route_16's first routed database,trial of the repair round's clock balance without routing (tails and column heads by size and threshold voltage; spread only; partition pins 254.2 to 256.3 ps; 60 leaf buffers),,,,,,,,,,shaper_closure.rst
shaper_balance_16b,txs_shaper,shaper_route_16's first routed database,trial of the repair round's clock balance without routing (swaps kept for 0.2 ps; finer group and leaf steps; pins 264.3 to 268.0 ps; 219 leaf buffers),,,,,,,,,,shaper_closure.rst
shaper_balance_16c,txs_shaper,shaper_route_16's first routed database,trial of the repair round's clock balance without routing (half the rise of the pins' mean counted; pins 260.6 to 263.2 ps; 215 leaf buffers; the flow of commit 2c76bb1),,,,,,,,,,shaper_closure.rst
shaper_route_17,txs_shaper,21183 cells and 8 routed partition views of preeq_route_9,make signoff on a clean clone of commit 2c76bb1 with shaper_route_16's build copied in; stopped in the first repair round (budget hold measured after the round's repairs: tap_write of u_preeq_3 read 73.3 ps against about 210 ps; held delay buffers left off the supplies by global_connect),,,,,,,,,,shaper_closure.rst
shaper_route_18,txs_shaper,21183 cells and 8 routed partition views of preeq_route_9,make signoff on a clean clone of commit 5131283 with shaper_route_16's build copied in (four repair rounds with the clock balance; FAIL only on the stale pending row txs_shaper:clocks) then sign-off again from a clean clone of commit 47b2367: OPEN (slew 56 pins),32163,4775,,30.7,0,,20.0,170 (CUGR M2-M7),0 router markers; DRC and LVS pass,shaper_closure.rst
shaper_route_19,txs_shaper,21183 cells and 8 routed partition views of preeq_route_9,make signoff on a clean clone of commit 75d41dc with shaper_route_18's build copied in and its rounds' results renamed (closing round in one pass and clock trim; a first start on commit b5ab0f6 stopped in its closing round: 32 of 120 nets without a path): OPEN (slew 5 pins at SS); make clock-tree passes (97.8 ps); eq_clip of u_preeq_0 112.4 ps worse flat,32288,4797,,7.9,0,,18.8,170 (CUGR M2-M7),0 router markers; DRC and LVS pass,shaper_closure.rst
shaper_route_20,txs_shaper,21183 cells and 8 routed partition views of preeq_route_9,make signoff on a clean clone of commit 4963aeb (shared ECO steps) with shaper_route_18's build up to its first final report copied in; stopped after the four repair rounds (reports and 6_rounds.odb identical to shaper_route_18's),,,,,,,,,,shaper_closure.rst
shaper_route_21,txs_shaper,21183 cells and 8 routed partition views of preeq_route_9,make signoff on a clean clone of commit 51bfa2d with shaper_route_20's build (closing round in two passes with the eq_clip port paths; clock trim): FAIL only on the stale pending row txs_shaper:electrical; after its removal (commit 8038f64) make signoff again in the same build: PASS at both levels; every own check passes but the overflow,32298,4799,,7.3,0,29.0,18.8,170 (CUGR M2-M7),0 router markers; DRC and LVS pass,shaper_closure.rst
preeq_route_10,txs_preeq,D=2 25896 cells,GDS and sign-off in the release run of commit 79eef4c from an empty build folder (8 threads; 6_final.odb equal to preeq_route_9's; PASS; --release PASS),32739,3762,62.9,20.4,,26.9,4.5,,0 router markers; DRC and LVS pass,release_1.rst
shaper_route_22,txs_shaper,21183 cells and 8 routed partition views of preeq_route_10,release run: make signoff on a clean clone of commit 79eef4c with an empty build folder (each repair round and closing pass a stage of its own; 6_round_4.odb and 6_final.odb equal to shaper_route_20's and _21's): PASS at both levels; every own check passes but the overflow; --release PASS at both levels,32298,4799,,7.3,0,29.0,18.8,170 (CUGR M2-M7),0 router markers; DRC and LVS pass,release_1.rst
preeq_route_11,txs_preeq,D=2 25896 cells,GDS and sign-off in make signoff of commit fd3501b from an empty build folder (mode shift times scan_en; views with its arcs; 6_final.odb equal to preeq_route_9's): PASS; 27 passed with the lock out of reach and 28 in a second sign-off that compared it; signed off again at commit 50a5097 (scan_en budget of 2220 ps in the shift SDC): PASS with 28 passed,32739,3762,62.9,20.4,,26.9,4.5,,0 router markers; DRC and LVS pass,shift_timing.rst
shaper_route_23,txs_shaper,21183 cells and 8 routed partition views of preeq_route_11 (with scan_en arcs),make signoff on a clean clone of commit fd3501b from an empty build folder; stopped with the session after the fourth repair round (6_round_4.odb equal to release 1.0's) and resumed at c05a8d1 and 50a5097: 6_final.odb equal to release 1.0's; sign-off at c05a8d1 FAIL on crossings (rst_n unlisted in mode shift) and at 50a5097 PASS with 29 passed; own checks pass (port-slack in mode shift after the partition's scan_en budget),32298,4799,,7.3,0,29.0,18.8,170 (CUGR M2-M7),0 router markers; DRC and LVS pass,shift_timing.rst
