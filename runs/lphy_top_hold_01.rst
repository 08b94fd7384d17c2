lphy_top hold padding taken back to its causes
==============================================

The routed top of ``lphy_top_route_02`` held 18,935 delay and hold cells
beside 20,327 cells of logic: 17,537 inserted by hold repair and 1,398 port
buffers that repair had resized into delay cells. We counted them by the
paths they pad with ``make hold-cells`` (``scripts/hold_cells.tcl``), which
follows each cell forward and back through buffers to the first pin that is
not a buffer. Each cause below was read from the paths, and the fixes went
into the top flow together. Every layout here was built with the top flow at
four threads, and the figures come from its final report and from
``make hold-cells`` on its final DEF.

Causes
------

**Port inputs at a minimum input delay of 0.** The port budgets count from
the mean clock arrival at the registers, and the signoff SDC helper takes
the register nearest that mean as the reference pin. Its clock path and the
port register's part near the root, so the 5% derates apply to almost all of
the 400 ps of latency at SS. A run of the clock tree stage without hold
repair (margin 0) gave each input's need::

    input           FF need (ps)          SS need (ps)
    pipe_rx_data    31 to 43, median 35   44 to 54, median 47
    pipe_rx_valid   32 to 42, median 35   45 to 51, median 47
    tx_beat_data    up to 34, median 29   up to 48, median 43

The outputs (``rx_beat_*``, ``pipe_tx_*``, ``tx_beat_ready``) need none. The
smallest delay cell gives 10 ps at FF, so these inputs took four each at a
margin of 20 ps. The port buffer of each data input is now the kit's largest
delay cell, HB4xp67 (about 35 ps at FF and 55 ps at SS), which covers most of
the need in the cell that the port needs anyway. Hold repair frees only HB3
and HB4, and one of them does what several of the smallest did.

**Partition outputs into the north strip.** The tree reached the
partitions' clk_core registers 28 ps (SS) and 14 ps (FF) ahead of the top's
own, most of which sit behind clock gates, so every partition output needed
padding at the top. One BUFx12 at each partition's clk_core pin brings them
level (``11_cts.partition_clocks.rpt``)::

    before   SS clk_core u_pair4 200.0 155.6 355.6 -31.8
    after    SS clk_core u_pair4 224.5 154.2 378.7 +3.3

**The flat-timing margin.** The top's hold margin had gone from 10 to 20 ps
because flat timing read a ``tx_beat_data`` input register at -2.6 ps where
the top with the partition views read +1.8 ps. In flat timing the mean clock
arrival, and with it the reference pin of every port budget, takes in the
partitions' own registers. With the partitions 14 ps early at FF the flat
mean came earlier than the top's, and the flit inputs launched earlier. With
the partitions level, flat timing reads the flit inputs at +7.7 ps. The
margin is back to the project's usual value, and only where a difference
stays: on clk_rx the partitions' views place their registers some 18 ps
later than flat timing finds them (10 ps at the pin from the view's pin load,
8 ps from its insertion delay), so flat timing read the PIPE receive inputs
at -4.6 ps at FF where the top read +8.1 ps. The last hold repair asks 15 ps
more on those inputs alone (``pipe_hold_extra`` in the flow SDC).

**Padding after setup repair and the repair's own guard band.** Setup repair
on the global-route estimate sized up some 2,900 cells, and the hold repair
that followed padded 2,700 endpoints again, most by a guard band of its own
for endpoints that meet hold narrowly, which it adds unless the margin is
just below zero. The estimates before extraction also read the port inputs
up to 40 ps worse than the extracted wires: one PIPE input read +84 ps at SS
and +40 ps at FF at sign-off with three cells where one was needed. Hold is
now repaired to zero on the estimates, after the tree and at global route,
and to a 5 ps margin, taken as hold uncertainty, on the extracted wires of
the routed database, as an ECO in the fill stage. Hold repair at global route
then still took about six cells for every endpoint it mended (1,013 cells
for 169 endpoints in run G), so it was left out, and the repair on the
extracted wires mends those endpoints too (1,009 cells for 571 endpoints in
run H, 2,049 nets routed again with no router marker).

Runs
----

=====  =====================================================  ===========  =============
run    change                                                 hold cells   delay cells
                                                                           as port
                                                                           buffers
=====  =====================================================  ===========  =============
A      ``lphy_top_route_02``: margin 20, every delay cell     17,537       1,398
B      margin 10, HB3 and HB4 only, partition clock buffer,   6,314        2,007
       HB4 port buffers
C      B with global route at margin 0, ECO at 5 ps           6,828        2,007
D      every margin just below zero, ECO at 5 ps              5,598        2,008
E      D with the ECO's margin as hold uncertainty            4,419        2,006
F      E with 15 ps more on the PIPE inputs and the 32.4 um   4,085        2,005
       north strip
G      F with the pin stub of the partition abstract moved    4,901        2,012
       into its pin
H      G without hold repair at global route (this layout)    3,991        2,010
=====  =====================================================  ===========  =============

Runs B to D were built on the RTL of ``lphy_top_route_02``, runs E to H on
the RTL with the receive changes of Douala-LPHY design review, row 21. Runs F
and G differ only in one pin shape of the partition's abstract, which moved
the layout enough to change the count by 816 cells, so counts a few hundred
cells apart are within the noise of the placer and the router.

By group (``make hold-cells``):

======================================  =========  ===========
group                                   run A      run H
======================================  =========  ===========
PIPE receive inputs                     2,480      1,955
flit transmit inputs                    2,144      1,026
partition outputs to top registers      3,476      0
partition outputs to ports              662        0
receive beat outputs                    1,175      2
scan shift into SI pins                 4,778      574
top logic, ``u_tx_gearbox``             2,434      428
top logic, ``u_rx_destripe``            386        4
other                                   2          2
all hold cells                          17,537     3,991
delay cells as port buffers             1,398      2,010
======================================  =========  ===========

The PIPE receive inputs keep about two cells a bit: the HB4 port buffer and
one more, because they are the inputs that flat timing reads worst and the
15 ps asked there falls on top of their need. The flit inputs keep one cell
a bit beyond the HB4 port buffer. The scan shift paths between neighbouring
flops (574) and the gearbox's own paths (428) mend misses of a few ps that
the extracted wires show, one cell each. The hold cells are 23% of run A's,
and 32% counting the delay cells at the ports too (6,001 against 18,935).

Flat timing
-----------

``make flat-timing`` on run H, both netlists with their extracted
parasitics at each corner:

==========  ===================  ===================
mode        run A (ps)           run H (ps)
            setup / hold         setup / hold
==========  ===================  ===================
func SS     +80.9 / +29.3        +75.9 / +18.1
func FF     +282.3 / +7.1        +284.4 / +5.4
shift SS    +103.7 / +33.4       +75.9 / +25.7
shift FF    +332.4 / +14.9       +338.9 / +8.0
==========  ===================  ===================

Run E, without the extra margin on the PIPE inputs, read func FF hold at
-4.6 ps and shift FF at -1.9 ps flat, both on ``pipe_rx_data`` inputs, where
the top alone read +8.1 ps. The flow's final report of run H reads setup
+75.9 ps and hold +6.1 ps.

Not checked
-----------

- The hold margin on the extracted wires (5 ps) was not varied; it was
  chosen to cover the difference between the flow's own extraction and the
  sign-off's, which read hold 2.3 ps apart in ``lphy_top_signoff_03``.
- The partitions' clk_rx views were not changed. The 18 ps between their
  model and flat timing is covered by the extra margin on the PIPE receive
  inputs, not removed. Flat timing leaves wires unannotated where nets cross
  into a partition (``handoff_views_01``), clock nets among them, so part of
  that difference may be flat timing's own.
