Revision D: roll-up proof, both levels laid out, port hold ECO and sign-off
===========================================================================

Revision D's sources are revision A's with ``revd/rollup.patch`` (revisions B
and C as plain RTL) and ``revd/rtl.patch`` (the fixes of design review rows
24, 25 and 28 to 32), and its bench adds ``revd/bench.patch``
(``runs/bench_revd_cases.rst``). Both levels were laid out by revision A's
stages, run by a second make with revision D's file lists, constraints and
build folders. The runs below were made in the work tree on the build of
release 1.3 (``release_1_3_2``), whose revisions A to C they did not touch,
at commits ``a3ec883`` to ``e8e03ec``. The final figures are those of the
third layout (``revd_layout_03``, commit ``e8e03ec``).

Roll-up proof
-------------

``make equiv-revd-rollup`` synthesized the roll-up of each level and proved
it against revision B's patched partition and revision C's patched top::

    lane_pair: Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 2
    lphy_top:  Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8

The first try stopped before the prover ran: the netlist straight from
synthesis ends its port list with ``scan_out``, and dropping that port left a
trailing comma (``candidate-unparsable``). The equivalence script now drops it
there too (``2d60890``). ``make equiv-revd-rollup-selftest`` runs the same
proofs on revision A's synthesized netlists, and both fail as they must. The
fixes went in after the proof (``1a141aa``).

Layout
------

The first layout (``revd_layout_01``) stopped the partition at global
placement::

    CHECK unconstrained endpoint rx_state_error[0]
    CHECK unconstrained endpoint rx_state_error[1]
    Error: 6_global_place.tcl, 90 2 checks failed before global placement

Revision A's constraints name the outputs to the top one by one, so
revision D's partition constraints are made from them with
``rx_state_error`` added to that group, under the same budget (500 ps), in
``build/revd/sdc``. Revision A's files do not change. The second layout
(``revd_layout_02``) took both levels to GDS without another change, and
the third (``revd_layout_03``, below) the top again. The flow's own final
reports, against revision A's in release 1.3:

======================  ===========  ===========  ===========  ===========  ===========
figure                  lane_pair A  lane_pair D  lphy_top A   lphy_top D,  lphy_top D,
                                                               second       third
======================  ===========  ===========  ===========  ===========  ===========
setup slack (flow)      +77.2 ps     +68.3 ps     +75.9 ps     +72.1 ps     +81.1 ps
hold slack (flow)       +17.1 ps     +12.0 ps     +6.1 ps      +6.4 ps      +6.2 ps
area (flow)             2,235 um2    2,239 um2    42,637 um2   42,726 um2   42,711 um2
utilization (flow)      51%          51%          62%          62%          62%
router markers          0            0            0            0            0
======================  ===========  ===========  ===========  ===========  ===========

The partition's 371 north pins are spread over the same edge as revision A's
369, so its pin step stays 0.096 um. The top's LEF (SS view) equals revision
A's in outline, pin names, directions, layers and shapes::

    LEF EQUAL: 1 macro, 4241 pins, 4405 pin shapes, outline FOREIGN lphy_top 0 0, CLASS BLOCK, SIZE 519.264 BY 136.08

Flat hold at the PIPE receive flops
-----------------------------------

A sign-off run without the function group (``revd_signoff_nofunc``) passed
every check it ran on both levels, but the partition's ``record``, which
needs a recorded run. The top's worst hold at FF was a PIPE receive input::

    slack  min  hold  0.001225  rx_data_q[537]$_DFF_P_/D  pipe_rx_data[537]

Flat timing (``make own-checks-revd``) then failed at FF in both modes::

    flat_timing: func FF worst hold -2.4 ps
    flat_timing: shift FF class top D pins (8085): worst setup 608.9 ps, worst hold -0.3 ps

Seventeen receive flops of lanes 8 and 9 were under zero, all at the late
``clk_rx`` leaves just east of the notch (258 ps at FF). The input delays of
the PIPE receive port are taken at the register nearest the mean
``clk_rx`` arrival. The flow's repair after extraction kept 5 ps on them, but
its session holds both corners, and its reference register was an earlier
one than the sign-off's at FF alone (``rx_data_q[920]``), and earlier still
than flat timing's, whose mean takes the partitions' registers too
(``u_pair6``, 221 ps). In revision A the same flops kept 13 ps in the
sign-off.

The fix is a scripted ECO on the routed top, ``flow/lphy_top/eco_port_hold.tcl``
(``make eco-lphy_top-revd``), which times the receive flops with the
sign-off constraints at FF alone. With both corners loaded it found no flop
short, which is how the flow missed them. Each receive flop under 12 ps gets
a delay cell at its D pin, one round at a time, and the new cells alone are
legalized and routed::

    HOLD round 1: 125 receive flops under 12.0 ps at FF
    HOLD round 2: 19 receive flops under 12.0 ps at FF
    HOLD round 3: 0 receive flops under 12.0 ps at FF
    ROUTE 0 router markers
    HOLD after extraction rx_data_q[530]$_DFF_P_/D       11.8 ps
    HOLD after extraction: 0 receive flops under the floor of 8 ps at FF

That is 144 HB1 cells on 141 data and 3 valid flops of lanes 8 to 10 of the
second layout. Flat timing then passed every mode and corner:

==========  ==================  ==================
corner      before ECO          after ECO
            func / shift hold   func / shift hold
==========  ==================  ==================
SS          +12.1 / +19.2 ps    +17.9 / +21.8 ps
TT          +5.9 / +8.8 ps      +11.4 / +11.4 ps
FF          -2.4 / -0.3 ps      +6.5 / +6.5 ps
==========  ==================  ==================

Flat setup stayed at +59.0 ps (func SS) and +26.0 ps (shift SS, the reset
bound from ``rst_rx_n`` into ``u_pair7``).

Partition views
---------------

The hand-off and read-back of revision D in the work tree then failed on the
partition's Liberty, at every corner, on one port::

    readback_compare: revD lane_pair SS against its netlist: count_clear hold: 78.3 ps flat, 89.0 ps in the model, +10.7 ps
    readback_compare: revD lane_pair SS against its netlist: 1 differences beyond 5 ps FAIL

Revision A's partition views are written without the one-input setting
that the top's views take (``runs/handoff_views_03.rst``), and read up to
3.7 ps off there. A copy of revision D's SS view written with that setting
agreed with the partition's timing within 0.1 ps on every arc (hold from
-0.1 to +0.1 ps). Revision D's partition views are now written with it
(``LANE_PAIR_VIEW_HOOKS``, ``e8e03ec``). Revisions A to C write theirs as
released: revision A's SS view written again by the changed script is byte
for byte the same.

The top was placed against the partition's views, so the third layout
(``revd_layout_03``) ran the top's stages again. The partition's layout did
not change. The port hold ECO then padded 10 receive flops of lanes 13 and
14, the worst at 9.2 ps::

    HOLD round 1: 10 receive flops under 12.0 ps at FF
    HOLD round 2: 0 receive flops under 12.0 ps at FF
    ROUTE 0 router markers
    HOLD after extraction: 0 receive flops under the floor of 8 ps at FF

On that layout every own script passed (``make own-checks-revd``): the pin
check, the scan shift simulation through every chain, the four-state reset
run on RTL and netlists, the SLVT share, the receive latency, the clock
skew at the port registers, flat timing in both modes at SS, TT and FF, the
floorplan, utilization and spare checks and the hold-cell count.

==========  ==================  ==================
corner      flat setup          flat hold
            func / shift        func / shift
==========  ==================  ==================
SS          +66.3 / +66.3 ps    +15.3 / +15.3 ps
TT          +212.1 / +309.4 ps  +10.7 / +11.1 ps
FF          +278.1 / +360.6 ps  +5.0 / +6.3 ps
==========  ==================  ==================

``scan_en`` reaches every partition at least 68.3 ps (``clk_core``) and
63.4 ps (``clk_rx``) after the partition's own clocks at FF, against the
partition's minimum of 30 ps.


New logic at SS
---------------

The worst setup of the new registers and of the registers that the new terms
feed, from the sign-off's SS timing of the second layout (the partition from
its recorded run, the top from the run without the function group):

==============================================  ==========  ======================  ============
endpoint                                        revision D  from                    revision A
==============================================  ==========  ======================  ============
``u_rd.rx_state_error`` (partition)             +445.0 ps   SRAM ``rdata_out[54]``  new
``rx_state_error`` port (partition)             +345.0 ps   its register            new
``u_deskew_ctrl.eieos_run_q``                   +455.9 ps   ``rx_type``             new
``u_deskew_ctrl.mark_count_q``                  +379.8 ps   ``rx_type``             new
``u_deskew_ctrl.mode_q``                        +186.1 ps   ``rx_type``             +222.0 ps
``u_deskew_ctrl.link_up``                       +95.8 ps    ``rx_reading``          +100.1 ps
``u_deskew_ctrl.deskew_fail``                   +139.7 ps   ``lane_status``         +170.1 ps
``u_deskew_ctrl.recentring_q`` (worst of top)   +81.1 ps    ``rx_reading``          +89.3 ps
==============================================  ==========  ======================  ============

Sign-off
--------

Both configurations passed with ``--record`` (``revd_signoff_01``), the
partition on the second layout, which the third did not change, and the top
on the third::

    SIGNOFF PASS lane_pair_revd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lphy_top_revd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A sign-off of the top's second layout, started before the partition views
were changed, passed every check it reached, LVS and IR included, and was
stopped before its DRC and mutants, because that layout was replaced.

``make handoff-revD`` (with revision C's hand-off taken as made) and every
part of revision D's read-back (pins, timing, partition, SDCs, gate-level
bench, shift mode) then passed on this build. The views agree with their
netlists' timing within 2.3 ps in both modes at SS, TT and FF, and the
partition's ``count_clear`` hold within 0.1 ps.

Revision A (``release_1_3_2``) against revision D (``revd_signoff_01``):

==========================  ============  ============  ============  ============
figure                      lane_pair A   lane_pair D   lphy_top A    lphy_top D
==========================  ============  ============  ============  ============
cells at synthesis          9,063         9,141         20,355        20,520
placed cells                13,056        13,165        34,559        35,920
cell area                   1,736 um2     1,740 um2     5,095 um2     5,169 um2
utilization                 51.4%         51.4%         61.6%         61.7%
wire length                 74,718 um     72,890 um     615,681 um    643,954 um
hold cells (top)                                        3,068         3,525
power (bench workload)      22.19 mW      22.15 mW      207.45 mW     207.50 mW
static IR drop (worst)      0.25%         0.25%         2.27%         2.26%
setup slack, SS             +76.9 ps      +69.8 ps      +86.4 ps      +90.2 ps
TNS                         0             0             0             0
hold slack, FF              +17.6 ps      +12.6 ps      +5.3 ps       +5.5 ps
overflow, router markers    0, 0          0, 0          0, 0          0, 0
DRC                         0             0             0             0
==========================  ============  ============  ============  ============

The top's hold cells are those of ``make hold-cells``: 1,051 on the PIPE
receive inputs and 1,007 on the flit transmit inputs in revision D. The
top's SLVT share rose from 5.3% to 8.5%, within the limit of 25%.

Not run
-------

- Release 2.0, one clean ``make signoff`` of all seven configurations with
  the hand-off and read-back on its build, is not yet recorded. A first try
  at ``6b6b66a`` (``release_2_0_try``) built every level from an empty
  ``build/``, and its revision D top after the ECO was the same DEF as the
  work tree's. It was stopped during the partitions' sign-off, because the
  partition views were about to change.

CI
--

``bash .ci/run`` from a clean clone of ``32ed8b4`` with an empty ``HOME``
and an empty ``build/`` passed in 963 s: revision D's function checks of both
levels beside revision A's bench (the top's mutants took 653 s), then
revision D's partition through detailed placement with the floorplan and
spare checks and their bad inputs, the proof of its stitched netlist and the
early checks of both levels. That run's floorplan check still read revision
A's RTL for the synchronizers' names, which revision D does not change.
Revision D's checks now read its own RTL (``CHECK_RTL_DIR``).

The own scripts' make rules gained settings for revision D's partition
constraints, whose defaults are revision A's. ``make own-checks-selftest``
on revision A's build then gave ``12 passed, 0 failed``: every case failed
as it must.
