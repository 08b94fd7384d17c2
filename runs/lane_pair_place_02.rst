lane_pair placement with the add/drop decision registered
=========================================================

The first placement (lane_pair_place_01) missed by 29.5 ps, and every path
worse than -3 ps started at ``skp_adjust``, whose 600 ps input budget left
349 ps of decode, adder and address logic before the SRAM's 50 ps setup.
``lane_pair`` now registers ``skp_adjust`` on entry. The decision is the same
broadcast for every lane and changes only between SKP ordered sets, so one
more cycle of age changes no lane's behaviour and keeps them in lockstep.

Same flow, same settings, rebuilt from synthesis by ``make dplace-lane_pair``
in about 30 s.

======================  ==================  ==================
figure                  lane_pair_place_01  lane_pair_place_02
======================  ==================  ==================
setup WNS, global (ps)  -26.5               +59.9
setup WNS, detail (ps)  -29.5               +28.0
setup TNS, detail (ps)  -104.3              0
hold WNS, ideal (ps)    -7.3                -7.0
cell area (um²)         2,018               1,988
utilization             47.5%               46.8%
======================  ==================  ==================

The worst path now runs from the read pointer ``rptr[5]`` through the
add/drop address arithmetic to ``raddr_in[1]`` of the SRAM, ending in a full
adder (``FAx1``) with a 352 ps output slew::

     64.3   64.3 v g_lane[0].u_rd.rptr[5]/QN (SDFHx4_ASAP7_75t_L)
    248.9  884.4 v _10411_/SN (FAx1_ASAP7_75t_L)
      7.6  892.0 v g_lane[0].u_ram.u_sram/raddr_in[1] (fakeregfile_64x64)

The slew comes from the SRAM pin's long route along its west edge. Hold is
still judged with ideal clocks only.
