Clean sign-off of all seven configurations with revision D's new layout
=====================================================================

``make signoff`` ran from a clean clone of commit ``48e5c8a`` with an empty
``build/`` (``release_2_0_try2``). It built every level of revisions A to D
from RTL to GDS, ran the sign-off command on all seven configurations with
``--record``, the GDS XORs of revisions B and C, and the project's own
scripts. It took 8,079 s and ended with exit status 0.

=====================  =====================  ==========================================
configuration          result                 against the committed record
=====================  =====================  ==========================================
``lane_pair``          SIGNOFF PASS (28)      figures equal to ``release_1_3_2``
``lane_pair_revb``     SIGNOFF PASS (29)      figures equal to ``release_1_3_2``
``lphy_top``           SIGNOFF PASS (29)      figures equal to ``release_1_3_2``
``lphy_top_revb``      SIGNOFF PASS (30)      figures equal to ``release_1_3_2``
``lphy_top_revc``      SIGNOFF PASS (30)      figures equal to ``release_1_3_2``
``lane_pair_revd``     SIGNOFF PASS (28)      figures equal to ``revd_signoff_02``
``lphy_top_revd``      SIGNOFF PASS (29)      figures equal to ``revd_signoff_02``
=====================  =====================  ==========================================

``--record`` rewrote ``runs/signoff.csv`` without a change, so every
recorded figure of the run equals the committed one. Every XOR passed. The
own scripts all passed, with the three self-tests of revision D's cases and
mutants (17 cases, each seen to fail). Revision D's final DEFs of both
levels and its top netlist are byte for byte those of the work tree's run;
its top GDS differs only in the header's date.

``make handoff`` started on the same build at 07:09 and was still
re-running the GDS XORs of revisions B and C when this record was written;
``make handoff-readback`` and its self-test had not started. The hand-off
and read-back of this build are therefore not recorded, and no release 2.0
is recorded. Revision D's own hand-off and read-back passed on the work
tree's identical layout (``runs/revd_build_02.rst``).
