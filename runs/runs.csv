run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lane_pair_place_01,2026-12-19,lane_pair,global_place,-0.0265,-0.0939,-0.0067,0.0992,,1979,ideal clocks; worst paths from skp_adjust
lane_pair_place_01,2026-12-19,lane_pair,detail_place,-0.0295,-0.1043,-0.0073,,,2018,ideal clocks; die 47.952 x 95.04 um
lane_pair_place_02,2026-12-19,lane_pair,global_place,0.0599,0.0,-0.0070,,,1949,skp_adjust registered in the partition
lane_pair_place_02,2026-12-19,lane_pair,detail_place,0.0280,0.0,-0.0070,,,1988,ideal clocks; worst path rptr to SRAM raddr
