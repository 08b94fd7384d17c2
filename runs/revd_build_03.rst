Revision D: second receive-side and L0p changes, new layout of both levels and sign-off
=======================================================================================

Four more faults of revision D broke rules of Douala-LPHY interface with
legal input, three of them brought by the first receive-side and L0p
changes. ``revd/rx_l0p_2.patch`` mends them, both levels were laid out again
by revision A's stages (``revd_layout_06``) and signed off once the bench
was final (``revd_signoff_04``). The bench cases are in
``runs/bench_revd_rx_l0p_2.rst``.

Causes and changes
------------------

=========================================  ==============================================  ================================================
rule broken                                cause                                           change
=========================================  ==============================================  ================================================
a POWER_UP at the next flit boundary       the left lanes were quiet for fewer than 8      a lane drops its lock after the fourth word of
after a narrowing WIDTH keeps the link     cycles, kept their lock and stayed among the    a marker whose width leaves it, so it realigns
up, and the left lanes join at the         data lanes with their words shifted             at the power-up EIEOS
power-up EIEOS
every set of a back-to-back run is         the settle counter was reloaded by every        reloaded by an add or a drop only; a parking
adjusted, the one after an adjusted set    SKP_END read, so no set after the first of a    lane adjusts no set, and no add or drop is sent
excepted                                   run was ever adjusted                           while a joining lane waits
no elastic-buffer error on a lane that     re-centring was armed only in the cycle the     re-centring whenever the link is down and the
lost nothing while the link stays down     link fell                                       lowest report is above the band
P0 from a core reset to the start-up       ``lane_tx`` reset its copy of ``lane_on`` to 0  reset to 1
EIEOS
=========================================  ==============================================  ================================================

The reload after every SKP_END also kept the three words after a joining
lane's SKP_END free of adds and drops, on the joining lane and on the data
lanes. The two guards keep that, and ``join_in_fill_run`` fails with either
of them taken out.

Layout
------

``revd_layout_06`` ran revision A's stages on the new RTL with no change
to constraints, scripts or settings. Both levels routed with no overflow
and no router marker, and the top holds without the port hold ECO.

=================================  ==============  ==============
figure                             ``lane_pair``   ``lphy_top``
=================================  ==============  ==============
setup / hold at the flow's end     +58.8 / +12.6   +22.1 / +6.3
=================================  ==============  ==============

The top's worst setup path is still ``tx_beat_cfg`` to the gearbox's
scheduled set count, which no change of revision D touches. It lost 18 ps
against ``revd_layout_05`` with the placement, not with its logic.

Sign-off
--------

The first sign-off (``revd_signoff_03``) ran both levels side by side.
``lane_pair_revd`` passed, but the top's check ``levels`` found no passing
run of the partition on its GDS, because that run had not finished when the
top's began::

    FAIL  levels       0 of 1 items passed, 0 s
            fail lane_pair: no run of its own has judged this GDS

The bench then gained ``gap_in_marker`` and the read-start checker, so both
levels were signed off again, the partition first and then the top, on
commit ``71d8e26`` with ``--record`` (``revd_signoff_04``)::

    SIGNOFF PASS lane_pair_revd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lphy_top_revd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record


=================================  ===================  ===================
figure                             ``lane_pair_revd``   ``lphy_top_revd``
=================================  ===================  ===================
result                             SIGNOFF PASS (28)    SIGNOFF PASS (29)
setup / hold, SS / FF              +59.9 / +12.1 ps     +21.3 / +4.6 ps
static IR drop, VDD / VSS          0.25% / 0.29%        1.85% / 2.26%
cells at synthesis                 9,310                20,667
cell area                          1,757 um2            5,165 um2
lines / branches covered           100% / 98.3%         98.8% / 97.9%
mutants caught, all / control      27 / 15              28 / 19
=================================  ===================  ===================

Against ``revd_signoff_02`` the partition lost 11 ps of setup and 2.7 ps
of hold and the top 23 ps of setup and 1.2 ps of hold, all with the new
placement. The surviving mutants and the tests beside the sign-off that
catch them are listed in the README.

Own checks, hand-off and read-back
----------------------------------

``make own-checks-revd`` passed every script on ``revd_layout_06``. Flat
timing is worst at +11.4 ps setup (func mode, SS) and +6.3 ps hold (FF, both
modes), and ``scan_en`` reaches the partitions at least 62.6 ps after their
``clk_core`` at FF. SLVT is 0.4% / 5.3%, spares 2.09% / 2.65% with no point
more than 18.1 / 14.6 um from a group, and the top has 2,815 hold cells.

``make handoff-revD`` (with revision C's hand-off taken as made) found the
top's LEF equal to revision A's (4,241 pins, 4,405 shapes), and ``make
handoff-readback READBACK_REVISIONS=revD`` passed every part in 12 minutes:
the views agree with their netlists within 3.2 ps in both modes at SS, TT
and FF, and the gate-level netlists pass the twelve bench runs.

CI
--

``bash .ci/run`` in a clean clone of commit ``9cd0502``, with an empty
``build/`` and an empty ``HOME``, passed in 835 s. It ran both sets of
receive-side and L0p cases with their self-tests, the gain bound, the
read-start checker and its self-test, and the six hand-made mutants beside
the function checks and early constraint checks of both levels.
