run,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
txf_sc_grt_1,txf_sc,global route (trial),0.0435,0.0,-0.0079,30,,1683.3,,no fences; 87 nets across the regfiles; 50 extra iterations stopped with overflow; slack at placement with ideal clocks
txf_sc_grt_2,txf_sc,global route (trial),0.0304,0.0,-0.0074,0,,1687.1,,channels and strips fenced; zero overflow after 9 extra iterations; slack at placement with ideal clocks
txf_sc_cts_1,txf_sc,clock tree,,,-0.0724,,,,,hold repair stopped at 2607 buffers (RSZ-0060); four macro clock pins on one leaf
txf_sc_cts_2,txf_sc,clock tree,0.0230,0.0,0.0038,,,1881.0,,own leaf buffer per macro; HB cells for hold; 1481 hold buffers; placement parasitics
txf_sc_route_1,txf_sc,detailed route,0.0144,0.0,0.0100,0,1,1891.2,,M4 spacing at the abutting parameter macros; slack at global route
txf_sc_final_1,txf_sc,final,0.0453,0.0,0.0129,0,0,1885.0,,parameter macros 1 um apart; 89 slew violations on SE pins; extracted
txf_sc_final_2,txf_sc,final,0.0463,0.0,0.0126,0,0,1885.7,,repair_design after setup repair; no electrical violation; extracted
txf_sc_signoff_1,txf_sc,sign-off (whole),0.0463,0.0,0.0126,0,0,1885.7,,FAIL: macro clock buffer and net share a name; scan_out unbuffered; bench/inside; mutants 76.7%; record
txf_sc_signoff_2,txf_sc,sign-off (layout checks),0.0390,0.0,0.0127,0,0,1885.2,,22 of 22 layout and netlist checks pass after the renaming and scan_out buffers
txf_sc_signoff_3,txf_sc,sign-off (layout checks),0.0466,0.0,0.0128,0,0,1885.3,,chains end on a flop without buffer loads; 22 of 22 pass; IR drop 0.76%
txf_top_place_1,txf_top,placement,-0.0524,-0.0868,-0.0076,,,4097,,merged pin-stage reset across the strip; valid fanout to 128-bit gating; 2254 nets across the middle (105% of free tracks)
txf_top_grt_1,txf_top,global route (trial),,,,888586,,,,5 rounds on txf_top_place_1; band M2/M4 about three times over at the middle
txf_top_place_2,txf_top,placement,0.0101,0.0,0.00006,,,,,lane words zeroed at the lane register; 1441 nets across the middle (67% of free tracks)
txf_sc_signoff_4,txf_sc,sign-off (whole),0.0466,0.0,0.0128,0,0,1885.3,,FAIL: gatesim (bench checks lane_take before the reset edge); mutants open 24 of 30; 25 checks pass incl. coverage
txf_sc_gatesim_1,txf_sc,gate simulation,,,,,,,,22 of 22 runs pass on synth and final netlists after the bench waits for the reset edge
txf_top_place_3,txf_top,placement,-0.0390,-0.2673,0.00015,,,,f3f2eac,views of the routed partition; take paths of the far partitions at ideal clocks
txf_top_cts_1,txf_top,clock tree,-0.3897,-46.61,0.0097,,,,,builder's tree for the partition pins: 412 to 582 ps with a 390 ps slew; placement parasitics
txf_top_cts_2,txf_top,clock tree,-0.0598,-0.7605,0.0125,,,,,own tree to the partition pins within 1 ps; registers trail them by 290 ps; slot-map registers in the west
txf_top_place_4,txf_top,placement,0.0013,0.0,0.00092,,,,f3f2eac,slot-map registers anchored at their partition
txf_top_cts_3,txf_top,clock tree,0.0010,0.0,-0.0210,,,4379.7,f3f2eac,three lane_valid inputs miss hold at FF; placement parasitics
txf_sc_signoff_5,txf_sc,sign-off (whole),0.0466,0.0,0.0128,0,0,1885.3,35fc716,SIGNOFF PASS: 27 checks; mutants 27 of 30 by the design's own bench
txf_top_grt_2,txf_top,global route (probe),0.0010,0.0,-0.0210,762054,,4379.7,f3f2eac,two rounds; band at density 0.55 full; M6 over the partitions counted at 45%
txf_top_grt_3,txf_top,global route (probe),-0.0020,-0.0112,-0.0129,168639,,4371.8,,density 0.35; two rounds
txf_top_grt_4,txf_top,global route (probe),-0.0020,-0.0112,-0.0129,60891,,4371.8,df098b3,partition view without M5 obstructions and M5 obstructed over the partitions; two rounds
txf_top_grt_5,txf_top,global route,-0.0020,-0.0112,-0.0129,340,,4371.8,,fifteen rounds with the tree's spacing rules dropped; repair_design on global-route parasitics stopped after 18 minutes without progress
txf_top_cts_4,txf_top,clock tree,-0.0020,-0.0112,-0.0129,,,4371.8,df098b3,placement density 0.35; three lane_valid inputs miss hold at FF; placement parasitics
txf_top_cts_5,txf_top,clock tree,-0.0030,-0.0200,-0.0122,,,4360.3,,delay buffers side by side at the tap: 25 ps each instead of 63 to 88; placement parasitics; scratch run of the committed stage
txf_top_grt_6a,txf_top,global route (probe),-0.5137,-74.988,-0.0798,457,,4360.3,721ce7f,clock nets M4-M7; global-route parasitics; delay buffers beside their driver
txf_top_grt_6b,txf_top,global route (probe),-0.6466,-73.950,-0.1343,387,,4360.3,721ce7f,clock nets M6-M7 only: partition pins spread 174 ps
txf_top_grt_6c,txf_top,global route (probe),-0.5768,-116.346,-0.1422,,,4779.0,721ce7f,wires cut at 100 um; pin access; resistance-aware; worst path from the merged pin stage across the strip
txf_top_route_2_grt,txf_top,global route,-0.4738,-66.327,-0.1166,451,,4381.4,de68227,pin stage at the mean of its pins; repeaters in the partition tree; pin access; no repair on global-route parasitics
txf_top_signoff_probe_1,txf_top,routed probe (extracted),-0.5360,-141.426,-0.0928,,1,4360.3,721ce7f,route of run A of txf_top_grt_6; signoff --only logic layout timing lvs on a scratch configuration; threshold ECO then -0.391 ns
txf_top_route_2,txf_top,routed (extracted) and signoff subset,-0.6397,-55.269,-0.1729,,6,4381.4,dc89c81,twenty detailed-route iterations; threshold ECO 3056 cells to LVT; signoff --only logic layout timing lvs: electrical slack lvs ir routing fail; flat func SS -1.005 ns
txf_top_signoff_1,txf_top,whole signoff run (routed top of txf_top_route_2),-0.6397,-55.269,-0.1298,,6,4381.4,5214f0f,SIGNOFF FAIL in 17 min 45 s: gatesim (bench fixed in 3f39b0d) electrical slack clocks ir lvs routing drc fail; routing and GDS markers traced to patches dropped by the ECO stage (fixed in fd28fd6)
txf_top_grt_7a,txf_top,global route (probe),-0.6501,-46.848,-0.1421,455,,4374.4,5214f0f,register tree with -distance_between_buffers 50: no better
txf_top_grt_7b,txf_top,global route (probe),-0.5483,-48.839,-0.2770,5134,,4987.7,5214f0f,"as 7a and signal wires estimated at 1.5 times their RC for repair: 2600 more buffers, overflow 5134; clock spread +302 ps"
txf_top_grt_7c,txf_top,global route (probe),-0.4716,-65.743,-0.1072,436,,4383.9,5214f0f,register tree root of its own ahead of the balance delays: clock spread +115 ps against +171; taken into the flow (52abbd9)
txf_top_grt_7d,txf_top,global route (probe),-0.7337,-62.485,-0.2673,9581,,5027.6,52abbd9,as 7c and repair_design with a slew margin of 50% and a capacitance margin of 30%: 5200 more buffers; clock spread +347 ps
txf_top_route_3_grt,txf_top,global route,-0.5264,-82.984,-0.1420,424,,4383.7,e9ee354,grid without M5 over the partitions; register tree root of its own; balance delays a row apart
txf_top_route_3,txf_top,routed (extracted),-0.4402,-51.690,-0.1643,,6,4383.7,e9ee354,twenty detailed-route iterations; ECO 3205 cells to LVT with the router's patches kept
txf_top_signoff_2,txf_top,whole signoff run (route 3) in make signoff,-0.4402,-51.690,-0.1137,,6,4383.7,4e58a78,SIGNOFF FAIL: slack electrical clocks routing lvs fail; levels failed on a stale scratch report and passes alone; drc ir gatesim pass; txf_sc SIGNOFF PASS; flat func SS -0.751 ns
txf_top_route_3_clock_vt,txf_top,routed probe (ECO variant) and signoff --only slack clocks,-0.4402,,-0.1207,,6,4383.7,a7c94fa,east half of the register tree to RVT: port skew passes; output hold -0.027 ns at FF on 928 outputs; hold and setup endpoints worse; taken out in cdb98ee
txf_top_mutants_1,both,function checks (lock design bench coverage mutants),,,,,,,3441eae,txf_top mutants 29 of 30 and 19 of 20 (control 18 before); txf_sc 27 of 30 and 18 of 20 by its own bench; coverage unchanged; lock fails on the partition limits
txf_sc_signoff_6,txf_sc,whole signoff run (74 um outline),0.0395,0.0,0.0032,0,0,1886.8,a6191a0,27 pass; ir fails 1.25% VSS at the parameter macros (8 via-stack rows 10.3 um apart); record compares the earlier outline; die 6206 um2 in its goal
txf_top_place_3,txf_top,placement,,,,,,,,revised floorplan: copies kept; port buffers; middle stage at the middle; 3250 lane repeaters in the channels; decap tiles during gpl after three divergences (GPL-0305); floorplan check passes
txf_sc_port_clock_1,txf_sc,routed,0.0336,0.0,0.0099,0,0,1880.1,0820b52,port registers within 21.7 ps at SS (was 42.1) by trimmed leaf buffers; R14's 10 ps not reached
txf_top_grt_8a,txf_top,global route (probe),,,,,,,0820b52,trunk NDR kept in global route: one rule dropped every 15 rounds (9 min each); stopped after 40 min
txf_top_grt_8b,txf_top,global route,-0.4514,-74.324,-0.0775,6876,,4745.7,0820b52,every NDR off in global route; lane repeaters stacked from the partitions' north edge; partition pins 584 ps at SS
txf_top_grt_8c,txf_top,global route (probe),-0.5655,-92.137,-0.0903,6836,,4696.8,0820b52,trunk and tree repeaters 100 um apart: partition pins 795 ps; rejected
txf_top_grt_8d,txf_top,global route,-0.9139,-42.311,-0.1200,1958,,4772.6,dc131fe,lane repeaters spread over the upper 48 um of each channel; station registers drive the channel wires (560 ps slew); partition pins 632 ps
txf_top_grt_8e,txf_top,global route (probe),-0.5794,-60.514,-0.0744,2041,,,dc131fe,as 8d with the trunk and tree 16 rows above the partitions: partition pins 626 ps spread 24 ps
txf_top_grt_8f,txf_top,global route (probe),-0.2824,-28.118,-0.0789,1412,,,dc131fe,as 8e with a BUFx12f driver at every lane and station register and BUFx8 lane repeaters; taken into the flow
txf_sc_eco_bench_1,txf_sc_eco,bench (patched RTL),,,,,,,,15 of 15 runs pass after three bench values follow AM_LEN; latency 138 in every format; 128.0 Gb/s
txf_sc_eco_1,txf_sc_eco,sign-off (whole),0.02853,0.0,0.00989,,0,1920.2,b2336af,SIGNOFF PASS 29 checks; 131 register inputs changed by proof; 374 new cells 25 spares 17 buffers; none moved or removed; 1075 nets rerouted
txf_sc_signoff_7,txf_sc,whole signoff run (74 um outline),0.0343,0.0,0.0095,0,0,1874.9,4716b98,SIGNOFF PASS: 28 checks in 642 s; record written; IR 0.79%; channels 11.90 um
txf_sc_eco_2,txf_sc_eco,whole signoff run (ECO on the partition of 4716b98),0.0330,0.0,0.0093,,0,1915.0,4716b98,"SIGNOFF PASS: 29 checks in 875 s; 374 new cells, 25 spares, 17 buffers; no net renamed"
txf_top_grt_9a,txf_top,global route (probe),-1.3313,-264.853,-0.4564,93041,,5519.0,19e6725,lane words at one row through every channel with a 22 um band; global routing broke down
txf_top_grt_9b,txf_top,global route (probe),-0.1210,-13.805,-0.0728,0,,5461.7,19e6725,as 9a with a 28 um band (die 108 um); no overflow; clock rules taken off in global route
txf_top_grt_9c,txf_top,global route (probe),-0.2394,-19.493,0.0092,0,,5471.1,19e6725,as 9b with the trunk's rule kept and the core reset synchronizer at the middle
txf_top_grt_9d,txf_top,global route,-0.0397,-0.810,-0.0699,0,,5464.5,19e6725,as 9c with core reset column taps and a second setup pass; the flow from 19e6725
txf_top_grt_9e,txf_top,global route (probe),,,,,,,19e6725,as 9d with a 25 um band; GRT-0273 restarts with overflow; stopped after 26 min
txf_top_mutants_2,both,function checks (lock design bench mutants),,,,,,,19e6725,txf_top 29 of 30 and 19 of 20; txf_sc 27 of 30 and 18 of 20 by its own bench (28 and 19 with the partition bench); before and after alike; benches unchanged
txf_sc_gate_probe_1,txf_sc,bench (copy with a gated-clock check),,,,,,,19e6725,check of gclk against the gate rule fails on all four hand-made clock-gate mutants and passes on the design; signoff fails it (bench/inside; mutants bench does not build); not committed
txf_top_signoff_3,txf_top,whole signoff run (revised floorplan),0.0101,0.0,-0.0031,0,7,5472.6,7882922,SIGNOFF FAIL: 23 passed; hold -3.1 ps FF on 19 lane inputs; 1772 slews at SS; 1 M6 spacing; 6 M6.W.3; clocks and LVS pass; 37 min
txf_top_flat_1,both,flat timing (revised floorplan),0.0099,0.0,-0.0052,,,,7882922,func and shift at SS and FF; hold at FF -5.2 ps func and -4.1 ps shift on the lane inputs
txf_top_route_4,txf_top,detailed route and ECO,0.0056,0.0,0.0090,0,0,5472.6,7882922,router 0 violations in 8 iterations with the trunk's double width on M6 and M7 only; ECO 592 LVT swaps and 99 new cells (82 delay cells); flow's own final extraction
txf_top_route_5a,txf_top,clean-checkout make signoff (stopped in the ECO stage),,,,0,0,,f2556ea,trunk at minimum width; detailed route 0 violations in 8 iterations (36.6 min); ECO hold repair at 20 ps stopped at RSZ-0060 after 804 buffers; run stopped after 68 min
txf_top_route_5b,txf_top,ECO stage alone on route_5a's routed top,0.0039,0.0,0.0104,,,5579.8,b225e24,hold at 10 ps and delay cells at 20 ps from ports; 1001 new cells; partial reroute of 16004 nets stopped at DRT-1231 on a scan-enable pin; figures placed with new nets at no wire
release_1,all four,clean-checkout make signoff SIGNOFF_ARGS=--record,-0.0702,-0.4716,0.0019,0,0,5582.8,a928665,2 h 56 min; txf_sc and txf_sc_eco SIGNOFF PASS; txf_top FAIL (setup -70.2 ps on 8 lane_valid[4] endpoints; 83 slews at SS); txf_top_eco FAIL (same; frozen start was the level's own database); routing and DRC clean; scripts step run after on the same build
txf_top_flat_2,both,flat timing (release_1 build),-0.0667,-0.4478,0.0011,,,,a928665,func setup at SS -66.7 ps on the lane_valid[4] paths; hold +1.1 ps FF; with the ECO partition -66.9 ps and +1.4 ps
txf_top_signoff_4,txf_top,whole signoff run with the threshold-swap stage (release_1 build from 8_post on),0.0184,0.0,0.0002,0,0,5582.8,5269aaf,21 cells to LVT; slack passes; electrical open (83 slews); txf_top_eco levels failed on the partition GDS rebuilt in the copied build; not a clean checkout
txf_top_flat_3,both,flat timing (txf_top_signoff_4 build),0.0180,0.0,-0.0009,,,,5269aaf,setup +18.0 ps; hold at FF -0.9 ps func on one endpoint and -0.3 ps shift
txf_top_flat_eco_3,both,flat timing with the ECO partition (txf_top_signoff_4 build),0.0179,0.0,-0.00001,,,,5269aaf,setup +17.9 ps; hold at FF -0.01 ps func and +0.3 ps shift
release_2,all four,clean-checkout make signoff SIGNOFF_ARGS=--record,0.0134,0.0,-0.0094,0,0,5601.5,45f7cd6,3 h 2 min; txf_sc and txf_sc_eco SIGNOFF PASS; txf_top and txf_top_eco FAIL (hold at FF -9.4 ps on 7 lane_valid[4] endpoints; 40 slews at SS worst 0.844 ns); routing and DRC clean
txf_top_flat_4,both,flat timing (release_2 build),0.0129,0.0,-0.0108,,,,45f7cd6,setup +12.9 ps at SS; hold at FF -10.8 ps func and -9.9 ps shift; with the ECO partition -10.3 and -10.1 ps
txf_top_route_7,txf_top,timing of the release_2 final database read in the flow's sessions,0.0134,0.0,-0.0094,,,,45f7cd6,flow order read lane_valid[4] hold +9.4 ps and setup +46.4 ps; extraction before the SDC and per-corner port delays read -9.4 and +72.8 ps as sign-off
release_3,all four,clean-checkout make signoff SIGNOFF_ARGS=--record (release 1.0),-0.0022,-0.0182,0.0041,0,0,5619.0,56216c0,3 h 44 min; txf_sc and txf_sc_eco SIGNOFF PASS; txf_top and txf_top_eco OPEN on listed misses (setup at SS -2.2 ps on 17 lane 4 port endpoints; 38 slews at SS worst 0.467 ns); hand-off built
txf_top_flat_5,both,flat timing (release_3 build),0.0018,0.0,0.0022,,,,56216c0,setup +1.8 ps at SS; hold at FF +2.2 ps func and +2.9 ps shift; with the ECO partition +0.7 +2.6 and +3.0 ps; passes
txf_top_post_8,txf_top,stage-alone 8_post and 9_final from the release_3 8_eco database,-0.0041,-0.0536,0.0039,,,,56216c0,no clock-net driver swapped and hold-cell LVT swaps one at a time; no better than release_3 (-2.2 ps); not kept
txf_top_mutants_3,both,function checks (lock design bench mutants),,,,,,,347e5f7,txf_top 29 of 30 and 19 of 20; txf_sc 27 of 30 and 18 of 20 by its own bench (28 and 19 with the partition bench); before and after alike; no survivor shows at a port; benches unchanged
txf_sc_port_compare_1,both,bench (copies compared with the design at every port),,,,,,,347e5f7,survivors 5 27 110 (partition) and 19 105 (top) by hand and from the mutated netlist: no port differs in any cycle over the bench runs; runs with test_mode 1 and a sweep of one- and two-cycle resets around the hold window; not committed
txf_sc_clock_vt_1,txf_sc,routed (flow and sign-off timing),0.0339,0.0,0.0095,,,1878.2,a0ca427,clock buffers in SLVT; insertion at the latest sink 324.4 to 288.6 ps (287.0 to 251.3 ps counted from the pin); BUFx24 macro clock buffers probe 247.7 ps with flow setup 7.3 ps worse not kept
txf_top_grt_10,txf_top,global route (SLVT clock cells),-0.0199,-0.1312,-0.0499,0,,5423.9,a0ca427,partition pins 415.8 ps mean at SS against 495.8 with LVT; setup TNS -131.2 against -414.0 ps; zero overflow
release_4,all four,clean-checkout make signoff SIGNOFF_ARGS=--record,0.0083,0.0,0.0063,0,0,5569.7,a0ca427,4 h 7 min; txf_sc and txf_sc_eco SIGNOFF PASS; txf_top and txf_top_eco FAIL on the stale pending row txf_top:slack alone (timing passes) and OPEN on 13 slews at SS worst 0.358 ns; hand-off built
txf_top_flat_6,both,flat timing (release_4 build),0.0138,0.0,0.0034,,,,a0ca427,setup +13.8 ps at SS; hold at FF +3.4 ps func and shift; with the ECO partition +12.4 +3.2 and +4.3 ps; passes
txf_top_slew_1,txf_top,8_slew and 9_final on the release_4 build; signoff,0.0074,0.0,0.0062,0,0,5572.2,42f9411,last slew stage: 17 nets over 290 ps repaired (3 resized; 13 split with 20 buffers); routing 0 violations in 24.7 min; sign-off electrical 13 of 13 pass worst 0.288 ns at SS (was 13 pins over; worst 0.358 ns); whole top run 28 passed; levels and record failed as the build held no partition sign-off run
release_5,all four,clean-checkout make signoff SIGNOFF_ARGS=--record,0.0092,0.0,0.0051,0,0,5573.2,42f9411,4 h 21 min; SIGNOFF PASS at txf_sc txf_sc_eco txf_top and txf_top_eco; top slews 0 (worst 0.290 ns at SS); project scripts fail only on the listed insertion and tap-skew misses; hand-off built
txf_top_flat_7,both,flat timing (release_5 build),0.0139,0.0,0.0021,,,,42f9411,setup +13.9 ps at SS; hold at FF +2.1 ps func and +2.8 ps shift; with the ECO partition +13.0 +2.5 and +3.0 ps; passes
txf_sc_bench_seeds_1,txf_sc,bench (random starts 1 to 16),,,,,,,026c364,partition bench stopped on pop_matches_schedule at the first edge from starts 2 and 7; assertions held off until its first reset ends as in the top bench; 16 of 16 starts pass all three runs; mutants 28 of 30 and 19 of 20 unchanged
txf_top_repeat_1,both,each stage run again from its own input (make repeat-sc / repeat-top),,,,,,,0c73b44,every partition stage (1_synth to 9_final) and the top's 1_synth to 5_2_place and 8_grt repeat exactly; the top's 7_cts did not (optimize_mirroring flipped 12 cells); without the step it repeats (11 of 11 outputs); REPEAT_VARY=1 seen to fail on 3_pdn
txf_sc_port_paths_1,txf_sc,routed partition timed with the SDC read before and after its parasitics; signoff --only timing,0.0454,0.0,0.0092,,,1865.7,c3d0225,worst port-path hold at FF +5.8 ps (old order) and +11.6 ps (new) against +9.2 ps in sign-off; setup +45.4 ps in all three
release_6,all four,clean-checkout make signoff SIGNOFF_ARGS=--record (not finished at the session's end; top in its 8_slew route),0.0454,0.0,0.0092,0,0,1865.7,64e8d10,SIGNOFF PASS at txf_sc (+45.4/+9.2 ps) and txf_sc_eco (+38.1/+9.8 ps); ECO route retried once on DRT-1231; top 8_grt setup -27.9 ps and hold -53.7 ps at FF; 8_route 0 violations in 4712 s; 8_post setup +6.3 ps at SS and hold +4.0 ps at FF on the flow's extraction; top stages through 8_grt the same bytes as a second build; top sign-off not reached
txf_top_short_reset_1,txf_top,bench (reset_core with a core reset of 0.05 to 2.5 ns),,,,,,,369364a,lane_take ff and irq high in cycles 3 and 4 after a 0.05 ns core reset with the two-stage synchronizer; six stages keep both low; signoff --only bench 15 of 15 and make eco-bench 12 of 12 pass
txf_sc_views_1,txf_sc,views and hand-off SDC rewritten on the routed partition of 23c7c92,,,,,,,327b60a,hand-off SDC reference pins 1872 of 1872 as sign-off reads them at SS TT FF in both modes (0 of 1872 before); check arcs with derates match flat within 0.00 ps on 129 lane ports (old views 9.0 to 11.0 ps hold better at FF); early derate 0.87 on the partition instances at the top
release_7,all four,clean-checkout make signoff SIGNOFF_ARGS=--record (stopped at the top ECO stage's route to end within the session),0.0454,0.0,0.0092,0,0,1865.7,23c7c92,Intel host where release_6 ran on AMD; SIGNOFF PASS at txf_sc (+45.4/+9.2 ps) and txf_sc_eco (+38.1/+9.8 ps) to the last digit of release_6; same ECO violation counts; top reports 7_cts to 8_repair_placed and ECO cell counts the same as release_6; first top route 7176 s with other work beside it
txf_top_route_8,txf_top,8_route stopped after the first iteration then 8_eco and 8_post unchanged (trial on release_7's 8_grt),0.0056,0.0,0.0057,0,0,5593.9,23c7c92,first route 2336 s with 19105 violations against 7176 s converged; 8_eco_before setup -39.0 ps against -32.1; after the ECO route and swaps setup +5.6 ps at SS and hold +5.7 ps at FF against +6.3 and +4.0 in release_6
release_9,all four,"clean-checkout make signoff SIGNOFF_ARGS=--record at a359657, continued in its build folder at c42e207 and b24e1d7 from the top's 8_slew on",-0.0265,-0.1248,0.0050,0,0,5573.9,a359657,"partition SIGNOFF PASS (txf_sc +45.4/+9.2 ps, txf_sc_eco +38.1/+9.8 ps); top placement mended (global route 0 overflow in 12 rounds); ECO route took top hold at FF from +10.2 to -9.1 ps; last stage repaired hold to +5.0 ps but its delay cells left setup at SS at -26.5 ps and one slew at 336.4 ps; sign-off fails slack and electrical at txf_top and txf_top_eco with the same figures (hold +5.0 ps at FF)"
txf_top_grt_10,txf_top,global route from release_11's tree stage with the clock nets above the leaves on M6-M7 (trial),-0.0501,-0.2091,-0.0204,0,,5408.9,3cf8d2e,partition pins 390.3-404.7 ps at SS against 430.6-446.6 with M4-M7 (trunk on M4); 0 overflow; setup -50.1 ps (west block to column 3) against -31.1
release_12,all four,"clean-checkout make signoff SIGNOFF_ARGS=--record at f734f5f, continued from the top's 8_slew at 945611a",0.0103,0.0,0.0072,0,0,5548.3,945611a,"SIGNOFF PASS at txf_sc (+45.4/+9.2 ps), txf_sc_eco (+38.1/+9.8 ps), txf_top and txf_top_eco (+10.3 ps at SS, +7.2 and +7.7 ps at FF); flat timing setup +15.5 ps at SS and hold +10.2 ps at FF; partition pins 409.7-427.6 ps at SS; longest hop 388.1 um; tap skew 25 misses at SS and none at FF; at f734f5f the last stage left one slew at 409.8 ps and one cell in a row of the other orientation (PSM-0069 in 9_final)"
txf_top_taps_probe_1,txf_top,ECO stage's chain code on release_12's last-stage extraction (probe; no legalization or route),0.0036,0.0,0.0101,,,,945611a,chain errors from up to -35.0 ps (west) to within 5.2 ps; one chain cell fewer in column 0 and the west block; setup at SS +10.3 to +3.6 ps and hold at FF +7.2 to +10.1 ps with new nets counted as no wire; column 1 (+20.8 ps in the tap-skew check) unchanged
release_13_first,txf_top,"make signoff in release_12's build at d0d22bc, stopped in the top's views after 9_final",-0.0032,-0.0032,0.0101,0,,5547.8,d0d22bc,"last stage's tap chains edited at their first cells, which rerouted the tap nets of columns 0 and west (pin 3.4 ps and registers 6.4 ps earlier than estimated); setup -3.2 ps at SS on the last stage's extraction (g_sc[0].u_slice.far_5[7] to g_sc[0].in_data[114]); tap skew on 8_slew 18 misses at SS"
release_13,all four,"make signoff at 9a034aa in release_12's build, rebuilt from the top's 8_slew",0.0062,0.0,0.0101,0,0,5548.2,9a034aa,"SIGNOFF PASS at txf_sc (+45.4/+9.2 ps), txf_sc_eco (+38.1/+9.8 ps), txf_top and txf_top_eco (+6.2 ps at SS, +10.1 ps at FF); flat timing setup +6.8 ps at SS and hold +10.2 ps at FF; port skew 8.3 ps in func; partition pins 409.7-427.6 ps at SS; tap skew 18 misses at SS (16 pins and heads, columns 6 and 7) and none at FF"
