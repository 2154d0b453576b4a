run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
fic_tile_sizing_w3,2026-12-23,53ba310-dirty,fic_tile,cts,18.8,0.0,7.9,,,1517.8,10009,WORD_TRACKS 3 on the 79.032 x 69.000 um start outline; hold at SS only
fic_tile_sizing_w4,2026-12-23,53ba310-dirty,fic_tile,cts,14.2,0.0,3.9,,,1703.2,11213,WORD_TRACKS 4 on the 79.032 x 69.000 um start outline; hold at SS only
fic_tile_sizing_w5,2026-12-23,53ba310-dirty,fic_tile,cts,19.2,0.0,6.4,,,1913.7,12700,WORD_TRACKS 5 on the 79.032 x 69.000 um start outline; hold at SS only
fic_tile_trial_placement,2026-12-23,53ba310-dirty,fic_tile,place,31.7,0.0,,,,1684.5,11081,64.968 x 54.936 um; ideal clock; utilization 51.5%; SLVT 24.1%; hop +71.2 ps
fic_tile_trial_placement,2026-12-23,53ba310-dirty,fic_tile,cts,18.0,0.0,7.9,,,1727.1,11490,64.968 x 54.936 um; hold at SS and FF; utilization 52.8%; SLVT 20.7%; hop +37.4 ps
fic_top_trial_placement,2026-12-23,81f6dbe-dirty,fic_top,place,73.5,0.0,,,,2994.8,19316,294.678 x 146.880 um on the tile's 64.968 x 54.936 um views; ideal clocks
fic_top_trial_placement,2026-12-23,81f6dbe-dirty,fic_top,cts,1.1,0.0,8.1,0,,3078.7,19969,hold at SS and FF; tile clock pins within 12 ps; overflow from a trial global route
fic_tile_w5_outline,2026-12-23,HEAD,fic_tile,place,35.6,0.0,,,,1868.2,12389,68.424 x 58.440 um; ideal clock; utilization 50.7%; SLVT 25.7%; hop +51.7 ps
fic_tile_w5_outline,2026-12-23,HEAD,fic_tile,cts,18.2,0.0,8.0,,,1927.9,12986,68.424 x 58.440 um; hold at SS and FF; utilization 52.3%; SLVT 24.6%; hop +34.4 ps
fic_top_trial_placement_w5,2026-12-23,8b51fc4-dirty,fic_top,place,82.5,0.0,,,,3020.5,19506,308.502 x 153.900 um on the tile's 68.424 x 58.440 um views; ideal clocks
fic_top_trial_placement_w5,2026-12-23,8b51fc4-dirty,fic_top,cts,23.7,0.0,8.3,0,,3050.1,20026,hold at SS and FF; tile clock pins within 3 ps; overflow from a trial global route
fic_tile_route,2026-12-23,f3b4824-dirty,fic_tile,global_route,8.2,0.0,7.1,0,,2118.8,14964,port buffers on all inputs and 40 ps output slew; 63 tracks over the adjusted capacity on 61 gcell edges and none over real tracks; SS and FF
fic_tile_route,2026-12-23,f3b4824-dirty,fic_tile,route,8.9,0.0,8.9,0,0,2135.5,15252,136495 um of wire and 205815 vias on M2 to M6; utilization 57.9%; SLVT 18.2%; hop +17.1 ps
fic_tile_route,2026-12-23,f3b4824-dirty,fic_tile,final,8.9,0.0,8.9,0,0,2135.5,15252,flow extraction at SS TT FF: setup +8.9 +48.6 +70.7 ps and hold +23.6 +14.5 +8.9 ps
fic_tile_signoff,2026-12-23,f3b4824-dirty,fic_tile,signoff,23.8,0.0,8.8,0,0,2135.5,15252,SIGNOFF FAIL: gatesim power and ir on the bench's scan_out compare of the final netlist; every layout check passed
fic_tile_route_grid,2026-12-23,f3b4824-dirty,fic_tile,global_route,10.4,0.0,7.5,0,,2109.5,14913,M5 straps every 2.7 um; 603 tracks over the adjusted capacity on 592 gcell edges and none over real tracks; SLVT 29.2% before repair
fic_tile_route_grid,2026-12-23,f3b4824-dirty,fic_tile,route,11.0,0.0,9.1,0,0,2128.0,15216,138121 um of wire and 211642 vias; utilization 57.7%; SLVT 23.1%; drop estimate 0.30% on VDD (0.64% with M5 every 5.4 um)
fic_top_route,2026-12-23,58d4abb-dirty,fic_top,global_route,79.2,0.0,8.4,0,,3143.7,21208,316.386 x 157.140 um on the tile's final views; straight tile links wired before the route; 0 of 4480 jog; SS and FF
fic_top_route,2026-12-23,58d4abb-dirty,fic_top,route,87.6,0.0,8.7,0,0,3143.7,21208,276085 um of wire and 199420 vias; 0 of 4480 straight links jog; tile clock pins within 6.8 ps; setup at SS and hold at FF on extracted wires
fic_tile_signoff,2026-12-23,428653d,fic_tile,signoff,22.5,0.0,8.9,0,0,2128.0,15216,SIGNOFF PASS in func off and shift at SS TT FF; drop 0.262% on VDD at 10.88 mW; M5 straps every 2.7 um
fic_top_route,2026-12-23,58d4abb-dirty,fic_top,global_route,46.5,0.0,9.3,0,,3072.7,20630,316.656 x 157.140 um on the tile's final views; straight tile links wired before the route; 0 of 4480 jog; SS and FF
fic_top_route,2026-12-23,58d4abb-dirty,fic_top,route,50.0,0.0,8.4,0,0,3072.7,20630,266463 um of wire and 194658 vias; 0 of 4480 straight links jog; tile clock pins within 6.3 ps; setup at SS and hold at FF on extracted wires
fic_top_signoff,2026-12-23,58d4abb-dirty,fic_top,signoff,53.8,0.0,7.8,0,0,3072.7,20630,SIGNOFF OPEN in func off and shift at SS TT FF; open structure (constant reg_rdata bits) and crossings (shift-mode reset entry); drop 1.67% VDD_AON 1.08% VDD_FAB 1.51% VSS
release_signoff,2026-12-23,d6885d5,fic_tile,signoff,22.5,0.0,8.9,0,0,2128.0,15216,make signoff on a clean checkout; SIGNOFF PASS in func off and shift at SS TT FF; drop 0.262%
release_signoff,2026-12-23,d6885d5,fic_top,signoff,53.8,0.0,7.8,0,0,3072.7,20630,make signoff on a clean checkout; SIGNOFF PASS in func off and shift at SS TT FF; drop 1.67% VDD_AON 1.08% VDD_FAB 1.51% VSS; 23 of 23 build and own-check targets passed
release_signoff,2026-12-23,6002560,fic_tile,signoff,22.5,0.0,8.9,0,0,2128.0,15216,make signoff on a clean checkout with both levels views; SIGNOFF PASS in func off and shift at SS TT FF; drop 0.262%
release_signoff,2026-12-23,6002560,fic_top,signoff,53.8,0.0,7.8,0,0,3072.7,20630,make signoff on a clean checkout with both levels views; SIGNOFF PASS in func off and shift at SS TT FF; drop 1.67% VDD_AON 1.08% VDD_FAB 1.51% VSS; 24 of 24 targets passed
fic_top_clock_gating,2026-12-23,91fdcfd,fic_top,route,31.3,0.0,8.0,0,0,2866.9,17000,gated top banks with trees below each gate built first; working-tree sign-off with the ECO stage; 110 clock gates; top's own power 9.50 mW against 12.54
release_signoff,2026-12-23,1574866,fic_tile,signoff,22.5,0.0,8.9,0,0,2128.0,15216,release 1.0: make signoff on a clean checkout with the lock compared; SIGNOFF PASS in func off and shift at SS TT FF; drop 0.262%; ECO nothing to repair
release_signoff,2026-12-23,1574866,fic_top,signoff,31.3,0.0,8.0,0,0,2866.9,17000,release 1.0: make signoff on a clean checkout with the lock compared; SIGNOFF PASS in func off and shift at SS TT FF; drop 1.31% VDD_AON 1.08% VDD_FAB 1.46% VSS; 25 of 25 targets passed
fic_top_repair_E1c,2026-12-23,f2c1881-dirty,fic_top,global route,67.3,0.0,9.2,0,,2921.0,17881,placement hands back its own buffers; repair buffers 8617
fic_top_repair_E1a,2026-12-23,f2c1881-dirty,fic_top,global route,65.3,0.0,9.1,0,,2936.8,17690,E1c with tree skew limit 10 ps; repair buffers 8251
fic_top_repair_E1b,2026-12-23,f2c1881-dirty,fic_top,global route,77.3,0.0,9.7,0,,2850.0,17188,E1a with the tree built without timing; repair buffers 8000
fic_top_repair_E2a,2026-12-23,f2c1881-dirty,fic_top,global route,73.5,0.0,10.0,0,,2691.8,14657,scan chains reordered behind the tree by leaf latest first; repair buffers 5380 (hold 965)
fic_top_repair_E2b,2026-12-23,f2c1881-dirty,fic_top,global route,80.4,0.0,9.7,0,,2700.2,14723,E2a with leaves in 5 ps bins; repair buffers 5444 (hold 1138)
fic_top_repair_E2d,2026-12-23,f2c1881-dirty,fic_top,global route,60.8,0.0,10.2,0,,2705.5,14841,E2a with the tree built without timing; repair buffers 5595 (hold 1178)
fic_top_repair_E2c,2026-12-23,f2c1881-dirty,fic_top,global route,70.6,0.0,10.2,0,,2655.3,14340,E2a with delay cells for hold repair; repair buffers 5063 (hold 645)
fic_top_repair_E3,2026-12-23,f2c1881-dirty,fic_top,global route,34.8,0.0,2.4,1,,2302.0,10985,E2c with electrical repair buffers pruned at 200 ps; repair buffers 1708 at global route and 2114 after the ECO
fic_top_repair_F1,2026-12-23,f2c1881-dirty,fic_top,global route,34.3,0.0,8.9,1,,2352.2,11568,E3 keeping 12 ps over the hold margin then hold repair again; repair buffers 2291 and 2744 after the ECO
fic_top_repair_F3,2026-12-23,f2c1881-dirty,fic_top,global route,34.3,0.0,8.4,1,,2338.8,11457,E3 pruned at 250 ps; one routed slew miss and the ECO rebuffered 1850 nets; 4030 after the ECO
fic_top_repair_G1,2026-12-23,f2c1881-dirty,fic_top,global route,38.6,0.0,1.5,1,,2290.1,10714,E3 without output port buffers; repair buffers 1437 and 1939 after the ECO
release_signoff,2026-12-24,cf765a0,fic_top,signoff,46.3,0.0,7.1,1,0,2325.6,11391,release 1.1 attempt: SIGNOFF FAIL in electrical only; pruning took the scan_en tree (1141 pins over the slew limit) and 324 ports' only buffers; tile SIGNOFF PASS
release_signoff,2026-12-24,a2843da,fic_tile,signoff,22.5,0.0,8.9,0,0,2128.0,15216,release 1.1 attempt: SIGNOFF PASS; DEF and views byte for byte those of 1574866
release_signoff,2026-12-24,a2843da,fic_top,signoff,45.3,0.0,10.7,1,0,,11469,release 1.1 attempt: SIGNOFF FAIL in electrical only (scan_en tree 1084 pins over at SS); 2192 repair buffers; own power 8.30 mW at TT; 24 of 25 own checks passed
fic_top_repair_H1,2026-12-24,8fbe798,fic_top,signoff,45.8,0.0,10.3,,,,11735,top flow of 8fbe798 on the a2843da tile; signoff --only electrical and slack PASS; 2458 repair buffers
release_signoff,2026-12-24,fba0a18,fic_tile,signoff,22.5,0.0,8.9,0,0,2128.0,15216,release 1.1: make signoff on a clean checkout with the lock compared; SIGNOFF PASS in func off and shift at SS TT FF; DEF and views byte for byte those of 1574866; ECO nothing to repair
release_signoff,2026-12-24,fba0a18,fic_top,signoff,45.4,0.0,10.3,0,0,2394.5,11735,release 1.1: make signoff on a clean checkout with the lock compared; SIGNOFF PASS in func off and shift at SS TT FF; 2458 repair buffers; own power 8.32 mW at TT; drop 1.20% VDD_AON 1.08% VDD_FAB 1.37% VSS; ECO 131 hold cells; 25 of 25 targets passed
eco_rounds_bad_tile,2026-12-24,61455a7,fic_tile,eco,9.2,0.0,9.6,,0,,,ECO stage in rounds on the bad tile of c089fc9: -49.2 ps setup and -9.7 ps hold repaired in 2 rounds; 172 cells inserted 287 resized 1014 nets rerouted; one round had left -11.8 ps
eco_rehearsal_top_c089fc9,2026-12-24,3e2f833,fic_top,signoff,39.9,0.0,10.3,,0,2458.0,,metal-only rehearsal on the top of c089fc9 (CTRL[2] on spare group g06); variant sign-off of logic timing layout and decks: 22 checks passed including frozen rtl equiv slack clocks electrical drc lvs; function and project groups not run
release_signoff,2026-12-24,61455a7,fic_tile,signoff,23.0,0.0,8.7,0,0,2146.3,15312,release 1.2: make signoff on a clean checkout with the lock compared; SIGNOFF PASS in func off and shift at SS TT FF; 168 spares; final.def md5 9fe7cf00eaec; ECO nothing to repair
release_signoff,2026-12-24,61455a7,fic_top,signoff,39.9,0.0,10.3,0,0,2458.0,12262,release 1.2: make signoff on a clean checkout with the lock compared; SIGNOFF PASS in func off and shift at SS TT FF; 140 spares; 2781 repair buffers; own power 8.51 mW at TT; drop 1.24% VDD_AON 1.09% VDD_FAB 1.41% VSS; ECO 227 hold cells; 29 of 29 own checks passed
top_tree_hold_margin_4,2026-12-24,f4fba2f-dirty,fic_top,eco,37.9,0.0,10.7,,0,,,trial on the build of 61455a7: tree-stage hold margin 4 ps for the top; 2803 repair buffers; ECO hold in two rounds (213 and 45 cells)
top_tree_hold_margin_0,2026-12-24,f4fba2f-dirty,fic_top,eco,37.2,0.0,10.1,,0,,,trial on the build of 61455a7: tree-stage hold margin 0 ps for the top; 2843 repair buffers; ECO hold in two rounds (238 and 49 cells)
top_tree_hold_none,2026-12-24,f4fba2f-dirty,fic_top,eco,43.7,0.0,9.0,,0,,,trial on the build of 61455a7: no tree-stage hold repair for the top; 3100 repair buffers; 1137 hold buffers at global route
top_change_holds_rehearsal,2026-12-24,05462bd-dirty,fic_top,eco_metal,40.6,0.0,11.4,,0,,,rehearsal change file of 1.2 on the 1.2 base with clock scan_en and test_mode nets held: 1128 held; 4 signal neighbours rerouted; no held net moved
top_change_no_holds_rehearsal,2026-12-24,05462bd-dirty,fic_top,eco_metal,,,,,,,,same change without holds: the stage failed since the router moved clknet_leaf_1__11460_
release_signoff,2026-12-24,448b05c,fic_tile,signoff,23.0,0.0,8.7,0,0,2146.3,15312,release 1.3: tile of release 1.2 byte for byte (final.def md5 9fe7cf00eaec); make signoff SIGNOFF PASS; signoff run --release SIGNOFF PASS
release_signoff,2026-12-24,448b05c,fic_top,signoff,39.8,0.0,10.3,0,0,2458.0,12262,release 1.3: metal-only change of the 1.2 base (md5 d4047a27d211) to md5 a27609314269; frozen 1 added 1 removed 0 resized 0 moved 24 nets rerouted; 10 spares of g06; clock_skew 24.6 ps; make signoff top run failed gatesim size equiv for a missing synth.v; signoff run --release verdict in runs/release_signoff.rst
release_signoff,2026-12-25,d5f9db8,fic_tile,signoff,23.0,0.0,8.7,0,0,2146.3,15312,release 1.3.1: tile of release 1.2 byte for byte (final.def md5 9fe7cf00eaec); make signoff SIGNOFF PASS (27 passed); signoff run --release SIGNOFF PASS (28 passed)
release_signoff,2026-12-25,d5f9db8,fic_top,signoff,39.8,0.0,10.3,0,0,2458.0,12262,release 1.3.1: the design of release 1.3 byte for byte (final.def md5 a27609314269 on the 1.2 base d4047a27d211); make signoff SIGNOFF PASS (31 passed) with frozen and the planted priority fault caught; signoff run --release SIGNOFF PASS (32 passed); hand-off 37 files
release_signoff,2026-12-25,4b99ddb,fic_tile,signoff,23.0,0.0,8.7,0,0,2146.3,15312,bench closure on 1.3.1: design of 1.3.1 byte for byte (final.def md5 9fe7cf00eaec); make signoff SIGNOFF PASS (27 passed); signoff run --release SIGNOFF PASS (28 passed)
release_signoff,2026-12-25,4b99ddb,fic_top,signoff,39.8,0.0,10.3,0,0,2458.0,12262,bench closure on 1.3.1: design of 1.3.1 byte for byte (final.def md5 a27609314269 on base d4047a27d211); stronger bench; make signoff SIGNOFF PASS (31 passed) with frozen and faults; default mutant draw 29/30 and 20/20; signoff run --release SIGNOFF PASS (32 passed); hand-off 37 files
mutant_draws,2026-12-25,4b99ddb,fic_top,mutants,,,,,,,,draws 2 to 16 with the closure's bench: 26 to 30 of 30 and 18 to 20 of 20 each; 37 survivors listed in runs/bench_closure_1_3_1.rst
top_reset_edges_1,2026-12-25,e84c362-dirty,fic_top,global_route,3.9,0.0,3.0,,,,,release 1.4 run 1: units' push and pop on the gated port outputs; before repair; worst path stream_out2_ready to its head register; stopped there (runs/release_1_4.rst)
top_reset_edges_2,2026-12-25,e84c362-dirty,fic_top,eco,40.8,0.0,12.2,,,,,release 1.4 run 2: push and pop on the registers; global route +21.9 ps after repair; sign-off crossings failed on the gated readiness ahead of the STATUS[2] synchronizer
top_reset_edges_3,2026-12-25,dfda434,fic_top,eco,22.7,0.0,11.7,,,,,release 1.4 run 3 (the release layout with final.def md5 6c08e0b973fc): STATUS[2] from a register; setup at SS and hold at FF from the flow; 3094 repair buffers and 10 inverters
top_reset_edges_3,2026-12-25,dfda434,fic_top,signoff,26.9,0.0,11.6,0,0,2439.8,12502,release 1.4 run 3 in the working build: make top-signoff SIGNOFF PASS (30 passed); top's own power 7.96 mW
release_signoff,2026-12-25,d3b86f9,fic_tile,signoff,23.0,0.0,8.7,0,0,2146.3,15312,release 1.4: tile of release 1.2 byte for byte (final.def md5 9fe7cf00eaec); make signoff SIGNOFF PASS (27 passed); signoff run --release SIGNOFF PASS (28 passed)
release_signoff,2026-12-25,d3b86f9,fic_top,signoff,26.9,0.0,11.6,0,0,2439.8,12502,release 1.4: the top laid out again from the mended RTL (final.def md5 6c08e0b973fc); make signoff SIGNOFF PASS (30 passed) with the planted priority fault caught; signoff run --release SIGNOFF PASS (31 passed); 30 of 30 targets; hand-off 34 files; own power 7.96 mW
top_hold_to_margin_B,2026-12-25,0274ac3-dirty,fic_top,eco,24.0,0.0,8.1,,,,,release 1.4.1 trial B: hold repair to the margin alone at global route and in the ECO stage; 2133 repair buffers and 10 inverters; flat setup +12.5 ps at SS over all paths
top_hold_to_margin_A,2026-12-25,0274ac3-dirty,fic_top,eco,40.1,0.0,8.1,,,,,release 1.4.1 trial A (the release flow): hold repair to the margin alone at every stage; 2098 repair buffers and 10 inverters; flat setup +28.7 ps at SS and flat hold +8.1 ps at FF over all paths; final.def md5 867a40bf8e34
release_signoff,2026-12-25,edf59dd,fic_tile,signoff,23.0,0.0,8.7,0,0,2146.3,15312,release 1.4.1: tile of release 1.2 byte for byte (final.def md5 9fe7cf00eaec); make signoff SIGNOFF PASS (27 passed); signoff run --release SIGNOFF PASS (28 passed)
release_signoff,2026-12-25,edf59dd,fic_top,signoff,43.6,0.0,5.9,0,0,2381.7,11506,release 1.4.1: the top laid out again with hold repair to the margin alone (final.def md5 867a40bf8e34); make signoff SIGNOFF PASS (30 passed) with the planted fault caught; signoff run --release SIGNOFF PASS (31 passed); 30 of 30 targets; hand-off 34 files; 2098 repair buffers; flat setup +28.7 ps; own power 7.83 mW
