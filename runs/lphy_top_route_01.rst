lphy_top from clock tree to GDS, first whole sign-off
=====================================================

The top now runs on from detailed placement through the clock tree (11),
global route with repair (12), detailed route (13), fill (14) and the final
database with its extraction (15). KLayout streams ``final.gds`` from the
final DEF with the kit's cells and the partition's own ``final.gds``. The
partition views are the routed ones, one session a corner. From the RTL,
``make final-lphy_top`` takes about six minutes.

Clock tree
----------

The tree builder reads each partition's insertion delay from the clock tree
paths of its view (176 ps at SS, 104 ps at FF) and reaches the partition
pins that much ahead of the top's registers. After extraction the
partitions' registers sit 16 to 20 ps ahead of the top's mean arrival at
SS and 6 to 12 ps ahead at FF. The top's port registers lie within 15 ps of
their mean at both corners::

    CLOCK 15_final SS: 2839 port registers, mean arrival 399.5 ps, worst +14.9 ps
    CLOCK 15_final FF: 2839 port registers, mean arrival 234.2 ps, worst +11.8 ps

``clk_rx`` has only the eight partition pins as sinks. Built with
``clk_core`` it was balanced to the same latency (234 ps at SS), and every
picosecond of it has to be paid again as hold delay on the 1,040 PIPE
receive inputs, whose minimum input delay is 0. It is now built again on its
own, with no balancing, longer reaches and clusters of four, which gives
168 to 183 ps.

Problems found on the way
-------------------------

* The partition's view asks 52 to 61 ps of hold at FF on ``pipe_rx_*``
  relative to its ``clk_rx`` pin, its own tree included, on top of the 103 to
  115 ps of the top's tree. Hold repair met it with about 10 delay cells on
  each PIPE receive input. The kit's ``HB*xp67`` cells are freed for hold
  repair alone, and the hold buffer cap is raised to 40%. The top holds 16,850
  hold cells, most of them there. Moving the partitions' PIPE receive
  registers onto an early branch of their own ``clk_rx`` tree would remove
  most of these.
* The router's repair buffered 7,685 nets into or over the partitions against
  crosstalk at global route (9,100 buffers), and the incremental route then
  overflowed. That cure is now turned off in the router's hooks (``tools/``).
* Global routing left 20 gcell edges one track over the derated capacity, all
  in the first gcells above the partitions' north pin rows. The derating is
  now 0 on the horizontal layers M2, M4 and M6, and 5% on the vertical layers.
* After the tree, ``rst_core_n`` arrived at the reference register's latency
  (about 430 ps at SS), because its input delay counted from a reference pin.
  ``set_max_delay 1000 -ignore_clock_latency`` does not remove that part, so
  the reset paths to ``tx_beat_ready`` (450 ps of output delay) and to the
  partitions (418 ps of setup in the view at SS) had 120 to 150 ps left, and
  both missed at sign-off. The sign-off constraints now count the reset input
  delays from the clock source. The flow's constraints still count them from
  the reference register, so the flow's reports still show these two paths as
  missed.
* Timing-driven placement put inverter pairs (``INVx6``, ``CKINVDCx16``) on
  partition scan chains, which the chain check did not follow. It now follows
  buffers and inverters and counts the inversions.

Results
-------

Flow figures are from the final extraction at SS and FF, sign-off figures
from the sign-off's own extraction.

======================================  =============  ==================
figure                                  first tries    lphy_top_route_01
======================================  =============  ==================
global route overflow (gcell edges)     20             0
buffers against crosstalk at GR         9,100          0
``clk_rx`` latency at SS (ps)           234            168 to 183
hold cells                              not routed     16,850
router markers                          not routed     0
setup WNS, flow (ps)                    not routed     -60.2 (reset)
hold WNS, flow (ps)                     not routed     +7.9
setup WNS, sign-off (ps)                -71.8 (reset)  +12.1
hold WNS, sign-off (ps)                 not run        +6.6
IR drop VDD / VSS, sign-off             not run        1.12% / 2.02%
top cell area (um²)                     5,189          5,719
======================================  =============  ==================

The first tries column holds the figures at the point where each change was
made. The first run with ``--only`` on every group but function, decks and
project failed ``crossings`` on 892 unlisted crossings, which passed once
the reset, lane enable and tied status bits were listed. The whole run then
passed 26 checks, DRC and LVS among them::

    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  slack        38 of 42 items passed
        fail output_setup/func/SS: -0.07179 ns (at least 0), rst_core_n to tx_beat_ready
        fail setup/func/SS: -0.01213 ns (at least 0), rst_core_n to u_pair0/rst_core_n
    FAIL  exceptions   2 of 3 items passed
        fail reasons: 2 of 8 exceptions have no reason ...
    OPEN  levels       0 of 1 items passed
        fail lane_pair: no run of its own has judged this GDS
    SIGNOFF FAIL lphy_top (not signed off): 26 passed; failed: exceptions; open: slack, levels

The sign-off constraints changed while that run was going: the reset input
delays now count from the clock source. ``slack`` had already run on the
old files and ``exceptions`` read the new ones, where the reset's
``set_false_path -hold`` in the func mode and its ``set_max_delay`` in the
shift mode have no reason right beside them. ``slack`` was run again on the
new constraints and passed (42 of 42 items), with +12.1 ps of setup and
+6.6 ps of hold, and its figures were recorded again.

What is not checked
-------------------

Flat timing across the hierarchy was not run: the top is timed with the
partition's views as given. The partition's own sign-off has not judged the
GDS that the top merges. The top was built with
``make -o build/lane_pair/views/.stamp``, so that the partition, which is
built elsewhere, was not rebuilt from the top.
