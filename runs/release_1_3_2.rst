Release 1.3, second run: the partition's scan_en minimum from the top's distribution
====================================================================================

``make signoff`` ran once from a clean clone of commit ``401f0bf`` with an
empty ``build/`` (a link to a new cache folder on a newly started machine),
from 10:09 to 12:24 (135 minutes) on 15 cores, and make reported no error.
``make handoff``, ``make handoff-readback`` (with ``READBACK_JOBS=8``) and
``make handoff-readback-selftest`` then ran in the same checkout on the same
build. ``make handoff`` started at 12:16, once the last sign-off had written
its report, while ``make signoff`` still ran the project's own scripts, which
the hand-off does not read, and it was told not to run the GDS XORs again
(``-o`` for each XOR target), which ``make signoff`` had run.

Against ``release_1_3`` (commit ``3496caa``) the commit changes the
partition's shift SDC (the minimum input delay of ``scan_en``, 30 ps against
both clocks), the port budget of both partition configurations, flat timing
(which now checks that minimum against the top's distribution), an own-check
case, documents and run records (``runs/scan_enable_02.rst``). The RTL and
the layout scripts did not change, so the layouts are those of release 1.2.

Verdicts
--------

::

    SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_pair_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lphy_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lphy_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lphy_top_revc: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff/pending`` is empty. The reports give why the other checks do not
apply: revision A's configurations freeze nothing, the kit has no antenna
rules, no rebuilt view and no fault is listed, the partition has no
hardened block below it, and ``record`` writes the figures to
``runs/signoff.csv`` without comparing them. Each top's ``levels`` check
reads the partition's report::

    lane_pair: build/signoff/lane_pair/report.json says PASS

Figures against releases 1.2 and 1.3
------------------------------------

``runs/signoff.csv`` changes in two lines against ``release_1_3``, the
partitions' hold slack, which is the worst of both modes and corners and is
again release 1.2's, because ``scan_en`` is no longer the worst hold path:

=======================  ==================  ==============  ==============  ==============
configuration            figure              release 1.2     release 1.3     this run
=======================  ==================  ==============  ==============  ==============
``lane_pair``            ``hold_slack_ns``   0.017647        -0.000397       0.017647
``lane_pair_revb``       ``hold_slack_ns``   0.017642        -0.000365       0.017642
=======================  ==================  ==============  ==============  ==============

Every other figure of every configuration equals release 1.3's: area, cells,
wire length, power, the bench's figures, setup slack and the constraint
counts. Against release 1.2 (commit ``05e7dd9``, whose file gained
revision C's lines with its record, commit ``7c64c68``), only the constraint
counts differ, as in ``release_1_3``: timed endpoints, exceptions, excepted
endpoints and the longest maximum delay, from timing ``scan_en`` in shift
mode. ``diff`` of the file against both versions was read line by line.

Sign-off slack by mode and corner, in ps, the ``setup`` and ``hold`` items of
each run's ``slack`` check:

======================  ================  ================  ================  ================
configuration           func SS           func FF           shift SS          shift FF
                        setup / hold      setup / hold      setup / hold      setup / hold
======================  ================  ================  ================  ================
``lane_pair``           +76.9 / +44.7     +200.5 / +17.6    +143.9 / +29.6    +251.0 / +17.6
``lane_pair_revb``      +76.9 / +44.7     +200.5 / +17.6    +143.9 / +29.7    +251.0 / +17.6
``lphy_top``            +86.4 / +18.9     +291.9 / +5.3     +208.3 / +18.9    +552.1 / +5.3
``lphy_top_revb``       +54.2 / +18.9     +262.8 / +5.3     +208.3 / +18.9    +552.0 / +5.3
``lphy_top_revc``       +54.2 / +18.9     +262.8 / +5.3     +208.3 / +18.9    +552.0 / +5.3
======================  ================  ================  ================  ================

Every figure equals ``release_1_3``'s but the partitions' shift-mode hold,
which was -0.4 / +1.4 ps (revision B -0.3 / +1.4) there. At SS the worst
hold is still ``scan_en`` to ``spare_4_flop_clk_rx/SE``, now +29.6 ps; at
FF it is a D pin, as in release 1.2. At TT the worst shift-mode hold is
+26.6 ps (``spare_4_flop_clk_core/QN`` to ``g_lane[0].u_rd.wptr[4]``'s SI).

scan_en in shift mode
---------------------

From ``make endpoint-classes`` on this run's timing, in ps:

==================  =========================  ===================  ===================
class               where                      SS setup / hold      FF setup / hold
==================  =========================  ===================  ===================
``scan_en`` to SE   ``lane_pair``              +4,175.5 / +29.6     +4,539.0 / +31.4
``scan_en`` to SE   ``lane_pair_revb``         +4,176.4 / +29.7     +4,539.4 / +31.4
``scan_en`` to SE   ``lphy_top``               +6,963.9 / +64.8     +7,387.7 / +40.1
``scan_en`` to SE   ``lphy_top`` B and C       +6,963.9 / +64.1     +7,387.7 / +39.6
D pins              ``lane_pair``, both        +143.9 / +44.7       +251.0 / +17.6
                                               (B FF +251.1)
D pins              ``lphy_top``, every        +267.0 / +25.9       +567.6 / +7.7
                    revision
==================  =========================  ===================  ===================

Only the partition's ``scan_en`` hold moved, by 30 ps at both corners, the
minimum input delay that the shift SDC now sets. Flat timing gives the same
figures as in ``release_1_3`` for every class at SS, TT and FF and every
revision (partition SE pins +109.6 / +71.7 ps hold at SS / FF, revision A),
and now also how soon the top's distribution brings ``scan_en`` to the
partitions, in ps after the mean clock arrival of the partition's
registers, earliest partition ``u_pair5`` in every case, against the
minimum of 30 ps:

==========  ==================  ==================  ==================
corner      revision A          revision B          revision C
            clk_core / clk_rx   clk_core / clk_rx   clk_core / clk_rx
==========  ==================  ==================  ==================
SS          109.6 / 125.6       109.6 / 125.6       109.6 / 125.6
TT          83.6 / 95.5         83.7 / 95.5         83.2 / 95.5
FF          67.2 / 78.0         68.5 / 78.0         68.2 / 78.0
==========  ==================  ==================  ==================

Own scripts
-----------

Every target of the project's own scripts passed in the same run, with the
figures of ``release_1_3``::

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

Flat timing's worst slack in both modes equals ``release_1_3``'s for every
revision at SS, TT and FF (revision A func +48.5 / +19.1 ps at SS,
+285.9 / +6.1 ps at FF).

Hand-off
--------

``make handoff`` ran from 12:16 to 12:18, ``make handoff-readback`` from
12:21 to 13:26 and ``make handoff-readback-selftest`` from 13:26 to 13:28,
and all three passed. Every revision's folder is intact against its
checksums. Each level's Liberty of both modes agrees with its netlists'
timing on every judged port at SS, TT and FF, as in ``release_1_3``:

=====================================  ===========  ===========
view against                           func (ps)    shift (ps)
=====================================  ===========  ===========
top, hierarchical timing               0.9          0.9
top, flat timing                       3.3          3.3
partition, its own netlist             3.7          0.3
=====================================  ===========  ===========

The figures are the largest model minus netlist difference over the three
revisions and the four kinds of row (setup, hold, earliest and latest
output), read from every ``model minus flat`` line of the read-back's log.
The partition's shift view now carries the minimum of 30 ps for
``scan_en``, which the netlist side reads from the same SDC, so the
differences do not move; at FF its ``scan_en`` setup rows read 264.6 /
264.8 ps (``clk_core``) and 238.2 / 238.4 ps (``clk_rx``), netlist / model.
The LEF pins match the GDS, the SDCs read with no message, and both
netlists pass every run of their revision's bench. All ten bad-input cases
of the self-test fail as they must::

    case moved_pin: fails, as it must
    case slow_arc: fails, as it must
    case shift_view_swapped: fails, as it must
    case model_pin: fails, as it must
    case untimed_port: fails, as it must
    case port_load: fails, as it must
    case unannotated: fails, as it must
    case bad_sdc_port: fails, as it must
    case revision: fails, as it must (       Time: 626625  Scope: lphy_ref::fail)
    case frozen_stale: fails, as it must

The own checks' self-test
-------------------------

``make own-checks-selftest`` ran on the same build from 12:33 while the
read-back ran. Nine cases failed as they must, ``flat_scan_enable_early``
among them, and two could not make their bad input::

    case scan_broken: FAILED, the bad input was not made (see build/own/cases/scan_broken/make.log)
    case scan_inverted: FAILED, the bad input was not made (see build/own/cases/scan_inverted/make.log)
    own-checks-selftest: 9 passed, 2 failed

    make_own_bad: no instance spare_1_flop_clk_core in build/lane_pair/final.v

Both cases break the first flop of the partition's chain 1, which is a
spare flop since the spares joined the chains, and the case maker looked
for an escaped instance name only. Commit ``9d56677`` finds a plain name
too. Commit ``1680165`` adds the case ``flat_no_clock_gate``: both netlists
with every clock gate renamed to a copy of the kit's SS clock gate under a
new name, so that the design links, its extraction annotates and its
exceptions apply as in the release run, and flat timing in shift mode finds
no gate to hold. The whole self-test then ran again at ``1680165`` on the
same build, from 13:40 to 13:51, and every case failed as it must::

    case scan_broken: failed as expected
    case scan_inverted: failed as expected
    case scan_length: failed as expected
    case xprop_no_reset: failed as expected
    case rx_latency_slow: failed as expected
    case slvt_high: failed as expected
    case clock_skew_early: failed as expected
    case flat_missing: failed as expected
    case flat_scan_enable_early: failed as expected
    case flat_no_clock_gate: failed as expected
    case flat_no_spef: failed as expected
    case skew_missing: failed as expected
    own-checks-selftest: 12 passed, 0 failed

The broken and inverted chains now read::

    chain 1: broken, no delay returns the pattern (0 of the last 64 bits unknown)
    chain 1: length 338, returns inverted, expected true

and the case without clock gates::

    flat_timing: annotation: 10113 drivers without a load and without parasitics, 0 drivers with a load unannotated, 0 partially annotated
    flat_timing: 76 partition exceptions from flow/sdc/lane_pair.shift.sdc
    flat_timing: no clock gate found
    flat_timing: shift SS FAIL

CI
--

``bash .ci/run`` ran on a clean clone of commit ``9d56677`` with an empty
``HOME`` and a bare environment, from 12:49 to 13:03 (14 minutes) while the
read-back shared the machine, and passed. It ran again on commit
``d9d1d67``, with nothing else running, from 13:52 to 14:07, and passed.
Both times 20 cases of its floorplan self-test failed as they must and the
6 cases of the top's floorplan were not run, as CI places no top.

Not run
-------

- The sign-off's mutant and gate-level checks do not carry the lane gating
  checker (``runs/bench_mutants_04.rst``).
- CI does not run the own-check self-test, which needs a routed top.
