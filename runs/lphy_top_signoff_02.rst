lphy_top revision A, whole sign-off after the reset constraints
===============================================================

The first whole run of the top (``lphy_top_route_01``) missed setup only on
the reset paths, by 71.8 ps into ``tx_beat_ready`` and 12.1 ps into the
partitions, because the reset input delays counted from a register's clock
arrival. The sign-off SDCs now count them from the clock source, and the
hold exception of the resets has a reason of its own. The layout is the same
as in ``lphy_top_route_01``; the partition under it had just passed its own
whole run (SIGNOFF PASS).

Report lines::

    PASS  slack        42 of 42 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.2705 % (at most 2.5), 26.9 mV at u_pair1 (84.682, 55.986)
            fail drop/VSS: 8.173 % (at most 2.5), 51.5 mV at u_pair3 (196.874, 55.986)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL lphy_top (not signed off): 27 passed; failed: ir, levels

``levels`` failed only on a stale pending row, which is removed.

==========================  ==================  ==================
figure                      lphy_top_route_01   this run
==========================  ==================  ==================
setup slack, SS (ps)        -71.8               +12.1
hold slack, FF (ps)         +6.6                +6.6
power (mW)                  30.0                207.5
of it, partitions (mW)      0                   177.6
IR drop, VDD / VSS          1.12% / 2.02%       4.27% / 8.17%
port-register skew (ps)     14                  13.9
cells at all levels         not counted         91,776
==========================  ==================  ==================

The drop rose because the partitions now count with their own run's power,
22.2 mW each. In the first run the partition's whole run had failed, and
the partitions counted as zero. Of each partition's 22.2 mW the SRAMs take
15.2 mW: the sign-off adds the 2 mW of the limits to the SRAM Liberty's own
internal power. The top's grid (M8/M9 straps of 1.6 um at 25 um, M6/M7 down
to the partitions' M5 pins) and the assumed bump map do not carry 207 mW on
0.07 mm² within 2.5%. Not fixed in this run.
