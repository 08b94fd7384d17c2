lane_pair revision B by metal-only ECO
======================================

Revision B widens the elastic buffer's add/drop band from ``EB_MID +/- 1``
to ``EB_MID +/- 2``. The RTL change is one line of ``lane_rd``
(``eco/lane_pair_revb.patch``), where ``BAND`` becomes ``EB_BAND + 1``.
``EB_BAND`` in the package stays at 1. The top compiles the package but never
reads ``EB_BAND``, so the top's logic does not change through this patch.
The layout is revision A's routed database from ``lane_pair_route_02``, with
four spare gates wired in by ``flow/lane_pair/eco_revb.tcl``.

The new logic
-------------

Revision A reports 2 (``010``) only at ``EB_MID + 2`` and 6 (``110``) only at
``EB_MID - 2``. These are the only two codes with bit 1 set and bit 0 clear,
and revision B reports 0 for both. Each lane's next-state bits 1 and 2 are
therefore ANDed with next-state bit 0 in front of their registers. Bit 0 is
unchanged, and reset still loads 0. The change sits behind the cone's last
stage, so no gate of revision A's cone is touched.

The script finds the ``rx_fill`` registers of both lanes by name and walks
back from their D pins to registers, ports and SRAM pins::

    CONE lane 0 rx_fill[0]: D net _04887_ from _13200_ (AOI21x1_ASAP7_75t_L), 45 cells
    CONE lane 0 rx_fill[1]: D net _04889_ from _13202_ (AND3x1_ASAP7_75t_L), 46 cells
    CONE lane 0 rx_fill[2]: D net _04890_ from _13203_ (AND2x2_ASAP7_75t_L), 44 cells
    CONE lane 0: 49 cells
    CONE lane 1: 51 cells

The resynthesized patched RTL lists the same 1,631 registers under the same
names as revision A's synthesis, and has 1.75 um² less cell area.

Spare gates
-----------

Each AND is an ``AO21x1`` spare whose B input stays on its group's tie-low
net. The script takes the nearest free one to each register.

======  ==============  ===================  =========================  ========
lane    register        spare                inputs A1, A2              distance
======  ==============  ===================  =========================  ========
0       ``rx_fill[1]``  ``spare_6_gate_30``  ``_04889_``, ``_04887_``   12.1 um
0       ``rx_fill[2]``  ``spare_6_gate_22``  ``_04890_``, ``_04887_``   13.2 um
1       ``rx_fill[1]``  ``spare_7_gate_6``   ``_04901_``, ``_04900_``   7.3 um
1       ``rx_fill[2]``  ``spare_7_gate_30``  ``_04902_``, ``_04900_``   4.9 um
======  ==============  ===================  =========================  ========

The change takes two gates a lane, four in all, against the limit of 30. A
copy of the script with the limit set to 3 stopped with ``the band change
takes 4 gates, over the limit of 3``.

Routing
-------

Twelve nets were rerouted: the three D nets of each lane, the four new nets
from the spares to the registers, and the tie-low nets ``spare_6_low`` and
``spare_7_low``, which lost the A1 and A2 pins. Their old wires were removed
after the incremental global route had started, and the detailed router
routed only these nets, in under a second, with no markers. Fill and every
other wire are as in revision A. Wire length rose from 74,326 to 74,379 um.

GDS XOR
-------

``make xor-lane_pair-revb`` compares every layer of the two GDS files and
every placed cell of the top:

=============  ==========  ======
layer          XOR (um²)   shapes
=============  ==========  ======
M2 (20/0)      0.2497      70
V1 (21/0)      0.0149      46
V2 (25/0)      0.0343      106
M3 (30/0)      1.8646      72
V3 (35/0)      0.0272      63
M4 (40/0)      1.0849      43
V4 (45/0)      0.0138      24
M5 (50/0)      2.1134      12
=============  ==========  ======

M1 and every layer below it match exactly, and so do the 77,045 placed
cells. A copy of revision A with one filler cell moved by 1 um failed on
nine layers below M1 (well, fin, gate, gate cut, both selects, V0, LVT and
the cell boundary) and named the moved cell.

Equivalence
-----------

``make equiv-lane_pair-revb`` proved the routed netlist equal to the
resynthesized patched RTL in functional mode, with ``scan_en`` and
``test_mode`` held at 0. Revision A's routed netlist against the same RTL
was not proved, because the prover found no relation between the registers,
so that case ends undecided rather than with a counterexample.

Sign-off
--------

The frozen table reads revision A's final DEF and keeps placement, base
layers, clock tree, pins, pin order and outline. It found no cell added,
removed, resized or moved, and 12 nets rerouted.

====================================  ==================  =================
figure                                lane_pair_route_02  lane_pair_revb_01
====================================  ==================  =================
setup WNS, sign-off (ps)              +96.3               +96.1
hold WNS, sign-off (ps)               +13.6               +13.6
worst rx_fill setup slack, flow (ps)  +296.1              +251.4
cell area, sign-off (um²)             1,740.0             1,740.0
wire length (um)                      74,326              74,379
power at SS (mW)                      22.20               22.20
IR drop VDD                           0.25%               0.25%
drc violations                        0                   0
====================================  ==================  =================

The run ends ``SIGNOFF OPEN``. All 28 checks that apply pass, among them
frozen, equiv, rtl, lvs, drc, slack, ir, bench, coverage, mutants and record,
and ``gatesim`` is open. The bench's 12 runs are revision A's, on the top's
revision A RTL around the revision B partition, and all pass.

What is still open
------------------

``gatesim`` fails 11 of its 12 runs on the resynthesized netlist at seed 3::

    ERROR at cycle 25: lane 0 alignment gains 0, expected 1

The routed ECO netlist passes all its items, and its precode run also
passed at seeds 3 to 20. Revision A's synthesized netlist passes seed 3. Run
by hand on the same builds, the precode run of the resynthesized netlist
failed at seeds 3 and 7 of 3 to 14, and revision A's at none. The counter is
checked at the first status event, just after the first EIEOS has come back,
so the result follows the random start rather than the band. The 11 items
stand in ``signoff/pending``.

With ``+revision=B`` the reference model also expects the top's revision B
rule, which the revision A top lacks. The three width runs then fail with
``lane 0 SKP word 2d2dfe012d2d2d2d, expected aaaaaaaaaaaaaaaa``, and the
other nine pass. That plusarg belongs with the top's revision B RTL.

The XOR counts pin and label purposes of M1 to M9 as metal, and takes any
layer that the kit's layer files do not name as a base layer.
