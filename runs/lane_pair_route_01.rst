lane_pair from clock tree to GDS, first whole sign-off
=====================================================

The partition now continues past detailed placement through five more
stages: clock tree (11), global route with repair (12), detailed route (13),
fill (14) and the final database with its extraction, DEF, netlist and SPEF
(15). KLayout streams ``final.gds`` from the final DEF. The views for the top
are written from ``final.odb`` with its extraction, one session a corner.
``make final-lane_pair views-lane_pair`` rebuilds all of it from the RTL in
about two minutes.

Clock tree
----------

Each clock gets one tree, and the gated branches behind the four ICGs are
balanced against the free ones. The SRAM clock pins are taken off before the
tree and hung on the nearest register leaf of their own gated branch after
it, so ``wclk`` follows the ``clk_rx`` registers and ``rclk`` the
``clk_core`` registers::

    Latency 185.7 - 193.3 ps, skew 7.6 ps, largest slew at a register 31.7 ps
    Latency 188.0 - 191.4 ps, skew 3.5 ps, largest slew at a register 32.5 ps
    g_lane[1].u_ram.u_sram/rclk on clknet_leaf_14__01759_, 9.8 um from its driver

Setup and hold are then repaired at SS and FF together. The port budgets
count from the mean register arrival, so the SDC is read again once the tree
stands.

Problems found on the way
-------------------------

* The SRAMs sat 24 nm off the M4 tracks, and the detailed router found no
  access point on any of their 416 pins. Their base was snapped to a
  multiple of 2.16 um from the core edge, which lies 1.08 um from the die
  origin. It is now snapped from the die origin, where rows and M4 tracks
  meet.
* Global routing left 7 gcell edges short by one track, at the SRAM pin
  edges. The SRAM halo was widened from 1.08 to 3.24 um on the pin side. The
  global router's derating went from 25% to 20% on M2 and M4, and to 10% on
  the vertical layers M3 and M5, which carry the pin escapes. Global routing
  then ended with no overflow.
* With a hold margin of 10 ps, hold read +10.1 ps at global route and
  -1.1 ps after extraction (``scan_in[2]`` into ``u_rx.in_data[9]/SI`` at FF).
  The margin is now 20 ps. Hold repair then adds about 2,100 buffers
  instead of 1,100, and the cell area grows by 4%.
* The first sign-off of timing failed ``electrical`` on 15 ports that met
  logic with no buffer (``deskew_mode``, ``pair_id``, ``pipe_rx_valid[0]``
  and others). Every port now gets a buffer before the first repair.

Results
-------

Flow figures are from the final extraction at SS and FF. Sign-off figures
are from its own extraction at SS, TT and FF.

=============================  ==================  ==================
figure                         hold margin 10 ps   lane_pair_route_01
=============================  ==================  ==================
global route overflow          0                   0
router markers                 0                   0
setup WNS, flow (ps)           +109.8              +94.9
hold WNS, flow (ps)            -1.1                +10.8
setup WNS, sign-off (ps)       not run             +96.2
hold WNS, sign-off (ps)        not run             +10.0
design area (um²)              2,126               2,237
=============================  ==================  ==================

What failed
-----------

The whole sign-off ended ``SIGNOFF FAIL`` with 23 checks passed::

    FAIL  structure    fail constant_output: 10 constant outputs not listed
    FAIL  ir           fail drop/VDD: 0.71349 % (at most 0.5), 4.5 mV at g_lane[1].u_ram.u_sram
                       fail drop/VSS: 0.66905 % (at most 0.5), 4.21 mV at g_lane[1].u_ram.u_sram
    FAIL  gatesim      0 of 20 items passed
    FAIL  mutants      0 of 2 items passed
    ERROR record       runs/signoff.csv has no row for lane_pair

The ten constant outputs are status bits 31:27 of each lane, which the status
packet defines as zero, and are now listed under ``[[allow]]``. The drop is
the layout's fault and is mended in ``lane_pair_route_02``. ``gatesim`` fails
in the top's transmit gearbox, on the synthesized netlist too, and
``mutants`` measures the bench, so both stand in ``tb/pending``.
