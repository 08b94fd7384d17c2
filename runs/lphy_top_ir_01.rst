lphy_top power mesh and bump map for the static IR drop
=======================================================

The whole sign-off of the top (``lphy_top_signoff_02``) failed ``ir`` alone
among the layout checks, against the top's 2.5%::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.2705 % (at most 2.5), 26.9 mV at u_pair1 (84.682, 55.986)
            fail drop/VSS: 8.173 % (at most 2.5), 51.5 mV at u_pair3 (196.874, 55.986)

Cause
-----

We repeated the analysis in a scratch session on the signed-off layout, with
the sign-off's layer resistances, instance powers and feed points, and got
the same 4.27% and 8.17%. We then made the grid ideal one level at a time,
from the bumps down. Each level took this share of the drop at the worst
partition:

==========================================  =======  =======
level                                       VDD      VSS
==========================================  =======  =======
bumps, M9, V8 and M8                        1.57%    5.87%
V7 and M7                                   0.77%    0.38%
V6 and M6                                   0.58%    0.63%
V5 and the partitions' M5 pins              1.35%    1.29%
==========================================  =======  =======

The mesh had 1.6 um straps at 25 um for each rail, and VSS had 18 bumps
against 32 for VDD, none of them near the notch, so most of the VSS drop was
spreading from too few bumps. Below the mesh the drop gathers in one row. The
analysis draws a partition's 35 mA at one point in the middle of each of its
M5 supply pins (y = 54 um). The pins are 0.12 um wide, 3.9 ohm per um, and V5
onto them is two cuts of 11.8 ohm. The nearest M6 straps crossed 2.1 to
3.3 um from that point, so the pins alone took 1.3% with everything above M6
ideal, and the same current crowded into the M6 and M7 straps next to that
row.

Each partition counts with the 22.2 mW of its own run
(``lane_pair_signoff_03``). Its two SRAMs take 5.57 and 5.59 mW from their
Liberty at SS, and the sign-off adds the locked 2 mW of ``macro_mw`` to each,
15.16 mW for the pair. At the requirement's 2 mW per SRAM a partition would
count about 11.0 mW, so the eight partitions carry 89 mW more than the
requirement asks, 43% of the top's 207.5 mW. With the partitions at 11.0 mW
the scratch analysis reads 2.17% on VDD and 4.35% on VSS for the signed-off
grid and map, and 0.93% and 1.11% for the new ones. The limits are locked, so
the grid is sized for the sign-off's figure.

Fix
---

- Bump map: 28 bumps for each rail with 16 um pads, VDD columns at
  x = 22.132 + 50k um and VSS columns 25 um to their east (k = 0 to 9), in
  rows at y = 18, 68 and 118 um. The four pads over the notch are left out,
  two of each rail. With 25 um between the rails and the notch 64.8 um wide,
  both rails lose the same number of pads only with the columns within about
  3 um of these, and here the map is symmetric about the die's centre with
  the rails swapped.
- Mesh: M8 and M9 straps 2.0 um wide (the deck's maximum) at 6.25 um for each
  rail, 1.125 um apart. Eight straps fall in a bump pitch, and every pad
  covers two whole straps of its own rail. The analysis feeds each bump at
  five points along each of them.
- Partition midline: one more M6 pair, at the width of the others, runs
  0.192 um either side of y = 54 um, so that every supply pin of every
  partition has a V5 landing at its middle. It takes about a dozen M6
  tracks across the die. Nothing else on M1 to M7 changes, and the new V7
  arrays land inside the existing M7 straps.

Trials on the signed-off layout, in the scratch session:

===============================================  =======  =======
grid and bump map                                VDD      VSS
===============================================  =======  =======
as signed off                                    4.27%    8.17%
new map, M8/M9 2.0 um at 10 um                   3.30%    3.27%
same, with the midline pair                      2.57%    2.49%
new map, M8/M9 2.0 um at 6.25 um                 2.86%    3.00%
same, with the midline pair (chosen)             1.85%    2.20%
===============================================  =======  =======

With the chosen grid the mesh still takes 0.86% on VDD and 1.02% on VSS,
mostly at the end partitions, whose outer edges lie 41.5 um beyond the last
bump column of one rail.

Sign-off
--------

The tree moved on while this was done (PIPE receive registers on the top),
and the signed-off netlist no longer passes the current bench, so the
sign-off's ``ir`` check was run on the layout built from the current RTL:
once as routed, with the old grid and map, and once with the new M8/M9
mesh, its vias and the midline pair put into that layout and the new map.
Power comes from the same netlist and workload in both, and each partition
counts with the 22.19 mW of its latest whole run.

======================  ====================  ====================  ====================
figure                  lphy_top_signoff_02   current layout,       current layout,
                                              old grid              new grid
======================  ====================  ====================  ====================
power at SS (mW)        207.5                 208.99                208.99
drop VDD                4.27%                 4.27%                 1.85%
drop VSS                8.17%                 8.20%                 2.20%
worst VDD               u_pair1, 26.9 mV      u_pair1, 26.9 mV      u_pair7, 11.6 mV
worst VSS               u_pair3, 51.5 mV      u_pair3, 51.7 mV      u_pair0, 13.9 mV
======================  ====================  ====================  ====================

The run with the new grid reported, with the text of its two items::

    PASS  ir           2 of 2 items passed, 822 s
            note: static, with ideal supplies: VDD at the 280 points of power.sources; VSS at the 280 points of power.sources
    drop/VDD  1.8481 % (at most 2.5), 11.6 mV at u_pair7 (488.602, 55.986)
    drop/VSS  2.2044 % (at most 2.5), 13.9 mV at u_pair0 (28.394, 55.986)

The two runs' power differs by 5 uW (208.991 against 208.986 mW), because
the extraction sees the new supply shapes beside the signal wires.

What is not checked
-------------------

No full top run has been made with the new grid, so the following are open
for it:

- ``ir`` on the layout that the flow builds. The scratch grid came from the
  same grid script in a session on the routed design, and the flow's
  place-and-route tool gave the same M6 to M9 shapes from it.
- ``drc`` and ``routing`` on the new vias: V7 arrays of 26 by 7 cuts under
  the 2 um M8 straps and V8 arrays of 17 by 18 cuts at the cut pitch of
  0.114 um, the M8 and M9 width of 2.0 um against the deck's maximum, and
  the 1.125 um between M8 straps and between M9 straps.
- Routing on M6 beside the midline pair, and congestion in the channels that
  it crosses.
- Revision B keeps revision A's grid, so its ``ir`` can run on the new map
  only once it is built again from the new revision A.
