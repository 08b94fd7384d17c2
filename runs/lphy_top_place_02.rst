lphy_top placement with setup repair
====================================

With the estimated partition views, global placement met timing (+19 ps),
but after port buffers, ``repair_design`` and legalization the top missed by
58 ps (TNS -684 ps). Two kinds of path failed.

- Quasi-static inputs that run the width of the die: ``rst_rx_n`` enters
  beside the notch and reaches ``u_pair7`` through 17 buffers (649 ps), and
  the partition view asks 407 ps of setup at that pin. ``test_mode`` to
  ``u_pair7`` failed the same way (-40 ps, 514 ps of setup in the view).
- The unfold from lane 0. ``u_rx_destripe.g_lane[0].data_q[63]`` to
  ``u_rx_destripe.g_beat[7].g_byte[4].g_lane[1].beat_q[7]`` has five levels
  of logic (INVx1, AO32x1, two AO21x1, AO221x1) and 17 buffers. The cells
  take 271 ps and the wire and its buffers 727 ps (73%)::

       61.3   61.3 ^ u_rx_destripe.g_lane[0].data_q[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       44.3  854.5 v load_slew19779/Y (BUFx2_ASAP7_75t_L)
       53.0  997.8 v _28366_/Y (AO221x1_ASAP7_75t_L)
                -52.2   slack (VIOLATED)

Both are buffer chains that ``repair_design`` built from the smallest
buffers that meet slew, one every 20 to 30 um. The RTL is not at fault
here: the unfold path has the logic depth the plan expects, and only its
wire was slow.

The repair stage now runs ``repair_timing -setup -skip_pin_swap`` after
``repair_design``, so logic and pins stay as synthesis left them. It resized
about 18,500 cells (most of them down) and added no buffers.

======================================  ===================  ===================
figure                                  lphy_top_place_02    lphy_top_place_03
======================================  ===================  ===================
setup WNS, global (ps)                  +19.0                -13.8
setup WNS, detail (ps)                  -58.1                +64.9
setup TNS, detail (ps)                  -683.8               0
hold WNS, ideal clocks (ps)             -1.3                 +3.4
beat-accept paths, detail (ps)          not reported         +103.2
fold to lane 0, detail (ps)             not reported         +186.7
unfold from lane 0, detail (ps)         -52.2                +160.6
top cell area, detail (um²)             5,445                5,189
======================================  ===================  ===================

The two columns do not share the RTL: ``l0p_ctrl.sv`` changed between them.
The same flow on the RTL of lphy_top_place_02 reached +41.8 ps after
detailed placement. Run lphy_top_place_03 was built twice from synthesis
with 4 threads and gave identical DEF files at both placements.

The worst path after global placement is now ``scan_en`` to ``u_pair7``
(-13.8 ps), where the partition view asks 506 ps of setup. It is met after
repair. Not checked here: clock trees, routing, hold with real clocks and
flat timing against the views.
