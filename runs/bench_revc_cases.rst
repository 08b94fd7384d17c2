Bench cases for revision C: broken beats and reset_rx at both ppm limits
========================================================================

Two receive misses stood in revisions A and B. At x1 a data word corrupted
into a SKP word right ahead of a SKP ordered set read as one more SKP word of
that set, and the beat was lost with the link up. And ``test=reset_rx``
failed at -5,600 ppm, so the bench ran it at 0 ppm only. Both became bench
cases in revision C's patch (``eco/lphy_top_revc.patch``), which changes
``tb/lphy_tb.sv`` and ``tb/link_model.sv`` in the copy under
``build/revc/lphy_top/``. Revisions A and B keep their bench.

Broken beats
------------

The link model can now replace the data word of a lane that is followed by
exactly ``n`` more data words and then a SKP ordered set. It looks ahead in
its retimer, after its own SKP adds and drops, so it needs a fill of at least
17 words, and the runs that use it set the retimer's target fill to 24. A
copy with a print at each replacement showed every corruption landing
exactly ``n`` words ahead of ``SKP SKP SKP SKP_END``.

The section ``beat_break_section`` goes from x16 down to x1 and corrupts, at
every width, each beat position of lane 0's last beat before a set into a
SKP word. At x16 it also corrupts one other lane, and at x1 the last word
also into a SKP_END with code 4 and a random scrambler state. The last
position waits for a scheduled set, and the other positions use the fill set
of an empty slot. Each case must lose at least one beat, send LINK_UP and
receive 8 beats again, and the model's own checks (no beat delivered that was
not sent, flit pairing, no loss outside the window) hold throughout. Every
width ends with a status check of the counters.

On revision B's RTL with this bench, only the last word at x1 fails, as SKP
and as SKP_END (``make sim-lphy_top-revc-selftest``)::

    cycle 9221: word 15 of 16 of lane 0 at x1, corrupted into a SKP word
    ERROR at cycle 9622: beat 2860 arrived after the receive link came back, with no LINK_UP ahead of it

The same section fails in the same place at +5,600 ppm (cycle 8836, beat
2326) and at -5,600 ppm (cycle 9156, beat 2344). On revision C all three pass
(11,887, 10,077 and 10,456 cycles).

reset_rx at -5,600 ppm
----------------------

The failure was the bench's. ``reset_rx`` writes ``EIEOS_INTERVAL`` = 1, so
every scheduled SKP ordered set carries an EIEOS. Before the power-up with a
late lane, the bench counted EIEOS sets and then waited for the quiet window
after the next SKP ordered set. At -5,600 ppm the count was taken 225 cycles
after a set, the wait ran over the next scheduled set (sent at cycle 14,399
with its periodic EIEOS, the gearbox's ``eieos_due`` from the phase counter
alone), and the check 40 cycles after POWER_UP took that EIEOS for an early
power-up EIEOS::

    ERROR at cycle 14566: the power-up EIEOS was sent before the returning lanes were checked

The POWER_UP's own fill SKP (cycle 14,471) restarts the schedule, and the
power-up EIEOS went out at cycle 15,055, with the first scheduled set after
``POWERUP_TIME``, as Douala-LPHY interface, Lane stream and L0p width control
require. At 0 and +5,600 ppm the count happened to fall inside the quiet
window. The bench now counts after the wait. No scheduled set can fall due
between the quiet window and the check, because the POWER_UP's fill restarts
the schedule, so any EIEOS counted there is still an early power-up EIEOS.
The old bench had also skipped its late-lane case at -5,600 ppm, because the
wait loop for the EIEOS ended at once.

A copy of the bench that checks 600 cycles after POWER_UP instead of 40 fails
with the same message (cycles 14,721 and 15,089 at 0 and -5,600 ppm), so the
check still fires on an EIEOS inside its span. A copy of the RTL that sends
the power-up EIEOS at once stopped earlier, on the model's lane checks
(``lanes need a beat but none was taken``), so the bench's own check was not
reached there.

=====================  =====================  ============  ============
run                    bench                  revision B    revision C
=====================  =====================  ============  ============
reset_rx, -5,600 ppm   revision B's           fail          fail
reset_rx, -5,600 ppm   revision C's           pass          pass
reset_rx, 0 ppm        either                 pass          pass
reset_rx, +5,600 ppm   either                 pass          pass
=====================  =====================  ============  ============

Twelve runs
-----------

The sign-off takes twelve bench runs at most, and revisions A and B already
use twelve. Revision C's cases therefore go into existing runs:

- The precode run goes on with the core reset section (``reset_core``'s run
  after its bring-up) and then the broken beats. It ends after 17,933 cycles.
- The reset_rx_slow run at +5,600 ppm goes on with the core reset section and
  then the whole reset_rx run, whose lane 0 now has the longest delay from
  the start. It ends after 46,294 cycles.
- The reset_core run is dropped, because both runs above carry its section.
- ``+test=reset_rx +ppm=-5600`` is the one new run.

A core reset starts the counters again, so the sections after it expect a
fresh start. The model's ``must_receive_from``, which the core reset sets,
is released once its section has judged every beat. Without that, each
later receive reset failed with ``beat 23944, sent after the disturbance
ended, was lost``. Chaining the same sections onto reset_marker at -5,600
ppm, with lane 0 at the longest delay, fails inside the core reset section
on revisions B and C alike::

    ERROR at cycle 7381: beat 5152 arrived after the receive link came back, with no LINK_UP ahead of it

That chain is not one of the twelve runs. It stays in as
``tests/misses/reset_marker_core_chain.patch`` on revision C's bench, and
``make sim-lphy_top-revc-misses`` runs it on both revisions and fails if it
ever passes. A print of the top's state in a copy shows the link up at x4
and a beat completed at cycle 7,379 and delivered at the edge where the
monitor first sees ``rst_core_n`` low, after the model has already taken
the core reset. The interface lets a reset take up to 3 cycles to take
effect, so the model is the likely fault, but this was not proved.

On revision C every one of the twelve runs passes (``make sim-lphy_top-revc``),
and ``test=precode`` with revision B's RTL fails on the broken beats
(``beat 8159 arrived after the receive link came back, with no LINK_UP ahead
of it``).

Not checked
-----------

- The broken beats run in the sign-off at 0 ppm only, inside the precode run.
  At +/-5,600 ppm they were run alone (``+test=beat_break``) and passed on
  revision C and failed on revision B as above, but they are not in the
  twelve runs.
- Sets that follow an EIEOS and width marker sets are not aimed at, because
  the link model only looks for a set that starts with a SKP word.
- The section requires at least one lost beat, not exactly the partial beat.
- The chain of the core reset section after reset_marker at -5,600 ppm with
  lane 0 at the longest delay fails as quoted above and is a listed miss.
  reset_marker runs alone as in revisions A and B, and passes.
- The quiet-window wait still gives up silently after 1,200 cycles, as in
  revisions A and B.
