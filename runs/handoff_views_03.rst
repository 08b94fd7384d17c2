Hand-off views of release 1.1, read back
========================================

``make handoff`` and ``make handoff-readback`` ran on the build of
``release_1_1``, after its ``make signoff``, in the same checkout.

Causes of the release 1.0 misses
--------------------------------

**PIPE transmit arcs.** The top's Liberty gave every PIPE transmit output
10.1 ps early (earliest arrival) and 13.4 ps early (latest) against
hierarchical timing. The view was right and the read-back was not. The
sign-off SDC puts 10 fF on ``pipe_tx_*``, and reading it runs timing once
to find the mean clock arrival, so the timer reduced each output net with
10 fF on it. The read-back then set 5 fF on every output, which the timer
does not take into a net it has already reduced: the netlist sides still
timed the output buffers (BUFx2) at about 10 fF, while the model side used
5 fF. The difference is the buffer's delay between the two loads, derated.
Each output now keeps the load of the constraints on every side, the table
carries it, and the comparison fails if two sides give one port different
loads.

**Scan outputs.** Flat timing lost one half of each net that crosses a
partition edge (``flat_timing_02``), up to 147 ps on the scan outputs. The
flat side now reads the merged extraction and fails on any driver with a
load left unannotated.

**Joint inputs.** With the load mended, ``tx_beat_ready`` read 5.4 ps late
in the view. The router, which writes the views, times a gate whose inputs
carry one signal (the reset into an OA222 on that path) as if they switched
together, and the sign-off timer does not. The views are now written one
input at a time (the view hook in ``tools/``), which brings the arc within
0.8 ps.

**Derates.** A top view written with the derates removed has the same
delay tables as the hand-off's and different check tables (minimum period
924.06 ps with the derates, 862.81 ps without), which confirms the
convention in the integration notes: delay arcs nominal, check arcs with
the block's 5%.

Results
-------

Every part passed on both revisions::

    readback_pins: lane_pair PASS
    readback_pins: lphy_top PASS
    readback_timing: lphy_top lphy_top.func.sdc: 2 clocks, no message
    readback_timing: lphy_top lphy_top.shift.sdc: 2 clocks, no message
    readback_gatesim: revB +test=workload,+revision=B: BENCH PASS
    handoff-readback: PASS

Model minus the other side, in ps, over all 2,100 inputs and 2,133 outputs
of the top and all 279 inputs and 335 outputs of the partition. Revisions
A and B gave the same ranges.

==========================  ======  ===============  ===============  ===============  ===============
views against               corner  setup            hold             latest out       earliest out
==========================  ======  ===============  ===============  ===============  ===============
top, hierarchical timing    SS      -0.1 to +0.4     -0.2 to +0.1     -0.0 to +0.8     -0.6 to +0.1
top, hierarchical timing    TT      -0.1 to +0.2     -0.2 to +0.1     -0.1 to +0.7     -0.9 to +0.1
top, hierarchical timing    FF      -0.1 to +0.2     -0.2 to +0.1     +0.1 to +0.4     -0.2 to +0.1
top, flat timing            SS      -0.1 to +0.4     -0.2 to +0.1     -0.0 to +3.3     -0.5 to +1.3
top, flat timing            TT      -0.1 to +0.2     -0.2 to +0.1     +0.0 to +1.5     -1.1 to +0.8
top, flat timing            FF      -0.1 to +0.2     -0.2 to +0.1     -0.6 to +0.9     -0.7 to +0.5
partition, its netlist      SS      -0.0 to +3.7     -0.1 to +3.7     +0.1 to +0.3     -0.2 to +0.1
partition, its netlist      TT      -0.0 to +2.8     -0.1 to +2.5     -0.1 to +0.3     -0.3 to -0.0
partition, its netlist      FF      -0.0 to +2.1     -0.1 to +1.9     -0.0 to +0.2     -0.2 to -0.0
==========================  ======  ===============  ===============  ===============  ===============

The PIPE transmit outputs, 10.1 and 13.4 ps early in release 1.0, now agree
within 0.8 ps with hierarchical timing and 3.3 ps with flat timing, and the
scan outputs within 3.3 ps. ``scan_en`` and ``test_mode`` are held at 0 by
the func constraints and have no arcs in the model, which the read-back
lists.

Listed misses
-------------

The reset pins and the partition's ``pair_id`` are bounded by a maximum
delay that ignores clock latency, which no Liberty check arc can hold, so
their figures are listed and not judged. The views' setup figure on
``rst_core_n`` is short of flat timing's, by up to 326 ps:

================================  ===========  ===========  ===========
pin, view                         flat (ps)    view (ps)    view - flat
================================  ===========  ===========  ===========
``rst_core_n``, top, SS           950.5        624.2        -326.3
``rst_core_n``, top, FF           526.2        326.3        -199.9
``rst_rx_n``, top, SS             553.6        580.4        +26.8
``rst_rx_n``, top, FF             337.3        340.5        +3.2
``rst_core_n``, partition, SS     587.9        452.1        -135.7
``rst_rx_n``, partition, SS       162.1        379.4        +217.3
``pair_id[0]``, partition, SS     138.8        -4.3         -143.1
================================  ===========  ===========  ===========

The chip must time the reset pins with the block's own bound (at most
1,000 ps from the reset's source, ignoring clock latency, no hold check),
not with these arcs. Flat, the worst reset path uses 925.6 ps of it: it
runs through ``u_pair7``'s test-mode reset logic into a transmit data
register, which ``test_mode`` = 0 blocks in the function but not in the
timer (``flat_timing_02``). ``pair_id`` is tied inside the top.

The self-test, ``make handoff-readback-selftest`` on the same build::

    case moved_pin: fails, as it must
    case slow_arc: fails, as it must
    case model_pin: fails, as it must
    case untimed_port: fails, as it must
    case port_load: fails, as it must
    case unannotated: fails, as it must
    case bad_sdc_port: fails, as it must
    case revision: fails, as it must
    case frozen_stale: fails, as it must

Not checked
-----------

- Shift mode is timed flat only. The views hold ``scan_en`` and
  ``test_mode`` at 0 and have no shift-mode arcs.
- ``scan_en`` switching is timed in neither mode: func holds it at 0 and
  shift at 1.
- The partitions' views are written as before, without the one-input
  setting. Their input checks read up to 3.7 ps from the partition's own
  timing.
