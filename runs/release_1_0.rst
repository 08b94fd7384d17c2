Release 1.0: one make signoff from a clean checkout
===================================================

``make signoff`` ran once from a clean clone of commit ``c9d5134`` with an
empty ``build/`` (a link to a new cache folder). It built both levels and
both revisions from the RTL to GDS, with the ECOs and the partition views,
then ran the sign-off command on the two partition revisions side by side,
then on the two top revisions side by side, each with ``--record``, and then
the GDS XORs and the project's own scripts. It took 125 minutes on 15 cores, and ended with status 0.

Verdicts
--------

::

    SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_pair_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lphy_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lphy_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a run that records, and the run wrote the
figures of all four into ``runs/signoff.csv``. The tops were judged after
both partition runs had passed, so their ``levels`` check found the
partitions' own runs and their power counts the partitions.

Figures
-------

=======================================  ==============  ==============  ==============  ==============
figure                                   ``lane_pair``   ``lane_pair``   ``lphy_top``    ``lphy_top``
                                         A               B               A               B
=======================================  ==============  ==============  ==============  ==============
setup slack, func SS (ps)                +76.9           +76.9           +86.4           +53.6
hold slack, worst mode and corner (ps)   +17.6           +17.6           +5.3            +5.3
static IR drop, VDD / VSS                0.25% / 0.24%   0.25% / 0.24%   1.84% / 2.27%   1.84% / 2.27%
power (mW)                               22.19           22.20           207.74          207.77
clock slew at TT (ps)                    53.4            53.4            27.3            27.3
cells at synthesis                       9,063           9,060           20,355          20,347
placed cells                             13,056          13,056          35,482          35,482
die area (um²)                           4,661           4,661           70,661          70,661
wire length (um)                         74,718          74,741          617,785         618,581
coverage, lines / branches               100% / 99.0%    100% / 99.0%    99.2% / 98.6%   98.7% / 98.0%
mutants, all / control                   28/30, 16/20    28/30, 16/20    30/30, 18/20    30/30, 18/20
=======================================  ==============  ==============  ==============  ==============

The partition's coverage counts only its own units, which the top's bench
drives through the top. Revision B's ECOs used 4 spare gates in the
partition and 26 at the top, and its frozen check passes at both levels
with no change to placement, base layers, clock tree, pins, pin order or
outline.

Own scripts
-----------

Every target of the project's own scripts passed in the same run::

    scan-shift-lane_pair: PASS
    scan-shift-lphy_top: PASS
    xprop rtl: PASS
    xprop netlist: PASS
    slvt_share: lane_pair: 71 of 13056 cells SLVT, 0.5% (LVT 12985, RVT 0) from build/lane_pair/final.v, ok
    slvt_share: lphy_top: 1848 of 35482 cells SLVT, 5.2% (LVT 33634, RVT 0) from build/lphy_top/final.def, ok
    rx_latency: latency 3 to 3 cycles from the SRAM read of the last word to rx_beat_valid
    clock-skew-lane_pair: PASS
    clock-skew-lphy_top: PASS
    flat_timing: func SS worst setup 75.9 ps, worst hold 18.1 ps
    flat_timing: func FF worst setup 284.4 ps, worst hold 5.4 ps
    flat_timing: shift SS worst setup 75.9 ps, worst hold 25.7 ps
    flat_timing: shift FF worst setup 338.9 ps, worst hold 8.0 ps
    spares 10 groups, 31.8 um2, 2.13% of 1490.8 um2 of other cells
    spare coverage 1176 points on a 2 um grid, farthest (46.9, 1.1) at 18.1 um from group 1
    spares 113 groups, 122.0 um2, 2.70% of 4520.0 um2 of other cells
    spare coverage 7320 points on a 2 um grid, farthest (518.2, 1.1) at 14.5 um from group 108
    utilization 51.4% at the final stage (cells 1736.4, taps 30.6, macros 468.2 over a core of 4352.1 um2)
    XOR PASS build/revb/lane_pair/final.gds against build/lane_pair/final.gds
    XOR PASS build/revb/lphy_top/final.gds against build/lphy_top/final.gds
    all hold cells                               3991

Both XORs found no placed cell gone, new or moved (80,756 in the partition,
793,273 in the top) and no layer below M1 changed. Flat timing carries the
caveat of ``handoff_views_02``: it leaves some wires unannotated where nets
cross into a partition.

Not run
-------

- ``make handoff`` and ``make handoff-readback`` are not part of
  ``make signoff``. They ran afterwards on the same build
  (``runs/handoff_views_02.rst``).
- CI ran separately from a clean clone of a later commit with the same
  design and flow (18 minutes, passed).
