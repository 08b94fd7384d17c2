Shift-mode hand-off views, read back
====================================

The shift constraints of both levels now time ``scan_en`` as a signal
against both clocks (commit ``53cccf3``), and ``test_mode`` alone is held
at 1. ``make handoff`` writes each level's Liberty of shift mode at SS, TT
and FF beside the functional views, for revisions A, B and C, and ``make
handoff-readback`` holds them to the netlists' shift-mode timing. This run
made both on a copy of the build of ``release_1_2``, at commit ``f6bfea3``,
with make told not to run the GDS XORs again, as in ``release_1_2``. No layout stage ran: every stamp read "inputs unchanged".

What is written
---------------

=================================  ===========================================
file (each revision)               written from
=================================  ===========================================
``lane_pair_shift_<corner>.lib``   the partition's routed database and
                                   extraction with ``lane_pair.shift.sdc``
``lphy_top_shift_<corner>.lib``    the top's, with ``lphy_top.shift.sdc`` and
                                   the partition's shift view of the corner
=================================  ===========================================

Each view is written in a session of its own, one thread, the three
corners side by side, with the driving cells left out and one gate input
at a time. The library is named as the file. Revision C's partition is
revision B's, and its top's shift views read revision B's partition
shift views. Both levels give ``scan_en`` setup and hold arcs against
``clk_core`` and ``clk_rx``, and every scan port has its arcs. Every
functional view, LEF, netlist, GDS and extraction in the hand-off is
byte-identical to ``release_1_2``'s, and only the two shift SDCs and the
18 new views differ in ``SHA256SUMS`` (6 a revision).

The read-back times ``scan_en`` against each clock in turn and gives it one
row a clock. Its shift-mode sessions (45 for three revisions) run in the
background beside the other parts, three at a time, single-threaded.

Results
-------

The shift read-back fails on every revision. For the shift views, where
both sides time a port, they agree within 5 ps except on ``scan_en`` and
the partition's ``lane_on``. But the netlist sides leave about half of the
ports untimed, which the model times, and each of those counts as a miss.

Model minus netlist timing over the rows that both sides time, in ps, and
the ports that only the model times, for revision A. Revisions B and C
gave the same figures within 0.3 ps, and the same counts.

=========================  ======  ================  ===========  ===========  ==========
view against               corner  rows within 5 ps  worst of     rows beyond  untimed in
                                                     those (ps)   5 ps         netlist
=========================  ======  ================  ===========  ===========  ==========
top, hierarchical timing   SS      4,360 of 4,360    0.8          0            2,055
top, hierarchical timing   TT      4,360 of 4,360    0.9          0            2,055
top, hierarchical timing   FF      4,360 of 4,360    0.4          0            2,055
top, flat timing           SS      2,182 of 2,184    3.0          2            3,143
top, flat timing           TT      2,182 of 2,184    1.5          2            3,143
top, flat timing           FF      2,182 of 2,184    0.9          2            3,143
partition, its netlist     SS      134 of 140        4.7          6            546
partition, its netlist     TT      134 of 140        4.5          6            546
partition, its netlist     FF      134 of 140        2.8          6            546
=========================  ======  ================  ===========  ===========  ==========

The rows beyond 5 ps, model minus netlist in ps:

===========================================  ========  ========  ========
row                                          SS        TT        FF
===========================================  ========  ========  ========
top flat, ``scan_en`` setup, both clocks     +198.3    +131.2    +99.0
partition, ``lane_on[0]`` setup              -165.9    -126.1    -102.6
partition, ``lane_on[1]`` hold               +120.2    +90.4     +76.6
partition, ``scan_en`` setup (clk_core)      -22.1     -28.4     -30.3
partition, ``scan_en`` setup (clk_rx)        +58.7     +26.1     +14.2
===========================================  ========  ========  ========

The other ``lane_on`` bit reads within 2.6 ps of the one shown.

The resets and ``pair_id`` are listed, not judged, as in the functional
views. At the top, ``scan_en`` against hierarchical timing agrees within
0.1 ps on both clocks (setup 492.8 ps, hold 259.7 ps at SS).

Causes
------

**Clock gates held open.** ``test_mode`` at 1 drives the test enable of
every clock gate (the kit's ``ICGx*`` cells). The open timer of the
read-back then passes only the falling clock edge through the gate, so
every rising-edge register behind a clock gate has no clock and its paths
are unconstrained. The
router's timer, which writes the views, passes both edges. The netlist
sides therefore give no figure for ``tx_beat_data``, ``rx_beat_data``, the
partitions' PIPE and lane ports and several scan chains, and the model
does::

    readback_compare: revA lphy_top shift SS against hierarchical: rx_beat_data[0] early: None flat, 460.289337 in the model
    readback_compare: revA lphy_top shift SS against hierarchical: 4110 differences beyond 5 ps FAIL

The same cause gives the +198.3 ps on ``scan_en`` flat. Hierarchical
timing sees the gated registers inside the partitions through their
Liberty, flat timing does not. In the functional mode the test enable is 0
and both edges pass, so the functional views are not affected.

To check this, the netlist sides were run once by hand at SS with one more
line after the shift SDC, which holds the test enable of every clock gate
at 0 (revision A). The top's shift view then agreed on all 4,235 ports,
``scan_en`` included, within 0.8 ps of hierarchical and 3.3 ps of flat
timing, and the partition's on every port within 0.3 ps but the setup of
``lane_on`` and ``scan_en``. This was a diagnosis only and is not part of
``make``.

**Clock-crossing bounds.** In the partition, ``lane_on`` and ``scan_en``
reach registers of the other clock, and the shift SDC bounds those paths by
1,000 ps ignoring clock latency, like the resets. No Liberty check arc can
hold such a bound, and the router leaves exceptions with ``-to`` out of
the model. The setup rows read 14 to 166 ps apart. The ``lane_on`` hold rows agreed
in the diagnosis above, so they come from the clock gates.

**scan_en against the crossing bound.** With the SDC's own delays, the
partition's ``scan_en`` fails that bound: the 5,000 ps input delay of
``scan_en`` on ``clk_rx`` counts against the 1,000 ps from ``clk_rx`` to
``clk_core`` (slack -4,612.8 ps at SS, into ``u_status.alignment_gains``).
The shift SDC needs ``scan_en`` to be left out of the clock-crossing bounds
or given a budget of its own. The SDCs were not changed here.

Self-test
---------

The new case reads the top's functional SS view as its shift view against
revision A's shift hierarchical timing, after the shift view itself agrees
on ``scan_en``. It fails as it must::

    readback_compare: scan_en setup (clk_core): 492.7490230000003 flat, None in the model
    case shift_view_swapped: fails, as it must

The other nine cases fail as before (``moved_pin``, ``slow_arc``,
``model_pin``, ``untimed_port``, ``port_load``, ``unannotated``,
``bad_sdc_port``, ``revision``, ``frozen_stale``).

What ran
--------

``make handoff`` (with ``-o`` for the five XOR targets) took 3 minutes 26
seconds, against 2 minutes in ``release_1_2``. ``make
handoff-readback-selftest`` took 1 minute 46 seconds and passed.

``make handoff-readback`` took 82 minutes (02:54 to 04:16), against 63 in
``release_1_2``, and ended in FAIL on the shift parts alone::

    readback: shift of revA FAIL
    readback: shift of revB FAIL
    readback: shift of revC FAIL
    handoff-readback: FAIL

Every functional part of every revision passed, the 36 bench runs
included. The 45 shift-mode sessions ran beside the other parts, three at
a time, from 02:57 to 03:15, after the three flat merges (3 minutes). The
other parts then ran about 27 minutes a revision against 21, beside the
shift sessions, a hand-run diagnosis and the machine's other work.

Not checked
-----------

- The shift views are not held within 5 ps. About half of the ports are
  timed by the model only, and ``scan_en`` and ``lane_on`` differ as above.
- Shift-mode timing with the open timer, flat timing included, misses the
  registers behind the clock gates in the same way. It was not rerun here.
- The netlist sides with the test enables at 0 were run at SS on revision
  A only, by hand.
