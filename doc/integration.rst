Douala-LPHY integration notes
=============================

Douala-LPHY is delivered as one hard block, ``lphy_top``, about 520 x 170 um
(first cut) with a 65 x 68 um notch centred on its south edge for the PHY's
common block (PLL, reference clock, bias). The flit layer connects along the
north edge. Each of the 16 PHY lanes connects on the south edge directly under
the half-partition that serves it. The ports are specified in Douala-LPHY
interface, and the floorplan in Douala-LPHY plan. Positions below are first-cut
figures, rounded to the placement grid in the layout.

Lane positions
--------------

Lane ``l`` is served by ``u_pair<l div 2>``, in the west half of the partition
for even ``l`` and the east half for odd ``l``. Its pins on both edges lie
within its 24 um span.

======  ==============  ==================
lane    partition       x span (um)
======  ==============  ==================
0       ``u_pair0``     5.75 to 29.75
1       ``u_pair0``     29.75 to 53.75
2       ``u_pair1``     61.75 to 85.75
3       ``u_pair1``     85.75 to 109.75
4       ``u_pair2``     117.75 to 141.75
5       ``u_pair2``     141.75 to 165.75
6       ``u_pair3``     173.75 to 197.75
7       ``u_pair3``     197.75 to 221.75
8       ``u_pair4``     298.25 to 322.25
9       ``u_pair4``     322.25 to 346.25
10      ``u_pair5``     354.25 to 378.25
11      ``u_pair5``     378.25 to 402.25
12      ``u_pair6``     410.25 to 434.25
13      ``u_pair6``     434.25 to 458.25
14      ``u_pair7``     466.25 to 490.25
15      ``u_pair7``     490.25 to 514.25
======  ==============  ==================

Flit interface, north edge
--------------------------

The beat data pins are ordered lane-major. At x16, lane ``l`` carries beat
bytes ``b = l + 16j`` for ``j`` = 0 to 7, so its 64 data bits of each direction
are

  bit ``8l + 128j + i``, for ``j`` = 0 to 7 and ``i`` = 0 to 7

which is the order of the lane's own 64-bit word. Within each lane span the
pins are on M5, every 3rd track (0.144 um), centred in the span. From west to
east they are

#. ``tx_beat_data`` in the order above (``8l``, ``8l+1``, ... ``8l+7``,
   ``8l+128``, ... ``8l+903``), 64 pins,
#. ``rx_beat_data`` in the same order, 64 pins.

The lane spans follow each other from lane 0 at the west edge to lane 7, then
the centre group above the notch, then lanes 8 to 15. The centre group holds
the control, clock and test pins on M5 at 0.96 um pitch, from west to east:

#. ``tx_beat_valid``, ``tx_beat_cfg``, ``tx_beat_ready``
#. ``rx_beat_valid``, ``rx_beat_status``
#. ``scan_in[0]`` to ``scan_in[33]``
#. ``clk_core``, ``rst_core_n``
#. ``scan_en``, ``test_mode``
#. ``scan_out[0]`` to ``scan_out[33]``

The valid, cfg and ready pins sit next to the beat-accept control above the
notch, because ``tx_beat_valid`` and ``tx_beat_cfg`` feed the ready register
directly.

PHY interface, south edge
-------------------------

Within each lane span the pins are on M5, every 3rd track (0.144 um), centred
in the span. From west to east they are

#. ``pipe_tx_data[64l]`` to ``pipe_tx_data[64l+63]``,
#. ``pipe_tx_elecidle[l]``, ``pipe_tx_powerdown[2l]``,
   ``pipe_tx_powerdown[2l+1]``,
#. ``pipe_rx_valid[l]``,
#. ``pipe_rx_data[64l]`` to ``pipe_rx_data[64l+63]``.

The partitions use the same order on their south edges. Each PHY pin is
buffered in the 6 um strip along the south edge before it enters its
partition.

Clocks and resets
-----------------

==============  ================================================  ==========================
pin             where                                             notes
==============  ================================================  ==========================
``clk_core``    north edge, centre group                          1.0 GHz
``rst_core_n``  north edge, centre group                          active low
``clk_rx``      south edge, in the gap between ``u_pair3`` and    1.0 GHz nominal, from the
                the notch                                         PHY
``rst_rx_n``    south edge, beside ``clk_rx``                     active low
==============  ================================================  ==========================

- ``clk_rx`` is one clock from the PHY for all 16 lanes, asynchronous to
  ``clk_core``. Its offset from ``clk_core`` may be up to 5,600 ppm either way,
  and the lane-to-lane skew of the received data up to 8 words.
- On a powered lane ``pipe_rx_valid`` may be low only in electrical idle, or
  in runs of at most 7 ``clk_rx`` cycles spread so that the words of every
  SKP interval stay within 5,600 ppm of ``clk_core``. The elastic buffers take
  up at most 3 words per SKP ordered set, so random gaps at the same average
  rate can still overflow or drain them.
- Both resets may be asserted and released at any time, because each is
  synchronized inside. Hold a reset low for at least 3 cycles of both clocks,
  with the clocks running, because all flops other than the synchronizers reset
  synchronously and each side of the elastic buffers also takes the other
  domain's reset.
- The clock roots sit above the notch. ``clk_rx`` runs up beside the notch to
  its root.

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` must be tied or driven to 0.
In test, ``test_mode`` is set to 1 before the first shift and held until the
test ends, and both clocks run at 100 MHz. ``test_mode`` opens the clock
gates and takes the resets straight from the pins. ``scan_en`` is 1 while
the chains shift and 0 for capture, so it switches during the test and is
timed as a signal in shift mode.

============  ===============  ===============
chains        owner            clock
============  ===============  ===============
3k, 3k+1      ``u_pair<k>``    ``clk_core``
3k+2          ``u_pair<k>``    ``clk_rx``
24 to 31      ``lphy_top``     ``clk_core``
============  ===============  ===============

Each chain holds at most 1,000 flops. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``.

Power and bump map
------------------

``lphy_top`` uses every layer up to M9 over its area. Its power mesh is on M8
and M9, with straps 2 um wide at 6.25 um for each rail, and the chip feeds it
only through bumps on M9. The IR-drop analysis assumes this bump map, with x
and y from the lower left corner of the die:

=====  ==================  ===============  =====
rail   columns x (um)      rows y (um)      bumps
=====  ==================  ===============  =====
VDD    22.132 + 50k        18, 68, 118      28
VSS    47.132 + 50k        18, 68, 118      28
=====  ==================  ===============  =====

Here k runs from 0 to 9, so each rail is on its own 50 um grid and the two
alternate 25 um apart along every row. Pads are 16 um square, and none lies
over the notch, which leaves out VDD at x = 222.132 and 272.132 um and VSS at
x = 247.132 and 297.132 um in the row at y = 18 um. Every pad covers two whole
M9 straps of its own rail, and the analysis feeds each bump at five points
along each of them, as an ideal source.

With this map the top's static drop stays within its 2.5% share of the 3%
limit. A sparser map, point feeds, or a pad that covers fewer straps of its
rail gives more drop and must be analysed again. The analysis counts each SRAM
at the slow corner with its Liberty power plus 2 mW, about 7.6 mW.

What the integrator provides
----------------------------

The block is timed with the following at its ports. The chip must be no worse.

======================================  ==========  ====================  ==========  ========
ports                                   clock       external delay        driver      load
======================================  ==========  ====================  ==========  ========
``tx_beat_*`` (north)                   clk_core    450 ps in and out     BUFx2       5 fF
``rx_beat_*`` (north)                   clk_core    450 ps out            BUFx2       5 fF
``pipe_tx_*`` (south)                   clk_core    350 ps out            BUFx2       10 fF
``pipe_rx_*`` (south)                   clk_rx      400 ps in             BUFx2       10 fF
clocks, resets and test pins            none        none                  BUFx2       5 fF
======================================  ==========  ====================  ==========  ========

The driver is ``BUFx2_ASAP7_75t_R``. The delays are maximum figures at SS,
0.63 V and 100 C, and the minimum delays are 0, which is what hold is checked
against at FF. In shift mode every port is taken with the same driver and 5 fF
(``pipe_tx_*`` 10 fF), with a 10 ns period on both clocks, and the test pins
are timed as follows:

=======================================  ====================  ====================
ports                                    clock                 external delay
=======================================  ====================  ====================
``scan_in``, ``scan_out`` of each chain  the chain's clock     2,000 ps in and out
``scan_en``                              clk_core and clk_rx   2,000 ps in
``test_mode``                            none                  held at 1
=======================================  ====================  ====================

- The PHY's common block is placed in the notch. The notch holds no metal of
  ``lphy_top`` on any layer.
- The flit layer keeps ``tx_beat_valid`` high in L0 and sends configuration
  beats only at flit boundaries. There is no receive ready, so the flit layer
  must accept a beat in every cycle in which ``rx_beat_valid`` is high.

Revision D
----------

Revision D is a full-layer stepping: both levels are laid out anew from
revision D's RTL, so every view of it is new, but the chip sees the same
block. Between revisions C and D nothing changes at the top's pins:

- The top's outline, pin names, directions, layers and pin shapes are
  revision A's, which ``make check-lphy_top-revd-pins`` checks on the two
  tops' LEFs, so a chip that integrated revision A or C takes revision D in
  the same place with the same wiring.
- The ports, their budgets and the constraints of the top are revision C's.
  The func and shift SDCs of the top are the same files.
- The receive link goes down in more cases of a corrupted word, and the
  deskew-failure counters of the status packet count the lane that received
  a corrupted SKP_END (Douala-LPHY interface, Corrupted data words). The
  flit layer sees these as any other link drop, with LINK_UP before the
  first beat after it.

The partition gains the output ``rx_state_error[1:0]``, which only the top
reads. Its constraints are revision A's, with that output in the group of
outputs to the top.

Hand-off views
--------------

``make handoff`` gathers the views of every revision into ``build/handoff``,
one folder a revision and one below it for each level. Revision C changes
the top only, so its ``lane_pair`` folder holds revision B's partition, and
its top's views were written with revision B's partition views. Revision D's
folder holds its two patches in ``sources/``, in the order of
``patch_order.txt``, in place of an ECO record. Each revision folder
ends with ``SHA256SUMS``, which the read-back checks first. Every file is
taken from the current build, so the run records give the figures of one
build only. The views of release 1.2 come from the build of
``release_1_2`` and are read back there (``runs/release_1_2.rst``).

The kit has one set of extraction rules, so each level has one extraction,
at the kit's nominal RC. It is handed off once, as
``final_rc_nominal.spef``, and every Liberty corner below was written with
it. A kit with more RC corners stops the hand-off until each has its own
extraction.

===========================  =========  ==========  =================================================
file                         revision   corner      made by
===========================  =========  ==========  =================================================
``final.gds``                A to D     none        ``stream.py`` of the level, after ``15_final``
                                                    (A, D) or the ECO (B, C)
``final.v``                  A to D     none        ``15_final`` (A, D), ``eco_revb.tcl`` (B),
                                                    ``eco_revc.tcl`` (C's top)
``final_rc_nominal.spef``    A to D     nominal RC  the extraction in ``15_final`` (A, D) or the ECO
                                                    (B, C)
``lane_pair.lef``            A to D     none        ``partition_views.tcl``, SS session
``lane_pair_SS.lib``         A to D     SS          ``partition_views.tcl``, one session a corner
``lane_pair_TT.lib``         A to D     TT          as above
``lane_pair_FF.lib``         A to D     FF          as above
``lphy_top.lef``             A to D     none        ``top_views.tcl``, SS session
``lphy_top_SS.lib``          A to D     SS          ``top_views.tcl``, one session a corner
``lphy_top_TT.lib``          A to D     TT          as above
``lphy_top_FF.lib``          A to D     FF          as above
``lane_pair_shift_SS.lib``,  A to D     SS, TT, FF  ``shift_views.tcl`` of the hand-off, one session
``_TT.lib``, ``_FF.lib``                            a corner
``lphy_top_shift_SS.lib``,   A to D     SS, TT, FF  as above, with the partition's shift views
``_TT.lib``, ``_FF.lib``
``*.func.sdc``,              A to D     all         committed sign-off constraints (D's partition:
                                                    revision A's, with its new pins in their groups)
``*.shift.sdc``
``eco/*.patch``              B, C       none        committed RTL and bench patches. Revision C's
                                                    apply in the order of ``patch_order.txt``
``eco/*_eco_rev?.tcl``       B, C       none        committed ECO scripts of each level that changed
``eco/*_xor*.rpt``           B, C       none        ``make xor-lane_pair-revb``,
                                                    ``make xor-lphy_top-revb``, and revision C's top
                                                    against revisions B and A
``eco/*_frozen.txt``         B, C       none        the frozen check of the revision's sign-off run,
                                                    whose folder it names
``sources/*.patch``          D          none        committed roll-up and fix patches, applied to
                                                    revision A's sources in the order of
                                                    ``patch_order.txt``
===========================  =========  ==========  =================================================

Each level has one Liberty view a mode and corner. The chip times each mode
with that mode's views and the block's SDC of the same mode:

==========  ==============================================  =========================
mode        Liberty of both levels                          SDC of both levels
==========  ==============================================  =========================
functional  ``lane_pair_<corner>.lib``,                     ``*.func.sdc``
            ``lphy_top_<corner>.lib``
shift       ``lane_pair_shift_<corner>.lib``,               ``*.shift.sdc``
            ``lphy_top_shift_<corner>.lib``
==========  ==============================================  =========================

The library of each view is named as its file (``lphy_top_shift_SS`` for
``lphy_top_shift_SS.lib``), and every view holds one cell named after its
level. The top's functional views were written with the partition's
functional views, and its shift views with the partition's shift views.

Every view is written from its mode's sign-off constraints, without the
driving cells and without clock uncertainty, one session a corner. The
top's views, both levels' shift views and revision D's partition views are
timed one gate input at a time. Revisions A to C's functional partition
views are not, as released. The views follow one derate convention:

- Delay arcs are nominal. This covers clock-to-output, combinational and
  clock-tree arcs. The chip applies the block's 5% to them with
  ``set_timing_derate -early 0.95 -cell_delay`` and
  ``set_timing_derate -late 1.05 -cell_delay``, as it does for its own
  cells, and derates its own nets as it chooses.
- Check arcs already hold the block's 5% inside the block. This covers
  setup, hold, minimum pulse width and minimum period. The chip applies no
  ``-cell_check`` derate to these cells.
- The chip adds its own clock uncertainty.

The functional views hold ``scan_en`` and ``test_mode`` at 0, so these two
pins have no arcs there, and the scan ports have their functional-rate arcs.
The shift views hold ``test_mode`` at 1, which has no arcs, and give
``scan_en`` setup and hold arcs against both clocks, besides the arcs of
``scan_in``, ``scan_out`` and every other port that the shift constraints
time. The netlists name the partition ``lane_pair``, the SRAM
``fakeregfile_64x64`` and the kit's cells.

The frozen result is taken only while the DEFs that its run read are
unchanged. After a new layout the check must be run again before
``make handoff`` passes.

``make handoff-readback`` reads the views back from this folder and fails on
a difference beyond its tolerance:

- the LEF of each level against its GDS in KLayout: outline, pin shapes
  within 0.002 um, and every pin's name on its own shape,
- the top's Liberty of each corner against timing of the top's netlist at
  that corner, both with the partitions' Liberty (hierarchical) and flat
  with the partitions' netlists and one extraction merged from both levels:
  every port's setup and hold requirement and earliest and latest output
  arrival, within 5 ps, each output with the load of the constraints,
- the partition's Liberty of each corner against the partition's netlist
  and extraction timed alone, within 5 ps,
- each level's shift Liberty of each corner in the same way, with the shift
  constraints (the top hierarchical with the partition's shift Liberty, and
  flat), with a figure for ``scan_en`` against each clock,
- each level's func and shift SDC read on the handed-off netlist and
  extraction, with no message from the timer,
- both netlists in every run of the revision's bench, from X in four
  states, with the kit's cells modelled from Liberty.

In shift mode the read-back's netlist sides hold the test enable of every
clock gate at 0 after the shift constraints are read. With it at 1, as
``test_mode`` drives it, the open timer passes no rising clock edge through
the kit's clock gate and leaves every register behind a gate unclocked,
while the router's timer, which writes the views, passes both edges. The
gate's enable is not constant, so with the test enable at 0 the clock passes
every gate as the open gate passes it. The views and the constraints are not
changed for this. A chip that times shift mode with the open timer must do
the same.

Each shift-mode row times its port against the registers of its own clock
alone. The paths from ``lane_on``, the resets and the copy of ``scan_en``
into registers of the other clock keep a maximum delay that ignores clock
latency, which no Liberty check arc can hold. The read-back lists their
figures per port and does not judge them. The chip must time these
crossings against the block's constraints, not against the views. The
functional read-back keeps every path in its rows. With these two rules
every shift view of every revision agrees with its netlists within 3.3 ps
at every corner (``handoff_views_05``).

The resets, and the partition's ``pair_id``, are bounded by a maximum delay
that ignores clock latency, which no Liberty check arc can hold, so their
figures are listed, not judged. The block's constraints bound every path
from ``rst_core_n`` and ``rst_rx_n`` to 1,000 ps from the clock source, with
no hold check, and flat timing meets that bound with 48.5 ps to spare. The
chip must time its reset drivers to these pins against the same bound. The
Liberty arcs on the reset pins must not be used for it, because they read
up to 326 ps short of flat timing (``handoff_views_03``).
