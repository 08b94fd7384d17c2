lphy_top with PIPE receive flops, the new grid and the reworked revision B
==========================================================================

The top was built again from the RTL after four changes: the receive
recovery of Douala-LPHY interface (width code in SKP_END, LINK_UP, the class
check while the link is up), the PIPE receive flops in the south strip, the
power grid of ``lphy_top_ir_01`` and the kept planner nets for revision B.
Each ``make final-lphy_top`` took 8 to 12 minutes at four threads, and the
same inputs gave the same final DEF at four and at eight threads.

PIPE receive flops
------------------

Flat timing had missed setup by 355 ps on ``pipe_rx_data``
(``flat_timing_01``). The top now registers the 1,040 PIPE receive inputs on
flops of its own, balanced by the main tree with the partitions' receive
registers, on the new scan chains 32 and 33 (520 flops each). The flow's
own check of the port registers now takes each clock's own mean::

    CLOCK 11_cts SS: 3880 port registers, mean arrival clk_core 376.8 ps, clk_rx 410.9 ps, worst +9.0 ps

Flat timing of both levels (``make flat-timing``, final databases of both,
after the partition grew to 97.2 um as below):

==========  ==========================  ==========================
mode        ``flat_timing_01``          this run
            setup / hold (ps)           setup / hold (ps)
==========  ==========================  ==========================
func SS     -355.2 / +25.0              +80.9 / +29.3
func FF     +100.7 / +7.8               +282.3 / +7.1
shift SS    +25.4 / +25.7               +103.7 / +33.4
shift FF    +432.1 / +8.0               +332.4 / +14.9
==========  ==========================  ==========================

The first layout with the flops read func FF hold at -2.6 ps flat on a
``tx_beat_data`` input register, where the top alone read +1.8 ps, so the
top's hold margin went from 10 to 20 ps. The top held 17,963 hold cells
against 16,850 before, and 18,868 after the partition grew: about 4,100 sit on the PIPE receive inputs and
5,100 on the flit transmit inputs, both paid for the doubled margin, and
3,100 on the partitions' receive words into the north strip.

Slew on extracted wires
-----------------------

With the new grid the final reports showed slews up to 389 ps against the
320 ps limit on long nets behind timing repair's rebuffers::

    rebuffer634/A                         320.00  389.51  -69.51 (VIOLATED)
    rebuffer580/A                         320.00  363.04  -43.04 (VIOLATED)

The global-route estimate had put them inside the limit, and a larger slew
margin at global route did not move them. Two of them were bits 31:27 of the
partitions' lane status, which are 0 by definition; the L0p controller no
longer reads them. The fill stage now repairs slew once more on the
extracted wires as an ECO on the routed database, and routes again only the
nets whose pins changed or moved::

    REPAIR 8 nets changed on the routed database
    ROUTE 0 router markers after the repair

Revision B
----------

The new synthesis of revision A broke the revision B script, which found
its connection points by the shape of the old netlist::

    Error: eco_revb.tcl, 119 net _20570_ is driven by AND2x2_ASAP7_75t_L, not AO32*

The transmit gearbox now keeps its planner nets by name, and the script
patches the next state at those nets. Its first version passed routing but
not the sign-off's equivalence check (35 registers differed, in states the
planner never reaches), because it applied the end of a deferred set whether
or not ready was high. Gated with ready low as in the RTL it passes::

    GATES 25 of at most 30
    ROUTE 0 router markers
    SLACK beat_accept       140.6      114.9      -25.7

Partition height
----------------

The floorplan check then read the partition's final utilization at 53.1%,
outside 51 to 53%, because its cells grew by 24% from the scan netlist where
the plan allowed 15%. With a growth factor of 1.20 the partition is
47.952 x 97.2 um and its final utilization 52.0%. The top follows: its die
is 519.264 x 138.24 um and the notch 64.8 x 56.16 um. After that change the
extracted-wire repair found nothing to mend (``REPAIR 0 nets changed``).

Figures
-------

======================================  =====================  ==============
figure                                  ``lphy_top_route_01``  this run
======================================  =====================  ==============
hold cells                              16,850                 18,868
scan chains of the top                  8                      10
revision B spare gates                  26                     25
flow's final setup / hold (ps)          not recorded           +87.2 / +14.9
======================================  =====================  ==============

The sign-off of both revisions is recorded in ``lphy_top_signoff_03``.
