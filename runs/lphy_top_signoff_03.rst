lphy_top sign-off of both revisions on the 97.2 um partition
============================================================

Whole sign-off runs of ``lphy_top`` and ``lphy_top_revb`` on the layouts of
``lphy_top_route_02``, after the partition's runs of
``lane_pair_signoff_04`` had passed.

A first pair of runs, with ``--record``, started while the partition's own
runs were still under way. Every check passed but ``levels``, which found no
partition run that had judged the partition's GDS when the top's run began::

    FAIL  levels       0 of 1 items passed, 0 s
            fail lane_pair: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL lphy_top (not signed off): 28 passed; failed: levels

Both top runs were made again once the partition runs had ended, without
``--record``. ``levels`` then found the partitions' passing runs, and only
``record`` failed, on the power that the first pair had recorded without the
partitions::

    PASS  levels       build/signoff/lane_pair/report.json says PASS
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 209.31, recorded as 31.65 (within 0.633)
    SIGNOFF FAIL lphy_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL lphy_top_revb (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The power of both revisions was then recorded again with
``signoff run ... --only power --record``. A whole run on the renewed
record, which should end in SIGNOFF PASS, was not made in this round.

===================================  ======================  ======================
figure                               revision A              revision B
===================================  ======================  ======================
setup / hold slack, SS / FF (ps)     +92.8 / +12.6           +37.2 / +12.6
IR drop, VDD / VSS                   1.85% / 2.26%           1.85% / 2.26%
mutants, all / control               30/30, 18/20            30/30, 18/20
coverage, lines / branches           99.2% / 98.6%           98.6% / 97.9%
cells at synthesis (top's own)       20,327                  20,346
===================================  ======================  ======================

Revision B's worst setup path runs from ``tx_beat_cfg`` into the EIEOS
phase counter through the patched schedule term, and keeps 37.2 ps. The
frozen check finds no instance added, moved, resized or removed, and the
GDS XOR no change below M1.

The IR drop counts each partition with the 22.2 mW of its own run, of which
the two SRAMs take 15.2 mW (5.6 mW each from their Liberty and the locked
2 mW on top), so the figure is pessimistic against the requirement's 2 mW
an SRAM (``lphy_top_ir_01``).
