Core reset chained after reset_marker: a beat ahead of the reset
=================================================================

Revision C's bench chains the core reset section and then the whole
``reset_rx`` run onto ``reset_marker`` at -5,600 ppm, with lane 0 at the
longest delay. This chain failed on revisions B and C alike and was kept as a
listed miss::

    ERROR at cycle 7381: beat 5152 arrived after the receive link came back, with no LINK_UP ahead of it

We traced it cycle by cycle and found the fault in the model. The design keeps
the interface's rules.

The rule
--------

Both resets are asserted asynchronously and released through synchronizers,
so a reset takes effect within 3 cycles of its clock (Douala-LPHY interface,
Resets). Until a core reset has taken effect, the receive port still runs on
the link as it was. A beat that ``rx_beat_*`` shows at one of the first three
``clk_core`` edges at which ``rst_core_n`` is low therefore belongs to the
stream from before the reset. The rules of Douala-LPHY interface, Receive beat
link, apply to it as they stood before the reset:

- it must be the next beat sent, each beat exactly once and in order;
- it needs exactly one LINK_UP ahead of it where beats were lost before it or
  the link had come back just before the reset, and none otherwise;
- the first beat after the reset has taken effect needs its own LINK_UP, and a
  first half held by the flit layer is dropped, because the flit layer
  restarts with the core.

The bench already fails ``rx_beat_valid`` high after the third such edge.

Cycles
------

``u_reset_sync`` clears both of its stages as soon as ``rst_core_n`` falls, so
the top's synchronized reset falls with the pin. The top's flops take that
reset synchronously, so ``rx_beat_valid`` and the stage ahead of it
(``valid_next_q``) clear at the first ``clk_core`` edge after the pin falls.
At that edge the port still shows what its register took at the edge before,
while the pin was high.

A copy of the bench and model with prints at every ``clk_core`` edge gave the
values below, as seen by the monitor at each edge. The link was up at x4
(width code 2), where a beat takes four data cycles and ``word_q`` counts
them. The bench dropped ``rst_core_n`` 0.4 ns after edge 7380.

====  =========  ==============  ==========  =================  =======  ==========  ================
edge  time (ns)  ``rst_core_n``  sync reset  ``rx_beat_valid``  link up  ``word_q``  ``valid_next_q``
====  =========  ==============  ==========  =================  =======  ==========  ================
7379  7,378.625  1               1           0                  1        3           0
7380  7,379.625  1               1           0                  1        0           1
7381  7,380.625  0               0           1 (beat 5152)      1        1           0
7382  7,381.625  0               0           0                  0        0           0
====  =========  ==============  ==========  =================  =======  ==========  ================

The last word of beat 5152 was read before edge 7379, the beat went into
``valid_next_q`` at edge 7379 and onto the port at edge 7380, both with the
pin high. Edge 7381 is the first at which the monitor sees the pin low, and
the first at which the reset clears the port. Beat 5152 was the next beat
sent, so no beat was lost ahead of it. Beat 5151, the second half of the
flit before, had arrived at cycle 7374 with the link up::

    TRACE rx_beat cycle 7374: seq 5151 second 1 index 0 first_beat_due 0 link_ups 0 loss_window 0 in_core_reset 0 head 5151
    TRACE rx_beat cycle 7381: seq 5152 second 0 index 0 first_beat_due 1 link_ups 0 loss_window 1 in_core_reset 1 head 5152
    ERROR at cycle 7381: beat 5152 arrived after the receive link came back, with no LINK_UP ahead of it

The monitor calls the model's ``reset_core`` at the first edge where it sees
the pin low, before it passes on that edge's port sample. ``reset_core`` sets
``first_beat_due`` and drops the held first half, so the model judged beat
5152 as the first beat after the reset and asked for a LINK_UP. The earlier
record's note that beats were lost ahead of it was wrong. The beat is allowed,
and the fault was the model's. The chain only meets it because at x4 and this
offset a completed beat lands on that edge, which the other runs with the
core reset section missed.

Fix
---

The model keeps the LINK_UP and framing state from before the last core
reset (``first_beat_due``, the LINK_UPs since the last beat, the held first
half). A beat at one of the first ``RESET_EFFECT`` (3) edges from the one
where the monitor first sees the pin low is judged against that kept state,
and the state after the reset is left as the reset made it. The order and
exactly-once checks are unchanged, and so is the one loss gap that the
reset's window allows, so a loss ahead of such a beat still needs a LINK_UP
from before the reset and also uses up the reset's gap. With the fix, beat
5152 is held as a first half and dropped with the flit layer's restart,
LINK_UP follows at cycle 7482, and beat 5171, a first half, is the first beat
after the reset::

    TRACE cycle 7381: beat 5152 (first half), 0 lost ahead, first_beat_due 0, LINK_UPs since last beat 0, reset seen at 7381
    cycle 7482: status event 5, tx x16, rx x16, powered ffff, reading ffff, link 1, errors 0, refused 00
    TRACE cycle 7484: beat 5171 (first half), 18 lost ahead, first_beat_due 1, LINK_UPs since last beat 1, reset seen at 7381

The kept state was seen to fail once on a bad input. A copy of the bench that
puts a beat that never arrives ahead of beat 5152 in the model's queue at
edge 7381 fails at once, and again on the reset's own loss::

    ERROR at cycle 7381: beat 5152 arrived after the receive link came back, with no LINK_UP ahead of it
    ERROR at cycle 7484: 18 beats lost before beat 5171

The chain is now part of revision C's ``reset_marker`` run at -5,600 ppm,
which goes on with the core reset section and then the whole ``reset_rx``
run, with lane 0 at the longest delay and a watchdog of 72,000 cycles, as the
``reset_rx_slow`` run at +5,600 ppm does. The sign-off still has twelve runs.
The miss's patch and its make target are gone.

Results
-------

===============================================  ==============  ==============
run                                              revision B RTL  revision C RTL
===============================================  ==============  ==============
chain after reset_marker, model before the fix   fail, 7,381     fail, 7,381
revision C's reset_marker run, model fixed       pass, 30,720    pass, 30,720
===============================================  ==============  ==============

Figures are the failing cycle or the cycles at the end of the run. The
failures come from ``make sim-lphy_top-revc-misses`` before the fix. The fixed
run on revision C comes from ``make sim-lphy_top-revc``, on revision B from
the same bench with revision B's RTL. ``reset_marker`` alone ended after
7,736 cycles in ``release_1_2``.

- ``make sim`` (revision A's twelve runs): all pass.
- ``make sim-lphy_top-revb`` (revision B's twelve runs): all pass.
- ``make sim-lphy_top-revc`` (revision C's twelve runs): all pass.
- ``make sim-lphy_top-revc-selftest``: each case fails as before, at cycles
  9,622, 15,668 and 14,566.
- Revision C's sign-off with ``--only lock,design,bench,coverage,mutants``
  (output ``build/signoff/chain_revc_function``): all five pass. The
  ``reset_marker`` run ended after 30,707 cycles there, and the twelve runs
  took 16.2 s of simulation, against 13.0 s in ``release_1_2`` and a limit of
  40 s. Coverage stays at 98.9% of lines and 98.3% of branches, and the
  mutants at 30 of 30 and 18 of 20 control, with the same two survivors in
  ``lane_rd``.
- The same checks of revision A (``make function``) and of revision B
  (output ``build/signoff/chain_revb_function``), with the fixed model: all
  five pass on both, with 30 of 30 mutants and 18 of 20 control mutants.
- A copy of the bench that prints whenever ``wait_quiet_window``,
  ``wait_lanes_off`` or the wait for open requests at the end of a run gives
  up printed nothing in the chained run, on either revision. The result does
  not rest on a wait that ends silently.

Not checked
-----------

- A status packet at one of those three edges is still judged against the
  state after the reset. No run showed one.
- The sign-off's own simulator ended the chained run 13 cycles earlier, and
  whether a beat falls on the reset's first edge there was not looked at.
- The gate-level runs of the sign-off were not repeated with the longer
  ``reset_marker`` run.
