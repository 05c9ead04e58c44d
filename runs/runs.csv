run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
lane-slvt,uncommitted,wme_lane,3_place,0.000,0.000,0.012,n/a,n/a,1409.4,12547,"SLVT allowed in ABC: setup slack +0.207 ns at SS, ideal clock, SLVT 37.4 %; wme_lane.sv 5a207491; make place LEVEL=wme_lane VARIANT=slvt SYNTH_DONT_USE=''"
lane,uncommitted,wme_lane,3_place,0.000,0.000,0.013,n/a,n/a,1415.2,12597,"setup slack +0.161 ns at SS, ideal clock, 5 % derates, 30 ps uncertainty; 270 SDFHx1, 1 ICG, SLVT 0 %; wme_lane.sv 5a207491; make lane"
edit-place,uncommitted,wme_edit,3_place,0.000,0.000,-0.001,n/a,n/a,366.0,2488,"setup slack +0.103 ns at SS, ideal clock; 486 scan flops in 2 chains; outline 52.38 x 62.37 um, 49.4 % at the floorplan; hold not repaired; wme_edit.sv 3ff432d1; make place LEVEL=wme_edit"
lane-scan-in-synthesis,uncommitted,wme_lane,3_place,0.000,0.000,0.015,n/a,n/a,1424.5,12722,"scan twins from synthesis: setup slack +0.086 ns at SS (start input path), round loop +0.179 ns; SLVT 0 %; wme_lane.sv abfb325b; make lane"
edit-scan-in-synthesis,uncommitted,wme_edit,3_place,0.000,0.000,-0.002,n/a,n/a,366.1,2486,"scan twins from synthesis: setup slack +0.089 ns at SS, ideal clock; 486 scan flops in 2 chains; CI checks passed; wme_edit.sv 3ff432d1; make ci-flow"
top-global-place,uncommitted,babol_wme,3_3_place_gp,-0.241,-231.550,0.001,n/a,n/a,9590.5,76848,"global placement only, no repair_timing: worst paths s_axis_tuser to map RAM address and s_axis_tvalid to lane load in cycle 0; outline 233.82 x 147.15 um, 54.3 % at the floorplan; 7228 scan flops in 18 chains; floorplan check passed, CI checks failed on SDC (7248 unconstrained endpoints, 4 unmatched names); babol_wme.sv 56b0106f; make global-place LEVEL=babol_wme"
top-timing-gp,ee63ff3,babol_wme,3_3_place_gp,0.000,0.000,-0.006,n/a,n/a,9690.5,76995,"after the cycle-0 timing fix (runs/timing_fix.rst): setup slack +0.0076 ns; SLVT 26.0 % from placement repair; make global-place LEVEL=babol_wme VARIANT=timing NUM_CORES=3"
top-place,ee63ff3,babol_wme,3_place,-0.019,-0.320,-0.000,n/a,n/a,9706.2,77257,"placed (global, resize, detailed) at the slow corner, ideal clock, 5 % derates, 30 ps uncertainty; worst path cold_ready_q to a lane's round key (runs/babol_wme_place_worst_path.txt); SLVT 0 %; 7745 scan flops; make place LEVEL=babol_wme"
edit-final,d1edd39,wme_edit,6_final,0.064,0.000,0.010,0,0,397.0,2803,"routed to GDS and signed off (SIGNOFF PASS, signoff run --record); clock skew 10.8 ps, latency 125.5 ps; IR 0.275 % (limit 0.3); 4.25 mW; M5 straps at 1.35 um; make finish LEVEL=wme_edit NUM_CORES=4"
top-final,c2b7280,babol_wme,6_final,-0.054,-2.338,-0.003,0,0,10435.2,84861,"routed to GDS, first whole sign-off run (SIGNOFF FAIL: slack, clocks, electrical, rtl, structure, crossings; goals open); IR 1.69 % VDD, 0.40 % VDD_WM; 38.9 mW; 5,284 hold buffers from the tree stage; make finish LEVEL=babol_wme"
cts-a,78a13be,babol_wme,4_1_cts,0.031,0.000,0.011,n/a,n/a,n/a,n/a,"tree stage with leaf split and macro feeds chosen by the tree's arrivals, RTL of fc5dc7f; clk leaves 371.1 to 446.4 ps, macro pins 306 to 486 ps at SS with placement wires; 2,813 hold buffers; stopped at global route to rebuild with the review fixes; make global-route VARIANT=ctsA"
cts-b,ecfaea9,babol_wme,4_1_cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"balancing schemes tried on the placement of cts-a: moves up the tree diverged (359.6 to 520.4 ps), a target taken afresh each round chased the delays, a fixed target with measured delays converged (416.6 to 457.3 ps); runs/clock_balance.rst; do-4_1_cts in build/flow/babol_wme-ctsB"
edit-closure,41bc031,wme_edit,6_final,0.064,0.000,0.012,0,0,398.4,2470,"rebuilt with the balanced clock hook; SIGNOFF PASS, also with --release (runs/reports/wme_edit_signoff.txt); IR 0.275 % VDD_WM; 4.26 mW; make finish LEVEL=wme_edit"
top-closure,d56f1ee,babol_wme,6_final,-0.030,-0.081,-0.107,0,0,10522,83055,"RTL 380a4d8, tree hook ecfaea9, routed then threshold-swap ECO (188 swaps); SIGNOFF FAIL: slack (-30.4 ps SS, -107.3 ps hold FF), clocks (173.6 ps pin slew at TT), electrical (157 pins over 320 ps); rtl, equiv, gatesim, crossings, lvs, drc, IR (VDD 1.82 %, VSS 1.07 %, VDD_WM 0.40 %) pass; 40.97 mW; 705 beats a kcycle; die 34,915 um2; runs/closure_top.rst"
top-second,074dfa7,babol_wme,6_final,-0.054,n/a,-0.028,0,0,n/a,n/a,"second closure run from the tree stage on the closure run's placement: split clones below the leaf buffer, clusters of 20 um, macro feeds 120 ps early; tree stage +29.6 ps and 5,461 hold buffers, global route -157.9 ps before and +30.1 ps after repair (1,553 hold buffers), routed -53.7 ps setup and -28.0 ps hold with the flow's extraction; runs/second_closure.rst; make finish LEVEL=babol_wme"
top-second-eco,7108721,babol_wme,6_final,-0.041,-0.361,0.000,0,0,10614,83055,"make eco on top-second: 24 clock nets cut into 58 groups, 14 slew buffers, +5.1 ps setup and +8.1 ps hold before routing with 88 hold buffers; the router rewired the top (39,653 violations after its first pass, 0 at the end); SIGNOFF FAIL: setup -40.6 ps SS (22 endpoints), clocks 206.7 ps pin slew at TT (33 pins), electrical 1 pin at SS and 25 at FF over 320 ps, record (hold figure moved from -107.3 to +0.2 ps); hold +0.2 ps, IR VDD 1.90 % VSS 1.39 % VDD_WM 0.40 %, 41.51 mW, drc, lvs, equiv, gatesim, rtl, mutants 29/30 and 19/20 pass; runs/second_closure.rst"
top-third,4f094b7,babol_wme,6_final,0.016,0.000,0.003,0,0,10613,83055,"make eco on top-second in two rounds: repair round (9 clock nets over 60 ps at SS, 13 leaf buffers, 60 slew buffers, setup +15.04 ps and hold +12.18 ps before routing, 123 hold buffers; the router rewired the top again, -39.96 ps after it), then the threshold round on the rerouted database (203 cells faster, 23 slower, 2 clock drivers SL, dummy load clkload97 removed with its wire branch; 228 swaps, no wire routed); SIGNOFF PASS, also with --release; setup +15.9 ps SS, hold +3.1 ps FF, clock-pin slew 56.8 ps TT, IR VDD 1.90 % VSS 1.42 % VDD_WM 0.40 %, 41.34 mW, mutants 29/30 and 19/20, coverage 98.7/98.0 %; flat timing PASS; make clock-report FAIL at the top (clk skew 205.1 ps SS); runs/third_closure.rst"
clean-top,2d050a1,babol_wme,5_1_grt,-0.089,n/a,-0.111,0,n/a,n/a,n/a,"make signoff from a fresh clone: partition identical stage by stage and SIGNOFF PASS (setup +64.0 ps, hold +12.3 ps); top placement differs from the release build (placed there on the partition's previous views); global route repair stopped at -88.9 ps setup on 196 endpoints and -111.5 ps hold (352 hold buffers); stopped during detailed routing; runs/clean_signoff.rst"
clean-top-grt-budgets,e6d73af,babol_wme,5_1_grt,0.000,n/a,-0.111,0,n/a,n/a,n/a,"do-5_1_grt on the clean run's tree database with flow/scripts/global_route_pre.tcl (port budgets picked again with the guides' parasitics): setup +29.9 ps after repair (margin 30), hold -111.4 ps (RSZ-0064, 31 endpoints below 0, scan inputs of g_counter[1]), 308 hold buffers; runs/clean_signoff.rst"
clean-top-fourth-tree,56a66ae,babol_wme,5_1_grt,0.000,n/a,0.015,0,n/a,n/a,n/a,"do-4_1_cts and do-5_1_grt on the clean run's placement with the fourth tree (runs/clock_skew_cause.rst trial 1) and the global-route budget hook: tree stage +30.4/+14.5 ps with 3,837 hold buffers, global route +18.3 ps setup (3 endpoints inside the 30 ps margin), hold margin met with 441 buffers; clk/hclk skew 114.8/92.6 ps SS at global route; committed as the top's tree; runs/clean_signoff.rst"
clean-top-e0f79ff,e0f79ff,babol_wme,6_final,0.010,0.000,0.008,0,0,10587,83055,"make signoff from a fresh clone of e0f79ff (fourth tree, global-route budget hook): partition identical to the release build and SIGNOFF PASS; top routed (-87.1 ps setup, -30.7 ps hold with the flow's extraction), make eco repair round (+15.0/+12.0 ps before rerouting, -23.1/+1.4 after, 235 hold buffers) and threshold round (138 swaps); SIGNOFF FAIL on rtl (21 RTL registers without a partner, 537 next states differ; passed on release 1.0) and record (power 43.447 mW against 41.344); 27 checks pass: setup +10.3 ps SS, hold +8.5 ps FF, clock-pin slew 52.9 ps TT, IR VDD 2.024 % VSS 1.106 % VDD_WM 0.403 %, mutants 29/30 and 19/20, coverage 98.7/98.0 %; 4,727 hold buffers in the final database; make clock-report clk 123.5/98.9 ps, hclk 100.1/86.6 ps SS/FF; runs/clean_signoff.rst"
fifth-tree-grt,1d72ccd,babol_wme,5_1_grt,0.030,n/a,0.006,0,n/a,n/a,n/a,"make signoff of 1d72ccd (balance on the kept global route, trial 6) in a build seeded up to the tree stage from the clean run of e0f79ff: 4,803 hold buffers in the database; make clock-report on the global route clk 48.4/53.0 ps and hclk 38.2/31.7 ps at SS/FF; runs/clean_signoff.rst"
fifth-tree-route,1d72ccd,babol_wme,5_route,-0.025,-0.268,-0.006,0,0,n/a,n/a,"same run: detailed route 1 h 55 min, 30.2 GB, 0 violations; flow extraction; 34 setup endpoints, 33 of them lane 1's keystream; runs/clean_signoff.rst"
fifth-tree-vt-only,99f923e,babol_wme,6_final,0.012,n/a,-0.003,0,n/a,n/a,n/a,"threshold round alone on the routed fifth tree (make eco's first round, scratch clone): 499 swaps; make clock-report clk 61.2/60.0 ps and hclk 40.9/33.8 ps at SS/FF, 36 tree pins over 60 ps at SS; its sign-off was stopped for memory after seven checks; runs/clean_signoff.rst"
trial8-grt,b4f7341,babol_wme,5_1_grt,0.030,n/a,0.015,0,n/a,n/a,n/a,"trial 8: leaf buffers moved to their registers (CLOCK_RECENTRE=15, leaves only) with the balance, do-4_1_cts and do-5_1_grt at 4 threads from the clean placement: clk 47.5/43.5 ps and hclk 40.3/36.9 ps at SS/FF at global route, worst register clock-pin slew 105.7 ps; 4,730 hold buffers; runs/clock_skew_cause.rst section 9"
trial9-grt,38de92e,babol_wme,5_1_grt,-0.077,n/a,-0.006,0,n/a,n/a,n/a,"trial 9: chains grouped by clock gate (SCAN_GATE_WINDOW=10) with trial 8's recipe, from do-3_1_place_gp_skip_io at 4 threads: 375 links between gates against 1,139; 4,584 hold buffers; setup 77 ps short at global route; runs/clock_balance.rst"
fifth-tree-final,b4f7341,babol_wme,6_final,0.000,0.000,0.009,0,0,10607,83055,"make signoff of 1d72ccd moved to b4f7341 before sign-off, build seeded up to the tree stage (runs/clean_signoff.rst): partition SIGNOFF PASS; top SIGNOFF FAIL on record alone (power 43.485 mW against 41.344, then renewed with --only power --record), 28 checks pass incl. rtl: setup +0.4 ps SS, hold +9.3 ps FF, clock-pin slew 51.6 ps TT, IR VDD 2.06 % VSS 1.11 % VDD_WM 0.40 %, mutants 29/30 and 19/20, coverage 98.7/98.0 %; flat timing +1.7/+9.3 ps; make clock-report clk 59.0/59.8 ps and hclk 41.5/34.4 ps SS/FF, 29 tree pins over 60 ps; 4,906 hold buffers; 4 h 56 min"
fifth-tree-final-second,b4f7341,babol_wme,6_final,0.000,0.000,0.009,0,0,10607,83055,"second signoff run signoff/babol_wme.toml -j 4 on the fifth tree's databases after the power record was renewed: SIGNOFF PASS, 29 checks; seeded build, so not the clean make signoff that closure asks for; runs/clean_signoff.rst"
trial10-grt,676624b,babol_wme,5_1_grt,0.010,n/a,0.009,0,n/a,n/a,n/a,"trial 10: hold repair may use the kit's RVT delay cells (HOLD_DELAY_CELLS), do-4_1_cts and do-5_1_grt at 4 threads on trial 8's placement: 3,081 hold cells (3,078 HB4xp67) against 4,730; the stage's last legalisation moved a cell 18.2 um and took 20 ps of setup; runs/clock_balance.rst"
trial11-grt,99dd128,babol_wme,5_1_grt,0.030,n/a,0.015,0,n/a,n/a,n/a,"trial 11: trial 10 with the chains stitched again by clock leaf after the tree (SCAN_RESTITCH=leaf), 3 threads: 1,198 shift links between clock nets against 4,586, 1,290 hold cells, clk 46.3 ps and hclk 41.2 ps at SS, 38 tree pins over 60 ps (171.9 ps); runs/clock_balance.rst"
trial12-grt,9683d51,babol_wme,5_1_grt,0.029,n/a,-0.005,0,n/a,n/a,n/a,"trial 12: trial 8's tree with the clock nets routed on M5-M7 (CLOCK_ROUTE_LAYERS), do-5_1_grt at 4 threads: clk 41.4/49.2 ps at SS/FF, 40 tree pins over 60 ps (171.8 ps), hold -4.8 ps; off; runs/clock_skew_cause.rst section 10"
trial14-grt,0ceaad8,babol_wme,5_1_grt,0.027,n/a,0.015,0,n/a,n/a,n/a,"trial 14: repeaters on every clock net over 50 ps at global route (CLOCK_ROUTE_SLEW=50), do-5_1_grt at 4 threads on trial 11's tree: 33 repeaters, 5 tree pins over 60 ps, clk 97.0 ps and hclk 96.2 ps at SS; runs/clock_skew_cause.rst section 11"
trial15-grt,c3bd10d,babol_wme,5_1_grt,0.027,n/a,0.015,0,n/a,n/a,n/a,"trial 15: repeaters only on clock nets that drive tree cells alone: 26 repeaters, clk 47.5/41.6 ps and hclk 35.2/26.4 ps at SS/FF, 13 tree pins over 60 ps at SS (115.3 ps at a register of a leaf net), 1,281 hold cells; on from 19b0df6; runs/clock_skew_cause.rst section 11"
trial16-grt,uncommitted,babol_wme,5_1_grt,0.029,n/a,0.003,0,n/a,n/a,n/a,"trial 16: trial 15 with wide slow leaves rebuilt in the balance rounds: 5 leaves rebuilt, clk 60.3/42.7 ps at SS/FF, 7 tree pins over 60 ps, hold +2.7 ps; not kept; runs/clock_skew_cause.rst section 11"
sixth-tree-final,99dd128,babol_wme,6_final,0.001,0.000,0.007,0,0,10395,83055,"make signoff of 99dd128 (leaf-ordered chains, hold delay cells) seeded with trial 11's tree and global route, make eco of 618d81b (runs/clean_signoff.rst): partition SIGNOFF PASS; top SIGNOFF FAIL on record alone (cell area 10,395 against 10,613 um2, then renewed with --only placement --record), 28 checks pass incl. rtl, drc, slack: setup +1.2 ps SS, hold +6.9 ps FF, power 43.43 mW; flat timing +1.2/+6.9 ps; scan flush 20 chains 8,233 flops; make clock-report clk 64.1/48.2 ps and hclk 36.1/28.3 ps SS/FF, 34 tree pins over 60 ps; 1,294 hold cells; 3 h 56 min from detailed routing"
clean-6d9a1be-final,6d9a1be,babol_wme,6_final,-0.006,-0.006,0.003,0,0,10400,83055,"make signoff of 6d9a1be from an empty build folder (runs/clean_signoff.rst): partition SIGNOFF PASS; top SIGNOFF FAIL on slack, electrical, rtl (537 registers, 6 hrdata outputs, 2 macro inputs differ) and record (setup slack), 25 checks pass incl. drc, mutants; hold +3.0 ps FF, power 43.45 mW; setup -5.8 ps SS on 1 endpoint (key RAM 1 rd_out[140] to lane 1 keystream[36]), 26 data pins over 320 ps at SS (worst 328.1 ps, loads of u_lane_pool/net10429); make clock-report clk 62.6/46.6 ps and hclk 36.9/30.7 ps SS/FF, 9 tree pins over 60 ps at SS (128.3 ps); scan flush 20 chains 8,233 flops PASS; 26 repeaters at global route; ECO threshold round 422 swaps, repair round (2 clock nets split, 22 hold buffers, 509 nets rerouted, DRT 106 min), threshold round 256 swaps; flat timing (run alone afterwards) FAIL -5.8 ps SS, hold +3.0 ps FF"
clean-6d9a1be-round2,016af77,babol_wme,6_final,0.012,0.000,0.012,0,0,10403,83055,"seeded: the clean run of 6d9a1be's final top continued with a second repair round (10 slew buffers, 5 hold buffers, 56 nets changed, router 96 min over the whole die) and its threshold round (-6.80 ps, the same endpoint), then make eco-skew (3 launch clock buffers of key RAM 1 one flavor faster: +12.09 ps in a fresh session); signoff -j 4: SIGNOFF FAIL on rtl alone (3,361 s; --only rtl on the same database PASS in 150 s), 28 checks pass incl. slack, electrical, record, drc, lvs, ir, mutants, goals; setup +11.9 ps SS, hold +11.6 ps FF, no pin over its slew limit, power 43.45 mW; runs/clean_signoff.rst"
clean-b80fe3f-final,b80fe3f,babol_wme,6_final,0.012,0.000,0.012,0,0,10403,83055,"make signoff from an empty build folder, started at d363f54, moved to b80fe3f before its ECO and to e61e8ed during it, spanning two sessions (runs/clean_signoff.rst): partition SIGNOFF PASS (27 checks); top SIGNOFF PASS (29 checks): setup +12.5 ps SS, hold +12.3 ps FF, no data pin over 320 ps, rtl PASS in 1,801 s, power 43.45 mW, IR drop 1.88 %; ECO: threshold round and make eco-skew, two repair rounds (router 86 and 73 min); flat timing PASS (+12.5 / +12.3 ps); project checks pass but the top's clock report (clk skew 63.2 ps SS, 9 tree pins over 60 ps)"
facing-grt,uncommitted,babol_wme,5_1_grt,0.028,0.000,0.014,0,n/a,n/a,n/a,"key macro walls facing across 40 um, key macros on the track grid below the north edge (the floorplan commit after a2194e5), make global-route at 8 threads: setup +27.73 ps, hold +14.33 ps at the stage end, no overflow (M2 42.9 %); make clock-report CLOCK_SPEF=global_route func_on: clk skew 52.6 ps SS and 34.1 ps FF, hclk 42.4 and 33.8 ps, 0 tree pins over 60 ps (worst 52.5 ps SS), clk mean 451.5 ps SS; 6 clock repeaters at global route; runs/key_floorplan.rst"
mends-023e094-grt,023e094,babol_wme,5_1_grt,0.030,0.000,0.015,0,n/a,n/a,n/a,"make signoff of 023e094 (RTL mends of the head refresh pick, warm-start abort and CLK_READY; floorplan of d32ce9d) at 8 threads, started 20:21 UTC from a build folder holding only the partition: global route ended 21:37 with setup +30.11 ps, hold +15.16 ps, no overflow; make clock-report CLOCK_SPEF=global_route func_on: clk skew 48.4 ps SS and 39.6 ps FF, hclk 36.2 and 30.3 ps, 2 tree pins over 60 ps at SS (worst 69.1 ps at clkbuf_route_repeat_5/A, a repeater that global_route_post put on a lane pool load_clk net), 0 at FF; detailed routing from about 21:38: 35,522 violations after iteration 0, 5,526 after 1, 4,278 after 2, iteration 3 running at 00:04 (peak 26.5 GB at 8 threads), stopped with the session"
mends-023e094-route,023e094,babol_wme,5_2_route,0.014,0.000,0.005,0,0,n/a,n/a,"make signoff of 023e094 resumed at 00:44 UTC on 2026-12-30 in the same build folder, from the stored global route (row mends-023e094-grt), 8 threads: detailed routing 35,522, 5,526, 4,278, 158, 6 and 0 violations after iterations 0 to 5, 2 h 28 min in the router (route stage 2 h 37 min, peak 29.4 GB); make eco's threshold round read setup +14.17 ps, hold +5.32 ps and no register clock pin over 60 ps with the flow's extraction, and made 0 swaps; eco-skew 0 swaps; eco-slack: worst clock pin slew 41.33 ps, 0 pins over their slew limit; no repair round; runs/port_defects.rst section 4"
mends-023e094-final,023e094,babol_wme,6_final,0.014,0.000,0.005,0,0,10313,83178,"final databases of the same make signoff (4 h 14 min wall clock from the resume): wme_edit SIGNOFF PASS (28 checks); babol_wme first sign-off run FAIL on rtl (3,748 s, 537 registers, 6 hrdata outputs, 2 macro inputs through 21 registers without partner in the optimised reading) and record (wire 545,602 um against 614,699 recorded, excepted endpoints 27,514 against 27,520), 28 passed: setup +14.2 ps SS, hold +5.3 ps FF, power 43.66 mW, IR 1.99 % (13.95 mV), drc 0; signoff run --only rtl on the same database and configuration (own --out): PASS in 176 s; make clock-report PASS at both levels (top clk 44.9 ps SS / 31.4 ps FF, hclk 31.2 / 25.3 ps, worst tree pin 55.6 ps SS); flat timing, scan flush (20 chains, 8,230 flops), reset, power cycle, clamp, SLVT share, floorplan checks and views PASS; runs/port_defects.rst section 4"
cold-06ba132-grt,06ba132,babol_wme,5_1_grt,0.030,0.000,0.015,0,n/a,n/a,n/a,"make signoff of 06ba132 (cold start on busy lanes mended) at 8 threads from 14:28 UTC on 2026-12-30, the partition's flow rerun unchanged and SIGNOFF PASS (28 checks): global route ended 15:41 with setup +30.42 ps, hold +15.01 ps, no overflow; the balance rounds stopped after round 0 without a move, so no early subtree was delayed; make clock-report CLOCK_SPEF=global_route func_on: clk skew 59.5 ps SS and 50.2 ps FF (earliest the gated next_clk and write_clk subtrees at 425.7 ps, latest 4 leaves behind a repeater at 485.2 ps), 5 tree pins over 60 ps (64.2 ps at clkbuf_split_0_2/A); detailed routing stopped after 30 minutes; runs/cold_start_mend.rst section 3"
cold-91e70c7-grt,91e70c7,babol_wme,5_1_grt,0.030,0.000,0.015,0,n/a,n/a,n/a,"the same make signoff restarted at global route with the balance rounds past a still round 0: rounds 1 and 2 added 23 delay buffers and removed 12, clk 437.9 to 485.2 ps (47.3 ps SS, 45.6 ps FF); hold +14.76 ps; still 5 tree pins over 60 ps on one hclk leaf net whose single repeater drove loads 150 um apart; stopped in detailed routing; runs/cold_start_mend.rst section 3"
cold-3ae00d1-grt,3ae00d1,babol_wme,5_1_grt,0.030,0.000,0.015,0,n/a,n/a,n/a,"the same make signoff restarted at global route with a repeater for each side of a slow clock net's far loads (9 repeaters): setup +30.42 ps, hold +14.76 ps, no overflow; make clock-report CLOCK_SPEF=global_route func_on PASS: clk skew 47.3 ps SS and 45.6 ps FF, hclk 32.9 and 28.7 ps, worst tree pin 57.1 ps at SS, 0 over 60 ps; detailed routing from 16:45; runs/cold_start_mend.rst section 3"
cold-3ae00d1-route,3ae00d1,babol_wme,5_2_route,0.020,0.000,0.010,0,0,n/a,n/a,"detailed routing of the global route of row cold-3ae00d1-grt, 8 threads: 33,926, 5,513, 4,510, 166, 1, 1 and 0 violations after iterations 0 to 6, 2 h 12 min in the router, 2 h 20 min for the stage, peak 28.2 GB; make eco's threshold round read setup +20.17 ps and hold +9.90 ps (flow extraction), 0 swaps; eco-skew 0 swaps; eco-slack: worst register clock pin 34.11 ps, 2 data pins over their slew limit (worst slack -19.22 ps), so repair round 1 started at 19:23; make clock-report func_on on the routed final database before the repair round: clk skew 51.4 ps SS (415.3 to 466.7 ps, budget 50) and 37.4 ps FF, hclk 32.6 and 28.5 ps, worst tree pin 53.7 ps; runs/cold_start_mend.rst section 4"
cold-017687b-eco,017687b,babol_wme,6_final,0.020,0.000,0.010,0,0,n/a,n/a,"make signoff of 017687b restarted on the routed database of row cold-3ae00d1-route, 8 threads: make eco 21:29 to 21:52 UTC, threshold round 0 swaps, eco-balance 12 flavor swaps (one OR3x1 RVT to SLVT: 2 pins over their slew limit to 0, 339.2 to 244.3 ps against 320; 11 clock leaf buffers: clk skew 51.4 to 45.9 ps at SS), eco-skew 0 swaps, eco-slack setup +20.17 ps, hold +9.74 ps, 0 pins over their slew limit, no repair round; make clock-report PASS (clk 45.9 ps SS, 37.4 ps FF); flat timing PASS (setup +20.2 ps SS, hold +9.7 ps FF); runs/cold_start_mend.rst section 5"
cold-017687b-signoff,017687b,babol_wme,signoff,0.020,0.000,0.010,0,0,9968.3,78912,"signoff run signoff/babol_wme.toml -j 3 --record on the final databases of row cold-017687b-eco, 01:00 to 02:18 UTC on 2026-12-31, sources from make power-sources on this floorplan: SIGNOFF FAIL, 27 checks passed, ir and rtl failed (VDD drop 2.3587 % against 2.1 %; rtl read 6 outputs as differing on its optimised reading, while --only rtl alone passed 6 of 6 in 209 s at 00:54); setup +20.2 ps, hold +9.7 ps, power 44.135 mW, die 34,201 um2; partition SIGNOFF PASS (28) in the make signoff; runs/reports/babol_wme_cold_signoff.txt, runs/cold_start_mend.rst section 5"
grid-843087c-eco,843087c,babol_wme,6_final,0.020,0.000,0.010,0,0,n/a,n/a,"make eco-grid VARIANT=final on the final database of row cold-017687b-eco, 04:56 to 05:02 UTC on 2026-12-31: 14 VDD straps of 1.6 um on M8 (one in each gap between a VSS strap and the next VDD strap) and 371 vias to the VDD straps on M7 and M9, no signal wire moved; make eco-slack: setup +20.05 ps, hold +9.76 ps, worst register clock pin 34.11 ps, 0 pins over their slew limit; trials before it with signoff --only ir on copies: VDD 2.3587 % as routed, 2.1761 % with the fourth bump row alone, 1.97 % with the strap; layout checks and views PASS (clk skew 45.8 ps SS, 37.5 ps FF); runs/cold_start_mend.rst section 6"
grid-843087c-signoff1,843087c,babol_wme,signoff,0.020,0.000,0.010,0,0,9968.3,78912,"signoff run signoff/babol_wme.toml -j 6 --record on the final databases of row grid-843087c-eco, 05:37 to 06:33 UTC: SIGNOFF FAIL, 27 passed; ir failed only because signoff/pending still listed drop/VDD, which passed at 1.97 % (13.8 mV); rtl open (tool: row) after its first reading's proof ran from 05:39 to 06:17; wme_edit SIGNOFF PASS (28) beside it on its unchanged databases; runs/cold_start_mend.rst section 6"
grid-843087c-signoff,843087c,babol_wme,signoff,0.020,0.000,0.010,0,0,9968.3,78912,"signoff run signoff/babol_wme.toml -j 6 --record on the same databases with the ir row removed from signoff/pending, 06:33 to 07:31 UTC: SIGNOFF OPEN, 28 passed, rtl open (tool: row; the first reading's proof ran from 06:36 to 07:14, then the optimised reading read 6 outputs as differing); signoff --only rtl alone on the same databases beside it: PASS, 6 of 6, 257 s; IR VDD 1.97 % (13.8 mV), VSS 1.11 %, VDD_WM 0.40 %; setup +20.0 ps, hold +9.8 ps; power 44.135 mW; drc 0; runs/reports/babol_wme_grid_signoff.txt, runs/cold_start_mend.rst section 6"
spacing-543e3f9-function,543e3f9,babol_wme,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"make signoff-function SIGNOFF_JOBS=8 (signoff run --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/function), 17:14 to 17:17 UTC on 2026-12-31, with the start spacing test in test=chain step 14: bench 16 of 16, chain 84,188 cycles, lines 98.48 %, branches 97.83 %, mutants 28 of 30 and 20 of 20 (same draw, same two survivors); with wme_ingress.sv line 205 'if (!rst_n)' to 'if (!(!rst_n))' on a copy of 543e3f9: bench 15 of 16, chain fails at sample 535 beat 5 context 62; gatesim not run; runs/start_spacing.rst, runs/reports/function_start_spacing.txt"
