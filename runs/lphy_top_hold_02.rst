PIPE receive hold without the extra margin
==========================================

Release 1.0 gave the PIPE receive inputs 15 ps of hold margin beyond the
usual 5 ps in the top's last hold repair (``pipe_hold_extra``), because flat
timing read their hold about 13 ps worse at FF than the top's sign-off did.
``lphy_top_hold_01`` put the difference on the partitions' ``clk_rx`` views,
which were said to place their registers about 18 ps later than flat timing
found them.

Cause
-----

The views were not the cause. Read back pin by pin against the partition's
own netlist and extraction, each ``lane_pair`` Liberty agrees within 3.7 ps
on every input check and within 0.3 ps on every output arrival, at SS, TT
and FF (``handoff_views_03``). The difference was flat timing's own. It lost
one half of every net that crosses a partition edge, the clock nets into
the partitions among them (``flat_timing_02``), so the partitions' ``clk_rx``
registers came out early. Those registers count in the mean clock arrival
from which the port budgets are measured, so the whole budget of the PIPE
receive inputs moved earlier too.

With the merged extraction, hierarchical and flat timing give the same
setup and hold requirement on all 1,040 PIPE receive inputs at SS and FF
(0.0 ps apart, with the clock ideal at the port). With the sign-off
constraints, whose budgets count from the mean arrival, the worst PIPE
receive hold at FF on the release 1.0 layouts reads +20.6 ps at the top
(partitions' Liberty) and +18.2 ps flat. The 2.4 ps between them is the
reference register, which the mean picks from a different set of
registers in each.

Fix
---

``pipe_hold_extra`` is gone from the fill stage and the flow SDC. Run
``nohold`` reran the top's fill stage and everything after it from the
routed database of ``release_1_0`` (the flow SDC still held the unused
hook, which gives the same constraints when it is not set).

====================================  ===============  ===============
                                      release 1.0      run ``nohold``
====================================  ===============  ===============
fill-stage hold repair                571 endpoints,   31 endpoints,
                                      1,009 cells      86 cells
hold cells, PIPE receive inputs       1,955            1,040
hold cells, flit transmit inputs      1,026            1,021
hold cells, scan shift into SI pins   574              571
all hold cells (``make hold-cells``)  3,991            3,068
delay cells as port buffers           2,010            2,010
worst PIPE receive hold, FF, top      +20.6 ps         +13.0 ps
worst PIPE receive hold, FF, flat     +18.2 ps         +10.8 ps
====================================  ===============  ===============

Flat timing passes in both modes at every corner on run ``nohold``
(``flat_timing_02``). The top's sign-off of run ``nohold`` (its own output folder) gave::

    SIGNOFF PASS lphy_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=0.086408 hold_slack_ns=0.005298 cell_area_um2=5094.7 power_mw=207.45

against +86.4 ps, +5.3 ps, 5,162 um2 and 207.74 mW in ``release_1_0``.

Why 1,040 hold cells stay
-------------------------

Each PIPE receive bit keeps its HB4 port buffer and one HB3. The port's
minimum input delay of 0 counts from the register nearest the mean
``clk_rx`` arrival, and the register that captures the bit is clocked up to
33 ps after it. With the 8 ps hold uncertainty and the flop's hold time the
data must take about 46 ps from the port, and the HB4 gives 34::

    0.6  230.8 ^ rx_data_q[571]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    1.1  232.0 v pipe_rx_data[100] (in)
   33.6  265.6 v input5259/Y (HB4xp67_ASAP7_75t_L)
   26.9  292.4 v hold12341/Y (HB3xp67_ASAP7_75t_L)
    1.0  263.7 ^ rx_data_q[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    8.0  271.7   clock uncertainty
    5.8  277.5   library hold time
        15.0   slack (MET)

Not checked
-----------

- Revision B was not rebuilt on run ``nohold``. The release run rebuilds
  both revisions from a clean checkout.
