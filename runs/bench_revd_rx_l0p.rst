Bench cases for revision D: receive side and L0p control
========================================================

``revd/bench_rx_l0p.patch`` goes on after revision D's bench patch and adds
two sets of cases, ``+test=faults_rx`` and ``+test=faults_l0p``, each driven
from the ports through the link model and written from Douala-LPHY interface,
the integration notes and the model note. Each case judges the rule that its
input breaks, with every wait bounded from the specification. The RTL under
test is revision D's with ``revd/rx_l0p.patch``. The self-test builds the same
tree without that patch, where every case must fail.

Cases
-----

==========================  =====================================================  ==========================================================
case                        input                                                  first ERROR without ``revd/rx_l0p.patch``
==========================  =====================================================  ==========================================================
``thinned_skp``             far end x16 at +2,800 ppm, ``clk_rx`` at -2,800 ppm,    link dropped at 13,122, LINK_UP at 15,103 with deskew and
                            retimer thins sets to a lone SKP_END                   elastic-buffer counts on 8 lanes
``far_idle``                far end narrows x16 to x4 and idles lanes 4 to 15,      deskew failures on lanes 4 to 15 with the link up
                            our transmitter stays at x16
``drain_join``              WIDTH x2, POWER_UP x16 36 cycles later                 LANES_READY shows deskew failures on lanes 2 to 15 and
                                                                                   elastic-buffer errors on lanes 3 and 11
``width_drop``              x1, a data word at beat position 0 arrives as a         no LINK_UP within 616 cycles of the word
                            SKP_END of x2 with the lane's own state
``skew_join``               -5,600 ppm, lanes 4 to 15 8 words behind, six joins     LANES_READY 606 cycles after the EIEOS with deskew failures
                                                                                   on lanes 4 to 7
``skew_start``              -5,600 ppm, lanes 0 to 3 8 words behind, 32 receive     3 of 32 start-ups missed the first SKP ordered set
                            resets
``skp_burst``               +5,300 ppm, runs of five back-to-back fill SKP sets     the time to the port fell by 9 to 11 cycles, limit 6
``marker_on_left_lanes``    far end narrows to x1 first, our WIDTH x1 later         lane 1 stops sending inside the width marker
``narrow_before_widen_read`` x4, POWER_UP, WIDTH x16, WIDTH x1 34 cycles later      the receive link dropped
``left_before_reading``     core reset, WIDTH x2 in the first slots after it       lanes 2 to 15 still in P0 101 cycles after the marker
``left_during_power_up``    x2, POWER_UP x16, WIDTH x1 right after the EIEOS       lanes 2 to 15 still in P0 101 cycles after the marker
``ready_rearmed``           LANES_READY pending when a WIDTH x1 ends the power-up,  WIDTH x8 went out as a marker with lanes 1 to 7 not ready
                            then WIDTH x8
``joins_in_a_row``          +5,572 ppm, x2 to x16 and back twice                   lane 6 elastic-buffer errors 1, expected 0
``ready_behind_status``     +5,600 ppm, POWER_UP x16 while STATUS requests go on   WIDTH x16 after the lanes were ready went out without a
                                                                                   marker
==========================  =====================================================  ==========================================================

``make sim-revd-rx-l0p`` runs the 14 cases alone (``left_*`` with
``+skew=2``, ``joins_in_a_row`` with ``+ppm=5572``, ``ready_behind_status``
with ``+ppm=5600``), the two cases of the surviving mutants below, and each
set in turn at seeds 1 to 3. The 14 cases passed at commit ``5dc27d1``, and so did the seeds 4 to 10 of both sets and the
variants of ``marker_on_left_lanes`` (x2, x4, x8, gaps of 60 and 260
cycles) and of ``narrow_before_widen_read`` (spacings of 0, 20 and 30
cycles; x4-x8-x4, x2-x4-x2, x8-x16-x8, x1-x16-x1), run by hand.
``make sim-revd-rx-l0p-selftest`` gave the ERROR lines of the table above.

The twelve sign-off runs are unchanged in content and pass (``make
sim-revd``). The sign-off allows at most twelve bench runs, so the two sets
run beside it and its coverage and mutant draws do not use them.

Models
------

The link model's far end gained a width with its markers, idle lanes above
its width, power-ups that follow ours, an offset of its own on ``clk_rx``,
and a retimer mode that thins sets to their SKP_END or passes them as sent.
The reference model follows four rules of revision D: a WIDTH is accepted
from the LANES_READY event on; no pending status event waits behind one
raised 40 or more cycles after it; a POWER_UP may meet a lane that still
drains after a narrowing; and a lane that sees no word for 8 cycles drops its
lock, so each 56-cycle stop of the receive reset runs' underflow phases
costs every lane one alignment gain at the next EIEOS. The last rule failed
the four receive reset runs on the mended RTL before it was added::

    ERROR at cycle 17726: lane 0 alignment gains 20, expected 19

Bounds
------

Three cases (``drain_join``, ``skew_join``, ``skp_burst``) first bounded
LANES_READY by the join plus one beat, which counted on the status slot that
the data lanes' deskew hold used to leave. Revision D joins without stopping
the data lanes, and a status packet waits for a cycle without a received
data word (interface, Status packets), so against a saturated stream it
leaves at the next received ordered set::

    ERROR at cycle 1596: ... LANES_READY 584 cycles after the power-up EIEOS (limit 116) shows no count

The bound is now the join, one SKP interval, one ordered set and one beat. A
join that needs a second SKP ordered set still shows, as a count or as a
LANES_READY a further interval later.

Surviving mutants
-----------------

The sign-off's draw on revision D's top left mutant 19 alive, which takes
lane 8 as ready for LANES_READY. The late-lane power-up of the receive reset
runs now sends a WIDTH to x16 between the other lanes' join and lane 8's
EIEOS, which must be refused. A copy of the RTL with that mutant, made by
hand, fails the run::

    ERROR at cycle 14913: LANES_READY with lane 8 not aligned and reading

The sign-off run ``revd_signoff_02`` caught mutant 19 and left top mutants
18 (lane 10 left out of the trigger of a join while the link is up) and 22
(lane 4 may power down inside the receive width). Two cases beside the
sign-off now catch them: ``lone_join`` makes each lane of x16 the last to
align in a power-up from x8, so that it joins alone, and ``narrow_tx_reset``
narrows our transmitter to x1 under a far end at x16 and pulses
``rst_rx_n``, after which the link must be back at the far end's next EIEOS
with every lane powered. The reference model gained the rule that a lane
the far end's width still holds keeps its power. ``make
sim-revd-mutants-selftest`` makes all three mutants by hand in copies of the
RTL (``tests/revd/mutants.txt``) and each run fails::

    lone_join_lane10: fails with must join alone at the next EIEOS, as it must
    receive_lane4_unpowered: fails with lanes of the receive width keep their power, as it must
    lane8_taken_ready: fails with LANES_READY with lane 8 not aligned, as it must

The sign-off's draws do not run the cases beside it, so they still list 18
and 22. The other survivors are listed in the README's open items.

With the bench of commit ``6216f06`` the sign-off's bench, coverage, mutant
and gate-level checks of both levels were run again on the same RTL and
layout (``--only``, in their own output folders). All passed, with the
same figures and survivors as ``revd_signoff_02``.
