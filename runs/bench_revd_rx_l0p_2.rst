Bench cases for revision D's second receive-side and L0p changes
================================================================

``revd/bench_rx_l0p_2.patch`` goes on after ``revd/rx_l0p_2.patch`` and adds
eight cases to the two sets of ``revd/bench_rx_l0p.patch``, each driven from
the ports and written from the rule that its input breaks. The self-test
builds revision D's tree without ``revd/rx_l0p_2.patch``, where every case
must fail. The runs below were made on the work tree of commit ``7079f03``.

Cases
-----

==============================  ==================================================  ==================================================
case                            input                                               first ERROR without ``revd/rx_l0p_2.patch``
==============================  ==================================================  ==================================================
``far_fill_run``                far end at x8, -5,090 ppm, skew up to 4 words,      link dropped, LINK_UP at 7,840 with deskew and
                                3,053 empty slots in a row                          elastic-buffer counts on lanes 1 and 6
``far_fill_run +ppm=4955``      as above at +4,955 ppm                              LINK_UP at 6,181 with counts on lanes 0 to 7
``loopback_fill_run``           x8, -3,500 ppm, 5,000 slots with                    LINK_UP at 9,664 with counts on lanes 1 and 6
                                ``tx_beat_valid`` low
``join_in_fill_run``            200 joins x8 to x16 at -5,300 and 200 at            the first join at -5,300 ppm: LINK_UP at 6,966
                                +5,300 ppm, each power-up SKP ordered set           with counts on lanes 1, 6, 8, 14 and 15
                                followed by fill sets back to back
``byte_slip``                   far end at x16, +1,406 ppm, EIEOS every 2 sets,     the link came back with 69 to 70 cycles from the
                                lane 7's byte offset moves by 3 bytes               link model to the port, against 49 to 51 before
``lane_idle``                   far end at x16, +903 ppm, lane 11 quiet for 101     elastic-buffer errors on the 15 other lanes
                                cycles
``power_up_behind_marker``      WIDTH x1, x2 and x8, each with POWER_UP x16 in      LINK_UP at 1,347 with deskew failures on lanes 1
                                the next flit slot, -2,656 ppm                      to 15
``p0_through_reset``            power-on and mid-traffic core resets                ``pipe_tx_powerdown`` other than P0 on every lane
                                                                                    before the start-up EIEOS
==============================  ==================================================  ==================================================

``make sim-revd-rx-l0p`` passed every case, old and new, alone and in the
whole-set runs at seeds 1 to 3, and ``make sim-revd-rx-l0p-2-selftest``
gave the ERROR lines of the table. The earlier self-test and the twelve
sign-off runs (``make sim-revd``) and the corrupted-word cases (``make
sim-revd-cases``) still pass.

The input of ``byte_slip`` at +4,388 ppm, which the fault was also seen
at, passes on the RTL without the changes: there the slipped set has its
SKP words dropped and its round never waits for lane 7. ``lane_idle`` at
+4,388 ppm fails without the changes and passes with them.

Guards of a join
----------------

The settle counter's reload after every SKP_END also kept the three words
after a joining lane's SKP_END free of adds and drops. No run of
``skp_burst`` broke with that term alone taken out (seeds 1 to 24 at
-5,600, +2,000, +5,300 and +5,600 ppm), because its joins are followed by
data. ``join_in_fill_run`` follows every join with fill sets, and with either
guard taken out by hand it fails (``make sim-revd-mutants-selftest``):

==============================================  ==============================================
mutant                                          result of ``join_in_fill_run``
==============================================  ==============================================
no ``!parking`` in ``lane_rd``'s set head       fails at the first join at -5,300 ppm: the
                                                joining lane added 3 words inside its three
                                                words and lanes 8 to 15 counted
``join_wait`` held at 0 in ``deskew_ctrl``      fails: the data lanes dropped 3 words inside
                                                their three words and lanes 0 to 7 counted
==============================================  ==============================================

The second mutant shows only where the data lanes' report leaves the band
in the four cycles of their set's head, about one join in a hundred, so
another seed or offset could miss it. The committed run catches it.

Alignment gain before P1
------------------------

``gain_before_p1`` narrows to x4 and then, round after round, powers lanes 4
to 15 up and ends the power-up with a WIDTH x2 0, 8 or 16 cycles after the
power-up EIEOS, with new skew and byte offsets each round. It prints, for
each lane, the distance from the ``clk_rx`` edge that puts the end of its
first EIEOS_1 on ``pipe_rx_data`` to the ``clk_core`` edge from which P1
shows, and whether the gain was counted. A sweep of 239 runs at -5,600, 0
and +5,600 ppm and many ``clk_rx`` phases, run by hand on revision D before
and after ``revd/rx_l0p_2.patch``, gave the same table:

==================  ========  ========  ========  ============
distance, cycles    2         3         4         5 to 22
==================  ========  ========  ========  ============
gains missed        2,724 of  1,181 of  6 of      none
                    2,731     2,682     2,610
==================  ========  ========  ========  ============

The lock rises 3 ``clk_rx`` edges after that word (4 on a word-aligned
lane, which matches only once EIEOS_1 is in the history), and the lane's P1
clears it within one ``clk_rx`` cycle, so a lock shorter than a
``clk_core`` cycle can fall between two edges of the status synchronizer.
Misses reach 4.98 cycles at +5,600 ppm on word-aligned lanes and 3.98 on
the others. ``make sim-revd-gain-bound`` runs the worst setting (+5,600
ppm, word-aligned lanes, 24 rounds): it passes with a bound of 5 and fails
with 4 (a gain missed at 4.97 cycles).

Models
------

The link model gained a far-end count of empty slots, a quiet span on one
lane, a byte slip at a lane's next SKP ordered set and a far-end EIEOS
interval, all off unless a case sets them. The reference model was not
changed. It leaves the gain counts of leaving and returning lanes
unchecked, so the gain that a lane left by a marker now counts at the
power-up EIEOS is judged by no case.
