Flat timing with one merged extraction
======================================

Until this run, flat timing read the top's SPEF and, with ``-path u_pairK``,
the partition's SPEF once for every instance. A net that crosses a partition
edge is one net in the flat design, and the timer keeps one parasitic
network per flat net, so the file read last replaced the other's half of the
wire. On the layouts of ``release_1_0``, ``report_parasitic_annotation``
found 4,949 drivers partially annotated this way: every partition output
buffer and every top driver into a partition, the clock nets into the
partitions among them.

``scripts/flat_spef.py`` now merges the top's SPEF and one copy of the
partition's SPEF for each instance into one flat SPEF. A crossing net
becomes one ``D_NET`` under the top's name, holding the top's wire and the
partition's wire from the pin inwards, joined at one node where the pin was.
Flat timing reads that file alone and reports the annotation. It fails on
any driver with a load that is not annotated or only partly annotated.

Flat timing also takes the partition's own exceptions from its sign-off
constraints of the same mode, for each instance, instead of the one-period
crossing bound that the script used to type in. Exceptions from or to a
partition port become exceptions through the instance's pin. Each of the 44
(the crossing bounds, and the reset, ``pair_id`` and write-pointer bounds of
eight instances) must match at least one object.

Annotation
----------

On the layouts of ``release_1_0`` (and unchanged on run ``nohold`` below):

====================================================  ========
drivers                                               count
====================================================  ========
with a load, unannotated or partly annotated          0
without a load: unused carry outputs of the adders    6,376
without a load: spare gates                           3,464
without a load: tie cells of the spares               193
without a load: tie cells on partition pins that      80
the top leaves open
====================================================  ========

A driver without a load has no wire to extract, so these stay unannotated
and are counted, not judged. The bad-input case ``flat_no_spef`` of
``make own-checks-selftest`` leaves ``u_pair3`` out of the merge, and flat
timing fails on it::

    flat_timing: annotation: 10113 drivers without a load and without parasitics, 12525 drivers with a load unannotated, 1718 partially annotated
    flat_timing: 14243 drivers with a load lack their extraction
    flat_timing: func SS FAIL

Results
-------

Worst slack in ps, both modes at every corner, on the layouts of
``release_1_0`` read the old way, read complete, and on run ``nohold``
(the same layouts with the top's fill stage rerun without the extra PIPE
receive hold margin, ``lphy_top_hold_02``):

==========  ==================  ==================  ==================
mode        release 1.0, old    release 1.0,        run ``nohold``,
            reading             complete            complete
            setup / hold        setup / hold        setup / hold
==========  ==================  ==================  ==================
func SS     +75.9 / +18.1       +48.5 / +19.1       +48.5 / +19.1
func TT     not run             +220.6 / +10.9      +220.8 / +10.9
func FF     +284.4 / +5.4       +285.7 / +6.1       +285.9 / +6.1
shift SS    +75.9 / +25.7       +48.5 / +25.7
shift TT    not run             +282.5 / +14.3
shift FF    +338.9 / +8.0       +338.9 / +7.0
==========  ==================  ==================  ==================

The SS setup figure fell by 27 ps because the worst path now carries its
whole wire. It runs from ``rst_core_n`` through ``u_pair7``'s reset input
and the partition's test-mode reset logic to a transmit data register, and
both the top's and the partition's constraints bound it to 1,000 ps
ignoring clock latency::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_pair7/g_lane[1].u_tx.pipe_tx_data[32]$_SDFF_PP0_
      58.5  388.8 ^ u_pair7/input490/Y (BUFx2_ASAP7_75t_L)
            925.6   data arrival time
    1000.0 1000.0   max_delay
      -25.9  974.1   library setup time
              48.5   slack (MET)

Not checked
-----------

- Coupling capacitance is grounded, as in every other timing run of the
  project. The merge keeps each coupling capacitor in the net that the
  extraction wrote it in.
