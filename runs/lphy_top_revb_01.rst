lphy_top revision B, metal-only ECO on revision A's routed database
===================================================================

Revision B holds a width marker back by one flit boundary when a scheduled
SKP ordered set falls due within the longer of the next flit and the
marker's 4 words (Interface, L0p width control, and the model's findings).
The slot then carries that SKP ordered set and the marker set follows it at
once. Revision A's RTL and stages stay as they are. ``eco/lphy_top_revb.patch``
changes ``tx_gearbox`` in a copy under ``build/revb/lphy_top/rtl/``, where
the partition's patch is applied as well, and ``flow/lphy_top/eco_revb.tcl``
builds the same logic from spare gates on ``build/lphy_top/final.odb``.

RTL change
----------

The configuration slot gets a fourth ordered-set kind, ``OS_DEFER`` (the
free code 3 of ``os_kind_t``), when the slot is taken while ``skp_soon`` is
high. ``skp_soon`` compares the SKP timer against 512 less the lead, which is
4 cycles at x16 and x8, 8 at x4, 16 at x2 and 32 at x1. An ``OS_DEFER`` set
is sent as SKP words and restarts the timer. If L0p accepted a WIDTH, its
end (``defer_end``) counts as a scheduled SKP and starts an ``OS_CONFIG`` set
at once, which carries the marker and switches the width as in revision A.
Any other configuration beat leaves a fill SKP, as before.

The patch is written so that the netlist change stays small: ``defer_end``
overrides only the idle branch of the planner, ``idle_boundary`` is not
touched, and the skid edge copies bit 0 of ``os_kind_q`` for a deferred slot.

* Every bench run passes with ``+revision=B`` on the patched RTL (12 of 12,
  ``make sim-lphy_top-revb``), and the random runs ``workload``,
  ``cfg_gaps`` and ``width`` also pass at seeds 2 to 7.
* Revision A's gearbox fails the revision B width run
  (``make sim-lphy_top-revb-selftest``): the marker comes where the model
  expects a SKP word (``lane 4 SKP word 2d2dfe012d2d2d2d, expected aaaa...``).

Cone and patch
--------------

The synthesis of the patched top (``build/revb/lphy_top/synth/``) keeps every
register under revision A's name and polarity, so the changed cone is the
set of registers whose next state differs: ``os_kind_q[1:0]``, ``os_q``,
``ready_q`` with its eight copies, ``os_kind_1_q[0]``, the SKP timer, the
scheduled count, the EIEOS phase and ``eieos_sent``. In the routed netlist
these meet in seven nets, which the script finds from the named registers
and checks cell by cell before it edits anything:

=========================  ========================================  ======
net of revision A          RTL term                                  gates
=========================  ========================================  ======
D of ``os_kind_q[0]``      set for a deferred slot, cleared at the   14
                           end of the deferred set (with the timer
                           compare and ``defer_end``)
D of ``os_kind_q[1]``      set at the end of the deferred set        4
idle term of ready_next    cleared at the end of the deferred set    1
boundary with a SKP due    joined by ``defer_end`` (feeds            1
                           ``os_next`` and ``scheduled_next``)
kind term of ``skp_end``   joined by ``OS_DEFER``                    2
D of ``os_kind_1_q[0]``    bit 0 of ``os_kind_q`` in a slot start    1
=========================  ========================================  ======

``defer_end`` itself takes 3 gates and is shared. The patch uses 26 of the
30 gates allowed (11 NAND2, 6 NOR2, 3 INV, 2 AO21 and 4 OA21, plus the
tie-high cell of ``spare_7``), and no spare flop. Each gate takes the free
spare nearest to the cell it feeds, and the beat-accept terms are served
first:

======  =================================================================
group   gates
======  =================================================================
65      kind0_next, defer_slot, not_defer_slot, kind1_hold, kind1_next,
        skp_kind, not_skp_kind, skid_kind
7       not_kind_3, not_marker_last, defer_end, boundary, lead_met,
        skp_soon
64      not_defer_idle, not_defer_hold, defer_hold, timer_8_7, timer_6_5,
        not_lead
29      ready_idle, width_11
6       timer_3, timer_2
108     timer_8_5, timer_3_2
======  =================================================================

The first placement took every gate from the ring around ``ready_q``, which
lies 40 um north of the planner registers. Paths into ``os_kind_q[0]`` lost
138 ps and the scheduled count missed by 97 ps, because the scheduled term
took the idle term that carries ``rst_core_n`` (its input delay counts from
a reference register, about 420 ps) into the 16-bit increment. The scheduled
and ``os_next`` terms now share one gate on the boundary net, which needs no
reset, and each gate sits beside its load.

Routing
-------

The global route is incremental, and 61 nets lose their wires and are
routed again: the 26 new outputs, the 28 existing nets that a spare now
reads or that lost a load, the tie-high net and the six groups' tie-low
nets. The detailed router left 0 markers. No instance is added, moved,
resized or removed, and the clock tree is as it was.

Equivalence
-----------

``make equiv-lphy_top-revb`` proves ``build/revb/lphy_top/final.v`` equal to
the patched RTL with the eight partitions as black boxes (EQUIVALENT, exit
0, in 10 s). The partition's sources are left out of the file list and the
reference synthesis gives its pins. Revision A's netlist fails the same
proof (``make equiv-lphy_top-revb-selftest``, exit 2 with 3,069 differing
points, ``tx_beat_ready`` first).

Timing
------

Setup at SS on the changed paths, from revision A's extraction before the
edit and from the new one after it (``reports/eco_revb.loop_*.rpt``):

==============================================  ==========  =========
endpoints                                       before ps   after ps
==============================================  ==========  =========
ports to ready, its copies and ``os_kind_q``    199.0       162.8
``ready_q`` and copies                          163.5       162.8
``os_kind_q``                                   171.7       136.4
``os_q``                                        153.2       152.4
``os_kind_1_q[0]``                              208.4       177.1
SKP timer                                       179.1       177.1
scheduled count, EIEOS phase, ``eieos_sent``    182.4       181.6
==============================================  ==========  =========

The beat-accept loop's own hard path (ports to the ready registers) is
179.5 ps against 180.0 ps in revision A. The design's worst setup slack is
-60.6 ps against -60.2 ps, on revision A's reset path to ``tx_beat_ready``,
and the worst hold slack is +7.9 ps in both.

GDS XOR
-------

The GDS is streamed as revision A's, with revision B's partition GDS
(``build/revb/lane_pair/final.gds``, named in ``gds_partition.txt``).
``make xor-lphy_top-revb`` compares it with ``build/lphy_top/final.gds``:
every layer below M1 and M1 itself match, and all 815,100 placed cells are
where they were. The metal that differs includes the partitions' own ECO,
which changes M2 to M5 inside each ``lane_pair``.

=====  ===========  ======
layer  XOR (um²)    shapes
=====  ===========  ======
M1     0            0
V1     0.182        563
M2     6.215        994
V2     0.495        1,527
M3     23.260       1,098
V3     0.378        876
M4     13.414       677
V4     0.277        481
M5     33.527       329
V5     0.134        175
M6     9.566        220
V6     0.255        249
M7     12.610       128
V7-M9  0            0
=====  ===========  ======

The XOR of the whole top takes 22 minutes in KLayout.

Open points
-----------

* With an EIEOS due at the configuration slot, revision B keeps revision A's
  order (marker, then EIEOS and SKP). Carrying the EIEOS in the deferred set
  needs a third set kind and more than the 30 gates. The interface and the
  reference model now give this order, and the cfg_gaps run reaches it
  (Bench cases for revision B's open corners, saturated status and narrow
  corruption).
* An EIEOS request cannot rise and stay up during a deferred set with a
  marker: the accepted WIDTH withdraws it with the power-up one cycle later,
  in both revisions, so no EIEOS is taken as sent at ``defer_end``. The
  cfg_gaps run reaches the case.
* The reference model reads the lead at x16 as the marker's 4 words, as the
  RTL does, and the cfg_gaps run now offers a WIDTH 508 cycles after the
  last SKP.
* The XOR is not run on a layout with a moved cell at this level. The script
  is the partition's, whose own check fails a moved cell.

Sign-off
--------

``signoff/lphy_top_revb.toml`` has revision A's limits, modes, ports and
crossings, the patched design file ``designs/lphy_top_revb.json`` (every
bench run with ``+revision=B``), revision B's partition views and a
``[frozen]`` table against ``build/lphy_top/final.def``. The design and bench
groups ran first on their own (both pass), then logic, timing and layout,
then the whole configuration.

* ``frozen`` passes all 6 items: placement, base layers, clock tree, pins,
  pin order and outline are those of revision A.
* ``equiv``, ``rtl``, ``gatesim`` (24 items) and ``bench`` (16 items) pass on
  the patched RTL.
* ``slack`` passes all 42 items, with the reset input delays that now count
  from the clock source, as in revision A's latest run.
* ``mutants``, ``drc`` and ``lvs`` pass.
* ``ir`` fails: 4.27% on VDD at ``u_pair1`` and 8.17% on VSS at ``u_pair3``,
  against 2.5%. Each partition now counts with its own run's power (22.2 mW),
  which revision A's run left out because the partition's run had failed
  (1.12% and 2.02% there, 30 mW for the top). Both items are in
  ``signoff/pending``, and revision A will show the same once its partition
  run passes.
* ``levels`` is open, because the partition's revision B run is open.
* The rows in ``signoff/pending`` were added after the whole run had
  started, so its verdict is FAIL on ``ir``. A run with them was not made.

=====================================  ===============  ===============
figure                                 revision A       revision B
=====================================  ===============  ===============
setup WNS, sign-off (ps)               +12.1            +11.9
hold WNS, sign-off (ps)                +6.6             +6.6
power (mW)                             30.0             207.6
IR drop VDD / VSS                      1.12% / 2.02%    4.27% / 8.17%
drc, lvs                               pass             pass
frozen                                 not listed       pass (6 of 6)
verdict                                FAIL             FAIL (ir), levels open
=====================================  ===============  ===============

Power and IR drop include the eight partitions in revision B only. The
flow's figures in the timing section still use the reset constraint that
revision A's database was built with, hence -60.6 ps there.

The frozen result's ``cells_added``
-----------------------------------

The top's frozen result lists ``cells_added: 1`` beside ``placement: pass,
0 changes``. No instance is added. Revision A places every spare, and a
tie-high spare (``spare_29_tie_high`` in ``release_1_0``) has no connected
pin there. Once the ECO connects its output, the check counts it as an
added cell. The two DEFs of ``release_1_0`` hold the same components, and
the only difference of that cell is the new net on its ``H`` pin::

    revision A: spare_29_tie_high, no pin on any net
    revision B: ( spare_29_tie_high H ) on one net
