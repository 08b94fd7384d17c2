Bench cases for revision D: corrupted data words and SKP_END states
===================================================================

Revision D's bench is ``revd/bench.patch``, a patch of ``tb/`` and ``model/``
that goes on after the roll-up and revision D's RTL patch (``REVD_PATCHES`` in
``revd/revd.mk``). It touches no file of the RTL patch, so it also applies to
the roll-up alone, which is how the self-test builds revision C's RTL with
revision D's bench. The cases follow Douala-LPHY interface, Receive side
(Deskew and "Corrupted data words"), and Douala-LPHY design review, rows 24 and
25. Revisions A to C keep their own benches.

The twelve runs with +revision=D
--------------------------------

Revision C's bench with ``+revision=D`` failed six of the twelve runs on
revision D's RTL. All three causes were in the bench:

- Revision D keeps revision B's marker deferral, but the bench expected it for
  B and C only. The three width runs and ``cfg_gaps`` failed on the first
  deferred marker::

      ERROR at cycle 629: lane 0 WMARK word aaaaaaaaaaaaaaaa, expected 2d2dfe012d2d2d2d

- The far end of ``status_saturated`` started its scramblers from a state of
  its own, so its first SKP_END carried a state other than each lane's.
  Revision D's state check counts that on every lane and takes the link down,
  as the interface requires::

      ERROR at cycle 21859: lane 0 deskew failures 1, expected 0

  The far end now starts from the states that the lanes hold when it takes
  over, so the section again measures answers against a saturated link.

- The broken-beat section in ``precode`` corrupts the last word of an x1 beat
  into a SKP_END with a random state. Revision D counts a deskew failure on
  lane 0 for it (interface table, first row)::

      ERROR at cycle 17139: lane 0 deskew failures 1, expected 0

  The SKP_END now carries a state that is neither the lane's own nor its
  reset state, and the bench expects the count with +revision=D.

The reference model gains ``revision_d`` and ``stray_skp_end``, which gives
the deskew counts of a SKP_END read while the link is up. With revision D a
state other than the lane's own counts on that lane alone and the reset state
counts nothing. Before revision D a lone SKP_END counts on every other lane of
the width. As a check of the second rule, the x16 and x4 SKP_END cases with
``+revision=C`` pass on revision C's RTL.

Cases
-----

The link model replaces words at its retimer output, after its own SKP adds
and drops. It tracks each lane's scrambler state from the words as sent, so a
SKP_END that it makes carries exactly the lane's own state, its reset state
(``23'h0F0F0F ^ lane``) or a state that is neither. A data word is replaced
at a given position of the second beat after an ordered set, in a cycle where
every powered lane sends data, so at x1 the word is at beat position 0 with
about 30 beats before the next set.

Every case waits for a settled link with every deskew count of the width
known. It then requires the following:

- at least one beat is lost, and no delivered beat differs from a beat that
  was sent (so no beat that holds the word or is misframed after it reaches
  ``rx_beat_data``),
- a LINK_UP comes ahead of the first beat after the loss, within one SKP
  interval, an EIEOS and SKP ordered set and one flit of the word, plus 64
  cycles of receive path (``EB_MID``, ``MAX_SKEW`` and 24 cycles of aligner,
  synchronizer and port), which gives 586 cycles at x16 and 616 at x1,
- eight beats arrive after it, and the next STATUS_REPLY shows every lane's
  deskew count as below.

Every wait fails with a message when it times out.

===============  ==============================================================  ========================
case             word                                                            deskew failures (rev. D)
===============  ==============================================================  ========================
x16_skp_end      data word of lane 1 to 15, SKP_END with another state           that lane only
x16_own_state    data word of lane 1 to 15, SKP_END with its own state           every other lane
x16_eieos        data word of lane 0, EIEOS_1                                    none
x16_wmark        data word of lane 1 to 15, WMARK of x16                         none
x16_state        SKP_END of lane 1 to 15 with another state                      that lane only
x16_reset        every SKP_END of one set with its lane's reset state            none
x4_skp_end       data word of lane 0 to 3, SKP_END with another state            that lane only
x4_eieos         data word of lane 0, EIEOS_0                                    none
x4_wmark         data word of lane 0 to 3, WMARK of x4                           none
x1_after_marker  first data word after the marker to x1, SKP                     none
x1_eieos_0       data word at beat position 0, EIEOS_0                           none
x1_eieos_1       data word at beat position 0, EIEOS_1                           none
x1_wmark         data word at beat position 0, WMARK of x1                       none
x1_skp_end       data word at beat position 0, SKP_END of x1 with another state  lane 0
x1_state         SKP_END with another state                                      lane 0
x1_reset         SKP_END with the lane's reset state                             none
===============  ==============================================================  ========================

Lanes and positions at x4 come from the run's seed. With +revision=D the width
run goes through all sixteen cases, the x16 cases after its precoding write,
the x4 cases after the switch to x4, and the x1 cases at the switch to x1 and
after it. The three width runs carry them at 0, -5,600 and +5,600 ppm, so
every case runs at both offsets inside the twelve runs. ``+test=corrupt_words``
runs the same cases outside the width run, and ``+case=NAME`` picks one.
``make sim-revd-cases`` runs each case alone on revision D and the whole set
at -5,600 and +5,600 ppm, and every one of those runs passes.

LINK_UP came 534 to 570 cycles after the word in the three width runs, the
x1 case after the marker being the soonest.

Run times
---------

The sign-off's bench (``signoff run signoff/lphy_top_revd.toml --only bench
-j 4``) passes 16 of 16 items. Times are the CPU seconds that the Verilator
build reports for each run, against a limit of 40 s.

==========================================  ===========  =======  =====
run                                         cases        cycles   CPU s
==========================================  ===========  =======  =====
workload                                    none         19,137   1.2
cfg_gaps                                    none         11,705   0.6
width                                       all, 0 ppm   31,589   1.7
skp_corrupt, +5,600 ppm                     none         22,591   1.6
reset_rx                                    none         51,973   4.1
status_saturated                            none         26,413   2.0
precode                                     none         17,479   1.1
width, seed 2, -5,600 ppm                   all          32,035   2.0
width, seed 3, +5,600 ppm                   all          31,566   1.5
reset_rx_slow, +5,600 ppm                   none         99,320   6.6
reset_marker, -5,600 ppm                    none         62,018   3.8
reset_rx, -5,600 ppm                        none         52,646   2.9
==========================================  ===========  =======  =====

Without the cases the width runs end after 7,246, 7,365 and 7,279 cycles, so
the cases add about 24,000 cycles, or about 1,500 cycles a case, to each.

Self-test on revision C
-----------------------

``make sim-revd-selftest`` builds revision C's RTL with revision D's bench
(the roll-up and ``revd/bench.patch`` only) and runs each case alone with
``+revision=D``. Every case that only revision D's rules catch fails there:

================  ==========================================================================
case              first error on revision C's RTL
================  ==========================================================================
x16_skp_end       ``ERROR at cycle 2702: lane 0 deskew failures 1, expected 0``
x16_state         ``ERROR at cycle 2189: received beat matches no beat sent on the lanes``
x16_reset         ``ERROR at cycle 2189: received beat matches no beat sent on the lanes``
x4_skp_end        ``ERROR at cycle 2706: lane 0 deskew failures 1, expected 0``
x1_after_marker   ``ERROR at cycle 2238: received beat matches no beat sent on the lanes``
x1_eieos_0        ``ERROR at cycle 2222: received beat matches no beat sent on the lanes``
x1_eieos_1        ``ERROR at cycle 2222: received beat matches no beat sent on the lanes``
x1_wmark          ``ERROR at cycle 2222: received beat matches no beat sent on the lanes``
x1_skp_end        ``ERROR at cycle 2222: received beat matches no beat sent on the lanes``
x1_state          ``ERROR at cycle 2205: received beat matches no beat sent on the lanes``
x1_reset          ``ERROR at cycle 2205: received beat matches no beat sent on the lanes``
================  ==========================================================================

The two row-25 cases fail on the counts (revision C counts every other lane
and not the corrupted one). The others fail because revision C delivers
misframed or wrongly descrambled beats with the link up. The five cases of
the class check (``x16_own_state``, ``x16_eieos``, ``x16_wmark``,
``x4_eieos``, ``x4_wmark``) pass on revision C, as they must, because
revision C's class check already catches those words. The self-test fails if
one of them fails there. These five therefore guard revision D against losing
the older rules, and the self-test cannot show that they would catch a fault.

Not checked
-----------

- The x1 data-word cases hit beat position 0 of the second beat after a SKP
  ordered set. A word at position 0 of the first beat, or of a beat that
  follows an EIEOS or a fill set, is not aimed at. Neither are x2 and x8.
- A WMARK or SKP_END of another width at x1 (the last row of the table) is
  not a case, nor is a lone SKP_END with the reset state at x2 to x16.
- The open cases of revision D are not cases. A data word corrupted into a
  SKP_END with exactly the lane's running state at x1, and a corrupted state
  in the SKP_END at which the lanes are deskewed, both deliver wrong beats
  with the link up, which the model cannot accept.
- A corrupted SKP_END in the window where returning lanes are aligned but not
  yet deskewed is not a case.
- ``x16_reset`` replaces the state bytes of one set only. The data after it
  keep the running scrambler, so the case does not model the flit stream of
  a far end that really restarted.
- With +revision=C the x1 cases fail on purpose, because the model has no
  expectation for the misframed beats of revisions A to C.
