Bench waits that run out of time
================================

Most waits in the testbench poll a condition once a core cycle and stop after
a fixed number of cycles. Where the condition still did not hold, some of them
failed the run and some went on as if it did. The quiet-window wait, which
every configuration beat at a narrow width goes through, gave up silently
after 1,200 cycles in all three revisions, because revision C's patch leaves
it as it is. A step that then went ahead outside the window could still pass,
and nothing in the log showed that the wait had run out.

We now fail the run, through the bench's own ``fail``, wherever a wait with a
limit runs out. No limit was changed. The change is in revision A's bench, so
it reaches revision B's top and partition benches as they are. Revision C's
patch and the listed miss under ``tests/misses/`` were regenerated with only
their hunk line numbers moved, and all three patches apply with no fuzz and
no offset.

Waits with a limit
------------------

The longest wait is the largest count seen over the 36 bench runs of
revisions A, B and C, in a copy of the bench with a print after each loop.

==============================================  ===========  ===========================  =======
wait                                            limit        on time-out, before          longest
==============================================  ===========  ===========================  =======
``wait_quiet_window``                           1,200        went on silently, now fails  324
``wait_lanes_off``, leaving lanes in P1         1,600        went on silently, now fails  101
``bring_up``, first words on the receive lanes  cycle 200    went on silently, now fails  43
``finish_run``, unanswered requests             2,000        see below, now fails         0
``corrupt_data_word``, 8 beats after the loss   1,112        went on silently, now fails  520
``mid_flit_resets``, first half of a flit       100          reset anyway, now fails      1
``wait_packet``                                 40 to 2,600  failed                       1,116
``wait_lanes_off``, width marker                200          failed                       9
``bring_up``, first received beat               cycle 4,000  failed                       --
``overflow_joining_lanes``                      2,600        failed                       551
``corrupt_skp_end``                             1,200        failed                       466
``corrupt_data_word``, corrupted word           200          failed                       1
``wait_link_up``                                2,500        failed                       1,111
``underflow_phases``, lost beats                1,624        failed                       942
``test_reset_rx_slow``, link back               17,628       failed                       16,345
``test_reset_marker``, marker words             200          failed                       26
``test_reset_marker``, EIEOS after POWER_UP     612          failed                       522
``answers_far_end``                             2,000        failed                       293
``break_beat`` (revision C), broken beat        712          failed                       487
``break_beat`` (revision C), loss and LINK_UP   1,624        failed                       --
==============================================  ===========  ===========================  =======

At the end of a run, requests still open after the 2,000 cycles were caught
by the model's request check only for the oldest request of each kind, and
not at all behind an optional one. The run now fails with their count first.

Some waits have no limit of their own and end at the run's watchdog, which
fails with ``watchdog: test ... still running``. These are ``send`` and
``send_pair``, the wait for a flit's middle before the core reset, the wait
for the power-up EIEOS or LANES_READY in ``reset_rx``, the wait for 120
cycles after a SKP ordered set in ``underflow_phases`` and the slot filler of
``answers_far_end``. The wait for a write-pointer phase in
``underflow_phases`` ends within 4 receive cycles by its arithmetic. The link
model has no waits, because it acts once a cycle from the bench's clock
processes.

No run had relied on a silent give-up, so no bench step had to change. The
longest waits stay well inside their limits, except the receive reset of
``reset_rx_slow`` at +5,600 ppm, which came back after 16,345 of 17,628
cycles.

Bad input
---------

``make sim-quiet-selftest`` applies ``tests/waits/quiet_window_in_reset.patch``
to a copy of the bench. The copy ends the precode run by holding the core in
reset and waiting for the quiet window, which never comes, because the lanes
send no SKP ordered set in a core reset. The target passes only when the run
fails with the quiet-window message::

    the quiet-window wait fails, as it must: ERROR at cycle 4460: no quiet window after a SKP ordered set within 1200 cycles

The same copy of the bench before this change ends with ``BENCH PASS`` after
5,060 cycles.

Runs
----

"Before" is the bench of the previous commit with the same RTL, run in the
simulator on the same file lists, and release 1.2's sign-off for the sign-off
rows.

====================================  ===================================  ========  ========
runs                                  command                              before    after
====================================  ===================================  ========  ========
revision A, 12                        ``make sim``                         12 pass   12 pass
partition revision B, 12              ``make sim-lane_pair-revb``          12 pass   12 pass
top revision B, 12                    ``make sim-lphy_top-revb``           12 pass   12 pass
top revision C, 12                    ``make sim-lphy_top-revc``           12 pass   12 pass
revision B self-test, 1 run           ``make sim-lphy_top-revb-selftest``  fails     fails
revision C self-test, 3 runs          ``make sim-lphy_top-revc-selftest``  3 fail    3 fail
revision C listed miss, 2 runs        ``make sim-lphy_top-revc-misses``    2 fail    2 fail
bad copy for the quiet window, 1 run  ``make sim-quiet-selftest``          passes    fails
sign-off bench, lphy_top              ``signoff ... --only bench``         16 of 16  16 of 16
sign-off bench, lphy_top B and C      ``signoff ... --only bench``         16 of 16  16 of 16
sign-off bench, lane_pair B           ``signoff ... --only bench``         16 of 16  16 of 16
====================================  ===================================  ========  ========

Every one of the 48 runs in the simulator ends on the same cycle before and
after, and the self-tests and the listed miss fail on the same first error
before and after. Those are the lines of the run record of revision C's bench
cases, for example::

    +test=beat_break: revision B's RTL fails, as it must: ERROR at cycle 9622: beat 2860 arrived after the receive link came back, with no LINK_UP ahead of it
    reset_marker_core_chain on revision C: fails, a listed miss: ERROR at cycle 7381: beat 5152 arrived after the receive link came back, with no LINK_UP ahead of it

The sign-off's bench of lphy_top, in Verilator, gives the figures of release
1.2 (``bench_cycles`` 19,133, from 2,980 to 26,194 over the runs). Its
coverage and mutant checks on the changed bench also match release 1.2:

==================  ==============================  ==============================
check of lphy_top   release 1.2                     this change
==================  ==============================  ==============================
lines               730 of 736                      730 of 736
branches            282 of 286                      282 of 286
mutants, all        30 of 30 caught                 30 of 30 caught
mutants, control    18 of 20, survivors 90 and 105  18 of 20, survivors 90 and 105
==================  ==============================  ==============================

Not checked
-----------

- The sign-off's gatesim check was not run on the changed bench, and the
  coverage and mutant checks were run for revision A's top only.
- The benches under ``tests/`` (receive latency, scan shift, X propagation)
  were not changed. Their waits are fixed delays.
- The longest wait of the second ``break_beat`` loop and of the first
  received beat in ``bring_up`` were not measured.
