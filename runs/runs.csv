run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
conv_tile_place,2026-12-23,7977d28,conv_tile,synthesis,0.031,0.000,,,,197883,11471,"slack by the synthesis estimate; 229,838 um2 with scan flops"
conv_tile_place,2026-12-23,7977d28,conv_tile,global_place,1.160,0.000,0.199,,,236946,12363,"slow corner, ideal clocks"
conv_tile_place,2026-12-23,7977d28,conv_tile,detail_place,1.075,0.000,0.295,,,238996,12688,"slow corner, ideal clocks; 64.9% of the core"
conv_tile_layers,2026-12-23,4f4c9d9,conv_tile,global_place,0.925,0.000,0.199,,,236112,12348,"slow corner, ideal clocks; signal layers Metal1 to Metal4"
conv_tile_layers,2026-12-23,4f4c9d9,conv_tile,detail_place,0.972,0.000,0.293,,,238621,12687,"slow corner, ideal clocks; 64.8% of the core"
conv_top_place,2026-12-23,8de8343,conv_top,synthesis,,,,,,328477,13080,"tile as a black box; area with scan flops"
conv_top_place,2026-12-23,8de8343,conv_top,global_place,0.795,0.000,-0.640,,,,,"slow corner, ideal clocks; hold misses at the pooled-sum SRAM before the clock tree"
conv_top_place,2026-12-23,8de8343,conv_top,detail_place,0.890,0.000,-0.640,,,,20278,"slow corner, ideal clocks; 56.7% of the core"
conv_tile_route,2026-12-23,6ccc6d8,conv_tile,clock_tree,-1.937,-183.444,0.024,,,249758,13457,"slow and fast corners, propagated clocks, before repair; scan_en free"
conv_tile_route,2026-12-23,6ccc6d8,conv_tile,clock_tree_repair,0.423,0.000,0.050,,,250756,13531,"58 hold buffers, 0.2% of the cell area"
conv_tile_route_flat,2026-12-23,6ccc6d8,conv_tile,global_route,0.410,0.000,0.036,0,,,,"scratch build; 0.3 on Metal2 to Metal4; 847 tracks of first overflow"
conv_tile_route,2026-12-23,6ccc6d8,conv_tile,global_route,0.403,0.000,0.034,0,,250761,13532,"0.65 on Metal2, 0.15 on Metal3 and Metal4; 244 tracks of first overflow"
conv_tile_route,2026-12-23,6ccc6d8,conv_tile,detail_route,,,,,0,250761,13532,"570.5 mm of signal wire on Metal1 to Metal4"
conv_tile_route,2026-12-23,6ccc6d8,conv_tile,final,0.989,0.000,0.026,,0,250761,13532,"flow extraction, nominal rules; 68% of the core; 14,047 fill cells"
conv_tile_signoff,2026-12-23,6ccc6d8,conv_tile,signoff,0.521,0.000,0.039,,0,250761,13532,"whole sign-off run, PASS; setup at the slow corner, hold at the fast one"
conv_top_route,2026-12-23,fb3995b,conv_top,synthesis,,,,,,,13237,"3,830,688 um2 with scan flops and macros; floorplan 55.2%"
conv_top_route,2026-12-23,fb3995b,conv_top,detail_place,0.897,0.000,-0.659,,,,,"slow corner, ideal clocks; 56.8% of the core"
conv_top_route,2026-12-23,fb3995b,conv_top,clock_tree,-7.530,-3815.664,-0.791,,,408060,,"before repair, scan_en free; axil_clk given 15 root buffers"
conv_top_route,2026-12-23,fb3995b,conv_top,clock_tree_repair,-0.627,-6.868,0.100,,,420689,,"misses on scan_en paths only; 659 hold buffers"
conv_top_route_sram_tree,2026-12-23,fb3995b,conv_top,clock_tree_repair,-1.088,-193.970,0.100,,,451865,,"SRAM clock pins on the register tree; 2,616 hold buffers"
conv_top_route,2026-12-23,fb3995b,conv_top,global_route,0.101,0.000,0.151,7,,,,"hold repaired again at 0.25 ns, 3,121 buffers"
conv_top_route,2026-12-23,fb3995b,conv_top,detail_route,,,,,0,,,"3,663.9 mm of signal wire on Metal1 to Metal5"
conv_top_signoff,2026-12-23,fb3995b,conv_top,signoff,0.245,0.000,0.037,,,468170,,"whole sign-off run, FAIL on crossings, drc, lvs and record"
freeze_signoff,2026-12-23,263eecb,conv_tile,eco,0.528,0.000,0.100,,,,,"flow view, both corners at sign-off's capacitance scale; 185 cells added, 2 resized"
freeze_signoff,2026-12-23,263eecb,conv_tile,signoff,0.527,0.000,0.100,,0,252104,13717,"whole sign-off run from a clean clone, PASS; 68.5% of the core"
freeze_signoff,2026-12-23,263eecb,conv_top,synthesis,,,,,,331242,13244,"frozen RTL on the tile's routed views; floorplan 56.6%"
freeze_signoff,2026-12-23,263eecb,conv_top,route,,,,,,,,"axil_clk balance on extracted wires: -0.291 ns to -0.032 ns, 2 of 20 delay buffers out"
freeze_signoff,2026-12-23,263eecb,conv_top,eco,0.897,0.000,0.087,,,,,"flow view, both corners at sign-off's capacitance scale; 262 cells added, 120 resized"
freeze_signoff,2026-12-23,263eecb,conv_top,signoff,0.896,0.000,0.089,,0,438557,25248,"whole sign-off run from a clean clone, PASS; 58.2% of the core; 1,655 hold buffers, 4.12% of the cell area"
release_signoff,2026-12-23,547acd6,conv_tile,signoff,0.527,0.000,0.100,,0,252104,13717,"whole sign-off run from a clean clone, PASS; routed database identical to run freeze_signoff's rebuild"
release_signoff,2026-12-23,547acd6,conv_top,signoff,0.896,0.000,0.089,,0,438557,25248,"whole sign-off run from a clean clone, PASS; strict antenna check without markers at both levels"
flow_fold,2026-12-23,96fe93a,conv_tile,clock_tree_repair,0.423,0.000,0.050,,,250756,,"one set of stage scripts for both levels; 5_2_cts.def and .odb identical to the build of 896d279; 58 hold buffers"
flow_fold,2026-12-23,96fe93a,conv_tile,final,0.496,0.000,0.100,,0,252104,13717,"flow view; 6_final.def, .odb and .v identical to the build of 896d279; GDS differs in header dates only"
flow_fold,2026-12-23,96fe93a,conv_top,clock_tree_repair,0.792,0.000,0.100,,,421628,,"one set of stage scripts for both levels; 5_2_cts.def and .odb identical to the build of 896d279; 639 hold buffers"
flow_fold,2026-12-23,96fe93a,conv_top,final,0.859,0.000,0.087,,0,,25268,"flow view; 6_final.def, .odb and .v identical to the build of 896d279; GDS differs in header dates only"
handoff_views,2026-12-23,fa1a4a6,conv_tile,views,,,,,,,,"routed database of run release_signoff; abstract with antenna areas and three models, each within 0.9 ps of the netlist"
handoff_views,2026-12-23,fa1a4a6,conv_top,views,,,,,,,,"routed database of run release_signoff; new abstract and three models, at most 1.0 ps easier and 38.4 ps harder than the netlist"
power_units,2026-12-23,3fa1ed1,conv_top,final,,,,,,,,"typical power on sign-off SPEFs: partial 47.2% of full, idle 4.3%; clk root 354 buffers, 2.858 mW in every workload"
power_units,2026-12-23,3fa1ed1,conv_top,clock_tree,,,,,,,,"power loop on placement-estimated wires: full +1.7%, partial +2.1%, idle +8.8%, partial/full +0.2 pt, clk root +10.9% against final"
closure_signoff,2026-12-23,a45e9d6,conv_tile,signoff,0.710,0.000,0.090,,0,251710,,"whole sign-off run from a clean clone, PASS; flag mask and tile pins removed; 68.4% of the core"
closure_signoff,2026-12-23,a45e9d6,conv_top,signoff,0.735,0.000,0.101,,0,441090,,"whole sign-off run from a clean clone, PASS; partial load 46.7% of full; 3.92% hold buffers"
release_1_0,2026-12-23,ed8962d,conv_tile,signoff,0.710,0.000,0.090,,0,251710,,"whole sign-off run from a clean clone, PASS, and --release PASS; layouts identical to run closure_signoff"
release_1_0,2026-12-23,ed8962d,conv_top,signoff,0.735,0.000,0.101,,0,441090,,"whole sign-off run from a clean clone, PASS, and --release PASS; partial load 46.7% of full (open)"
shift_ports,2026-12-23,f9e0601,conv_top,shift_timing,,,,,,,,"scan and test ports in shift mode at slow and fast on the layouts of run closure_signoff; scan_en setup on clk 1.451 ns flat against 0.204 ns on the tile's models"
density,2026-12-23,6bd1c4e,conv_tile,drc_lvs,,,,,0,,,"metal fill on Metal1 to Metal5; drc and lvs pass with fill; density left to the chip: Metal2 29.8%, Metal3 29.3%, top metals 0% against 35% and 25%"
density,2026-12-23,6bd1c4e,conv_top,drc_lvs,,,,,0,,,"metal fill on every metal outside SRAMs and tiles; drc and lvs pass with fill; every 800 um window passes; density left to the chip: Activ 31.2% against 35%"
power_table_1_0,2026-12-23,d446e56,conv_top,power,,,,,,,,"routed power of release 1.0's layouts by part, tile register group and clock root; 46.7% reproduced"
power_recovery,2026-12-23,501bdf4,conv_top,power,,,,,,,,"attempt 1: read-enable gates per macro, skew bounds 0.35/0.4 ns; 81.623/37.595 mW, 46.1%; seeds 2 and 3 gave 45.8% and 45.6%"
power_recovery,2026-12-23,501bdf4,conv_top,power,,,,,,,,"attempt 2, not kept: lane half gates in the tile; 83.500/38.124 mW, 45.7%, full load rose"
power_recovery,2026-12-23,4e62300,conv_top,power,,,,,,,,"attempt 3: top leaf clusters of 150 um; 81.499/37.356 mW, 45.8%"
release_1_1,2026-12-23,1bc12e2,conv_tile,signoff,0.598,0.000,0.047,,0,250380,,"whole sign-off run from a clean clone, PASS, and --release PASS"
release_1_1,2026-12-23,1bc12e2,conv_top,signoff,0.274,0.000,0.112,,0,437087,,"whole sign-off run from a clean clone, PASS, and --release PASS; partial load 45.8% of full (open); top misses setup by 0.082 ns on the kit's views (probe)"
eco_signed_out,2026-12-24,022379c,conv_top_signed,eco_patch,-0.580,,-0.023,,,,,"466 cells added (446 cone gates, 19 flops, a tie), 17 swept; placement estimates"
eco_signed_out,2026-12-24,022379c,conv_top_signed,eco_place,0.100,,-0.213,,,,,"30 repair buffers, a port buffer and a tree buffer; 533 fill cells out; placement estimates"
eco_signed_out,2026-12-24,022379c,conv_top_signed,eco_route,0.155,0.000,0.068,,,,,"627 nets routed incrementally; flow extraction; start +0.151/+0.108"
eco_signed_out,2026-12-24,022379c,conv_top_signed,eco_final,0.155,0.000,0.108,,0,,,"one hold cell; 0 antenna violations; 499 cells added, 17 removed, 0 resized or moved"
release_1_2,2026-12-24,022379c,conv_tile,signoff,0.598,0.000,0.047,,0,250380,,"whole sign-off run from a clean clone, PASS"
release_1_2,2026-12-24,022379c,conv_top,signoff,0.274,0.000,0.112,,0,437087,,"release 1.1's top rebuilt as the ECO's start, PASS"
release_1_2,2026-12-24,022379c,conv_top_signed,signoff,0.279,0.000,0.111,,0,442372,,"ECO'd top, PASS with the frozen check: 499 cells added, 17 removed, none resized or moved, 859 nets rerouted; partial load 45.9% of full (open); kit views -0.077 ns setup (probe)"
eco_kit_closure,2026-12-24,e9a0b24,conv_top_kit,eco,0.107,0.000,0.087,,0,442391,,"timing ECO on release 1.2's top, kit views: 4 cells resized in place, 1 moved (K3), 0 added, 17 nets rerouted; platform views +0.445 ns"
release_1_3,2026-12-24,e9a0b24,conv_tile,signoff,0.598,0.000,0.047,,0,250380,,"whole sign-off run from a clean clone, platform views, PASS"
release_1_3,2026-12-24,e9a0b24,conv_tile_kit,signoff,0.358,0.000,0.028,,0,250380,,"release 1.2's tile on the kit's views, PASS"
release_1_3,2026-12-24,e9a0b24,conv_top_kit,signoff,0.107,0.000,0.087,,0,442391,,"released top on the kit's views, PASS with frozen check and goals; partial load 45.9% of full (open)"
density_1_3,2026-12-24,d910e27,conv_tile,density,,,,,,,,"release 1.2's tile, make density: no 800 um window lies inside the die; global minimums left to the chip: Metal2 30.12%, Metal3 29.30%, top metals 0%"
density_1_3,2026-12-24,d910e27,conv_top_kit,density,,,,,,,,"released top, make density: 35 windows pass, lowest Metal5 26.12% against 25%; global Activ 31.23% against 35% left to the chip; Metal4 fill stripped from one window failed at 12.53%"
eco_spares,2026-12-24,5a1621e,conv_tile_spare,eco,0.597,0.000,0.047,,0,252829,13832,"10 spare clusters over fill: 180 cells added, none removed, resized or moved, 72 nets rerouted; 68.67% of the core; sign-off groups by --only on a draft configuration"
eco_spares,2026-12-24,5a1621e,conv_tile_spare_kit,eco,0.358,0.000,0.028,,,252829,13832,"the spare tile on the kit's views, slack and electrical only"
eco_spares,2026-12-24,5a1621e,conv_top_spare_kit,eco,0.107,0.000,0.087,,0,449004,26059,"27 spare clusters over fill: 486 cells added, none removed, resized or moved, 128 nets rerouted; 58.35% of the core; the spare tile's GDS merged"
release_1_4,2026-12-24,d63edb7,conv_tile_spare,signoff,0.597,0.000,0.047,,0,252829,,"whole sign-off run from a clean clone of 15112ab, platform views, PASS with frozen check and goals: 180 cells added, 72 nets rerouted"
release_1_4,2026-12-24,d63edb7,conv_tile_spare_kit,signoff,0.358,0.000,0.028,,0,252829,,"the spare tile on the kit's views, PASS with frozen check, goals and setup goal"
release_1_4,2026-12-24,d63edb7,conv_top_spare_kit,signoff,0.107,0.000,0.087,,0,449004,,"released top on the kit's views, PASS with frozen check and goals: 486 cells added, 128 nets rerouted; partial load 45.9% of full (open); six project steps rerun at d63edb7"
eco_config_window,2026-12-24,14b498a,conv_top_config_kit,eco,0.107,0.000,0.085,,0,,,"metal-only: 15 spares reconnected, 57 pins, 0 cells added, removed, resized or moved, 32 nets rerouted with every other net held; Metal5 and up and every base layer equal to release 1.4"
release_1_5,2026-12-25,9b9994f,conv_tile_spare,signoff,0.597,0.000,0.047,,0,252829,,"whole sign-off run from a clean clone of 9b9994f, platform views, PASS with frozen check and goals: release 1.4's spare tile, 180 cells added, 72 nets rerouted"
release_1_5,2026-12-25,9b9994f,conv_tile_spare_kit,signoff,0.358,0.000,0.028,,0,252829,,"the spare tile on the kit's views, PASS with frozen check, goals and setup goal"
release_1_5,2026-12-25,9b9994f,conv_top_config_kit,signoff,0.107,0.000,0.085,,0,449004,,"released top after the metal-only ECO config_window on the kit's views, PASS with frozen check (held masks) and goals: 0 cells added, removed, resized or moved, 32 nets rerouted; partial load 45.9% of full (open)"
revision_2_source,2026-12-25,582603e,conv_top_125,function,,,,,,,,"fold of release 1.5 (25 files equal its patched copy), window reset cases in the resets and edges runs, 12 bench runs; mutants 27/30 (control 18/20), lines 99.7% branches 99.4%; CI passed on a clean clone in 12 min 19 s"
revision_2_source,2026-12-25,acbaa3a,conv_tile_125,final,0.50,0.00,0.06,,,,,"first layout at 8.00 ns, router report on the platform views, not sign-off"
revision_2_source,2026-12-25,acbaa3a,conv_top_125,final,0.28,0.00,0.11,,,,,"first layout at 8.00 ns, router report on the platform views, not sign-off"
routed_sdc,2026-12-25,dfa0549,conv_tile_125,final,0.50,0.00,0.06,,,,14117,"routed SDC without scan_en's case analysis (handoff-sdc FAIL); router report on the platform views, not sign-off"
routed_sdc,2026-12-25,dfa0549,conv_top_125,final,0.26,0.00,0.10,,,,25174,"routed SDC with test_mode's case analysis, without scan_en's (handoff-sdc FAIL); router report on the platform views, not sign-off"
routed_sdc,2026-12-25,f411b3a,conv_tile_125,final,0.50,0.00,0.06,,,,14117,"final stage rerun alone: routed SDC holds scan_en 0 (handoff-sdc PASS); database, DEF, netlist, GDS and report sums unchanged"
routed_sdc,2026-12-25,f411b3a,conv_top_125,final,0.26,0.00,0.10,,,,25174,"final stage rerun alone: routed SDC holds scan_en 0 and test_mode 0 (handoff-sdc PASS); database, DEF, netlist, GDS and report sums unchanged"
window_queue,2026-12-25,adadb55,conv_top_125,function,,,,,,,,"queue case in the groups run: BENCH FAIL on the sequencer before dfa0549 (queued window taken at operation 412), 16 of 16 on dfa0549; 12 runs in 41.5 s; mutants 27/30 (control 18/20), lines 99.75% branches 99.36%; CI on a clean clone of 4913ef9 passed in 21 min 26 s"
signoff_125,2026-12-26,fe45f01,conv_top_125,final,0.26,0.00,0.10,,,,,"router report on the platform views, not sign-off; s_axis_tdata[63] meets _16259_ A1, _15155_ B and hold12883 (sign-off port_buffers FAIL)"
signoff_125,2026-12-26,f52bbd7,conv_tile_125,final,0.40,0.00,0.06,,0,255796,14135,"router report; sign-off setup 0.582 hold 0.066 (platform views), 0.236 and 0.048 (kit views), SIGNOFF PASS conv_tile_125 and conv_tile_125_kit"
signoff_125,2026-12-26,f52bbd7,conv_top_125,final,0.32,0.00,0.11,,0,436594,24602,"router report; sign-off setup 0.279 hold 0.061 on the kit views, SIGNOFF PASS conv_top_125_kit, every port meets a buffer"
signoff_125,2026-12-26,286432e,conv_top_125,power,,,,,,,,"routed netlists of f52bbd7 on tests/cases/signed_out: cells 91.049 mW full, partial 45.5% (target 45%, miss), idle 3.4%"
