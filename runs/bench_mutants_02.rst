Bench checks for the mutant survivors
=====================================

The mutant checks of both levels passed their bars but left four survivors
at the top and eight in ``lane_pair``. We added four checks as sections of
existing runs, so the bench still has twelve runs. Three mutants are now
caught, one was already caught by the lockstep class check of Douala-LPHY
interface, Deskew, and the other eight cannot be seen at the ports.

New checks
----------

=============  ==========================  =================================================
run            section                     stimulus and check
=============  ==========================  =================================================
skp_corrupt    data words corrupted into   At x16 the link model turns one DATA word into a
               SKP words                   SKP word, on lane 2, lane 0 and a random lane
                                           from 3 to 15 in turn. Each must lose beats, be
                                           followed by LINK_UP, count no deskew failure and
                                           deliver no corrupted beat or flit.
width (all     overflow of joining lanes   Widening x2 to x4, the SKP_END of lanes 0 and 1
three runs)                                after the power-up EIEOS arrives as a SKP word,
                                           so the data lanes pass that set. Lanes 2 and 3
                                           hold alone, must overflow once each (one
                                           elastic-buffer error), start again and bring
                                           LANES_READY at the next SKP ordered set.
reset_rx       valid words on lanes in P1  At x1 the PHY marks words valid on lanes 1 to
                                           15 while they are in P1: an EIEOS stream for 300
                                           cycles, then EIEOS_0 words through a receive
                                           reset, then EIEOS_1 words until each lane's own
                                           words return after POWER_UP. Status packets in
                                           P1 and 40 cycles after POWER_UP (ahead of the
                                           power-up EIEOS) must show those lanes unaligned,
                                           not reading and with unchanged counters.
=============  ==========================  =================================================

The link model gained the three injections. The reference model gained a way
to settle a count that lands while the link stays up (the overflow above),
where it used to wait for the next LINK_UP.

Survivors
---------

The first number is the one of the runs before this change, and the one in
parentheses that of the last run, where the draw had moved.

=====  =========  ==========================================  ==========================================
level  number     mutant                                      result
=====  =========  ==========================================  ==========================================
top    29 (30)    ``rx_destripe.sv:81`` ``is_data[2]`` stuck  caught by skp_corrupt: ``received beat
                  at 1 in ``data_cycle``                      matches no beat sent on the lanes`` right
                                                              after the lane 2 corruption
top    90         ``lane_rd.sv:121`` ``ahead[0] == W_SKP``    not visible, see below
                  stuck at 1 in ``stall`` (``u_pair5``)
top    105 (107)  ``lane_rd.sv:257`` ``rx_type == W_NONE``    not visible (clock gate only)
                  stuck at 0 in ``idle`` (``u_pair3``)
top    107 (109)  ``lane_rx.sv:29`` ``lane_on`` stuck at 1    caught by reset_rx: ``lane 4 after the
                  in ``in_valid`` (``u_pair2`` lane 0)        power-up, ahead of the EIEOS: aligned 1``
pair   28         ``lane_rx.sv:162`` EIEOS_0 classified as    already caught before this change (width
                  DATA on local lane 1                        and cfg_gaps): ``LINK_UP ahead of beat
                                                              ..., although the receive link lost no
                                                              beat``
pair   93         ``lane_rd.sv:124`` ``overflow`` stuck at 0  caught by all three width runs: ``lane 2
                                                              elastic-buffer errors 0, expected 1``
pair   5, 18,     enabled synchronizer, ``idle`` terms and    not visible (clock gate only)
       99, 101,   the core gate enable of the lanes
       105, 108
=====  =========  ==========================================  ==========================================

Each new check was seen to fail on its mutant with the signoff's own mutant
netlist, rebuilt with the new bench and selected with ``+signoff_mutant``.
The ``lane_rx.sv:29`` mutant sits in lane 4, which is in P1 at x1. It keeps
the last ``in_valid`` and word of the cycle in which the receive gate closes,
so after POWER_UP the stale EIEOS_0 word and the first EIEOS_1 word lock the
lane at offset 0, some 250 cycles ahead of the power-up EIEOS.

Mutant 90 adds SKP words past the SKP words. All SKP words that a lane adds
are made by reading the first SKP word of the set again, so the read pointer
stays on that word until ``add_left`` is 0, and ``ahead[0] == W_SKP`` holds
whenever ``add_left`` is not 0. The number of SKP words the retimer left in
the set does not matter. A probe in a copy of the RTL confirmed this over all
twelve runs: 494 lane-cycles with adds pending (in cfg_gaps, width at
-5,600 ppm and reset_marker), none with another word ahead. The invariant
only breaks if the writer laps the reader during a stall, which the overflow
limit prevents at any ``clk_rx`` offset within the specification.

The clock-gate mutants keep a gate open that should close, or (18 and 108)
let it close up to two cycles early. The gates close only when the lane is
off, its buffer empty and its outputs quiet, and in that state every flop
they clock already holds the value it would load. An early close can strand
a write pointer update only when a word is written in the last cycle before
``lane_on`` falls at ``clk_rx``, and such a word is read before the lane's
first SKP_END after the power-up, where the joining lane discards it. These
mutants change power only.

Scores
------

==================  ==========  ==========
level               before      after
==================  ==========  ==========
top, all            29/30       30/30
top, control        17/20       18/20
lane_pair, all      28/30       28/30
lane_pair, control  15/20       16/20
==================  ==========  ==========

Report lines of the last runs::

    lphy_top   100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    lphy_top   90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    lphy_top   survivor 90 (control): rtl/lane_rd.sv:121: 'ahead[0] == W_SKP' stuck at 1 ...
    lphy_top   survivor 107 (control): rtl/lane_rd.sv:257: 'rx_type == W_NONE' stuck at 0 ...
    lane_pair  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    lane_pair  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

All twelve runs pass on the RTL of revision A and, with ``+revision=B``, on
the RTL with both revision B patches applied, in Verilator and in the
simulator. The transmit gearbox gained kept nets during this work, with a
matching revision B patch, and the last mutant run of the top and the bench
runs of both revisions were made on that RTL. skp_corrupt grew from 9,093 to
14,791 cycles, the width runs by about 520 cycles and reset_rx by 620. The
twelve runs take about 7 s of CPU time together.

Design weakness: a lone SKP word under a positive report
--------------------------------------------------------

The class check of Douala-LPHY interface, Deskew, holds only while the
add/drop decision is 0 or negative. ``skp_adjust`` is driven in every cycle,
and a lane treats any SKP word after a non-SKP word as the start of a set. With
a positive decision the corrupted word is dropped, the lane reads the next
DATA word in its place and no class disagreement is seen. The lane is then
one word ahead of the others, and every beat up to the next SKP ordered set
is delivered corrupted, until the lockstep check there takes the link down.
The bench shows it with ``+test=skp_corrupt +ppm=5600``, and a probe in a
copy of the RTL gives the cause (``011`` is a drop of three)::

    corrupting a DATA word of lane 2
    probe lphy_tb.dut.u_pair1.g_lane[0].u_rd at 5910000: lone SKP word dropped, adjust 011
    ERROR at cycle 5914: received beat matches no beat sent on the lanes

At 0, +3,000, -3,000 and -5,600 ppm the same run passes, because the decision
was 0 or negative when the corrupted words arrived.

Fix: a lane now drops a SKP word only where the word read in its place is a
SKP or the SKP_END (Douala-LPHY interface, Add and drop). The corrupted word
is then read as it is, the lanes disagree on its class, and the link drops.
The skp_corrupt run moved to +5,600 ppm, so that its corrupted words meet a
positive decision, and passes on the fixed RTL::

    +test=skp_corrupt,+ppm=5600: BENCH PASS

Lanes in P1
-----------

Douala-LPHY interface did not say what a lane in P1 does with words that the
PHY marks valid, and now does (Receive side, Block alignment). The RTL ignores them: ``in_valid`` needs ``lane_on``, the
lane's block lock is cleared when ``lane_on`` falls, its receive clock is
gated, and its read side follows the write pointer with nothing counted. The
search for an EIEOS starts again with the first valid word after POWER_UP.
The reset_rx check above holds the design to this.

Not checked
-----------

- A corrupted DATA word at narrower widths.
- The clock-gate survivors, which only a power comparison could tell apart.
