Douala-LPHY design review
=========================

Each row is a fault found when the plan was reviewed, with the case that makes
it fail, the fix now in Douala-LPHY plan and Douala-LPHY interface, and the
bench run or check that covers it. Bench runs are named as in the Verification
section of Douala-LPHY plan.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At x16 the port sequence A0 A1 C B0 B1 leaves the beat register empty
       for the configuration beat C. The lanes send a word that belongs to no
       flit, and each later flit is misframed until the next SKP. A drop of
       ``tx_beat_valid`` at a flit boundary does the same. Holding a spare
       beat to fill the hole breaks the 6-cycle latency bound.
     - high
     - Configuration beats are legal only at flit boundaries. A flit slot
       without data becomes a SKP ordered set and restarts the SKP count. The
       ready register takes valid and cfg from the port and reserves the
       beat-register slot two cycles ahead, so a taken beat never waits and a
       single skid register is enough.
     - ``cfg_gaps`` (framing, latency of each beat at most 6), ``workload``
       (``tx_latency_cycles``), model checking of the beat-accept pipeline
   * - 2
     - Widening from x8 to x16 puts data on lanes 8 to 15 about 10 ns after
       the packet, while they are still powering up, unaligned and not
       deskewed. They would be deskewed only at a SKP up to 516 cycles later.
     - high
     - Widening takes two packets. POWER_UP powers the lanes, and after
       ``POWERUP_TIME`` an EIEOS and a SKP ordered set go out on them.
       LANES_READY reports them aligned and deskewed, and only then is a WIDTH
       packet for that width accepted. An early WIDTH is refused.
     - ``width``, model checking of the L0p exchange
   * - 3
     - The receive side has no width of its own. In loopback, after a switch
       from x16 to x8, about 40 beats still in the elastic buffers are
       unfolded as x8, and lanes 8 to 15 are gated with about 32 unread words
       each.
     - high
     - The receive width switches when the width marker is read. A lane is
       powered down and gated only after both directions have left it and its
       elastic buffer is empty.
     - ``width``
   * - 4
     - Deskew waits without limit. One lane that misses its SKP_END through a
       bit error holds the other 15, and their buffers overflow about 31
       cycles later.
     - high
     - The hold ends ``MAX_SKEW`` (8) cycles after the first SKP_END. A lane
       that has not arrived is counted as a deskew failure, and deskew mode
       stays on for the next SKP ordered set.
     - ``skp_corrupt``
   * - 5
     - A registered report and release stop every lane for 2 or more cycles
       at each SKP. With 3 droppable words per SKP only 1 word per 516 cycles
       (1,940 ppm) is left against up to 5,600 ppm, so the buffers overflow
       within one spread-spectrum period. Add/drop decided per lane would
       also shift the lanes against each other.
     - high
     - Once deskewed, the lanes read in lockstep with no hold. One add/drop
       decision per SKP ordered set, taken from the lowest fill report, applies
       to all active lanes. Up to 3 words per 516 cycles covers 5,814 ppm.
     - ``reset_rx_slow`` at +5,600 ppm, ``reset_marker`` at -5,600 ppm,
       ``width`` at both, ``workload``
   * - 6
     - A reset of one domain alone corrupts the elastic-buffer pointers. A Gray
       pointer reset from 37 to 0 changes 5 bits at once, the other side
       computes an arbitrary fill, and after release the two pointers
       disagree.
     - high
     - Each side of the buffer resets on its own reset or on a synchronized
       copy of the other. ``rx_beat_valid`` stays low until both domains are
       out of reset and the lanes are aligned and deskewed. An EIEOS goes out
       before every ``EIEOS_INTERVAL``-th SKP ordered set, so the lanes can
       realign after a receive reset while the far transmitter runs on.
     - ``reset_core``, ``reset_rx``
   * - 7
     - ``tx_beat_ready`` is still high at the first edge after ``rst_core_n``
       falls, because the ready flop resets synchronously. A beat is then
       taken while the logic behind the port is in reset.
     - high
     - Ready is gated by the reset synchronizer's asynchronously asserted
       output. This takes about 135 ps of the 520 ps left inside the top by
       the port budget.
     - ``reset_core``, with the bench assertion that no transfer completes
       during reset
   * - 8
     - A 48 x 120 um partition is above 52% utilization once taps, the clock
       tree and repair are in. Growth of 8 to 24% on this kit gives 52.8 to
       59.2%.
     - medium
     - Core = (1.15 x synthesized cell area + spares + taps + SRAMs) / 0.52.
       First cut 48 x 130 um, die about 520 x 170 um.
     - utilization check on the final partition layout
   * - 9
     - At about 1.5 W/mm², point feeds at 50 um bumps on ASAP7's thin M9 give
       about 2.5 to 2.7% drop in the top against a 2% share, while a
       partition reads about 0.2% against 1%.
     - medium
     - The budget is split 0.5% partition and 2.5% top. Bumps are modelled as
       sources spread over their pads, and Douala-LPHY integration notes state
       the assumed bump map.
     - sign-off ``ir`` at both levels
   * - 10
     - A single 28 um spare grid cannot serve the top's channels on both
       sides of the notch. A point halfway up an east channel is about 60 um
       from the nearest group.
     - medium
     - Top groups are placed by region: a column down every channel and a row
       along the south strip, at most 36 um apart, and a 24 um grid in the
       north strip, above the notch and inside the partitions.
     - spare-coverage check at both levels

Model checking
--------------

Faults found by the models of Model checking of the L0p exchange and the
beat-accept pipeline are added here in the same form, each with the bench run
that repeats its counterexample.

.. Rows from model checking are added below this comment.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 11
     - A returning lane was taken as ready for a WIDTH when its receiver
       showed it aligned and deskewed. That status could be left over from
       before the lane went quiet, while its marker and electrical idle were
       still in flight, and the next marker reached lanes that were not
       deskewed (exchange model, cases 1 and 3 of the model note).
     - high
     - A returning lane is ready only after its receiver aligned and deskewed
       it after leaving electrical idle, and LANES_READY needs the receive
       link up. A receive lane in electrical idle drops its alignment.
     - bench ``test=width`` (WIDTH before LANES_READY is refused, every beat
       checked); cases 2 and 4 of the model note are not yet a bench run
   * - 12
     - A lane powered down as soon as the receive width had left it. A
       returning lane dropped by a WIDTH before it was used still held
       marker and FILLER words (exchange model).
     - medium
     - A lane powers down only when the receive width has left it and its
       elastic buffer is empty.
     - bench ``test=width`` (no buffer error counted when lanes power down)
   * - 13
     - Revision B's rule read literally at x16 (a 2-cycle flit) still lets a
       SKP that falls due during the 4-word marker follow right behind it
       (beat-accept model, cases 7 and 9).
     - medium
     - Revision B waits when a SKP is due within the longer of the next flit
       and the marker.
     - revision B bench with ``+revision=B``; case 6 (revision A, SKP due at
       the switch) is in ``test=width``
   * - 14
     - Widening with ``clk_rx`` 5,600 ppm fast lost beats. The returning
       lane's low fill report stopped the data lanes' SKP drops, the deskew
       timer started at the returning lane's early stop, and a stop seen just
       after a release started a second round that brought the link up
       mid-beat (bench).
     - high
     - Only deskewed data lanes decide add and drop, the timer starts at the
       first data lane's stop, a joining lane that stops early waits without
       limit, stops in the three cycles after a release are ignored.
     - bench ``test=width +seed=3 +ppm=5600`` and ``test=width +seed=2
       +ppm=-5600``

Second review of the plan
-------------------------

A second reading of the plan against the requirements looked at how the
receive side recovers on its own. Each case became a bench test, which was
first run on the design as it stood (record Bench runs for the receive
recovery cases). Rows 15 and 18 passed there, and the design was left alone
for them. Rows 16 and 17 failed and were fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - ``rst_rx_n`` alone in x16 traffic clears every lane's block alignment,
       which returns only on an EIEOS. If the far transmitter sent an EIEOS
       only when widening, the link would never come back, and a failed or
       late returning lane would stay out.
     - high
     - None needed. The transmitter sends an EIEOS before every
       ``EIEOS_INTERVAL``-th scheduled SKP ordered set (32 after reset) and
       after a core reset, and a lane that fails deskew keeps its alignment.
       The interface now says that ``EIEOS_INTERVAL`` at 0 is meant for tests.
     - bench ``test=reset_rx_slow`` (default interval, no help from the link
       model), ``test=skp_corrupt``, ``test=reset_rx`` (late returning lane)
   * - 16
     - The receive port has no flit marker. When the link drops after the
       first half of a flit was delivered, a flit layer that counts beats
       pairs every later beat with the wrong partner.
     - high
     - A LINK_UP status packet goes ahead of the first data beat each time
       the link comes up. That beat starts a flit, and the flit layer drops a
       half flit that it holds.
     - bench ``test=reset_rx_slow`` (receive resets between flit halves),
       and flit framing checked in every run
   * - 17
     - A receive reset while a width marker is in the elastic buffers loses
       the marker. The receive width stays at the old value, deskew waits for
       lanes that the sender has left, and the link never comes up.
     - high
     - Every SKP_END carries the transmit width, and the receiver takes its
       width from each one on lane 0, so the width is right before the lanes
       deskew.
     - bench ``test=reset_marker``
   * - 18
     - Status packets had no stated rule for a busy or a dropped receive
       link. Against saturated x16 traffic several answers can wait for one
       free cycle, and while the link is down a strict reading of the reset
       rule would hold every answer.
     - medium
     - Pending events are kept until sent, LINK_UP first and the rest in code
       order. Status packets leave while the link is down. A flit layer that
       counts answers keeps one answer-expecting packet outstanding, and its
       answer comes within three SKP intervals at x16.
     - bench ``test=status_saturated`` (answers with the link held down,
       and one outstanding answer at a time under full traffic)

Findings from layout and sign-off
---------------------------------

Two later changes to the architecture came from the project's own checks and
were reviewed against the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - The top had no ``clk_rx`` register, so its port budget for
       ``pipe_rx_*`` counted from the clock source and the flow padded each
       of the 1,040 inputs with about 300 ps of hold cells. Flat timing counts
       the same budget from the partitions' receive registers and missed
       setup by 355 ps at SS.
     - high
     - The top registers the PIPE receive inputs in the south strip on its own
       ``clk_rx`` flops, balanced with the partitions' registers by the main
       tree, on two new scan chains (32 and 33).
     - ``make flat-timing``, both sign-offs of ``lphy_top``
   * - 20
     - With the link up, one lane whose data word arrives corrupted into an
       ordered-set word made the cycle a non-data cycle. That beat was lost
       while the link stayed up, so the flit layer's framing broke with no
       LINK_UP to restart it. This was found while writing a test for a
       surviving mutant of the data-cycle term.
     - medium
     - While the link is up, a lane of the width that reads another word
       class than the others takes the link down and sets deskew mode. A
       SKP word is dropped only where the set goes on behind it, because
       under a positive add/drop decision the corrupted word was dropped and
       the lane slipped one word with no class disagreement.
     - bench ``test=skp_corrupt +ppm=5600`` (corrupted data words)
   * - 21
     - Below x16, a data word corrupted into a SKP word failed in two ways. At
       x1 no second lane disagreed on its class, so the word cut a beat in
       two and misassembled beats were delivered with the link up. At x8 to
       x2 and +5,600 ppm, the deskew round after the drop added about four
       words to every buffer, which the saturated drops could not remove, and
       a lane overflowed some 300 cycles after LINK_UP and lost a beat.
     - medium
     - A run of SKP words on lane 0 that follows a data word or a SKP_END and
       ends in a data word takes the link down. After every link drop the
       lanes skip data words in lockstep, through the unused ``skp_adjust``
       code ``3'b100``, until the lowest fill report is back in the band. That
       code adds no SKP word.
     - bench ``test=skp_corrupt +ppm=5600`` (narrow widths)

Review of revision C
--------------------

Revision C's change to the interface was reviewed against the requirements
and the plan by a reviewer who had no part in it, with the cases worked word
by word and some confirmed in a copy of the bench. No legal sequence was
found that puts a word other than a data word on lane 0 in mid-beat while the
link is up: SKP add and drop at both ppm limits, width changes both ways,
revision B's deferred set, a power-up with its EIEOS and joining lanes, the
re-centring skip, a lone first half, and a release that brings the link up
all keep the beat count at zero there. Rows 22 and 23 are the two misses that
revision C was made for, and rows 24 to 26 are the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - At x1, a data word corrupted into a SKP or SKP_END word right ahead of
       a SKP ordered set reads as one more word of that set. The 15-word
       partial beat is dropped and the link stays up, so the flit layer gets
       misframed flits with no LINK_UP.
     - high
     - Revision C: a word other than a data word on lane 0 while the link is
       up and a beat is part-assembled takes the link down and sets deskew
       mode, as a lone word does. Every ordered set starts at a beat boundary
       of the sender, so no legal stream fires it.
     - bench ``test=beat_break`` at 0 and +/-5,600 ppm (every beat position
       at every width), which fails on revision B
   * - 23
     - ``test=reset_rx`` at -5,600 ppm failed its power-up check. With
       ``EIEOS_INTERVAL`` at 1, the bench counted EIEOS sets before waiting
       for the quiet window, and the periodic EIEOS of the scheduled SKP
       ordered set in that wait was taken for an early power-up EIEOS.
     - low
     - The bench's: the count is taken after the wait. The POWER_UP's fill
       SKP restarts the schedule, so no scheduled set can fall due before the
       check, and only the power-up can add an EIEOS there (Douala-LPHY
       interface, Lane stream). The design is unchanged.
     - revision C's bench, ``test=reset_rx`` at -5,600, 0 and +5,600 ppm
   * - 24
     - At x1, a data word at beat position 0 corrupted into an EIEOS word, a
       width marker word with code 4 or a SKP_END with code 4 is caught by no
       rule, because the beat count is zero and the word is not a SKP. The
       descrambler and beat assembly slip by one word, and misframed beats
       are delivered with the link up until the next ordered set.
     - high
     - Revisions A to C: not fixed. Revision C bounds the damage to one SKP
       interval, because the next ordered set finds a beat part-assembled
       and takes the link down. Revision D: a run of EIEOS words on lane 0
       that ends in a word other than a SKP or SKP_END, and a run of WMARK
       words whose length is not a multiple of four, take the link down, and
       a SKP_END whose scrambler state is not the lane's own is caught by the
       state check. A corrupted SKP_END that carries exactly the lane's state
       (one in 2^23) stays open, bounded by revision C's rule (Douala-LPHY
       interface, Corrupted data words).
     - revision D's bench, cases ``x1_eieos_0``, ``x1_eieos_1``,
       ``x1_wmark`` and ``x1_skp_end`` in the width runs at 0, -5,600 and
       +5,600 ppm, each failing on revision C's RTL
       (``make sim-revd-selftest``)
   * - 25
     - At x2 to x16, a data word corrupted into a SKP_END on one lane counts
       a deskew failure on every other lane and none on that lane, because
       the lockstep SKP_END check fires with the class check.
     - low
     - Revisions A to C: not fixed, status counters only. Revision D: the
       state check counts the deskew failure on the lane whose SKP_END
       carries another state, and the lockstep check counts nothing for that
       SKP_END. A corrupted SKP_END with the lane's own state still counts
       the other lanes.
     - revision D's bench, cases ``x16_skp_end`` and ``x4_skp_end`` in the
       width runs at 0, -5,600 and +5,600 ppm, each failing on revision C's
       RTL; ``x16_own_state`` for the open case
   * - 26
     - Revision C's first text said the link comes back at the next SKP
       ordered set, that the rule holds at every width, and not that a cycle
       without a word also counts.
     - low
     - The interface now says that the lanes hold at the set that caused the
       drop when it is still ahead, that the rule works from x8 down, and
       that a cycle in which lane 0 reads no word counts too.
     - bench ``test=beat_break`` (LINK_UP within the loss window)

Finding from the sign-off of scan shift
---------------------------------------

Timing ``scan_en`` as a signal in shift mode changed a budget of the plan,
which was checked against the top's layout in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - The plan gave ``scan_en`` a minimum input delay of 0 at the
       partition's pin, as if the test controller's register could stand next
       to the partition. The pin is driven only through the top's
       distribution, and its maximum already counted the top's share. In the
       partition alone, hold at ``spare_4_flop_clk_rx/SE``, which hangs on the
       input buffer beside the pin and whose ``clk_rx`` leaf is 24 ps late,
       was 0.4 ps short at SS and TT (release 1.3). In the top the same pin
       held with at least 71.7 ps at FF.
     - low
     - The partition's minimum follows the top's distribution, as its
       maximum does: 30 ps of the 67.2 ps by which the top brings
       ``scan_en`` to every partition after that partition's own clocks at
       FF. The layouts do not change.
     - ``make flat-timing``, which fails when ``scan_en`` reaches a
       partition sooner than its minimum (own-check case
       ``flat_scan_enable_early``), and the sign-off of ``lane_pair``

Review of revision D
--------------------

Revision D's plan and its interface rules were reviewed in the same way as
the plan, independently of the change and from the requirements and the
change's plan alone. Row 28 was found while the plan was written, rows 29 to
33 in the review, and row 34 while row 30 was fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - A genuine SKP_END whose state bytes arrive corrupted, with the link
       up, is loaded by its lane. Revisions A to C then descramble that
       lane's data wrongly and deliver the beats with the link up until the
       lane's next SKP_END.
     - high
     - Revision D: the state check takes the link down and counts a deskew
       failure on that lane.
     - revision D's bench, cases ``x16_state`` and ``x1_state`` in the width
       runs at 0, -5,600 and +5,600 ppm, each failing on revision C's RTL
   * - 29
     - At x1 the first data word after a width marker, corrupted into a SKP
       word, makes a run of SKP words after a WMARK that ends in a data
       word. The plan checked runs after a data word or a SKP_END only, so
       the beat slips by one word with the link up.
     - high
     - A run of SKP words that follows a WMARK counts as one that follows a
       data word. A width marker is followed by data or by a whole SKP
       ordered set, so no legal stream fires it.
     - revision D's bench, case ``x1_after_marker``, failing on revision C's
       RTL
   * - 30
     - The plan ignored the state check in deskew mode. Deskew mode is also
       on with the link up, while returning lanes are aligned but not yet
       deskewed, so a corrupted state in that round was loaded with the link
       up (for example at x8 while lanes 8 to 15 return).
     - high
     - The state check is judged whenever the link is up and ignored only
       while the link is down. Lanes now join a link that is up without
       deskew mode, and such a join never brings the link up, so the link
       stays down until the lanes are deskewed at the next SKP ordered set.
     - none: the bench has no case in that window (``runs/bench_revd_cases.rst``,
       not checked), and its model accepts no wrong beat with the link up
   * - 31
     - The SKP_END at which the lanes are deskewed is loaded unchecked, after
       any link drop and after either reset, so a corrupted state there
       brings the link up with that lane's data descrambled wrongly.
     - high
     - Not fixed: at that set no lane holds a state that can be trusted. The
       state check at the lane's next SKP_END takes the link down, within
       one SKP interval and one flit. The interface states this bound.
     - none: the model accepts no wrong beat with the link up
   * - 32
     - After a core reset of the far end alone, every lane's SKP_END carries
       its reset state, and the state check counted a deskew failure on
       every lane.
     - low
     - A SKP_END that carries the lane's reset state takes the link down
       and counts nothing. The drop is kept, so that the flit layer drops
       the flit that the reset cut.
     - revision D's bench, cases ``x16_reset`` and ``x1_reset`` (one set with
       the reset state, not a whole restarted stream)
   * - 33
     - The plan's open case said misframed beats only, where they are also
       descrambled with a wrong state, and said that only the first row of
       the table counts, where a thinned set fires the state check too.
     - low
     - The interface's text was corrected.
     - none (text)
   * - 34
     - While returning lanes are aligned but not deskewed, a data word
       corrupted into a SKP_END makes a data lane hold early. The state
       check takes the link down and counts that lane, and the round then
       ends by the ``MAX_SKEW`` limit, which also counts the returning lanes.
     - low
     - Deskew mode is off while the link is up, so no data lane holds
       early. The state check counts that lane alone, no lane joins at that
       SKP_END, and the lanes join at the next SKP ordered set.
     - none
