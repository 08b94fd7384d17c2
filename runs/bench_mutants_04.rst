Gating rules in the sign-off's bench, and the Gray-bit catch on every lane
==========================================================================

The lane gating checker cannot join the sign-off's bench. The sign-off
refuses any bench that reaches inside the design, and most of the designs it
runs the bench on no longer hold the names that the rules read. The checker
stays in the simulator's file list, so top mutant 105 and partition mutant 99
still survive the sign-off. The underflow section of reset_rx now gives every
lane in turn the longest delay, and a write pointer whose Gray bit 0 is held
at 0 fails reset_rx on each of the 16 lanes. The bench still has twelve runs,
and the RTL and the mutant draw are unchanged.

Gating checker and the sign-off
-------------------------------

The sign-off builds its bench with Verilator from the bench files of the
design file, and passes the same two defines (``FUNCTIONAL`` and an empty
``UNIT_DELAY``) to the RTL, to both netlists and to the mutant builds, so no
define tells one design from another. Its design check fails a bench that
reaches inside the design. We added the checker to the bench files of a copy
of the project and tried three ways of attaching it, each with ``signoff run
signoff/lphy_top.toml --only design``:

- ``bind lane_pair``, as in the simulator's runs::

      fail bench/inside: 1 places where the bench reaches inside the design: tb/lane_gating_rules.sv:53 bind lane_pair

- an instance in ``lphy_tb`` reading the ports of ``dut.u_pair0`` and the
  pins of its gate cells::

      fail bench/inside: 13 places where the bench reaches inside the design: tb/lphy_tb.sv:1424 dut.u_pair0, ...

- ``bind ICGx1_ASAP7_75t_R``, into the gate cell::

      fail bench/inside: 1 places where the bench reaches inside the design: tb/lane_gating_rules.sv:56 bind ICGx1_ASAP7_75t_R

Past that check, the names would still be missing. Every rule reads the
enable of a gate, and three of them also read the write side's flag
``rx_enabled`` or the reset flops ``core_in_reset`` and ``rx_in_reset``. The sign-off's own build folders of ``release_1_2`` show what
each design keeps:

==================  ==============================  ==========================  =========  =========
sign-off step       what stands for ``lane_pair``   gate enables                flag,      its ports
                                                                                resets
==================  ==============================  ==========================  =========  =========
bench, coverage     its RTL                         pin ``ENA`` of ``u_icg``    yes        yes
mutants, top        nothing, as ``lphy_top`` is     pin ``ENA``, under one      no         no
                    flattened                       escaped name
mutants, partition  ``lane_pair`` flattened         pin ``ENA``, under one      no         yes
                                                    escaped name
gatesim, top        its RTL, inside the flattened   yes                         yes        yes
                    top
gatesim, partition  its netlist, flattened, with    no, each gate is an         no         yes
                    cells as expressions            unnamed latch
==================  ==============================  ==========================  =========  =========

gatesim runs the synthesized and the final netlist alike. A gate of the top's
mutant build is named ``\u_pair3.g_lane[0].u_core_gate.u_icg``, one
identifier where the RTL has a path, and the partition's is
``\g_lane[0].u_core_gate.u_icg``. The top's gate-level runs name the
partitions ``\u_u_pair0`` to ``\u_u_pair7``.

With ``bind lane_pair`` and the design check set aside, ``signoff run
signoff/lane_pair.toml --only mutants`` on the copy stops at once::

    error run: the bench does not build: %Error: tb/lane_gating_rules.sv:63:24: Can't find definition of scope/variable: 'g_lane'

In the top's mutant build the bind would find no ``lane_pair`` and check
nothing. No rule can be written on the partition's ports alone, because none
of them carries a gate, and the top's ports carry none either. We stopped
there.

The sign-off plants a partition mutant in all eight copies of ``lane_pair``
(its bench note reads ``tested through a level above, as lphy_tb.dut.u_pair0,
lphy_tb.dut.u_pair1, ...``). The partition's survivors 5, 18, 101, 105 and 108
in local lane 0 are therefore in lanes 0, 2, ..., 14 of the top, and lanes 2
to 14 do power down. They survive for the same reason as 99: no port shows
the gate. The previous record put them in lane 0 of the top alone, which
holds only for a mutant in ``u_pair0``. Two of them, broken in local lane 0
of every copy of the RTL, fail the checker in the simulator's width run, on
``u_pair4`` and ``u_pair5`` first::

    pair101_lane0_only: fails core_gate_closed, as it must
    pair105_lane0_only: fails core_gate_closed, as it must

Write pointer Gray bit 0 on every lane
--------------------------------------

reset_rx ends with stops of every lane, 56 receive cycles each, and between
two stops each lane takes a number of words that is 1 modulo 4. The lane with
the longest delay runs dry first while the others still deliver, so over four
stops its write pointer rests once on each value modulo 4, and a wrong word
of that lane lands in a complete beat. Before, lane 0 had the longest delay
for all four stops. Now each lane has it for four stops, lanes 0 to 15 in
turn, and lane 0 again at the end. The longest delay moves at the end of a
stop, while the buffers are dry, and the link realigns on the new skew. After
its turn a lane keeps a delay of 4 words, the largest of the random skews.
The run's watchdog grows by 1,500 cycles for each stop.

``make underflow-selftest`` holds bit 0 of one lane's Gray-coded write
pointer at 0 where the read side takes it, in sixteen copies of the RTL, one
for each lane, and requires reset_rx to fail on each. All sixteen fail::

    gray_bit0_lane0: fails received beat matches no beat sent on the lanes, as it must
    ...
    gray_bit0_lane15: fails received beat matches no beat sent on the lanes, as it must

Each lane fails during its own four stops, lane 0 at cycle 18,349 and lane 15
at cycle 48,507, except lane 8, which the late lane of the power-up catches
earlier (``ERROR at cycle 12946: 6 beats lost before beat 12532``). The same
sixteen cases fail at +5,600 ppm with seed 3, where the unbroken RTL passes.

reset_rx grows from 20,771 to 51,971 cycles at seed 1 and 0 ppm in the
simulator. In the sign-off's bench it took 4.1 s (1.0 s in ``release_1_2``),
and the twelve runs 14.3 s together, within the 40 s of the design file. At
-5,600 ppm revisions A and B still fail reset_rx at its power-up check, before
the section, as before.

Sign-off runs
-------------

Both levels ran ``signoff run ... --only design,bench,mutants`` with the
default draw, the top with ``-j 2`` and the partition with ``-j 1``, and
revision C's top ran the same checks with ``-j 3``. Design and bench passed on
all three, every run BENCH PASS. The draw is the same as in ``release_1_2``
on each (every number, draw and change in ``mutants.csv`` alike), and so are
the scores and the survivors. Some mutants are now first caught by another
run, because the sign-off stops a mutant at its first failing run and reset_rx
is longer.

===================  ============  ==========
level and draw       release_1_2   this run
===================  ============  ==========
top, all             30/30         30/30
top, control         18/20         18/20
lane_pair, all       28/30         28/30
lane_pair, control   16/20         16/20
revision C, all      30/30         30/30
revision C, control  18/20         18/20
===================  ============  ==========

Report lines::

    lphy_top   100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    lphy_top   90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    lane_pair  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    lane_pair  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    lphy_top_revc  100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    lphy_top_revc  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

gatesim ran on the synthesized and final netlists of ``release_1_2``, copied
into our build folder, with ``--only gatesim``, the top with ``-j 3`` and the
partition with ``-j 1``. Both passed, 24 of 24 items, every run from three
random starts and from all ones. reset_rx on the partition's final netlist took 45.8 s (16.6 s
in ``release_1_2``) and on the top's 15.6 s (8.0 s).

Coverage of the top is unchanged, with ``--only coverage``: lines 730 of
736 (99.2%) and branches 282 of 286 (98.6%) on revision A, and 738 of 746
(98.9%) and 291 of 296 (98.3%) on revision C, as in ``release_1_2``.

Partition mutant 29 was again caught first by width at seed 2 at -5,600 ppm.
Repeated on reset_rx from the sign-off's own mutant build, it fails there
too, first through the late lane 8 of the power-up and then in the section::

    ERROR at cycle 12942: 6 beats lost before beat 12528
    ERROR at cycle 18247: received beat matches no beat sent on the lanes

Survivors
---------

Top mutants sit in one instance. A partition mutant sits in every copy of
``lane_pair``, so local lane 0 is lanes 0, 2, ..., 14 of the top and local
lane 1 is lanes 1, 3, ..., 15. Top lane numbers below are ``2 * pair + local
lane``. Revision C's draw leaves top 90 and its own mutant 106, which is top
105 moved to ``lane_rd.sv:277`` by the partition's revision B patch.

========  ======================  ==============================  ==========================================
mutant    where                   what it changes                 why no test tells it apart
========  ======================  ==============================  ==========================================
top 90    ``lane_rd.sv:139``,     ``ahead[0] == W_SKP`` held at   While adds are pending the word ahead is a
          ``u_pair5`` local lane  1 in the stall term ``add_left  SKP word anyway, because an added word
          0 (lane 10)             != 3'd0 && ahead[0] == W_SKP``  reads the set's first SKP word again. Only
                                                                  a writer that laps the reader could change
                                                                  it, and the overflow limit prevents that.
                                                                  The unit proof fails on its free ``tags``
                                                                  input (``runs/bench_mutants_03.rst``).
top 105   ``lane_rd.sv:275``,     ``rx_type == W_NONE`` held at   The lane's core gate never closes after
          ``u_pair3`` local lane  0 in ``idle``                   the lane powers down. Only clock power
          0 (lane 6)                                              changes, and no port shows the gate. The
                                                                  checker fails core_gate_closed in the
                                                                  simulator, and cannot join the sign-off.
pair 5    ``sync_bit.sv:12``,     ``u_enabled_sync.stage1`` held  The read side never sees the write side's
          local lane 0            at 1                            flag fall, so ``idle`` never holds and the
                                                                  core gate stays open. Power only.
pair 18   ``lane_rd.sv:274``,     ``enabled_q == 2'b00`` held at  The gate may close up to two edges sooner
          local lane 0            1 in ``idle``                   after the flag falls. The buffer is empty
                                                                  and nothing reads then, so the gated flops
                                                                  hold what they would have clocked in.
pair 99   ``lane_rd.sv:274``,     the whole ``idle`` term held    The core gate never closes. Power only.
          local lane 1            at 0
pair 101  ``lane_pair.sv:127``,   ``tx_idle`` held at 0 in        The core gate's enable is always 1. Power
          local lane 0            ``!tx_idle``                    only.
pair 105  ``lane_pair.sv:127``,   ``!rd_idle`` held at 1          As 101.
          local lane 0
pair 108  ``lane_rd.sv:63``,      the reset of ``enabled_q``      ``enabled_q`` shifts in the flag within
          local lane 0            lost                            two edges, while ``core_in_reset`` holds
                                                                  the gate open, so every reset the bench
                                                                  gives ends in the same state.
========  ======================  ==============================  ==========================================

Every survivor but top 90 changes only when a lane's core gate closes. The
proof that the sign-off tries on a survivor was undecided on each within its
time.

Revisions B and C
-----------------

Revision B's benches are revision A's ``tb/`` as it stands, so they take the
new section unchanged. Revision C's patch applied with an offset of 20 lines
in six of its bench hunks, and was regenerated so that it applies with no
offset. Its content is the same.

============================  ==================================================
target                        result
============================  ==================================================
``make sim``                  12 of 12 runs BENCH PASS
``make sim-lphy_top-revb``    12 of 12 runs BENCH PASS
``make sim-lphy_top-revc``    12 of 12 runs BENCH PASS, reset_rx at -5,600 ppm
                              included
``make gating-selftest``      10 of 10 cases fail their rule
``make underflow-selftest``   16 of 16 lanes fail reset_rx
============================  ==================================================

Not checked
-----------

- The gating rules in the sign-off's bench, gate-level and mutant runs, which
  cannot carry the checker (above).
- An equivalence proof of any survivor.
- The sign-off's bench, gatesim and mutant runs of revision B at either
  level. Its bench runs pass in the simulator.
- reset_rx at -5,600 ppm on revisions A and B, which fails before the section.
