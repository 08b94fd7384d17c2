Revision D: adds at a lone SKP_END only where every lane has one, new layout of both levels and sign-off
=========================================================================================================

On revision D as laid out in ``revd_layout_07``, a data word corrupted into
a SKP_END of another state got SKP words added ahead of it on its lane
alone whenever the report asked for adds. ``revd/lone_end.patch`` makes
such adds need every lane of the receive width, at a beat boundary. Both
levels were laid out again by revision A's stages (``revd_layout_08``) and
signed off (``revd_signoff_06``).

Cause
-----

``lane_rd`` takes a SKP_END at its read head for the start of a set, since
a retimer may thin a set to its SKP_END, and adds the SKP words that
``skp_adjust`` asks for ahead of it. A data word corrupted into a SKP_END is
on one lane only, so that lane alone stalled for the adds while the others
read data words. The class check and the part-assembled-beat rule then took
the link down before the SKP_END reached the state check, which judges only
while the link is up. The lane read its SKP_END with the link down and held
there, the round after it timed out and counted a deskew failure on every
other lane, and the re-centring followed that one lane, whose hold had put
it far above the others, so another lane could underflow. At x1 inside a
beat the same stall took the link down by the part-assembled-beat rule, the
lanes were deskewed at the corrupted SKP_END, whose state was loaded
unchecked, and wrongly descrambled beats reached the port with the link up.

Change
------

- Each lane reports on a new registered output, ``rx_end_ahead`` (2 bits),
  a SKP_END that its read head reaches in three reads of one word with no
  SKP word before it, coded by what comes before it: right after an
  ordered-set word, after three data words, or after one or two.
- The deskew control registers ``skp_adjust_lone`` high where every lane of
  the receive width reports one and, from lane 0's code and the beat word
  that the destriper fills next, it falls at a beat boundary. In deskew mode
  it is high from the cycle after the mode rises, except in the cycle of a
  release.
- The partition registers ``skp_adjust_lone`` on entry with ``skp_adjust``,
  so the lanes use it three cycles after their report. A data lane adds
  ahead of a lone SKP_END only with it; a set that starts with a SKP word,
  and a joining lane, add as before. A stall or a drop in those three
  cycles keeps the set from being adjusted by the settle counter anyway.

A corrupted SKP_END is then read in place, as the other lanes read their
data word, and the state check counts one deskew failure on its lane with
the link up. A set thinned to a lone SKP_END on every lane keeps its adds.

Tries that did not become the design
------------------------------------

==============================================  =================================================
try (commit)                                    result
==============================================  =================================================
write side follows the scrambler state and      the partition's ``clk_rx`` scan chain came to
tags a SKP_END of another state (``954436f``)   1,013 flops at scan stitching, limit 1,000
lone SKP_END check, lane takes deskew mode as   partition at -4.1 ps (SS), from ``deskew_mode``
it comes (``2ea413c``)                          through the add request into the read pointer
lane registers deskew mode (``5f88d7a``)        +52.5 ps, but 1,437.6 um2 of cells with scan
                                                twins at synthesis (0.8 over the 95.04 um core),
                                                so the die became 47.952 x 99.36 um, above the
                                                goal of 4,700 um2
top folds deskew mode into                      1,435.0 um2, the 97.2 um outline of revision A
``skp_adjust_lone`` (``79b5cfa``)               (laid out below)
==============================================  =================================================

Each try was stopped once it had failed, in the partition's flow or while
the top's was running, so no top of a try finished.

Bench
-----

``revd/bench_lone_end.patch`` adds ``x16_late_skp_end``, ``x4_late_skp_end``
and ``x1_late_skp_end`` to the corrupted-word cases: three times a width, a
data word 480 words after the last ordered set, late in the SKP interval,
arrives as a SKP_END with another state. At -5,600 ppm the buffers have
drifted low by then, so the report often asks for adds. On revision D
without the mend each fails (``make sim-revd-lone-end-selftest``)::

    x16: ERROR at cycle 2200: lane 0 deskew failures 1, expected 0
    x4:  ERROR at cycle 2204: lane 0 deskew failures 1, expected 0
    x1:  ERROR at cycle 2177: lane 0 deskew failures 0, expected 1
         ERROR at cycle 2194: received beat matches no beat sent on the lanes

With the mend they pass, alone at 0 ppm, in every case at -5,600 and
+5,600 ppm (``make sim-revd-cases``), and in a probe of 144 runs: each case
at -5,600, -4,000, -2,500, -1,000, +2,500 and +5,600 ppm at seeds 1 to 8,
with the lane and the beat position drawn by the seed. The width runs carry
them, so the sign-off's bench meets them at -5,600, 0 and +5,600 ppm.

The longer x1 section moved the first widening's POWER_UP so that a
periodic EIEOS fell inside its ``POWERUP_TIME``. The model took that EIEOS
for the power-up's and failed the design's EIEOS at the first scheduled set
after the deadline, which the interface (Transmit sequence) requires, at 0
and +5,600 ppm in all of seeds 1 to 5::

    ERROR at cycle 37213: lane 0 SKP word 0000000000000000, expected aaaaaaaaaaaaaaaa

The model now ends the power-up wait only at an EIEOS from the slack window
on, and lets the power-up's EIEOS follow a periodic one that falls inside
it. All 15 width runs (seeds 1 to 5 at -5,600, 0 and +5,600 ppm) then pass.

With ``skp_adjust_lone`` held at 0 by hand, no set thinned to a lone
SKP_END gets adds while the link is up, and all twelve runs of the
sign-off's bench still passed: only ``thinned_skp`` beside it failed.
Revision D's width run at a negative offset therefore ends with 16 SKP
intervals each at x16, x4 and x1 of sets that the retimer thins to a lone
SKP_END, with the link up throughout and no count (17, 22 and 17 lone sets
at seed 2). With the adds held off it fails at x16::

    ERROR at cycle 49802: SKP ordered sets thinned to a lone SKP_END at x16 at -5600 ppm: every set must get the adds that the fill report asks for: the receive link dropped at cycle 48896 ...

Every earlier target passes on the mended RTL: ``sim-revd-cases``,
``sim-revd-selftest``, ``sim-revd-rx-l0p`` with its three self-tests, the
join guard's self-test, the gain bound, the read-start checker and its
self-test, and the six hand-made mutants (114 runs, all as they must).

Layout
------

``revd_layout_08`` ran revision A's stages on the new RTL with no change to
scripts or settings. Both levels routed with no overflow and no router
marker. The partition keeps revision A's outline, 47.952 x 97.2 um, and its
north edge holds five more pins. The reset tree ECO ran on the routed top
as before.

=================================  ==============  ==============
figure                             ``lane_pair``   ``lphy_top``
=================================  ==============  ==============
cells and scan twins at synthesis  1,435.0 um2     not measured
setup / hold at the flow's end     +67.0 / +14.0   +23.8 / +6.3
reset tree ECO, worst setup        none            +26.3
=================================  ==============  ==============

After the ECO the latest reset arrival at a partition pin, timed at the
top at SS, is 264.9 ps (``rst_core_n``) and 347.7 ps (``rst_rx_n``).

A picture run with two threads re-ran both levels' stages, because the
thread count is part of each stage's inputs; the partition's DEF and GDS came
out equal to the four-thread run's. ``make reset-eco-lphy_top-revd`` at four
threads then re-ran both levels again and found the ECO's inputs unchanged,
so the layout repeats exactly, and the stages' records are those of four
threads again.

Sign-off
--------

``lane_pair_revd`` was signed off on commit ``cafa781`` and
``lphy_top_revd``, with the reset tree ECO, on commit ``02dffa0``, both with
``--record``; the RTL of both is that of ``79b5cfa``, and the files that
each report lists as inputs equal the build's after every later run::

    SIGNOFF PASS lane_pair_revd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lphy_top_revd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ===================  ===================
figure                             ``lane_pair_revd``   ``lphy_top_revd``
=================================  ===================  ===================
result                             SIGNOFF PASS (28)    SIGNOFF PASS (29)
setup / hold, worst                +71.6 / +15.0 ps     +26.6 / +5.8 ps
static IR drop, VDD / VSS          0.25% / 0.26%        1.88% / 2.28%
cells at synthesis                 9,402                20,692
cell area                          1,775 um2            5,227 um2
die                                47.952 x 97.2 um     revision A's
lines / branches covered           100% / 99.2%         98.7% / 98.0%
mutants caught, all / control      26 / 15              27 / 19
=================================  ===================  ===================

The partition's draw leaves one mutant in the new logic, 24: lane 1 codes a
SKP_END after three data words as after one or two. The top reads the code
of chip lane 0 alone and of the other lanes only whether it is 0, so no run
at the ports can see it. ``tests/revd/end_ahead_rules.sv``, bound into
``lane_pair``, checks every lane's code against the four words that its read
head then reads (``make sim-revd-end-ahead``; the width run at -5,600 ppm
judges reports on all 16 lanes), and with mutant 24 made by hand it fails at
the first such report::

    ERROR: tests/revd/end_ahead_rules.sv:74: end_ahead_code: lane 0 reported rx_end_ahead 3 ahead of W_DATA W_DATA W_DATA W_SKP_END, expected 2

Like the read-start checker it reaches inside the partition, so it stays
beside the sign-off. The other survivors of both draws are those of
``revd_signoff_05``, with the same numbers.

Own checks, hand-off and read-back
----------------------------------

``make own-checks-revd`` passed every script on the ECO's top. Flat timing
is worst at +22.8 ps setup (func, SS) and +6.4 ps hold (FF), and
``scan_en`` reaches the partitions at least 97.4 ps (``clk_core``) and 85.3
ps (``clk_rx``) after their clocks at FF (``u_pair4``). SLVT is 0.3% / 8.6%,
spares 2.08% / 2.65% with no point more than 18.1 / 14.6 um from a group,
the partition's final utilization is 52.3%, its chains hold 349, 350 and
965 flops, and the top has 3,404 hold cells.

``make -o handoff-revC handoff-revD`` found the top's LEF equal to revision
A's (4,241 pins, 4,405 shapes). The first ``make handoff-readback
READBACK_REVISIONS=revD`` failed the partition's functional views at one
port, in all three corners::

    readback_compare: revD lane_pair SS against its netlist: lane_on[0] setup: 107.8 ps flat, 80.1 ps in the model, -27.7 ps

On the netlist side the ``clk_core`` row of ``lane_on[0]`` took the
maximum-delay path to the lane's ``clk_rx`` synchronizer, 86.8 ps through
two hold buffers that the layout put on the shared input, plus 21.1 ps of
setup. The clock gate's check, the longest ``clk_core`` path at 80.1 ps,
is what the Liberty holds, and no Liberty arc can hold the crossing bound.
The functional read-back had kept every path in its rows; it now splits
them from the crossing paths as the shift read-back does (``8ac0da1``). The
second read-back passed every part: the views agree with their netlists
within 2.9 ps in both modes at SS, TT and FF, the crossing rows are listed
(7 for the partition, 2 for the top, each corner), and the gate-level
netlists pass the twelve bench runs. The partition's TT Liberty compared
with its SS netlist under the changed script fails, setup off by up to 39.8
ps, as it must. Revisions A to C were not built again, and their read-backs
were not run with the changed script.

Not run
-------

No clean ``make signoff`` of all seven configurations was run for this
change, so release 2.0's figures stand for revisions A to C and revision
D's come from the work tree. The x2 width has no late SKP_END case and was
not probed.

CI
--

``bash .ci/run`` in a clean clone of commit ``e03f1be``, with an empty
``build/`` and an empty ``HOME``, passed in 1,010 s. Beside the function
checks and early constraint checks of both levels, it ran every set of
receive-side and L0p cases with their self-tests, the late SKP_END cases'
self-test (each case failing without the mend, as it must), the rule of the
``rx_end_ahead`` codes with its self-test, the read-start checker, the gain
bound and the six hand-made mutants.
