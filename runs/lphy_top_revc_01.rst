lphy_top revision C, metal-only ECO on revision B's routed database
===================================================================

Revision C takes the receive link down when lane 0 reads a word other than
data while a beat is part-assembled (Douala-LPHY interface, Deskew). It ends
the silent loss of a beat at x1 when a data word arrives corrupted into a SKP
word right ahead of a SKP ordered set. Only the top changes, so revision C's
top holds revision B's partition and is timed with its views.
``eco/lphy_top_revc.patch`` goes on top of revision B's two patches in a copy
under ``build/revc/lphy_top/``, and ``flow/lphy_top/eco_revc.tcl`` builds the
same logic from spare gates on ``build/revb/lphy_top/final.odb``. The figures
below are from the ECO stage and a sign-off run of everything but the
function group (``build/signoff/lphy_top_revc_try``) on the work tree's
build of commit ``d2e85e0``, whose revisions A and B are release 1.1's.

RTL change
----------

``rx_destripe`` gives ``beat_open``, high while its beat word count is not
zero. ``deskew_ctrl`` forms ``broken`` = ``link_up`` AND ``beat_open`` AND
(lane 0's class is not DATA), ANDs NOT ``broken`` into ``link_next`` and ORs
``broken`` into the set term of ``mode_q``, so the drop acts as a lone word's
does, re-centring included. At x16 the count is always zero, so the term is
idle there.

Cone and patch
--------------

Revision B's netlist keeps no deskew net by name, so the script starts from
registers and checks each cell it passes:

- ``link_up``'s D comes from an AND2 of the reset and, through an inverter
  pair, ``link_next``. ``link_next`` is the output of an AND4 (``_25951_``).
- Lane 0's DATA term is the input that the enable of lane 0's receive lane
  clock gate shares with the logic of ``run_open_q`` (``net11937``).
- ``beat_open`` comes from the QN outputs of the four ``word_q`` registers.
- ``mode_q``'s D net feeds that register alone.

``link_next`` lies on the receive side's longest path into ``skp_adjust``
and ``recentring_q``, so NOT ``broken`` joins the AND4 at the input with the
most setup slack rather than at its output. All four inputs were within
9 ps of each other (76.5 to 85.4 ps), and input C was taken.

======================  ==================  ======  =========================================
gate                    spare               cell    function
======================  ==================  ======  =========================================
count_low               spare_31_gate_1     NAND2   ``word_q[0] | word_q[1]``
count_high              spare_31_gate_0     NAND2   ``word_q[2] | word_q[3]``
lane0_gap               spare_50_gate_3     NOR2    ``link_up`` AND lane 0 not DATA
broken                  spare_72_gate_7     OA21    the new term
not_broken              spare_50_gate_4     INV
link_term               spare_50_gate_7     OA21    AND4 input C AND NOT ``broken``
mode_next               spare_50_gate_6     AO21    ``mode_q``'s D OR ``broken``
======================  ==================  ======  =========================================

That is 7 of the 30 gates allowed, with no spare flop and no tie cell. The
spares lie 3.1 to 13.1 um from the cells they serve. The first version put
the gate on the AND4's output and moved its two loads. It cost the same
29 ps on the same paths, and the input version leaves ``link_next``'s loads
as they were.

Routing
-------

18 nets are routed again: the 7 new outputs, the 7 existing nets that a
spare now reads or that lost a load, and the tie-low nets of the three
groups. The detailed router left 0 markers.

Equivalence and frozen layout
-----------------------------

- ``make equiv-lphy_top-revc``: the ECO netlist is proved equal to the
  patched RTL with the partitions as black boxes (EQUIVALENT, exit 0).
- ``make equiv-lphy_top-revc-selftest``: revision B's netlist fails the same
  proof (NOT-EQUIVALENT, exit 1).
- The sign-off's ``frozen`` check passes all 6 items against revision B's
  final DEF: cells added, removed, resized and moved are all 0, and 18 nets
  are rerouted. Its ``equiv`` and ``rtl`` checks pass too.
- The GDS XOR against revision B: nothing changes at M1 or below, and all
  794,693 placed cells of the GDS are where they were. M2 to M6 and V1 to V5
  differ by 5.9 um² in 525 shapes.

Timing
------

Setup at SS from the flow's timer on the changed paths, before the edit on
revision B's extraction and after it on the new one
(``reports/eco_revc.loop_*.rpt``):

=====================  ==========  =========
endpoints              before ps   after ps
=====================  ==========  =========
``link_up``            89.9        61.1
``mode_q``             212.3       180.5
``recentring_q``       78.9        50.0
``skp_adjust``         76.5        47.6
``word_q`` to link     (none)      567.4
=====================  ==========  =========

Hold at FF on the same endpoints is unchanged (17.3 to 37.1 ps), and the new
``word_q`` paths hold by 85.9 ps. In the sign-off's timing (30 ps setup and
8 ps hold uncertainty, 5% OCV, extracted parasitics) the new logic's worst
path runs from ``u_pair0/rx_reading[0]`` through the AND4 and the
``link_term`` OA21 into ``u_deskew_ctrl.skp_adjust[1]``, with +59.1 ps at SS
in the func mode. The top's worst setup slack stays +54.2 ps on revision
B's transmit planner, and the worst hold slack +5.3 ps at FF.

Sign-off without the function group
-----------------------------------

``signoff run signoff/lphy_top_revc.toml --only logic,layout,decks,timing``
passed every check it ran (22 passed, antenna not applicable): size,
structure, crossings, equiv, rtl, frozen, placement, macros, grid, routing,
power (207.48 mW), IR drop (2.27%), DRC, LVS, corners, parasitics, slack
(42 items), clocks, electrical, sdc, constrained and exceptions. The run took
37 minutes with 8 jobs, and the machine's memory in use peaked at 22.7 GB.
The function group ran on its own afterwards (see Bench cases for revision
C). The whole configuration runs in ``make signoff``.

Not done
--------

- The review of revision C found two older faults that this ECO leaves open
  (Douala-LPHY design review, rows 24 and 25).
- The gate count was not reduced further. A NAND2 and an inverter in place
  of the ``link_term`` OA21 would save about 10 ps on the path above, at one
  more gate.
