scan_en timed in shift mode
===========================

Until release 1.2 the shift constraints held ``scan_en`` at 1 by case
analysis, as the func constraints held it at 0, so no path from ``scan_en``
was timed in either mode. The shift SDCs of both levels now give it an input
delay against each clock (maximum 2,000 ps at the top's pin and 5,000 ps at
the partition's, minimum 0, as the plan derives under Timing constraints).
``test_mode`` stays under case analysis, because it is set before the first
load and held until the test ends. The clock gates take ``test_mode`` on
their test-enable pin, so ``scan_en`` reaches the SE pins of the scan flops
only.

The runs below are sign-off timing alone (``signoff run ... --only timing``)
on release 1.2's layouts, and ``make flat-timing`` in shift mode at SS and
FF on the same layouts, from commit ``53e25f5`` with its later SDC fixes
(run ``scan_enable_01``).

First attempts
--------------

With an input delay against each clock and nothing else, the copy of
``scan_en`` that counts from ``clk_rx`` took the partition's crossing bound of
1,000 ps on its way to the ``clk_core`` flops::

    fail setup/shift/SS: -4.8245 ns (at least 0), scan_en to g_lane[0].u_tx.pipe_tx_data[55]$_SDFF_PP0_/SE; 1637 of 5057 endpoints miss

Cutting that copy with a false path removed the bound that the sign-off
wants on every crossing::

    fail crossings/shift: clk_core to clk_rx: no bound on the paths to g_lane[0].u_lane_on_sync.q$_DFF_P_/SE, ...

The copy from the other clock now keeps a bound of one shift period with no
hold check, and the flops of each clock time ``scan_en`` against their own
clock. With that, ``constrained``, ``exceptions`` and ``sdc`` pass at both
levels, and so do both levels' early checks.

New endpoints
-------------

Two classes of endpoint are timed in shift mode that were not before: the SE
pins, from ``scan_en``, and the functional D pins of the scan flops, whose
mux input was off while ``scan_en`` was held at 1. The worst slack of each,
in ps, from the sign-off's per-endpoint table and from flat timing:

=========================  ==================  ==================  ==================
class                      where               SS setup / hold     FF setup / hold
=========================  ==================  ==================  ==================
``scan_en`` to SE          ``lane_pair`` A     +4,175.5 / -0.4     +4,539.0 / +1.4
``scan_en`` to SE          ``lane_pair`` B     +4,176.4 / -0.3     +4,539.4 / +1.4
``scan_en`` to SE          ``lphy_top`` A      +6,963.9 / +64.8    +7,387.7 / +40.1
``scan_en`` to SE          flat A, partitions  +6,739.9 / +109.6   +7,264.4 / +71.7
``scan_en`` to SE          flat A, top         +6,955.2 / +70.8    +7,385.2 / +43.1
D pins                     ``lane_pair`` A     +143.9 / +44.7      +251.0 / +17.6
D pins                     ``lphy_top`` A      +267.0 / +25.9      +567.6 / +7.7
D pins                     flat A, partitions  +48.5 / +44.3       +462.2 / +20.5
D pins                     flat A, top         +250.2 / +26.0      +558.9 / +7.8
=========================  ==================  ==================  ==================

The worst setup at the D pins is a reset path under its 1,000 ps bound, which
test mode routes to the D pins. The top's worst shift-mode hold is +5.3 ps
at FF, at an SI pin.

The partition's miss
--------------------

One endpoint misses, at SS and TT, in the partition alone::

    fail hold/shift/SS: -0.00036 ns (at least 0), scan_en to spare_4_flop_clk_rx/SE; 1 of 5034 endpoints miss
    fail hold/shift/TT: -0.000397 ns (at least 0), scan_en to spare_4_flop_clk_rx/SE; 1 of 5034 endpoints miss

Revision B's partition misses by 0.32 and 0.37 ps. The spare flop
``spare_4_flop_clk_rx`` hangs on the input buffer of ``scan_en`` beside the
pin, and its ``clk_rx`` leaf arrives 24 ps after the mean that the input delay
counts from. In the top the pin is driven through the top's tree, and flat
timing holds every partition SE pin with at least 71.7 ps. Revision A is
released, so its layout stays as it is, and the item stands in
``signoff/pending`` for both revisions of the partition. A metal-only fix
would pass that flop's ``scan_en`` through two spare NAND2 gates of the same
group, each with both inputs joined, for about 15 ps.

Clock gates in flat timing
--------------------------

The open timer that flat timing uses passes no rising clock edge through the
kit's ICG cell while its SE pin is held at 1, and ``test_mode`` holds every
gate's SE pin at 1 in shift mode. Flat timing in shift mode therefore left
every register behind a gate unclocked, in this release's first runs and in
every earlier release. The sign-off times those registers. Flat timing now
holds SE at 0 on the 152 gates in shift mode, after the SDC, so the clock
passes each gate as the open gate passes it, and the figures above are from
that run. The worst flat hold in shift mode moved as follows (revision A,
release 1.2's layouts):

======  ==============================  ===========================
corner  before, gated registers         after
        unclocked (``release_1_2``)
======  ==============================  ===========================
SS      +48.5 / +25.7                   +48.5 / +19.1
FF      +338.9 / +7.0                   +338.9 / +6.1
======  ==============================  ===========================

The new branch that fails flat timing when it finds no clock gate has not
been seen to fail on a bad input.
