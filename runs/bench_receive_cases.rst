Receive-side bench cases
========================

The loopback bench gained four runs for the receive side after a receive
reset. In each, our own transmitter is the far end, so the receive link can
only recover from what the transmit side sends by itself.

==================  ==========================================================
run                 stimulus and check
==================  ==========================================================
reset_rx_slow       ``rst_rx_n`` pulsed in x16 traffic at the reset value of
                    ``EIEOS_INTERVAL``. Beats must come back within 33 SKP
                    intervals and 600 cycles, after an EIEOS.
reset_mid_flit      ``rst_rx_n`` pulsed after a first half reaches the receive
                    port, one cycle later on each try, until a loss begins
                    between the halves of a flit (at most 8 tries). Then 2,000
                    cycles of flit checks.
reset_marker        WIDTH x8, and ``rst_rx_n`` 14 cycles after the last marker
                    word has left the link model, with no x8 beat received and
                    a STATUS_REPLY that still shows x16. The link must return
                    at x8, lanes 8 to 15 must reach P1, and POWER_UP and WIDTH
                    widen back to x16. Last, a second x8 to x16 power-up with
                    ``rst_rx_n`` pulsed after its EIEOS.
status_link_down    ``rst_rx_n`` held low for about 3,300 cycles. STATUS and an
                    unknown opcode must be answered within 40 cycles, with bit
                    48 at 0. Then 12 answer-expecting packets under saturated
                    x16 traffic, one outstanding at a time, each answered within
                    3 x 520 + 100 = 1,660 cycles.
==================  ==========================================================

Flit framing
------------

The receive port has no flit marker, so the model now plays the flit layer. It
pairs received data beats into flits, and each pair must be the two halves of
one sent flit. A LINK_UP packet or a core reset drops a held first half. A
first half that is followed by another first half is accepted only if the
transmit side sent it without a second half (a protocol error at the transmit
port). The first bad flit is reported, and the rest of a misframed stretch is
counted and printed at the end of the run::

    flits: 1466 checked, 1315 misframed, 1 losses began inside a flit

This check is part of every run.

The frozen RTL
--------------

We ran the new runs on a copy of the frozen RTL (``a7055cd``) with the
framing check added and the model otherwise unchanged:

==================  ======  ============================================================
run                 result  first error
==================  ======  ============================================================
reset_rx_slow       pass    link back 16,353 cycles after the reset
reset_mid_flit      fail    ``flit framing: beats 302 (first half) and 582 (first half)
                            taken as one flit``
reset_marker        fail    ``lane 8 is not in P1 1500 cycles after the width marker``,
                            for lanes 8 to 15
status_link_down    pass    answers 4 cycles with the link down, 69 cycles at most under
                            traffic
==================  ======  ============================================================

In reset_marker the receive width stays x16 after the reset while the lanes
send x8, so the link never comes back and lanes 8 to 15 are never released::

    cycle 361: status event 1, tx x8, rx x16, powered ffff, reading 0000, link 0

The framing check also fails three existing runs on the frozen RTL. In
reset_rx a receive reset, and in skp_corrupt and status_saturated a starved
elastic buffer, end the link between the halves of a flit:

=================  =====================================================================
run                first error
=================  =====================================================================
reset_rx           ``flit framing: beats 2890 (first half) and 3402 (first half) ...``
skp_corrupt        ``flit framing: beats 5754 (first half) and 6220 (first half) ...``
status_saturated   ``flit framing: beats 3460 (first half) and 3482 (first half) ...``
=================  =====================================================================

Model for the changed receive side
----------------------------------

The model follows Douala-LPHY interface, sections "Lane stream", "Receive beat
link", "Receive side" and "Status packets":

- Every SKP_END on the lanes, returning lanes included, must carry ``E0`` plus
  the transmit width code in force. A SKP behind a marker carries the new
  code, and one ahead of it (revision B) the old code.
- Every data beat after a loss, and the first after the core reset, must have
  exactly one LINK_UP ahead of it, and must be a first half. A LINK_UP with no
  loss behind it fails, and so does a LINK_UP that shows the link down.
- While a LINK_UP is owed (from a receive reset, a core reset or a packet that
  shows the link down), no other packet may show the link up. The one
  exception is a packet sent in the cycle the link came up, which LINK_UP must
  then follow in the next cycle. LANES_READY never goes ahead of LINK_UP.
- A status packet between two beats of one width, with nothing lost, must
  show that receive width.

LINK_UP samples the lane counters right after the link returns, where the
bench used to look only much later. A receive reset, a corrupted SKP_END and a
starved buffer therefore mark one count per lane as due before the next
LINK_UP. The old or the new count is taken until that LINK_UP, and exactly
the new one from then on. The bench also sizes its scan ports from the
package, because the new RTL has 34 chains.

The new RTL
-----------

Every run passes on a copy of the new RTL, in revision A, in revision B (both
patches applied), and with only the partition's patch (the lane_pair revision
B runs). Cycles are those of revision A, and times are wall-clock seconds of one
simulator run, including the build:

=============================  ========  ====  ====  ================================
run                            cycles    A     B     note
=============================  ========  ====  ====  ================================
workload                       19,133    1.1   1.0
cfg_gaps                       5,576     0.5   0.6
width                          6,737     0.5   0.5
skp_corrupt                    9,093     0.7   0.5
ppm_plus                       6,768     0.6   0.5
ppm_minus                      6,785     0.5   0.5
reset_core                     2,981     0.4   0.4
reset_rx                       16,616    0.8   0.6   2 losses began inside a flit
status_saturated               12,062    0.7   0.8   1 loss began inside a flit
precode                        3,856     0.5   0.4
width, seed 2, -5,600 ppm      6,857     0.5   0.5
width, seed 3, +5,600 ppm      6,749     0.6   0.5
reset_rx_slow                  18,623    0.7   0.8   link back after 16,353 cycles
reset_mid_flit                 3,367     0.6   0.5   cut inside a flit at the first try
reset_marker                   8,688     0.7   0.8   LINK_UP at cycle 6637, LANES_READY at 6638
status_link_down               11,295    0.8   0.8   answers in 4 cycles with the link down, 70 under traffic
=============================  ========  ====  ====  ================================

After the marker is lost, revision A's reset_marker shows the link back at
x8, with lanes 8 to 15 already off::

    cycle 1472: status event 5, tx x8, rx x8, powered 00ff, reading 00ff, link 1

Verilator builds the bench with no errors. Its 16 revision A runs take 5.3 s
together, and reset_rx_slow is the longest at 0.65 s.

Checks seen to fail
-------------------

Each new check was seen to fail on a broken scratch copy of the new RTL, which
is not kept:

====================================================  ==================  =============================================
change                                                runs that fail      first error
====================================================  ==================  =============================================
LINK_UP never raised                                  all 16              ``beat 0 arrived after the receive link came
                                                                          back, with no LINK_UP ahead of it``
LINK_UP sent in code order, after the others          reset_marker        ``LANES_READY sent ahead of LINK_UP``
SKP_END width code always 0                           6                   ``lane 0 SKP_END word e0641e87e1e1e1e1,
                                                                          expected e1641e87e1e1e1e1``
receive width not taken from SKP_END                  reset_marker        ``lane 8 is not in P1 1500 cycles after the
                                                                          width marker``
status packets only while the link is up              reset_marker,       ``no STATUS_REPLY with the receive link down
                                                      status_link_down    status packet within 40 cycles``
====================================================  ==================  =============================================

Twelve runs
-----------

The sign-off's bench check takes at most twelve runs, so the 16 runs above
were folded into twelve. No check was dropped:

- reset_mid_flit became the second part of reset_rx_slow, after the slow
  recovery, with the gain count carried over.
- status_link_down became two parts of status_saturated: the answers with the
  link held down after the bring-up, and the answers under saturated traffic
  before the starved buffers.
- ppm_plus and ppm_minus (6,000 cycles of x16 traffic each) gave way to the
  same offsets on the longer new runs, ``reset_rx_slow +ppm=5600`` and
  ``reset_marker +ppm=-5600``, beside the two width runs at +5,600 and
  -5,600 ppm. They took over the ppm runs' places in the skew rotation, so
  the other runs keep their skews.

All twelve pass on the RTL in the work tree (``make sim``)::

    +test=reset_rx_slow,+ppm=5600: BENCH PASS
    +test=reset_marker,+ppm=-5600: BENCH PASS
    cycle 16651: receive link back 16354 cycles after the receive reset
    cycle 19157: 2 receive resets, 1 losses began inside a flit

Open points
-----------

- In the loopback every configuration beat also puts a SKP ordered set on our
  own lanes, which reaches our receive side about 60 cycles later as free
  cycles. Answers under saturated traffic therefore came within 72 cycles, and
  the 1,660-cycle bound was never approached. A far end with its own traffic is
  needed to test it.
- reset_rx_slow pulses the reset about 200 cycles after the start-up EIEOS, so
  it waits about 31.6 SKP intervals, not the full 32.
- Only the last part of reset_marker raises LINK_UP together with another
  event. No run has LINK_UP pending with STATUS_REPLY, SWITCHED or REFUSED.
