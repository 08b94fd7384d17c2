Release 2.0: clean sign-off, hand-off and read-back with revision D's second changes
====================================================================================

``make signoff`` ran from a clean clone of commit ``dd8aed9`` with an empty
``build/`` (``release_2_0``). It built every level of revisions A to D from
RTL to GDS, ran the sign-off command on all seven configurations with
``--record``, the GDS XORs of revisions B and C, and the project's own
scripts, in 7,496 s with exit status 0.

=====================  =====================  ==========================================
configuration          result                 against the committed record
=====================  =====================  ==========================================
``lane_pair``          SIGNOFF PASS (28)      figures equal to ``release_1_3_2``
``lane_pair_revb``     SIGNOFF PASS (29)      figures equal to ``release_1_3_2``
``lphy_top``           SIGNOFF PASS (29)      figures equal to ``release_1_3_2``
``lphy_top_revb``      SIGNOFF PASS (30)      figures equal to ``release_1_3_2``
``lphy_top_revc``      SIGNOFF PASS (30)      figures equal to ``release_1_3_2``
``lane_pair_revd``     SIGNOFF PASS (28)      figures equal to ``revd_signoff_04``
``lphy_top_revd``      SIGNOFF PASS (29)      figures equal to ``revd_signoff_04``
=====================  =====================  ==========================================

``--record`` rewrote ``runs/signoff.csv`` without a change, so every
recorded figure of the run equals the committed one. Every XOR passed
(revision B's partition and top against A, revision C's top against B and
against A). Revision D's final DEFs of both levels and its top netlist are
byte for byte those of the work tree's run.
The own scripts all passed on both revisions A and D: scan shift, reset X,
SLVT, receive latency, port-register skew, flat timing, the floorplan,
utilization and hold-cell checks, the top pin check of revision D (equal to
revision A's LEF, 4,241 pins), both sets of receive-side and L0p cases with
their self-tests, the gain bound, the read-start checker with its self-test
and the nine hand-made mutants, each seen to fail.

``make handoff`` (with ``-o`` for the five XOR targets, which ``make
signoff`` had just run) took 77 s and ended with status 0.
``make handoff-readback READBACK_JOBS=8`` then passed every part for the
four revisions in 2,763 s: pins, timing, partition, SDCs, the gate-level
netlists in the twelve bench runs of each revision (48 runs, every one
BENCH PASS) and shift mode.

=============  ==============================  ==============================
revision       views against netlists, func    views against netlists, shift
=============  ==============================  ==============================
A, B and C     within 3.7 ps                   within 3.3 ps
D              within 3.2 ps                   within 3.2 ps
=============  ==============================  ==============================

Revisions A to C read back as in ``release_1_3_2``.

``make handoff-readback-selftest`` took 46 s and ended with status 0: each of
its 10 bad inputs failed, as it must.
