Flat timing of the routed top with all eight partitions
=======================================================

``make flat-timing`` links the top's final netlist with eight copies of the
partition's final netlist, reads each level's extraction (the partitions'
with ``-path u_pairK``), propagates the clocks from the ports and times both
modes at SS and FF with the top's sign-off constraints. Run on the routed
revision A of both levels (top ``lphy_top_route_01`` with the reset input
delays counted from the clock source, partition ``lane_pair_route_02``).

==========  =================  ================
mode, corner  worst setup (ps)  worst hold (ps)
==========  =================  ================
func SS     -355.2             +25.0
func FF     +100.7             +7.8
shift SS    +25.4              +25.7
shift FF    +432.1             +8.0
==========  =================  ================

The first run also showed -28.5 ps of hold from ``wptr_gray`` into the read
side's synchronizer. The top's constraints carry no crossing exceptions,
because the top has no ``clk_rx`` register of its own, so flat the
partitions' crossings were timed as synchronous paths. The script now adds
the partitions' crossing bounds (one period, no hold check), and hold is met
everywhere.

Cause of the setup miss
-----------------------

Every failing path runs from a ``pipe_rx_data`` pin into a partition's
receive input register::

    362.9  clk_rx to the capturing register, used as the reference
    400.0  762.9 v input external delay
     27.6  792.2 v input5275/Y (HB1xp67_ASAP7_75t_L)
    ...                 nine more hold cells at the top
    ...                 five hold buffers inside u_pair2
           1627.1   data arrival time
           1271.9   data required time
           -355.2   slack (VIOLATED)

The port budget counts from the mean clock arrival at the registers that
take the port. At the top's own sign-off the partitions are macros, the top
has no ``clk_rx`` register, and the budget counts from the clock source.
The tree then reaches the partitions' receive registers about 360 ps after
the source, so with a minimum input delay of 0 the flow padded every PIPE
receive input with about 300 ps of hold cells (16,850 cells in all). Flat,
the reference is the partitions' registers themselves: the same 400 ps now
starts 363 ps later, and the padding makes the path 355 ps too long.

The two views disagree because the budget's reference is taken inside the
partition. The fix belongs to the clocking of the receive inputs: capture
the PIPE receive data on an early branch of ``clk_rx`` at the south edge of
each partition and constrain the top against that branch's arrival, so the
padding goes away and both views count from the same point. Not done in
this run.
