run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lane_pair_place_01,2026-12-19,lane_pair,global_place,-0.0265,-0.0939,-0.0067,0.0992,,1979,ideal clocks; worst paths from skp_adjust
lane_pair_place_01,2026-12-19,lane_pair,detail_place,-0.0295,-0.1043,-0.0073,,,2018,ideal clocks; die 47.952 x 95.04 um
lane_pair_place_02,2026-12-19,lane_pair,global_place,0.0599,0.0,-0.0070,,,1949,skp_adjust registered in the partition
lane_pair_place_02,2026-12-19,lane_pair,detail_place,0.0280,0.0,-0.0070,,,1988,ideal clocks; worst path rptr to SRAM raddr
lphy_top_place_01,2026-12-19,lphy_top,global_place,-1.2511,-9.2567,-0.0073,,,4665,partition view without a clock tree
lphy_top_place_02,2026-12-19,lphy_top,global_place,0.0190,0.0,-0.0136,,,4700,views with an estimated partition clock tree
lphy_top_place_02,2026-12-19,lphy_top,detail_place,-0.0581,-0.6838,-0.0013,,,5445,no setup repair; rst_rx_n and test_mode to u_pair7
lphy_top_place_03,2026-12-19,lphy_top,global_place,-0.0138,-0.0138,-0.0136,,,4708,newer l0p_ctrl; worst path scan_en to u_pair7
lphy_top_place_03,2026-12-19,lphy_top,detail_place,0.0649,0.0,0.0034,,,5189,setup repair after repair_design; ideal clocks
lane_pair_route_01,2026-12-19,lane_pair,cts,0.0869,0.0,0.0194,,,2224,SRAM clocks on register leaves; SS and FF repaired
lane_pair_route_01,2026-12-19,lane_pair,global_route,0.0868,0.0,0.0200,0,,2238,halo 3.24 um; M3 and M5 derated 10%
lane_pair_route_01,2026-12-19,lane_pair,final,0.0949,0.0,0.0108,0,0,2237,extracted; hold margin 20 ps
lane_pair_route_01,2026-12-19,lane_pair,signoff,0.0962,0.0,0.0100,0,0,2237,ir fails at 0.71% under the SRAMs
lane_pair_route_02,2026-12-19,lane_pair,global_route,0.0853,0.0,0.0200,0,,2238,two strap pairs over each SRAM centre
lane_pair_route_02,2026-12-19,lane_pair,final,0.0962,0.0,0.0142,0,0,2238,extracted
lane_pair_route_02,2026-12-19,lane_pair,signoff,0.0963,0.0,0.0136,0,0,2238,ir 0.25%; every layout check passes
lphy_top_route_01,2026-12-20,lphy_top,cts,-0.1053,-0.1842,0.0084,,,5188,routed partition views; worst path rst_core_n to tx_beat_ready
lphy_top_route_01,2026-12-20,lphy_top,global_route,-0.1192,-0.3345,0.0100,0,,5719,crosstalk cure off; 16850 hold cells in all
lphy_top_route_01,2026-12-20,lphy_top,final,-0.0602,-0.0614,0.0079,0,0,5719,extracted; only reset paths miss setup
lane_pair_revb_01,2026-12-20,lane_pair,eco,0.0962,0.0,0.0142,0,0,2238,four AO21 spares and 12 nets rerouted on revision A's final database
lane_pair_revb_01,2026-12-20,lane_pair,signoff,0.0961,0.0,0.0136,0,0,2238,frozen passes with no cell added or moved; gatesim open on the resynthesized netlist
lphy_top_route_01,2026-12-20,lphy_top,signoff,-0.0718,-0.0839,0.0066,0,0,5719,drc and lvs pass; ir 2.02%; only reset paths miss setup
lphy_top_revb_01,2026-12-20,lphy_top,eco,-0.0606,-0.0617,0.0079,0,0,5719,26 spare gates and 61 nets rerouted; changed paths keep 136 ps at SS
lphy_top_route_01,2026-12-20,lphy_top,signoff,0.0121,0.0,0.0066,0,0,5719,slack alone again on the reset input delays that count from the clock source
lphy_top_revb_01,2026-12-20,lphy_top,signoff,0.0119,0.0,0.0066,0,0,5719,frozen passes; ir fails at 4.27%/8.17% with partition power counted; levels open
lphy_top_signoff_02,2026-12-20,lphy_top,signoff,0.0121,0.0,0.0066,0,0,5719,reset inputs from the clock source; ir 4.27% VDD 8.17% VSS with partitions counted
lane_pair_signoff_03,2026-12-20,lane_pair,signoff,0.0963,0.0,0.0136,0,0,2238,SIGNOFF PASS
lane_pair_route_03,2026-12-20,lane_pair,final,0.0720,0.0,0.0125,0,0,1761,width code in SKP_END and the SKP drop rule; final utilization 53.1%
lane_pair_signoff_04,2026-12-20,lane_pair,signoff,0.0667,0.0,0.0163,0,0,1764,core for 24% growth: 47.952 x 97.2 um and 52.0%; SIGNOFF PASS
lane_pair_revb_02,2026-12-20,lane_pair,signoff,0.0667,0.0,0.0163,0,0,1764,four AO21 spares on the new revision A; SIGNOFF PASS
lphy_top_route_02,2026-12-20,lphy_top,final,0.0872,0.0,0.0149,0,0,6180,PIPE receive flops; new grid; slew repair on extracted wires; flat timing passes
lphy_top_revb_02,2026-12-20,lphy_top,eco,0.1149,0.0,0.0149,0,0,6180,25 spare gates on kept planner nets; equivalence passes
lphy_top_signoff_03,2026-12-20,lphy_top,signoff,0.0928,0.0,0.0126,0,0,6180,all checks pass but record (power recorded without partitions); ir 1.85%/2.26%
lphy_top_revb_02,2026-12-20,lphy_top,signoff,0.0372,0.0,0.0126,0,0,6180,all checks pass but record; frozen and equivalence pass; XOR clean below M1
lphy_top_hold_01,2026-12-20,lphy_top,final,0.0759,0.0,0.0061,0,0,,run H: hold cells 3991 (17537 before) and 2010 delay cells as port buffers; flat timing passes
lphy_top_hold_01,2026-12-20,lphy_top,signoff_routing,,,,0,16,,run F: 16 Lef58EolKeepOut markers where the abstract wrote a via enclosure over a pin as an obstruction
lphy_top_hold_01,2026-12-20,lphy_top,signoff_routing,,,,0,0,,run G: routing passes with the enclosure moved into the pin
release_1_0,2026-12-20,lane_pair,signoff,0.0769,0.0,0.0176,0,0,1736,make signoff from a clean checkout of c9d5134; SIGNOFF PASS
release_1_0,2026-12-20,lane_pair_revb,signoff,0.0769,0.0,0.0176,0,0,1736,four spare gates; frozen and XOR pass; SIGNOFF PASS
release_1_0,2026-12-20,lphy_top,signoff,0.0864,0.0,0.0053,0,0,5162,hold cells 3991; ir 1.84%/2.27%; die 70661 um2; SIGNOFF PASS
release_1_0,2026-12-20,lphy_top_revb,signoff,0.0536,0.0,0.0053,0,0,5162,26 spare gates; frozen and XOR pass; SIGNOFF PASS
flat_timing_02,2026-12-20,lphy_top,flat_timing,0.0485,0.0,0.0061,,,,merged extraction: 0 drivers with a load unannotated; func SS setup and FF hold on release 1.0 layouts
lphy_top_hold_02,2026-12-20,lphy_top,signoff,0.0864,0.0,0.0053,0,0,5095,run nohold: no extra PIPE receive hold margin; hold cells 3068; SIGNOFF PASS
release_1_1,2026-12-20,lane_pair,signoff,0.0769,0.0,0.0176,0,0,1736,make signoff from a clean checkout of c6a6e6d; SIGNOFF PASS
release_1_1,2026-12-20,lane_pair_revb,signoff,0.0769,0.0,0.0176,0,0,1736,four spare gates; frozen and XOR pass; SIGNOFF PASS
release_1_1,2026-12-20,lphy_top,signoff,0.0864,0.0,0.0053,0,0,5095,hold cells 3068; ir 1.84%/2.27%; flat timing complete; SIGNOFF PASS
release_1_1,2026-12-20,lphy_top_revb,signoff,0.0542,0.0,0.0053,0,0,5095,26 spare gates; frozen and XOR pass; SIGNOFF PASS
handoff_views_03,2026-12-20,lphy_top,handoff_readback,,,,,,,both revisions: every view within 3.7 ps at SS TT FF; SDCs read with no message; PASS
lphy_top_revc_01,2026-12-20,lphy_top,eco,0.0476,0.0,0.0061,0,0,5095,7 spare gates and 18 nets rerouted on revision B's final database; equivalence passes
lphy_top_revc_01,2026-12-20,lphy_top,signoff,0.0542,0.0,0.0053,0,0,5095,all but the function group pass (frozen and XOR against A and B); function group passes on its own
release_1_2,2026-12-21,lane_pair,signoff,0.0769,0.0,0.0176,0,0,1736,revision A as in release 1.1; SIGNOFF PASS
release_1_2,2026-12-21,lane_pair_revb,signoff,0.0769,0.0,0.0176,0,0,1736,four spare gates; frozen and XOR pass; SIGNOFF PASS
release_1_2,2026-12-21,lphy_top,signoff,0.0864,0.0,0.0053,0,0,5095,revision A as in release 1.1; SIGNOFF PASS
release_1_2,2026-12-21,lphy_top_revb,signoff,0.0542,0.0,0.0053,0,0,5095,26 spare gates; frozen and XOR pass; SIGNOFF PASS
release_1_2,2026-12-21,lphy_top_revc,signoff,0.0542,0.0,0.0053,0,0,5095,7 spare gates on revision B; frozen and XOR against A and B pass; SIGNOFF PASS
release_1_2,2026-12-21,lphy_top,handoff_readback,,,,,,,all three revisions: every view within 3.7 ps at SS TT FF; SDCs read with no message; PASS
handoff_views_04,2026-12-21,lphy_top,handoff_readback,,,,,,,shift views of all three revisions: FAIL; registers behind clock gates with test_mode at 1 untimed by the open timer; partition scan_en and lane_on setup up to 166 ps; the rest within 4.7 ps
handoff_views_05,2026-12-21,lphy_top,handoff_readback,,,,,,,shift views of all three revisions: PASS; every judged row within 3.3 ps at SS TT FF; clock gates held open in the read-back; crossing paths listed not judged
release_1_3,2026-12-21,lane_pair,signoff,0.0769,0.0,-0.0004,0,0,1736,layout as release 1.2; scan_en hold in shift mode 0.4 ps short at one spare flop; SIGNOFF OPEN (pending)
release_1_3,2026-12-21,lane_pair_revb,signoff,0.0769,0.0,-0.0004,0,0,1736,as release 1.2; same scan_en hold item (0.3 ps at SS); SIGNOFF OPEN (pending)
release_1_3,2026-12-21,lphy_top,signoff,0.0864,0.0,0.0053,0,0,5095,as release 1.2; scan_en timed in shift mode; SIGNOFF OPEN on levels only
release_1_3,2026-12-21,lphy_top_revb,signoff,0.0542,0.0,0.0053,0,0,5095,as release 1.2; SIGNOFF OPEN on levels only
release_1_3,2026-12-21,lphy_top_revc,signoff,0.0542,0.0,0.0053,0,0,5095,as release 1.2; SIGNOFF OPEN on levels only
release_1_3,2026-12-21,lphy_top,handoff_readback,,,,,,,all three revisions: func views within 3.7 ps and shift views within 3.3 ps at SS TT FF; crossing rows listed; SDCs read with no message; PASS
scan_enable_02,2026-12-21,lane_pair,timing,0.0769,0.0,0.0176,,,1736,release 1.3 layouts with the partition's scan_en minimum of 30 ps; scan_en to SE hold +29.6 ps SS / +31.4 ps FF (B +29.7 / +31.4); timing checks PASS for A and B (--only timing)
release_1_3_2,2026-12-21,lane_pair,signoff,0.0769,0.0,0.0176,0,0,1736,layout as release 1.2; scan_en minimum 30 ps; shift hold +29.6 ps at SS; SIGNOFF PASS
release_1_3_2,2026-12-21,lane_pair_revb,signoff,0.0769,0.0,0.0176,0,0,1736,as release 1.2; shift hold +29.7 ps at SS; SIGNOFF PASS
release_1_3_2,2026-12-21,lphy_top,signoff,0.0864,0.0,0.0053,0,0,5095,as release 1.2; SIGNOFF PASS
release_1_3_2,2026-12-21,lphy_top_revb,signoff,0.0542,0.0,0.0053,0,0,5095,as release 1.2; SIGNOFF PASS
release_1_3_2,2026-12-21,lphy_top_revc,signoff,0.0542,0.0,0.0053,0,0,5095,as release 1.2; SIGNOFF PASS
revd_layout_01,2026-12-21,lane_pair_revd,global_place,,,,,,,stopped: rx_state_error[0] and [1] unconstrained in revision A's constraints
revd_layout_02,2026-12-21,lane_pair_revd,final,0.0683,0.0,0.0120,0,0,2239,revision A's stages; constraints with rx_state_error
revd_layout_02,2026-12-21,lphy_top_revd,final,0.0721,0.0,0.0064,0,0,42726,revision A's stages; top LEF equal to revision A's
revd_signoff_nofunc,2026-12-21,lane_pair_revd,signoff,0.0698,0.0,0.0126,0,0,1740,every check run passes but record; no function group
revd_signoff_nofunc,2026-12-21,lphy_top_revd,signoff,0.0811,0.0,0.0012,0,,5184,no function group or DRC; pipe_rx_data[537] hold +1.2 ps at FF; flat hold -2.4 ps at FF
revd_eco_01,2026-12-21,lphy_top_revd,eco_port_hold,,,0.0065,0,0,,144 delay cells on receive flops of lanes 8 to 10; flat hold +6.5 ps at FF in both modes
revd_signoff_01,2026-12-21,lane_pair_revd,signoff,0.0698,0.0,0.0126,0,0,1740,SIGNOFF PASS (28 passed)
release_2_0_try,2026-12-21,all,build,,,,,,,clean build at 6b6b66a; revision D top after the ECO equal to the work tree's; stopped in the partitions' sign-off
revd_layout_03,2026-12-21,lphy_top_revd,final,0.0811,0.0,0.0062,0,0,42711,partition views one gate input at a time; top stages again; partition unchanged
revd_eco_02,2026-12-21,lphy_top_revd,eco_port_hold,,,0.0050,0,0,,10 delay cells on receive flops of lanes 13 and 14; flat hold +5.0 ps at FF
revd_signoff_01,2026-12-21,lphy_top_revd,signoff,0.0902,0.0,0.0055,0,0,5169,SIGNOFF PASS (29 passed); IR 1.84% / 2.26%
revd_layout_04,2026-12-22,lane_pair_revd,global_route,,,,1,,,receive-side and L0p mends without the idle rule; one gcell edge over the adjusted M2 capacity; stopped by the flow
revd_layout_05,2026-12-22,lane_pair_revd,final,0.0602,0.0,0.0151,0,0,2268,receive-side and L0p mends; revision A's stages
revd_layout_05,2026-12-22,lphy_top_revd,final,0.0406,0.0,0.0062,0,0,42788,no port hold ECO; flat hold +6.0 ps at FF
revd_signoff_02,2026-12-22,lane_pair_revd,signoff,0.0709,0.0,0.0148,0,0,1769,SIGNOFF PASS (28 passed); recorded
revd_signoff_02,2026-12-22,lphy_top_revd,signoff,0.0443,0.0,0.0059,0,0,5246,SIGNOFF PASS (29 passed); no port hold ECO; IR 1.85% / 2.27%; recorded
revd_signoff_02,2026-12-22,lphy_top_revd,handoff_readback,,,,,,,revision D only; revision C's hand-off taken as made; views within 3.1 ps in both modes at SS TT FF; PASS
release_2_0_try2,2026-12-22,all,signoff,,,,,,,clean make signoff at 48e5c8a; all seven SIGNOFF PASS; recorded figures unchanged; own scripts pass; hand-off and read-back not finished
revd_layout_06,2026-12-22,lane_pair_revd,final,0.0588,0.0,0.0126,0,0,2256,second receive-side and L0p mends; revision A's stages
revd_layout_06,2026-12-22,lphy_top_revd,final,0.0221,0.0,0.0063,0,0,42707,no port hold ECO; flat hold +6.3 ps at FF; flat setup +11.4 ps at SS
revd_signoff_03,2026-12-22,lane_pair_revd,signoff,0.0599,0.0,0.0121,0,0,1757,SIGNOFF PASS (28 passed); run beside the top; bench changed after
revd_signoff_03,2026-12-22,lphy_top_revd,signoff,0.0213,0.0,0.0046,0,0,5165,SIGNOFF FAIL on levels: the partition's run had not judged its GDS when the top's began
revd_signoff_04,2026-12-22,lane_pair_revd,signoff,0.0599,0.0,0.0121,0,0,1757,SIGNOFF PASS (28 passed); recorded; commit 71d8e26
revd_signoff_04,2026-12-22,lphy_top_revd,signoff,0.0213,0.0,0.0046,0,0,5165,SIGNOFF PASS (29 passed); no port hold ECO; IR 1.85% / 2.26%; recorded
revd_signoff_04,2026-12-22,lphy_top_revd,handoff_readback,,,,,,,revision D only; revision C's hand-off taken as made; views within 3.2 ps in both modes at SS TT FF; PASS
release_2_0,2026-12-22,all,signoff,,,,,,,clean make signoff at dd8aed9 in 7496 s; all seven SIGNOFF PASS; recorded figures unchanged; revision D DEFs equal to the work tree's
release_2_0,2026-12-22,all,handoff_readback,,,,,,,make handoff 77 s; read-back of revisions A to D PASS in 2763 s (A to C within 3.7 / 3.3 ps func / shift; D within 3.2 ps); self-test PASS
revd_layout_07,2026-12-22,lane_pair_revd,final,0.0678,0.0,0.0150,0,0,2255,join guard on the lanes; join_wait pin; revision A's stages
revd_layout_07,2026-12-22,lphy_top_revd,final,0.0241,0.0,0.0063,0,0,42735,flat setup -6.5 ps func SS and -7.4 ps shift SS on the reset ports' 1 ns bound
revd_layout_07,2026-12-22,lphy_top_revd,eco_reset_trees,0.0290,0.0,,0,0,42735,12 reset tree cells sized to x3; flat setup +19.3 ps at SS; flat hold +6.3 ps at FF
revd_signoff_05,2026-12-22,lane_pair_revd,signoff,,,,,,,first try SIGNOFF FAIL on sdc: join_wait had no port budget; 27 other checks passed
revd_signoff_05,2026-12-22,lane_pair_revd,signoff,0.0717,0.0,0.0152,0,0,1756,SIGNOFF PASS (28 passed); IR 0.33% / 0.31%; recorded
revd_signoff_05,2026-12-23,lphy_top_revd,signoff,0.0237,0.0,0.0030,0,0,5193,SIGNOFF PASS (29 passed); reset tree ECO; IR 1.84% / 2.26%; recorded
revd_signoff_05,2026-12-23,lphy_top_revd,handoff_readback,,,,,,,revision D only; revision C's hand-off taken as made; views within 3.0 ps in both modes at SS TT FF; PASS
revd_layout_08,2026-12-25,lane_pair_revd,8_scan_stitch,,,,,,,write-side state tag (954436f): clk_rx chain 2 holds 1013 flops over 1000; stopped
revd_layout_08,2026-12-25,lane_pair_revd,final,-0.0041,-0.0146,0.0068,0,0,2263,lone SKP_END check (2ea413c): deskew_mode input through the add request to rptr at SS; top not run
revd_layout_08,2026-12-25,lane_pair_revd,final,0.0525,0.0,0.0127,0,0,2272,lane registers deskew_mode (5f88d7a): 1437.6 um2 with scan twins; die 47.952 x 99.36 um over the 4700 um2 goal; top stopped
revd_layout_08,2026-12-25,lane_pair_revd,final,0.0670,0.0,0.0140,0,0,2274,skp_adjust_lone in deskew mode from the top (79b5cfa); die 47.952 x 97.2 um; revision A's stages
revd_layout_08,2026-12-25,lphy_top_revd,final,0.0238,0.0,0.0063,0,0,42769,revision A's stages on the lone SKP_END RTL
revd_layout_08,2026-12-25,lphy_top_revd,eco_reset_trees,0.0263,0.0,,0,0,42769,reset tree ECO; rst_core_n 264.9 ps and rst_rx_n 347.7 ps latest at a partition pin at SS
revd_signoff_06,2026-12-25,lane_pair_revd,signoff,0.0716,0.0,0.0150,0,0,1775,SIGNOFF PASS (28 passed) on cafa781; IR 0.25% / 0.26%; mutants 26/30 and 15/20; recorded
revd_signoff_06,2026-12-25,lphy_top_revd,signoff,0.0266,0.0,0.0058,0,0,5227,SIGNOFF PASS (29 passed) on 02dffa0; reset tree ECO; IR 1.88% / 2.28%; mutants 27/30 and 19/20; recorded
revd_signoff_06,2026-12-25,lphy_top_revd,handoff_readback,,,,,,,revision D only; first try FAIL at lane_on[0] func setup (crossing path in the clk_core row); after 8ac0da1 views within 2.9 ps in both modes at SS TT FF; PASS
ci_27,2026-12-25,all,ci,,,,,,,bash .ci/run from a clean clone of e03f1be with an empty HOME: exit 0 in 1010 s
