Release 1.1: one make signoff from a clean checkout, then the hand-off
======================================================================

``make signoff`` ran once from a clean clone of commit ``c6a6e6d`` with an
empty ``build/`` (a link to a new cache folder), from 17:32 to 19:37 on
15 cores, and ended with status 0. ``make handoff``, ``make
handoff-readback`` and ``make handoff-readback-selftest`` then ran in the
same checkout on the same build. ``make handoff`` was told not to run the
GDS XORs again (``-o xor-lane_pair-revb -o xor-lphy_top-revb``), which
``make signoff`` had run.

The layouts differ from release 1.0 only at the top, from its fill stage
on, where the PIPE receive inputs no longer get extra hold margin
(``lphy_top_hold_02``). The partition's layout, views and figures are those
of release 1.0.

Verdicts
--------

::

    SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_pair_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lphy_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lphy_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote the figures of all four into ``runs/signoff.csv``.

Figures
-------

=======================================  ==============  ==============  ==============  ==============
figure                                   ``lane_pair``   ``lane_pair``   ``lphy_top``    ``lphy_top``
                                         A               B               A               B
=======================================  ==============  ==============  ==============  ==============
setup slack, func SS (ps)                +76.9           +76.9           +86.4           +54.2
hold slack, worst mode and corner (ps)   +17.6           +17.6           +5.3            +5.3
static IR drop, VDD / VSS                0.25% / 0.24%   0.25% / 0.24%   1.84% / 2.27%   1.84% / 2.27%
power (mW)                               22.19           22.20           207.45          207.48
clock slew at TT (ps)                    53.4            53.4            27.3            27.3
cells at synthesis                       9,063           9,060           20,355          20,347
placed cells                             13,056          13,056          34,559          34,559
die area (um²)                           4,661           4,661           70,661          70,661
wire length (um)                         74,718          74,741          615,681         616,477
coverage, lines / branches               100% / 99.0%    100% / 99.0%    99.2% / 98.6%   98.7% / 98.0%
mutants, all / control                   28/30, 16/20    28/30, 16/20    30/30, 18/20    30/30, 18/20
=======================================  ==============  ==============  ==============  ==============

Revision B's ECOs used 4 spare gates in the partition and 26 at the top.
The top's frozen result again lists one added cell, the tie-high spare
``spare_29_tie_high`` that the ECO connects (``lphy_top_revb_01``): both
DEFs hold the same components.

Own scripts
-----------

Every target of the project's own scripts passed in the same run::

    scan-shift-lane_pair: PASS
    scan-shift-lphy_top: PASS
    xprop rtl: PASS
    xprop netlist: PASS
    slvt_share: lane_pair: 71 of 13056 cells SLVT, 0.5% (LVT 12985, RVT 0) from build/lane_pair/final.v, ok
    slvt_share: lphy_top: 1848 of 34559 cells SLVT, 5.3% (LVT 32711, RVT 0) from build/lphy_top/final.def, ok
    rx_latency: latency 3 to 3 cycles from the SRAM read of the last word to rx_beat_valid
    clock-skew-lane_pair: PASS
    clock-skew-lphy_top: PASS
    flat-timing: PASS
    flat-timing: PASS
    spares 10 groups, 31.8 um2, 2.13% of 1490.8 um2 of other cells
    spares 113 groups, 122.0 um2, 2.70% of 4520.0 um2 of other cells
    utilization 51.4% at the final stage (cells 1736.4, taps 30.6, macros 468.2 over a core of 4352.1 um2)
    XOR PASS build/revb/lane_pair/final.gds against build/lane_pair/final.gds
    XOR PASS build/revb/lphy_top/final.gds against build/lphy_top/final.gds
    all hold cells                               3068

Both XORs found no placed cell gone, new or moved (80,756 in the partition,
794,693 in the top) and no layer below M1 changed.

Flat timing, worst slack in ps, every driver with a load annotated on both
revisions (10,113 and 10,054 drivers without a load are counted, not
judged):

==========  ==================  ==================
mode        revision A          revision B
            setup / hold        setup / hold
==========  ==================  ==================
func SS     +48.5 / +19.1       +43.9 / +19.1
func TT     +220.8 / +10.9      +181.1 / +10.9
func FF     +285.9 / +6.1       +256.0 / +6.1
shift SS    +48.5 / +25.7       +48.5 / +25.7
shift TT    +282.5 / +14.3      +281.9 / +14.3
shift FF    +338.9 / +7.0       +338.4 / +7.0
==========  ==================  ==================

Hand-off
--------

``make handoff`` took 1 minute, ``make handoff-readback`` 45 minutes and
``make handoff-readback-selftest`` 1 minute, and all three passed. Each
level's Liberty agrees with its netlists' timing within 3.7 ps on every
port at SS, TT and FF, on both revisions, and the SDCs read with no
message (``handoff_views_03``).

CI
--

``bash .ci/run`` passed from a clean clone of ``c6a6e6d`` with an empty
``HOME`` in 17 minutes, while the release run shared the machine.
