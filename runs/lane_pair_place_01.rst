lane_pair placement, first runs
===============================

The partition was synthesized, floorplanned and placed through detailed
placement at the slow corner (SS, LVT and SLVT, 5% derates, 30 ps setup and
8 ps hold uncertainty, estimated parasitics, ideal clocks). Worst setup slack
after detailed placement is -29.5 ps, inside the 50 ps allowed at placement.
Hold is not judged before the clock tree.

Floorplan
---------

The core follows the sizing rule of the plan, applied to the measured scan
netlist rather than to the synthesized one, because every plain flop grows by
0.073 um² when its scan twin replaces it.

=========================  ===========  ====================================
item                       um²          source
=========================  ===========  ====================================
synthesized cells          1,332.3      netlist, LEF sizes
scan twins                 118.0        1,618 flops swapped to SDFH
spares                     29.0         2% of the scan netlist
taps and end caps          40.1         counted for the final height
SRAMs                      468.2        2 x 8.36 x 28
core                       4,240.7      (1.15 x 1,450.3 + 29.0 + 40.1 + 468.2) / 0.52
=========================  ===========  ====================================

The die is 47.952 um wide, the largest multiple of 0.432 um (site and M5
pitch) that leaves the top's 8 um channels intact. With 1.08 um between die
and core the core is 45.792 um wide, and its height is 92.6 um, rounded up to
92.88 um (43 steps of 2.16 um, the common multiple of the row height and the
M4 pitch). The die is 47.952 x 95.04 um. The cell area is well below the
2,300 um² of the first cut, so the partition is shorter than 130 um.

Causes and fixes
----------------

- The first real run sized the core at 48 um wide and added the margins
  outside it, which gave a 50.5 um die and 5.5 um channels at the top. The
  die width is now the starting figure and the core is derived from it.
- The SDC names ``BUFx2_ASAP7_75t_R`` as the driving cell, which no library
  of the flow held. Synthesis stopped on it, and the timer would have
  reported it as a constraint that matches nothing. The RVT buffer library is
  now read and its cells are barred from use.
- The ``clk_rx`` chain ended on ``g_lane[0].u_lane_on_sync.stage1``, the first
  stage of the ``lane_on`` synchronizer, whose data comes from a port. The
  stitcher now treats a flop fed from a port, or from a flop of the other
  clock, through buffers at most, as a first stage and never ends a chain
  there. The chain ends on an elastic-buffer tag flop.

Worst paths
-----------

Every setup path worse than -3 ps starts at ``skp_adjust[1]``, whose input
delay is 600 ps. The worst ends at the SRAM read address::

    600.0  600.0 ^ input external delay
     10.1  610.1 ^ skp_adjust[1] (in)
     59.4  852.7 ^ _10861_/CON (FAx1_ASAP7_75t_SL)
     46.6  949.0 v _10869_/Y (AO32x2_ASAP7_75t_SL)
      0.4  949.5 v g_lane[0].u_ram.u_sram/raddr_in[5] (fakeregfile_64x64)
    -50.0  920.0   library setup time
           -29.5   slack (VIOLATED)

The path has 11 cells and 349 ps of logic behind the port: 6 gates decode the
add and drop count, then a full adder and 3 gates form the next read address.
The adder's output slew of 123 ps and the SRAM's 50 ps setup dominate. The
paths to ``g_lane[*].u_rd.rptr[*]`` are the same logic. This is in the RTL of
``lane_rd``: the count should be registered at the partition's input, or the
next addresses for every count should be formed in advance and chosen by the
count at the end.

Before and after
----------------

======================  ====================  ====================
figure                  first real run        this run
======================  ====================  ====================
die (um)                50.544 x 86.40        47.952 x 95.04
cells after synthesis   8,814                 9,448
setup WNS, global (ps)  +15.8                 -26.5
setup WNS, detail (ps)  -15.1                 -29.5
setup TNS, detail (ps)  -34.3                 -104.3
hold WNS, ideal (ps)    -7.7                  -7.3
utilization             47.5%                 47.5%
======================  ====================  ====================

The RTL changed between the two runs (``scramble_map`` was added and
``lane_rd`` grew), so the slack figures do not compare the floorplans alone.

Scan chains and spares
----------------------

=====  ========  =====
chain  clock     flops
=====  ========  =====
0      clk_core  336
1      clk_core  337
2      clk_rx    961
=====  ========  =====

The ``clk_rx`` chain is within 4% of the 1,000-flop limit, because the
elastic-buffer tags are flops on the write clock. Ten spare groups (2.15% of
the cell area) stand on a grid of 22.9 x 23.2 um, with one extra group north
of each SRAM.

Not checked
-----------

- The early sign-off run on ``10_detail_place.def`` passed lock, placement
  (taps, all 10,353 cells), constrained and exceptions, and failed sdc: the
  configuration gives no port budget, driver or load (``[[timing.port]]``)
  for the SDC's port delays, its ``BUFx2_ASAP7_75t_R`` driver and its 5 fF
  loads.
- Hold and port budgets with a real clock tree, routing and DRC are outside
  these stages.
- 334 outputs have no transition limit in the SDC, so repair left them
  unbuffered. The slowest, ``pipe_tx_powerdown[0]``, has a slew of 184 ps.
- No equivalence proof was run on the netlist.
