Revision D: receive-side and L0p changes, new layout of both levels and sign-off
================================================================================

Revision D's receive side and L0p control broke rules of Douala-LPHY
interface with legal input in eleven cases, each now a case of the bench
(``runs/bench_revd_rx_l0p.rst``). The changes are ``revd/rx_l0p.patch``,
applied after the first fixes, and both levels were laid out again by
revision A's stages and signed off once.

Causes and changes
------------------

==========================================  ==============================================  ================================================
rule broken                                 cause                                           change
==========================================  ==============================================  ================================================
adds cover the offset (a lone SKP_END)      an add starts only at a SKP word at the head    adds go ahead of a lone SKP_END too
lanes the far end leaves drop out           alignment is cleared only by reset or power;    8 cycles without a valid word drop the lock;
                                            deskew takes the transmit lanes                 deskew takes the powered lanes
the marker goes out whole on left lanes     ``lane_on`` falls with the planner's lane set   power kept 3 cycles longer
a drop through a width change ends          deskew mode stays off when the link falls       deskew mode on whenever the link is down
a narrowing does not drop a wider marker    deskew set follows our transmitter              deskew set is every powered lane
left lanes that never read reach P1         P1 waits for an empty buffer                    P1 also for a buffer that never read
skew up to 8 words joins at once            the window counts ``MAX_SKEW`` only             joins while up start at 12 words, link-down
                                                                                            rounds wait ``MAX_SKEW + EB_BAND + 5``
a WIDTH follows lane readiness              acceptance set by the LANES_READY packet        set by the LANES_READY event
joins in a row at +5,600 ppm                each join's deskew hold stays in the buffers    joins while up stop only the joining lanes
no event waits behind a later one           events leave in code order                      they leave in the order raised
back-to-back sets stay in the band          the band report trails the read pointer         no adjust for 3 cycles after a set or change
==========================================  ==============================================  ================================================

Two causes came to light only in the runs. A lane that had lost its lock
while still reading its buffer took the link down before it read the width
marker, because the status and the link state read the lock; its status now
keeps it aligned while it reads. And a lane whose lock was lost while words
still arrived counted an underflow; a lane without a lock now counts as idle.
The reference model needed revision D's alignment rule before the receive
reset runs passed (``runs/bench_revd_rx_l0p.rst``).

A probe of the short gap between a narrowing marker and a POWER_UP on the
lanes it leaves (``drain_join`` with the POWER_UP 0 to 8 cycles after the
WIDTH, at x8, x4 and x2), run by hand on a copy of the bench, passed in
every case.

Layout
------

The first layout (``revd_layout_04``), on the RTL before the idle rule,
stopped at the partition's global route on one gcell edge of M2 at
(31.9, 34.2) um, 14 wires for a capacity of 13 after the adjustment::

    [INFO GRT-0096] Final congestion report: ... M2 ... 1 / 0 / 1
    Error: 12_global_route.tcl, 24 global route overflow

The RTL changed again before any fix to the layout, and the next layout
(``revd_layout_05``, the final one) routed both levels with no overflow and
no router marker.

=================================  ==============  ==============
figure                             ``lane_pair``   ``lphy_top``
=================================  ==============  ==============
setup / hold at the flow's end     +60.2 / +15.1   +40.6 / +6.2
cell area, um2                     1,769           5,246
cells at synthesis                 9,325           20,680
setup / hold, sign-off, SS / FF    +70.9 / +14.8   +44.3 / +5.9
static IR drop                     0.25%           1.85% / 2.27%
=================================  ==============  ==============

The top's worst setup path is ``tx_beat_cfg`` to the gearbox's scheduled
set count, which revision D does not change, and its worst hold at FF is
between two of the L0p control's new lane power registers (+5.9 ps).

Port hold ECO
-------------

Flat timing of the new layout without the port hold ECO
(``make flat-timing`` on the flow's final top) passed every mode and corner:
hold +6.0 ps at FF in func mode and +6.2 ps in shift mode, setup +35.3 ps at
SS in func mode and +20.2 ps in shift mode. The sign-off of that top passed
too, so the ECO is no longer part of revision D's build: ``make signoff``,
the own checks, the hand-off and CI take the flow's final top. The ECO's
script and targets stay in the tree; they ran on revision D's first layout
at commit ``f270da2``.

Sign-off
--------

Both configurations passed with ``--record`` (``revd_signoff_02``, on the
work tree that became commit ``29657a0``): ``lane_pair_revd`` 28 checks and
``lphy_top_revd`` 29. Mutants caught are 27 of 30 and 15 of 20 (control)
in the partition, 28 of 30 and 19 of 20 at the top. Coverage of the top is
98.8% of lines and 97.9% of branches, of the partition 100% and 98.2%.
The own checks (``make own-checks-revd``) all passed: SLVT 0.4% / 5.7%,
spares 2.10% / 2.64% with no point more than 18.1 / 14.6 um from a group,
3,175 hold cells at the top, and ``scan_en`` at the partitions at least
106.4 ps after their clocks at FF.

Hand-off and read-back
----------------------

``make handoff-revD``, with revision C's hand-off taken as made (``make -o
handoff-revC``), found the top's LEF equal to revision A's (4,241 pins,
4,405 shapes) and collected both levels. ``make handoff-readback
READBACK_REVISIONS=revD`` then passed every part: pins, timing, partition,
SDCs, the gate-level bench and shift mode. The views agree with their
netlists' timing within 3.1 ps in both modes at SS, TT and FF.

CI
--

``bash .ci/run`` in a clean clone of commit ``780f326``, with an empty
``HOME``, passed in 827 s. It ran the 14 cases and their self-test beside
the function checks. With the cases of the surviving mutants and their
self-test added, a clean clone of ``f384b34`` passed in 764 s.
