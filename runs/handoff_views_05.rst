Shift-mode hand-off views, read back with the clock gates open
==============================================================

The shift SDCs of both levels now time ``scan_en`` against both clocks, and
the copy that counts from the other clock keeps a bound of one shift period
(10,000 ps, ignoring clock latency) with no hold check (commit
``53e25f5``). ``make handoff`` wrote the 18 shift views of revisions A, B
and C again from these SDCs, on the build of ``handoff_views_04``, with make
told not to run the GDS XORs again. No layout stage ran. The read-back was
then changed in two ways, described below, and its shift parts passed on
every revision, level and corner (run ``handoff_views_05``).

Causes and fixes
----------------

**Clock gates.** ``test_mode`` is held at 1 in shift mode and drives the
test enable (SE) of every clock gate. With SE at 1 the open timer of the
read-back passes no rising clock edge through the kit's ``ICGx*`` cells, so
every register behind a gate had no clock on the netlist sides, while the
router's timer, which writes the views, passes the clock. The read-back's
shift sessions now hold SE of every gate at 0 by case analysis, after the
shift SDC is read. The gate's enable is not constant, so the clock then
passes every gate as the open gate passes it. The views and the SDCs under
``flow/sdc`` are not changed. A session that finds no gate fails::

    readback_timing: test enable held at 0 on 120 clock gates     (top, hierarchical)
    readback_timing: test enable held at 0 on 152 clock gates     (top, flat)
    readback_timing: test enable held at 0 on 4 clock gates       (partition)

The timer warns that the constraint differs from the propagated value on
each SE pin, which is the intent.

**Crossing bounds.** At both levels the resets and the copy of ``scan_en``
that counts from the other clock, and in the partition ``lane_on``, reach
registers of the other clock under a maximum delay that ignores clock latency. No Liberty
check arc can hold such a bound, and with a 10 ns period a crossing path
became the worst path of its port. Each shift row now times its port
against the registers of its own clock alone: the session cuts the paths
to the other clock's registers with a false path, reads the port's slack,
and removes the cut. A second pass cuts the own clock instead and lists
what is left as crossing rows, with their figures, not judged.

Removing a false path also removes every constraint exception that shares
its start and through points. The first version cut the other clock's
launch with ``-from`` a clock ``-through`` the port, and removing it took
the SDC's 10,000 ps bound on ``scan_en`` away, so the ``clk_rx`` copy fell
back to the 1,000 ps crossing bound. The cuts now name ports and clocks
only, and the session compares the exceptions before and after the rounds
and fails if they differ. A slack of 500,000 ps or more counts as no path,
because it comes from the cleared delay of ``scan_en``'s first clock in the
second round.

The functional read-back keeps every path in its rows. With the cut, the
partition's listed ``rst_rx_n`` figure moved from 162.1 to 72.8 ps (flat)
at SS, because its worst path in functional mode runs to the other clock.

Results
-------

Every judged row agrees within 5 ps, and no port is timed by one side
only. Model minus netlist timing, worst of all judged rows, in ps:

=========================  ======  ==========  =========  =========  =========
view against               corner  rows        revA       revB       revC
=========================  ======  ==========  =========  =========  =========
top, hierarchical timing   SS      8,470       +0.8       +0.8       +0.8
top, hierarchical timing   TT      8,470       -0.9       -0.9       -0.9
top, hierarchical timing   FF      8,470       +0.4       +0.4       +0.4
top, flat timing           SS      8,470       +3.3       +3.3       +3.3
top, flat timing           TT      8,470       +1.5       +1.5       +1.5
top, flat timing           FF      8,470       +0.9       +0.9       +0.9
partition, its netlist     SS      1,232       +0.3       +0.3       +0.3
partition, its netlist     TT      1,232       +0.3       +0.3       +0.3
partition, its netlist     FF      1,232       +0.2       +0.2       +0.2
=========================  ======  ==========  =========  =========  =========

The top's worst rows are outputs of scan chains (``scan_out[20]`` latest
arrival on ``clk_rx`` at SS flat). The ``scan_en`` rows agree within 0.3 ps
at every level and corner. At SS on revision A, netlist / model, in ps:

============================  ===============  ===============  ===============
``scan_en`` row               top, flat        top, hier.       partition
============================  ===============  ===============  ===============
setup against clk_core        492.7 / 492.8    492.7 / 492.8    497.1 / 497.2
setup against clk_rx          426.0 / 426.2    426.1 / 426.2    442.4 / 442.5
hold against clk_core         248.4 / 248.3    248.4 / 248.3    74.3 / 74.3
hold against clk_rx           259.7 / 259.7    259.7 / 259.7    154.6 / 154.6
============================  ===============  ===============  ===============

Before and after, revision A at SS (the earlier figures from
``handoff_views_04``):

=========================  ===========================  ===========================
view against               before                       after
=========================  ===========================  ===========================
top, hierarchical timing   2,055 ports untimed, FAIL    all rows within 0.8 ps, PASS
top, flat timing           3,143 untimed, ``scan_en``   all rows within 3.3 ps, PASS
                           +198.3 ps, FAIL
partition, its netlist     546 untimed, ``lane_on``     all rows within 0.3 ps, PASS
                           -165.9 ps, FAIL
=========================  ===========================  ===========================

Listed rows
-----------

These rows are listed and not judged. The figure is the read-back's period
minus slack. Under a bound of 1,000 ps the path's delay is therefore the
figure minus 9,000 ps, and under the 10,000 ps bound of ``scan_en`` it is
the figure itself. Revision A at SS, netlist / model, in ps:

======================================  ===================  ===================  ===================
row                                     top, flat            top, hierarchical    partition
======================================  ===================  ===================  ===================
``rst_core_n``, own clock               9,950.5 / 9,619.9    9,813.1 / 9,619.9    9,587.9 / 9,447.8
``rst_rx_n``, own clock                 9,847.9 / 9,482.3    9,683.9 / 9,482.3    9,455.0 / 9,291.6
``rst_core_n``, crossing                9,825.5 / 9,459.5    9,661.5 / 9,459.5    9,458.1 / 9,294.8
``rst_rx_n``, crossing                  9,900.1 / 9,568.1    9,761.2 / 9,568.1    9,508.5 / 9,367.0
``scan_en`` from clk_core, crossing     792.7 / 426.2        628.0 / 426.2        605.0 / 442.5
``scan_en`` from clk_rx, crossing       824.6 / 492.8        687.6 / 492.8        636.9 / 497.2
``lane_on[0]``, crossing                none                 none                 9,085.4 / 8,919.5
``lane_on[1]``, crossing                none                 none                 9,089.3 / 8,923.6
``pair_id[0..2]``, own clock            none                 none                 9,137.9 to 9,141.3 /
                                                                                  8,995.7 to 9,000.1
======================================  ===================  ===================  ===================

Every listed path meets its bound on the netlist sides. The closest is the
top's ``rst_core_n`` to the registers of its own clock, flat, at 950.5 ps of
1,000 ps. The model's crossing figures are its check arcs against the other
clock's pin, which do not hold the latency-free bound, so they are not a
measure of it. Revisions B and C read within 0.9 ps of these rows, and TT
and FF are in ``build/readback/rev?/shift/compare_*.log``. The crossing rows
carry no hold figure, because the SDC has no hold check on these paths.

Checks of the read-back
-----------------------

Each new failure was seen once, by hand, on the partition at SS:

- a copy of the partition's netlist with its four gates replaced by an
  empty module fails with ``readback_timing: no clock gate in lane_pair``,
- a copy of the session that cuts with ``-from`` a clock ``-through`` the
  ports fails with ``readback_timing: removing the cuts changed the
  constraints' exceptions``.

``make handoff-readback-selftest`` passed, and its shift case fails as it
must::

    readback_compare: scan_en setup (clk_core): 492.7490230000003 flat, None in the model
    case shift_view_swapped: fails, as it must

What ran
--------

``make handoff`` (with ``-o`` for the five XOR targets) took 3 minutes. The
45 shift sessions ran five at a time, single-threaded, in 26 minutes, and
the top's hierarchical and model sessions of revision A at FF ran again
afterwards, because the hierarchical one had started while the script was
being rewritten and stopped on a syntax error. Then every other part of the
read-back ran as its own target, with the new script, at most six sessions
at a time:

==================================  ===========  ===========  ===========
part                                revA         revB         revC
==================================  ===========  ===========  ===========
``readback-pins``                   PASS         PASS         PASS
``readback-timing``                 PASS         PASS         PASS
``readback-partition``              PASS         PASS         PASS
``readback-sdc``                    PASS         PASS         PASS
``readback-gatesim`` (12 runs)      PASS         PASS         PASS
``readback-shift``                  PASS         PASS         PASS
==================================  ===========  ===========  ===========

The functional tables and comparison logs of every revision (33 files a
revision) are byte-identical to those of ``handoff_views_04``.

Not checked
-----------

- ``make handoff-readback`` was not run as one target, so its closing
  verdict line was not seen. Its parts were run one by one as above.
- The project's flat timing in shift mode still leaves the SE pins of the
  clock gates at 1 and so leaves the gated registers unclocked. It needs the
  same case analysis in its own script.
- The crossing bounds are not held by any view. The chip must time them
  against the block's constraints.
