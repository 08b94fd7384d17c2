lphy_top placement on a partition view without a clock tree
===========================================================

The first top placement read a timing view of ``lane_pair`` written straight
from the placed partition (``10_detail_place.odb``). Global placement
reported -1,251 ps, and the eight worst paths all ended at the ``clk_rx``
scan outputs of the partitions::

     0.0    0.0 ^ u_pair0/clk_rx (lane_pair)
  1792.3 1792.3 v u_pair0/scan_out[2] (lane_pair)
  ...
                -1251.1   slack (VIOLATED)

Inside the partition the same output is 119 ps from the clock
(``g_lane[0].u_rx.tags[49]`` straight to the port, 351 ps of slack). The
view takes its clock arrivals from the clock nets as they stand, and on a
placed partition each clock is one unbuffered net with about 1,000 sinks,
which put some 1.7 ns in front of every output arc.

The view script now builds a clock tree in its own session before it writes
the model, and never saves it. The tree gives 115 to 141 ps of latency on
``clk_core`` and 120 to 145 ps on ``clk_rx``, and the same output arc now
reads 218 to 433 ps over the load range. A view from the routed partition
will replace this estimate.

=====================================  ===================  ===================
figure                                 lphy_top_place_01    lphy_top_place_02
=====================================  ===================  ===================
clock-to-output, ``scan_out[2]`` (ps)  1,660 to 1,915       218 to 446
setup WNS, global (ps)                 -1,251.1             +19.0
setup TNS, global (ps)                 -9,256.7             0
=====================================  ===================  ===================

The first run stopped at scan stitching, whose check of the partition chains
did not yet follow the buffers that timing-driven placement puts on them.
