Release 1.2: one make signoff from a clean checkout with revision C, then the hand-off
======================================================================================

``make signoff`` ran once from a clean clone of commit ``05e7dd9`` with an
empty ``build/`` (a link to a new cache folder), from 22:38 to 00:46 on
15 cores, and ended with status 0. ``make handoff``, ``make
handoff-readback`` and ``make handoff-readback-selftest`` then ran in the
same checkout on the same build. ``make handoff`` was told not to run the
GDS XORs again (``-o`` for each XOR target), which ``make signoff`` had run.

The first attempt, from commit ``eacbc31`` at 22:01, judged the three tops
side by side with 5 jobs each. Together they took the machine's 47 GB, and
the kernel stopped revision A's sign-off during its equiv check. That run was
stopped, and ``make signoff`` now judges revisions A and B of the top side
by side, as in release 1.1, and then revision C's beside the four XORs. The
memory in use peaked at 37.5 GB in the second run.

Revisions A and B did not change. Their layouts are rebuilt from the same
sources as in release 1.1, and every figure that the sign-off records for
them came out equal: ``runs/signoff.csv`` has no changed line for the four
configurations. Revision C adds the top's ECO on revision B's database
(``lphy_top_revc_01``) and its bench cases (Bench cases for revision C).

Verdicts
--------

::

    SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_pair_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lphy_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lphy_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lphy_top_revc: 30 passed; not applicable: antenna, rebuilt, faults, record

The run wrote the figures of all five into ``runs/signoff.csv``.

Figures
-------

The partition's figures are those of release 1.1 (setup +76.9 ps, hold
+17.6 ps, IR drop 0.25%, 22.19 mW, both revisions).

=======================================  ==============  ==============  ==============
figure                                   ``lphy_top``    ``lphy_top``    ``lphy_top``
                                         A               B               C
=======================================  ==============  ==============  ==============
setup slack, func SS (ps)                +86.4           +54.2           +54.2
hold slack, worst mode and corner (ps)   +5.3            +5.3            +5.3
static IR drop, VDD / VSS                1.84% / 2.27%   1.84% / 2.27%   1.84% / 2.27%
power (mW)                               207.45          207.48          207.48
clock slew at TT (ps)                    27.3            27.3            27.3
cells at synthesis                       20,355          20,347          20,360
placed cells                             34,559          34,559          34,559
die area (um²)                           70,661          70,661          70,661
wire length (um)                         615,681         616,477         616,657
coverage, lines / branches               99.2% / 98.6%   98.7% / 98.0%   98.9% / 98.3%
mutants, all / control                   30/30, 18/20    30/30, 18/20    30/30, 18/20
=======================================  ==============  ==============  ==============

Revision C's frozen result against revision B's final DEF lists no cell
added, removed, resized or moved, and 18 nets rerouted. Its ECO used 7 spare
gates. Its two surviving control mutants are in ``lane_rd``, which revision
C does not change: ``ahead[0] == W_SKP`` stuck at 1 in the add stall (90)
and ``rx_type == W_NONE`` stuck at 0 in the idle term (106), both in lane 0
of a pair. Revision C's worst setup path is revision B's, in the transmit
planner. The new logic's worst path, into ``skp_adjust[1]`` through the
gated ``link_next`` term, keeps +59.1 ps at SS (``lphy_top_revc_01``).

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
    flat-timing: PASS
    spares 10 groups, 31.8 um2, 2.13% of 1490.8 um2 of other cells
    spares 113 groups, 122.0 um2, 2.70% of 4520.0 um2 of other cells
    utilization 51.4% at the final stage (cells 1736.4, taps 30.6, macros 468.2 over a core of 4352.1 um2)
    XOR PASS build/revb/lane_pair/final.gds against build/lane_pair/final.gds
    XOR PASS build/revb/lphy_top/final.gds against build/lphy_top/final.gds
    XOR PASS build/revc/lphy_top/final.gds against build/lphy_top/final.gds
    XOR PASS build/revc/lphy_top/final.gds against build/revb/lphy_top/final.gds
    all hold cells                               3068

Every XOR found no placed cell gone, new or moved (80,756 in the partition,
794,693 in the top) and no layer below M1 changed. Revision C differs from
revision B in M2 to M6 (5.9 um² in 525 shapes) and from revision A in M2 to
M7.

Flat timing, worst slack in ps, every driver with a load annotated on every
revision (10,113, 10,054 and 10,047 drivers without a load are counted, not
judged):

==========  ==================  ==================  ==================
mode        revision A          revision B          revision C
            setup / hold        setup / hold        setup / hold
==========  ==================  ==================  ==================
func SS     +48.5 / +19.1       +43.9 / +19.1       +43.3 / +19.1
func TT     +220.8 / +10.9      +181.1 / +10.9      +181.1 / +10.9
func FF     +285.9 / +6.1       +256.0 / +6.1       +256.0 / +6.1
shift SS    +48.5 / +25.7       +48.5 / +25.7       +48.5 / +25.7
shift TT    +282.5 / +14.3      +281.9 / +14.3      +281.9 / +14.3
shift FF    +338.9 / +7.0       +338.4 / +7.0       +338.4 / +7.0
==========  ==================  ==================  ==================

Hand-off
--------

``make handoff`` took 2 minutes, ``make handoff-readback`` 63 minutes and
``make handoff-readback-selftest`` 1 minute, and all three passed. Every
revision's folder is intact against its checksums and its GDS is the
build's. On all three revisions, each level's Liberty agrees with its
netlists' timing within 3.7 ps on every port at SS, TT and FF (the top
within 3.3 ps against both its hierarchical and its flat timing, the
partition within 3.7 ps against its own), the LEF pins match the GDS, the
SDCs read with no message, and both netlists pass every run of their
revision's bench, revision C's twelve included. All nine bad-input cases of
the self-test fail as they must::

    handoff-readback: PASS
    case moved_pin: fails, as it must
    case slow_arc: fails, as it must
    case model_pin: fails, as it must
    case untimed_port: fails, as it must
    case port_load: fails, as it must
    case unannotated: fails, as it must
    case bad_sdc_port: fails, as it must
    case revision: fails, as it must
    case frozen_stale: fails, as it must

Revision C's top views were written with revision B's partition views, and
its ``lane_pair`` folder holds revision B's partition.

CI
--

``bash .ci/run`` passed from a clean clone of ``05e7dd9`` with an empty
``HOME`` in 12 minutes, while the release run shared the machine.
