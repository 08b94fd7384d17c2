Revision D: the join guard on the lanes, new layout of both levels and sign-off
================================================================================

Joins in a row above about +5,450 ppm overflowed the data lanes' buffers on
revision D. ``revd/join_guard.patch`` moves the guard of a join from the
deskew control into the lanes, both levels were laid out again by revision
A's stages (``revd_layout_07``) and signed off (``revd_signoff_05``).

Cause and change
----------------

The second receive-side changes held ``skp_adjust`` at 0 from the cycle a
joining lane's SKP_END reached the deskew control until the data lanes'
SKP_END. A joining lane starts reading at a fill of 12 while the data lanes
sit near ``EB_MID``, so that span (32 to 44 cycles) always covered the data
lanes' own set head, and the set at which a lane joins never got its drop.
At +5,572 ppm a drop of 3 at the next set wins back only about 0.13 word,
so each join left up to 3 more words in the data lanes' buffers.

What a join needs read unadjusted is only what the parked lane reads after
its SKP_END: a set that starts in the three words after the data lanes'
SKP_END. The deskew control now sends add and drop as for any set and
raises ``join_wait`` while a joining lane waits, with a one-cycle low at
each join. Each lane loads its settle counter at the first SKP_END that it
reads while ``join_wait`` is high, so no set is adjusted in the three words
after it. The partition gains the input pin ``join_wait``, which the derived
constraints and the sign-off configuration put with the other inputs from
the top (0 to 0.60 ns).

Bench
-----

``joins_in_four_rounds`` steps x2, x4, x8, x16 and back to x2 four times,
one step every 1,500 to 2,600 cycles, at +5,572 ppm. Five seeds at each
offset, in the simulator:

========================================  ==============================  ==============
offset (ppm)                              revision D before the mend      with the mend
========================================  ==============================  ==============
-5,600, -5,300                            10 of 10 pass                   10 of 10 pass
+3,500, +4,500, +5,000, +5,300            20 of 20 pass                   20 of 20 pass
+5,450, +5,500, +5,550, +5,572, +5,600    0 of 25 pass                    25 of 25 pass
========================================  ==============================  ==============

Before the mend the case fails at a LANES_READY with the link down and an
elastic-buffer error::

    ERROR at cycle 35071: LANES_READY with lane 6 not aligned and reading: add and drop cover +/-5,600 ppm, ...

``make sim-revd-join-guard-selftest`` runs it on revision D without the
mend, where it must fail.

The first function run of the sign-off on the mended RTL failed the
partition's mutant bar, 25 of 30 caught (85% needed). The guard's own logic
entered the draw, and turning it off changed nothing in the twelve runs:
it matters only where the data lanes want an add or drop right after the
SKP_END of a join, and the set before usually takes it. A retimer may thin
the power-up set to a lone SKP_END, which cannot take a drop, so at a
positive offset the first fill set after it then wants one. The link model
can now thin that set, ``join_at_thin_set`` joins twelve times so at +5,600
ppm, and revision D's width run at a positive offset ends with four such
joins. With the guard taken out of every lane, or of the even lanes only
(survivor 15 of that draw), ``join_at_thin_set`` fails at the first or
second join at seeds 1 to 8 and the width run at +5,600 ppm fails. The
mended RTL passes all of them. ``join_in_fill_run`` catches the guard taken
out of every lane at seeds 1 to 10, after 15 to 290 of its 400 joins.

Layout
------

``revd_layout_07`` ran revision A's stages on the new RTL with no change to
scripts or settings. Both levels routed with no overflow and no router
marker, and the partition's north edge holds one more pin.

=================================  ==============  ==============
figure                             ``lane_pair``   ``lphy_top``
=================================  ==============  ==============
setup / hold at the flow's end     +67.8 / +15.0   +24.1 / +6.3
=================================  ==============  ==============

Flat timing (``make own-checks-revd``) then missed the reset ports' 1 ns
bound at SS, in func mode by 6.5 ps and in shift mode by 7.4 ps::

    Startpoint: rst_rx_n (input port clocked by clk_rx)
    Endpoint: u_pair0/g_lane[0].u_rd.rptr[3]$_DFFE_PP_
      61.1  110.1 v rebuffer14/Y (INVx1_ASAP7_75t_SL)
      97.2  288.3 v rebuffer16/Y (INVx1_ASAP7_75t_SL)
      82.3  454.4 ^ u_pair0/input462/Y (BUFx2_ASAP7_75t_L)
            989.7   data arrival time
             -7.4   slack (VIOLATED)

Both paths cross the top through chains of x1 and x2 inverters that the
repair placed for slew alone: the partition views time the reset pins short
of flat timing, so the top saw no miss. On ``revd_layout_06`` every flat
path had at least 11.4 ps to spare. A scripted ECO on the routed top
(``flow/lphy_top/eco_reset_trees.tcl``, ``make reset-eco-lphy_top-revd``)
sizes the 12 cells of the two trees below x3 up to x3, legalizes them alone
and reroutes their 15 nets, with no router marker. The latest arrival at a
partition reset pin, timed at the top at SS, went from 397.3 to 295.9 ps
(``rst_core_n``) and from 399.6 to 315.9 ps (``rst_rx_n``). Flat timing
then passed every mode and corner:

=================================  ==============  ==============
flat timing, worst                 before the ECO  after the ECO
=================================  ==============  ==============
setup, func, SS                    -6.5 ps         +19.3 ps
setup, shift, SS                   -7.4 ps         +79.7 ps
hold, both modes, FF               +6.3 ps         +6.3 ps
=================================  ==============  ==============

Sign-off
--------

The first partition run on commit ``5b16e62`` failed ``sdc``, because
the sign-off configuration gave the new pin no budget::

    FAIL  sdc          19 of 21 items passed, 120 s
            fail input_delay/func: join_wait: no [[timing.port]] gives input_ns

Its other 27 checks passed, the mutant bar among them (27 of 30 and 15 of
20). With the budget added (commit ``a6b29c7``), the partition was signed
off on that commit and the top, with the reset tree ECO, on commit
``893fc22``, both with ``--record``::

    SIGNOFF PASS lane_pair_revd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lphy_top_revd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ===================  ===================
figure                             ``lane_pair_revd``   ``lphy_top_revd``
=================================  ===================  ===================
result                             SIGNOFF PASS (28)    SIGNOFF PASS (29)
setup / hold, worst                +71.7 / +15.2 ps     +23.7 / +3.0 ps
static IR drop, VDD / VSS          0.33% / 0.31%        1.84% / 2.26%
cells at synthesis                 9,277                20,664
cell area                          1,756 um2            5,193 um2
lines / branches covered           100% / 98.3%         98.8% / 97.9%
mutants caught, all / control      27 / 15              27 / 19
=================================  ===================  ===================

The top's worst hold (+3.0 ps) is in shift mode at FF, at a receive
destripe flop, against +4.6 ps on ``revd_layout_06``. The README lists the
surviving mutants. Top mutant 23 and partition mutant 106 make a lane guard
the words after every SKP_END while ``join_wait`` is high, not only after
the first. They differ only where two SKP_ENDs come within three cycles
during a join, and no case has that.

Own checks, hand-off and read-back
----------------------------------

``make own-checks-revd`` passed every script on the ECO's top. Flat timing
is worst at +19.3 ps setup (func, SS) and +6.3 ps hold (FF), and
``scan_en`` reaches the partitions at least 49.4 ps after their clocks at
FF (``u_pair4``). SLVT is 0.3% / 7.4%, spares 2.10% / 2.65% with no point
more than 18.1 / 14.5 um from a group, and the top has 3,558 hold cells.

``make -o handoff-revC handoff-revD`` found the top's LEF equal to revision
A's (4,241 pins, 4,405 shapes), and ``make handoff-readback
READBACK_REVISIONS=revD`` passed every part: the views agree with their
netlists within 3.0 ps in both modes at SS, TT and FF, and the gate-level
netlists pass the twelve bench runs. Revisions A to C were not built again.

Not run
-------

No clean ``make signoff`` of all seven configurations was run for this
change, so release 2.0's figures stand for revisions A to C and revision
D's come from the work tree.

CI
--

``bash .ci/run`` in a clean clone of commit ``6ee8fa8``, with an empty
``build/`` and an empty ``HOME``, passed in 916 s. It ran every set of
receive-side and L0p cases with their self-tests, the join guard's
self-test, the gain bound, the read-start checker and the six hand-made
mutants beside the function checks and early constraint checks of both
levels.
