Bench cases for revision B's open corners, saturated status and narrow corruption
==================================================================================

The run record of lphy_top revision B listed three cases that no bench run
reached, and two receive-side cases were tested only in part: status answers
against a receive stream that our own transmit side keeps free, and a data
word corrupted into an ordered-set word at x16 only. We added each as a
section of an existing run, so the bench still has twelve runs:

==================  ===================================  ==============================================
run                 section                              stimulus and check
==================  ===================================  ==============================================
cfg_gaps            width slots near a scheduled SKP     WIDTH packets whose slot starts at a set
                                                         distance from the end of the last SKP ordered
                                                         set, with and without an EIEOS due, and with
                                                         a power-up's EIEOS request rising around the
                                                         slot. The model checks every lane word, and
                                                         the bench counts deferred markers, EIEOS sets
                                                         and LANES_READY packets.
status_saturated    answers under the far end's          The link model replaces our transmit lanes
                    full-rate flits                      with full-rate x16 flits of its own from a SKP
                                                         ordered set on. Every flit slot on our side
                                                         carries a configuration beat (CLEAR or WRITE),
                                                         and 10 answer-expecting packets go one at a
                                                         time. Each answer must come within
                                                         3 x 520 + 100 = 1,660 cycles, and the longest
                                                         must take at least 256, or the receive side
                                                         was not saturated.
skp_corrupt         data words corrupted at each         After the x16 cases, the run narrows to x8,
                    narrower width                       x4, x2 and x1 and corrupts one DATA word of a
                                                         random lane of each width into a SKP word.
==================  ===================================  ==============================================

Revision B corners
------------------

The WIDTH slots are placed through the late configuration offer, which now
takes its target from a variable. The offer is made one beat ahead of its
slot, so the target is the slot's distance less 5 cycles and one beat. A
probe in a copy of the bench confirmed the distances in both revisions
(``timer`` is the SKP timer at the slot, ``req`` the power-up's EIEOS
request)::

    probe 2398: ready 1 cfg 1 op 2101 req 0 timer 508 w 0 eieos_due 0     WIDTH x8 at x16
    probe 4108: ready 1 cfg 1 op b901 req 0 timer 508 w 0 eieos_due 1     same, EIEOS due
    probe 4736: ready 1 cfg 1 op 7001 req 0 timer 508 w 1 eieos_due 0     refused WIDTH x16
    probe 4738: ready 0 cfg 0 op 4ad4 req 1 timer 510 kind 3              request up 2 cycles later
    probe 6044: ready 1 cfg 1 op 4a01 req 0 timer 508 w 1 eieos_due 0     WIDTH x4 in a power-up
    probe 6045: ready 0 cfg 0 op 01 acc_w 1 req 1 timer 509 kind 3        request up, WIDTH accepted
    probe 6047: ready 0 cfg 0 op 01 acc_w 0 req 0 timer 511 kind 3        request withdrawn, no eieos_sent
    probe 6652: ready 1 cfg 1 op 4b01 req 1 timer 504 w 2 eieos_due 1     WIDTH x2, request up at the slot

================================================  ===============================  ===============================
case                                              revision A                       revision B
================================================  ===============================  ===============================
WIDTH x8 at x16, slot 508 cycles after the SKP    marker, then SKP                 SKP, then marker (deferred)
WIDTH x16 at x8, slot 504 cycles after the SKP    marker                           marker, not deferred
WIDTH x8 at x16, slot at 508, periodic EIEOS due  marker, then EIEOS and SKP       the same (revision A's order)
refused WIDTH x16 at 508, power-up request        fill SKP, EIEOS with the next    deferred set without a marker,
rising 2 cycles after the slot                    scheduled SKP, LANES_READY       which is the same fill SKP
WIDTH x4 at 508 in a power-up, request rising     marker, SKP without EIEOS, no    SKP (deferred), marker, no
in the cycle after the slot                       LANES_READY                      EIEOS, no LANES_READY
WIDTH x2 at 504 in a power-up, request up at      marker, no EIEOS, no             marker (not deferred), no
the slot                                          LANES_READY                      EIEOS, no LANES_READY
================================================  ===============================  ===============================

What the three open points came to:

- The lead at x16. The reference model has used the longer of the flit and
  the marker's four words since the look-ahead was settled, so it already
  agreed with the RTL at 508 cycles. The bench now reaches the slot, and a
  copy of the model with the 2-cycle flit fails there on revision B.
- An EIEOS due at the slot. Revision B keeps revision A's order, as the
  interface said. The model used to send the EIEOS and SKP first, and now
  follows the interface. Near the power-up deadline, where the model takes
  either answer for the EIEOS, the lanes show whether the marker was
  deferred.
- An EIEOS request that rises during a deferred set is not lost, and it
  cannot be taken as sent. A deferred set with a marker needs an accepted
  WIDTH, and an accepted WIDTH clears the request one cycle after it rises,
  in both revisions, so ``eieos_due`` is low at the end of the deferred set.
  A periodic EIEOS cannot fall due there either, because the WRITE that
  changes ``EIEOS_INTERVAL`` is a fill SKP that restarts the schedule. With
  any other configuration packet the deferred set is a plain fill SKP, and
  the request goes with the next scheduled SKP ordered set.

The interface had not said that an accepted WIDTH ends a power-up, and the
model expected LANES_READY and the power-up EIEOS after it. Douala-LPHY
interface, L0p width control, now gives the RTL's behaviour in both
revisions. The returning lanes above the new width go to P1 as soon as the
transmit side leaves them, which is while their marker words are still on
the way to the pins, and the model takes that too.

No ordered set is lost or misordered against the interface, so the patch
and the ECO script are unchanged, and no routed database was needed.
Carrying the EIEOS in a deferred set would take a spare flop to mark an
EIEOS that a configuration slot started, about ten gates for its set and
clear terms, the kind of the slot's first word and the turn from EIEOS to
the deferred SKP, against the 5 gates that are left.

Before and after, on the new cfg_gaps section:

=========================  ========  =========================================================
model                      revision  first error
=========================  ========  =========================================================
before                     A         ``lane 8 is not on 64 cycles after POWER_UP`` (WIDTH in a
                                     power-up)
before                     B         ``lane 0 EIEOS_0 word 2d2dfe012d2d2d2d, expected 0000...``
                                     (EIEOS due at the slot)
after                      A, B      pass
=========================  ========  =========================================================

Saturated status answers
------------------------

The far end sends a SKP ordered set once 512 cycles have passed at a flit
boundary and a data beat in every other cycle, with its own scrambler. The
link model switches over at the first SKP word of one of our ordered sets,
so the link stays up through the change and our own beats in flight are
still received. From then on the model queues the far end's beats and drops
ours, and still checks our transmit lanes word by word::

    cycle 26442: longest answer against the far end's flits 509 cycles      revision A
    cycle 26477: longest answer against the far end's flits 510 cycles      revision B
    beats: 21950 taken, 21164 on the lanes, 22669 received, 3700 lost in 4 gaps

Every answer waits for the far end's next SKP ordered set, so the longest
comes close to one SKP interval. The loopback section of the same run gave
72 cycles at most.

Narrow-width corruption
-----------------------

On the RTL as it stood, the new section failed on both revisions at the first
narrower width::

    corrupting a DATA word of lane 0
    cycle 14762: status event 5, tx x8, rx x8, powered 00ff, reading 00ff, link 1, ...
    ERROR at cycle 15557: beat 14425 sent at cycle 14956 never received
    ERROR at cycle 15772: lane 0 elastic-buffer errors 2, expected 1

A copy of the bench that corrupts at one width only gave, on revision A:

=====  =========  ============  =========  =========  ============================================
width  0 ppm      +3,000 ppm    -3,000     -5,600     +5,600 ppm
=====  =========  ============  =========  =========  ============================================
x8     pass       pass          pass       pass       LINK_UP, then about 800 cycles later a lost
                                                      beat and one more buffer error on each lane
x4     pass       pass          pass       pass       the same
x2     pass       pass          pass       pass       the same
x1     fail       fail          fail       fail       fail: ``received beat matches no beat sent on
                                                      the lanes``, six times at -5,600 ppm, then a
                                                      loss with no LINK_UP
=====  =========  ============  =========  =========  ============================================

At x1 there is no second lane to disagree on the class, so the corrupted
word started a new beat in the middle of one, and misassembled beats reached
the port while the link stayed up. At x8 to x2 with the positive add/drop
decision of +5,600 ppm, probes in a copy of the RTL showed fill drift, not a
slip. The drift there is about 2.9 words per SKP interval against at most 3
drops, so the buffers sat at 41 to 54 words. The deskew round after the
drop added about four words to every lane, and lane 6 overflowed some 300
cycles after LINK_UP. That lost beat 14425, and the other lanes overflowed
while they held for lane 6.

The RTL now takes the link down on a run of SKP words on lane 0 that follows
a data word or a SKP_END and ends in a data word, at every width, and after
every link drop the lanes skip data words in lockstep until the lowest fill
report is back in the band (Douala-LPHY interface, Deskew and Re-centring;
Douala-LPHY design review, row 21). With that change the same copy passes
all 20 cases on revision A and all 20 on revision B, and skp_corrupt passes
in both revisions with every width in one run.

One case stays open. At x1, a data word corrupted into a SKP word right
ahead of a SKP ordered set reads as one more SKP word of that set, and one
beat is lost with no LINK_UP. Nothing at the lanes tells the two apart, so
the flit layer's own check must find it.

Checks seen to fail
-------------------

Each was seen to fail on a scratch copy outside the work tree, which is not
kept:

====  ===========================================  ================  =====================================================
copy  change                                       run               first error
====  ===========================================  ================  =====================================================
1     model reads the x16 lead as the 2-cycle      cfg_gaps, B       ``lane 0 WMARK word aaaaaaaaaaaaaaaa, expected
      flit                                                           2d2dfe012d2d2d2d`` (WIDTH at 508)
2     revision B gearbox defers with an EIEOS due  cfg_gaps, B       ``lane 0 WMARK word aaaaaaaaaaaaaaaa, expected
                                                                     2d2dfe012d2d2d2d`` (EIEOS due at 508)
3     revision B gearbox takes the end of any      cfg_gaps, B       ``lane 0 EIEOS_0 word aaaaaaaaaaaaaaaa, expected
      deferred set as an EIEOS sent                                  0000000000000000`` (request lost in the refused
                                                                     WIDTH's deferred set)
4     far end with a SKP ordered set every 2,048   status_saturated  ``no REFUSED from the far end's traffic status
      cycles                                                         packet within 1660 cycles``
5     far end with a SKP ordered set every 64      status_saturated  ``answers took at most 61 cycles, so the receive
      cycles                                                         side was not saturated``
====  ===========================================  ================  =====================================================

Copy 2 leaves ``!eieos_due`` out of ``skp_soon``. Copy 3 sets ``eieos_sent``
also at the last word of an ``OS_DEFER`` set, marker or not.

The narrow-width corruption check fails on the design itself.

Results
-------

On the RTL with the change above, ``make sim`` and ``make sim-lphy_top-revb``
pass all twelve runs. Cycles of revision A:

================  ============  ============
run               before        after
================  ============  ============
cfg_gaps          5,576         11,824
status_saturated  about 21,000  27,042
skp_corrupt       14,791        22,582
================  ============  ============

Before the RTL change the narrow-width section failed the bench in the
sign-off too, and coverage could not run, because it needs every run to
pass::

    FAIL  bench        15 of 16 items passed, 128 s
            fail run/test=skp_corrupt,ppm=5600: BENCH FAIL
    ERROR coverage     1 of 2 items passed, 128 s
            error run: run test=skp_corrupt,ppm=5600 of lphy_tb does not pass

Not checked
-----------

- A status answer with three events ahead of it. The far-end section keeps
  one answer outstanding, so the events ahead of it are at most LINK_UP and
  LANES_READY, and neither was pending.
- The revision B corners at x4 and x2 with a periodic EIEOS due, and a
  deferred slot at x1.
