Release 1.3: scan_en timed in shift mode, shift-mode views handed off
=====================================================================

``make signoff`` ran once from a clean clone of commit ``3496caa`` with an
empty ``build/`` (a link to a new cache folder), from 04:30 to 07:18 (168 minutes) on
15 cores, and ended with status 0. ``make handoff``, ``make
handoff-readback`` and ``make handoff-readback-selftest`` then ran on the same
build from a second clone at commit ``b33404e``, which changes only the
read-back scripts, a report script, documents and run records (``git diff
--stat 3496caa b33404e``), from 07:00 to 08:25. The hand-off started once
the last sign-off had written its report, while ``make signoff`` still ran
the project's own scripts, which it does not read. ``make handoff`` was told
not to run the GDS XORs again, which ``make signoff`` had run. Every layout
stamp read "inputs unchanged".

An earlier start from commit ``37c9423`` at 03:54 was stopped after the
partitions' sign-off, which failed ``crossings`` in shift mode::

    fail unlisted/shift: 612 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_read_reset.stage[1] (clk_core), ...

With ``scan_en`` no longer held at 1, the functional paths of shift mode are
live, and test mode opens every reset bypass. Each configuration now lists
both resets in shift mode as static, because the tester holds them
deasserted while it shifts and captures.

The RTL and the layout scripts did not change, so the layouts are those of
release 1.2.

Verdicts
--------

::

    SIGNOFF OPEN lane_pair: 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lane_pair_revb: 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lphy_top: 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN lphy_top_revb: 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN lphy_top_revc: 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Both partitions are OPEN on one listed item, the hold of ``scan_en`` at one
spare flop in shift mode (below), and each top is OPEN because its
``levels`` check reads the partition's OPEN verdict::

    OPEN  levels       0 of 1 items passed, 0 s
            fail lane_pair: build/signoff/lane_pair/report.json says OPEN [open: listed at the block's level]

Every other check passed or did not apply, as in release 1.2.

Figures against release 1.2
---------------------------

Area, cells, wire length, IR drop, power and every func-mode slack of every
revision equal release 1.2's. In ``runs/signoff.csv`` only the timing
constraint figures moved (timed endpoints, exceptions, excepted endpoints,
the longest maximum delay) and the partition's hold slack, which is the worst
of both modes:

=======================  ==========================  ==============  ==============
configuration            figure                      release 1.2     release 1.3
=======================  ==========================  ==============  ==============
``lane_pair``            ``hold_slack_ns``           0.017647        -0.000397
``lane_pair_revb``       ``hold_slack_ns``           0.017642        -0.000365
both partitions          ``timed_endpoints``         7,530           9,167
both partitions          ``exceptions``              22              25
both partitions          ``excepted_endpoints``      1,998           8,546
both partitions          ``max_delays_ns``           1.8             11.8
every top                ``timed_endpoints``         41,111          49,201
every top                ``exceptions``              8               11
every top                ``excepted_endpoints``      3,218           19,414
every top                ``max_delays_ns``           1               11
=======================  ==========================  ==============  ==============

The new exceptions are the bounds of the cross-clock copy of ``scan_en`` (two
maximum delays and two hold cuts), whose 10 ns makes the longest maximum
delay, and the excepted endpoints are those that the live functional paths of
shift mode add under the existing crossing and reset bounds.

Sign-off slack by mode and corner, in ps, from each run's report:

======================  ================  ================  ================  ================
configuration           func SS           func FF           shift SS          shift FF
                        setup / hold      setup / hold      setup / hold      setup / hold
======================  ================  ================  ================  ================
``lane_pair``           +76.9 / +44.7     +200.5 / +17.6    +143.9 / -0.4     +251.0 / +1.4
``lane_pair_revb``      +76.9 / +44.7     +200.5 / +17.6    +143.9 / -0.3     +251.0 / +1.4
``lphy_top``            +86.4 / +18.9     +291.9 / +5.3     +208.3 / +18.9    +552.1 / +5.3
``lphy_top_revb``       +54.2 / +18.9     +262.8 / +5.3     +208.3 / +18.9    +552.0 / +5.3
``lphy_top_revc``       +54.2 / +18.9     +262.8 / +5.3     +208.3 / +18.9    +552.0 / +5.3
======================  ================  ================  ================  ================

Every figure equals release 1.2's except the partitions' shift-mode hold,
which was +44.7 ps at SS and +17.6 ps at FF with ``scan_en`` held at 1.

scan_en in shift mode
---------------------

The scan-enable pins and the functional D pins of the scan flops are timed
in shift mode for the first time (``make endpoint-classes``):

==================  =========================  ===================  ===================
class               where                      SS setup / hold      FF setup / hold
==================  =========================  ===================  ===================
``scan_en`` to SE   ``lane_pair``              +4,175.5 / -0.4      +4,539.0 / +1.4
``scan_en`` to SE   ``lane_pair_revb``         +4,176.4 / -0.3      +4,539.4 / +1.4
``scan_en`` to SE   ``lphy_top``               +6,963.9 / +64.8     +7,387.7 / +40.1
``scan_en`` to SE   ``lphy_top`` B and C       +6,963.9 / +64.1     +7,387.7 / +39.6
``scan_en`` to SE   flat A, partitions         +6,739.9 / +109.6    +7,264.4 / +71.7
``scan_en`` to SE   flat A, top                +6,955.2 / +70.8     +7,385.2 / +43.1
``scan_en`` to SE   flat B, partitions / top   +6,740.7 / +109.7,   +7,264.7 / +71.7,
                                               +6,955.2 / +70.9     +7,385.2 / +44.4
``scan_en`` to SE   flat C, partitions / top   +6,740.7 / +109.7,   +7,264.7 / +71.7,
                                               +6,955.2 / +70.9     +7,385.2 / +44.1
D pins              ``lane_pair``, both        +143.9 / +44.7       +251.0 / +17.6
D pins              ``lphy_top``, every        +267.0 / +25.9       +567.6 / +7.7
                    revision
D pins              flat, every revision,      +48.5 / +44.3,       +462.2 / +20.5,
                    partitions / top           +250.2 / +26.0       +558.9 / +7.8
==================  =========================  ===================  ===================

No clock gate takes ``scan_en``, so no gate's test-enable pin is among the
new endpoints. The worst setup at the D pins is a reset path under its
1,000 ps bound, which test mode routes to the D pins.

The partition alone misses hold at ``spare_4_flop_clk_rx/SE`` by 0.4 ps at
SS and TT (revision B 0.3 ps), with the minimum input delay of 0 that the
plan gives its pin. The spare flop hangs on the input buffer of ``scan_en``,
and its ``clk_rx`` leaf arrives 24 ps after the mean. Revision A is released,
so the item stands in ``signoff/pending`` with its metal-only fix: the flop's
``scan_en`` through two spare NAND2 gates of the same group, each with both
inputs joined, for about 15 ps. In the top the pin is driven through the
top's tree, and flat timing holds every partition SE pin.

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

Flat timing, worst slack in ps. Func mode is release 1.2's. Shift mode now
holds the clock gates' SE pins at 0, so the registers behind a gate are
clocked, and its worst hold moves from +25.7, +14.3 and +7.0 ps to +19.1,
+10.9 and +6.1 ps at SS, TT and FF (``runs/scan_enable_01.rst``):

==========  ==================  ==================  ==================
mode        revision A          revision B          revision C
            setup / hold        setup / hold        setup / hold
==========  ==================  ==================  ==================
func SS     +48.5 / +19.1       +43.9 / +19.1       +43.3 / +19.1
func TT     +220.8 / +10.9      +181.1 / +10.9      +181.1 / +10.9
func FF     +285.9 / +6.1       +256.0 / +6.1       +256.0 / +6.1
shift SS    +48.5 / +19.1       +48.5 / +19.1       +48.5 / +19.1
shift TT    +282.5 / +10.9      +281.9 / +10.9      +281.9 / +10.9
shift FF    +338.9 / +6.1       +338.4 / +6.1       +338.4 / +6.1
==========  ==================  ==================  ==================

Hand-off
--------

``make handoff`` took 3 minutes, ``make handoff-readback`` 80 minutes (with
``READBACK_JOBS=8``) and ``make handoff-readback-selftest`` 2 minutes, and
all three passed. Every revision's folder is intact against its checksums.
Each level's Liberty of both modes agrees with its netlists' timing on every
judged port at SS, TT and FF:

=====================================  ===========  ===========
view against                           func (ps)    shift (ps)
=====================================  ===========  ===========
top, hierarchical timing               0.9          0.9
top, flat timing                       3.3          3.3
partition, its own netlist             3.7          0.3
=====================================  ===========  ===========

The figures are the largest model minus netlist difference over the three
revisions, which agree within 0.3 ps of each other. In shift mode the
netlist sides hold the clock gates' SE pins at 0 and list the crossing paths
without judging them (``runs/handoff_views_05.rst``). The LEF pins match the
GDS, the SDCs read with no message, and both netlists pass every run of their
revision's bench. All ten bad-input cases of the self-test fail as they
must, the swapped shift view among them::

    handoff-readback: PASS
    case moved_pin: fails, as it must
    case slow_arc: fails, as it must
    case shift_view_swapped: fails, as it must
    case model_pin: fails, as it must
    case untimed_port: fails, as it must
    case port_load: fails, as it must
    case unannotated: fails, as it must
    case bad_sdc_port: fails, as it must
    case revision: fails, as it must
    case frozen_stale: fails, as it must

Not run
-------

- The sign-off's mutant and gate-level checks do not carry the lane gating
  checker (``runs/bench_mutants_04.rst``).
- CI (``bash .ci/run`` with an empty ``HOME``) ran on commit ``3496caa``
  while this run shared the machine, and passed in 24 minutes.
- The flat timing branch that fails when no clock gate is found has not been
  seen to fail on a bad input.
