lane_pair with strap pairs over the SRAMs
=========================================

The first whole sign-off of the routed partition (``lane_pair_route_01``)
failed only ``ir`` among the layout checks::

    fail drop/VDD: 0.71349 % (at most 0.5), 4.5 mV at g_lane[1].u_ram.u_sram (28.156, 48.48)
    fail drop/VSS: 0.66905 % (at most 0.5), 4.21 mV at g_lane[1].u_ram.u_sram (28.156, 48.48)

Each SRAM takes 7.6 mW at SS, 12 mA, and the analysis draws it at the
SRAM's centre. From there the current runs along each M4 supply stripe of
the SRAM to the nearest M5 strap, 1.4 um away, and drops into it through one
two-cut V4 via of 11.8 ohm a cut. Most of the 4.5 mV is in those vias. We
repeated the analysis on trial layouts from the same flow:

=======================================  ==========  ==========
grid                                     VDD drop    VSS drop
=======================================  ==========  ==========
straps 0.12 um at 2.976 um (route_01)    0.713%      0.669%
straps at half the pitch                 0.684%      0.643%
two strap pairs over each SRAM centre    0.247%      0.243%
=======================================  ==========  ==========

Halving the pitch over the whole core gained little, because the nearest via
still took most of the current. Wider straps are only legal at 0.216 um and
kept the via at two cuts. The fix adds two VDD and two VSS straps on M5
around each SRAM's centre, 0.096 um and 0.288 um from it, so that every
supply stripe reaches two more straps close to where its current enters. They run the full
height of the die and are pins like the other straps. Timing and routing did
not move.

Results
-------

=============================  ==================  ==================
figure                         lane_pair_route_01  lane_pair_route_02
=============================  ==================  ==================
global route overflow          0                   0
router markers                 0                   0
setup WNS, sign-off (ps)       +96.2               +96.3
hold WNS, sign-off (ps)        +10.0               +13.6
IR drop VDD, sign-off          0.71%               0.25%
port-register skew (ps)                            18.0 (30 allowed)
clock slew at TT (ps)                              51.6 (60 allowed)
cell area, sign-off (um²)      1,738.5             1,740.0
wire length (um)               74,172              74,326
power at SS (mW)               22.18               22.20
=============================  ==================  ==================

The sign-off passed every layout check: placement, macros, grid, routing,
drc, lvs, slack, clocks, electrical, corners, parasitics, ir and power, with
crossings, structure, equiv and rtl. Its figures are recorded in
``runs/signoff.csv``.

What is still open
------------------

The run ended ``SIGNOFF FAIL`` on ``bench`` and ``coverage``, with
``gatesim`` and ``mutants`` open::

    FAIL  bench        fail run/test=width,seed=3,ppm=5600: BENCH FAIL, after: cycle 25
    ERROR coverage     error run: run test=width,seed=3,ppm=5600 of lphy_tb does not pass
    OPEN  gatesim      0 of 24 items passed
    OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught

None of these comes from the layout. The failing bench run was the widening
case at 5,600 ppm, which the top's deskew change has since mended. Run again
with ``--only bench,coverage,gatesim,mutants`` on the same layout, bench (16
runs) and coverage passed. ``gatesim`` fails in the top's transmit gearbox at
the first clock edge, on the synthesized netlist as on the routed one, and
``mutants`` measures the bench, so both stand in ``signoff/pending``.

The drc check ran on 36 of the die's 50 windows, and left 15,903 markers in
nine rules that stock blocks also break unjudged. The SRAM has no layout in
the kit, so drc and lvs took it as its LEF pins, and the power analysis takes
its current from Liberty and the configured 2 mW alone.
