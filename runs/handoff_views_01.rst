Hand-off views of both revisions, read back
===========================================

``make handoff`` now hands off one extraction a level, named for its RC
corner, and puts the GDS XOR reports and the frozen check into revision B's
``eco`` folder. ``make handoff-readback`` reads every revision's views back
from the hand-off folder. The figures below come from one build: revision A
of both levels as built for ``lane_pair_signoff_04`` and
``lphy_top_route_02`` (the final reports give the same +87.2 ps of setup
and +14.9 ps of hold slack at the top), and revision B made again from it
by the two ECOs.
The top will be laid out again for its hold padding, so these figures hold
for these layouts only, and the read-back must be run again on the new ones.

The ECOs ran with the detailed router on 4 threads instead of the usual 8,
so revision B's wires may differ from those of ``lane_pair_revb_02`` and
``lphy_top_revb_02``. The snapshot held no sign-off runs, so the frozen
check was run alone for each level (``--only frozen``, in
``build/signoff/lane_pair_revb-frozen`` and ``lphy_top_revb-frozen``), and
``make handoff`` was given those folders in ``REVB_FROZEN_RUNS``. On the
default folder the frozen step stops with ``no sign-off report
build/signoff/lane_pair_revb/report.json``.

Extraction
----------

The kit's OpenRCX rules hold one model (``DensityModel 0``), so there is one
RC corner. The final stages write that extraction as ``final_SS.spef`` and
``final_FF.spef``, which are byte for byte the same, and the top copies it
to ``final_TT.spef`` as well. The hand-off used to copy ``final_SS.spef``
under the TT and FF names wherever a corner's file was missing, which gave
the partition three SPEFs that claimed three corners. It now checks that the
rules hold one model and that both files are equal, and hands off
``final_rc_nominal.spef`` alone. The top's views read that one file at every
corner.

Two faults of the old target were found on the way. The top's views were
made in a shell loop that passed the corner inside single quotes, so the
first session stopped on a library named
``asap7sc7p5t_SEQ_LVT_$corner_nldm_220123.lib``. The loop is now in make.
Both ECO scripts were copied to ``eco/eco_revb.tcl``, so only the top's was
kept. They are now ``lane_pair_eco_revb.tcl`` and ``lphy_top_eco_revb.tcl``.

ECO records
-----------

======================  ============================  ==========================================
record                  ``lane_pair``                 ``lphy_top``
======================  ============================  ==========================================
GDS XOR                 PASS, 80,030 placed cells,    PASS, 814,648 placed cells,
                        none moved, nothing below M1  none moved, nothing below M1
changed metal           M2 to M5, V1 to V4            M2 to M7, V1 to V6
frozen check            pass, 6 of 6 items            pass, 6 of 6 items
rerouted nets           17                            64
cells added             0                             1
======================  ============================  ==========================================

The frozen result is copied only while the DEFs that its run read have the
checksums in its ``report.json``. The top's XOR took about 35 minutes.

Read-back
---------

Each revision folder is checked against its ``SHA256SUMS`` and its top GDS
against the build's before anything is read.

======================================  ==============  ==============  =========
part                                    revision A      revision B      tolerance
======================================  ==============  ==============  =========
``lane_pair`` LEF and GDS pins          635 pins, PASS  635 pins, PASS  0.002 um
``lphy_top`` LEF and GDS pins           4,241 pins,     4,241 pins,     0.002 um
                                        PASS            PASS
top SS Liberty and flat timing          FAIL, 745 of    FAIL, 745 of    5 ps
                                        8,466 figures   8,466 figures
                                        beyond          beyond
netlists in the bench, from X           12 of 12 pass   12 of 12 pass
======================================  ==============  ==============  =========

``make handoff-readback`` takes about 19 minutes for both revisions, and
ends with ``handoff-readback: FAIL`` on the timing part alone. Revision B's
summary lines give the same counts and ranges as revision A's, to the tenth
of a picosecond.

The pin read-back takes the LEF through KLayout's LEF reader with the kit's
layer map and compares the merged pin shapes of every layer with the GDS's
top cell, and each LEF label with the net of the GDS pin under it. The
outline is 519.264 x 138.24 um at the top and 47.952 x 97.2 um for the
partition in both files.

The timing read-back times the same ports three times with ``sta``, at
20 ps of input slew and 5 fF of load: flat, with the top's netlist, eight
copies of the partition's netlist and both extractions; hierarchical, with
the partition's SS Liberty in place of its netlist; and with the top's SS
Liberty alone in a wrapper. Each input is given zero delay against its
clock and each output zero external delay, without clock uncertainty, so an
input yields its setup and hold requirement and an output its latest and
earliest arrival. The Liberty side applies the constraints' derates,
because the Liberty carries them in its check arcs but not in its delays,
and the case analysis and exceptions that name ports alone. The Liberty is
judged against flat timing. The hierarchical comparison is listed only, to
show where a difference comes from.

Revision A, Liberty minus flat, and Liberty minus hierarchical:

=====================  ======  =======  ===============  ================
ports                  kind    ports    against flat     against
                                        (ps)             hierarchical (ps)
=====================  ======  =======  ===============  ================
``tx_beat_*`` inputs   setup   1,026    -0.1 to +0.4     within 0.4
``tx_beat_*`` inputs   hold    1,026    -0.2 to +0.1     within 0.3
``pipe_rx_*``          setup   1,040    +0.1 to +0.2     within 0.4
``pipe_rx_*``          hold    1,040    -0.2 to -0.1     within 0.3
``scan_in``            setup   34       0.0 to +24.4     within 0.4
``scan_in``            hold    34       -22.5 to +2.3    within 0.3
``rx_beat_*``          late    1,026    +0.1 to +0.6     +0.1 to +0.6
``rx_beat_*``          early   1,026    -0.5 to 0.0      -0.5 to 0.0
``tx_beat_ready``      late    1        +5.6             +5.6
``pipe_tx_data``       late    1,024    -30.3 to -0.3    -39.6 to -13.2
``pipe_tx_data``       early   1,024    -21.2 to -0.2    -28.0 to -9.8
``pipe_tx_elecidle``   late    16       -28.9 to -1.4    -39.6 to -13.2
``pipe_tx_powerdown``  late    32       -4.0 to +0.1     -13.3 to -13.2
``scan_out``           late    34       +0.1 to +146.9   +0.1 to +0.9
``scan_out``           early   34       -0.4 to +131.3   -0.6 to +0.2
=====================  ======  =======  ===============  ================

745 of 8,466 figures lie beyond 5 ps of flat timing, so the read-back fails.
Two faults show through it, and neither was mended in this run.

The top's Liberty gives every PIPE transmit output too early. Against
hierarchical timing of the same extraction it is 13.2 ps early on the late
arc of ``pipe_tx_powerdown`` and 9.9 ps on the early arc, which matches 5%
of the partition's share of those paths, the size of the derate. Some
``pipe_tx_data`` bits are up to 40 ps early. On bit 101, behind a weak
output buffer, the hierarchical path sees 10.2 fF and 188 ps of slew on the
buffer and the Liberty 5.2 fF and 97 ps::

    hierarchical  300.3  503.0 ^ u_pair0/pipe_tx_data[101] (lane_pair)
                   99.1  622.6 ^ output7292/Y (HB1xp67_ASAP7_75t_L)
                          623.8   data arrival time
    Liberty       584.3  584.3 ^ u_model/pipe_tx_data[101] (lphy_top)

Every output launched by the top's own registers agrees within 0.6 ps, and
every input within 0.4 ps.

Flat timing loses the top's share of every net that crosses a partition
edge. The timer finds 7,355 drivers with a load unannotated, because the
partition's SPEF, read with ``-path``, holds the net from the driver to the
partition pin, and the top's SPEF the rest from a pin that is no driver when
the design is flat. ``scan_out[5]`` shows it: flat timing puts 1.1 fF on the
partition's output buffer, where the top's extraction has 26.5 fF on that
net, and arrives 147 ps early. The PIPE transmit outputs arrive 6 to 13 ps
early in flat timing against hierarchical, and the scan inputs, whose
Liberty figures agree with hierarchical timing, differ from flat by up to
24 ps. ``make flat-timing`` reads the extractions in the
same way, so its slack at the partition edges is optimistic by as much.

The resets are listed but not judged (setup of ``rst_core_n`` -272.6 ps and
of ``rst_rx_n`` +154.3 ps against flat), because flat timing bounds them by
a maximum delay that ignores clock latency, which a Liberty check arc cannot
hold.

The bench read-back runs every bench run of the revision's design file on
the hand-off netlists of both levels, with the kit's cells written from
Liberty by ``scripts/cell_models.py`` and every register starting at X.
Revision B's runs carry ``+revision=B``.

Bad inputs
----------

``make handoff-readback-selftest`` gives each part one bad input:

- ``lane_pair.lef`` with ``pipe_rx_data[0]`` moved by one track (0.048 um)
  fails with ``pin pipe_rx_data[0]: LEF label at 14.844,0.12 lies on no GDS
  shape of its net``.
- The top's SS Liberty with every delay table of ``rx_beat_valid`` 20 ps
  slower fails with ``rx_beat_valid late: 591.1 ps flat, 612.7 ps in the
  model, +21.6 ps``. The same port agrees within 0.6 ps before the change.
- Revision A's netlists under revision B's width run fail with ``lane 4 SKP
  word 2d2dfe012d2d2d2d, expected aaaaaaaaaaaaaaaa`` at cycle 627.
- A copy of ``lane_pair``'s frozen report with other DEF checksums is
  refused with ``build/lane_pair/final.def, build/revb/lane_pair/final.def
  changed since ... was written; run the frozen check again``.

Not checked
-----------

- The TT and FF Liberty of both levels. The partition's SS Liberty was
  compared with its own flat timing once, by hand, in functional mode and
  not as part of the target: outputs within 0.4 ps, inputs within 3.8 ps,
  but for ``pair_id``, whose setup figure is 145 ps lower in the Liberty.
  The top ties that input off.
- Shift mode, and the SDCs, which are committed files.
- The SPEF is read only by the flat timing.
- The bench read-back starts from X only, not from the random starts that
  the sign-off's gate-level check uses.
