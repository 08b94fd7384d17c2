Bench checks for clock gating and the write pointer's Gray code
================================================================

The mutant checks of both levels passed their bars but left two survivors at
the top and six in ``lane_pair``. All eight change only the lanes' clock gating
or cannot reach the ports. We settled when each lane gate must be closed and
open (Douala-LPHY interface, Lane clock gating), wrote those rules as
assertions in a checker that the testbench binds into every ``lane_pair``,
and added a directed underflow
section to reset_rx for the write pointer's Gray bit 0. The bench still has
twelve runs.

Clock gating
------------

The gating rules are five concurrent assertions per lane in the checker
``lane_gating_rules`` (``tb/lane_gating_rules.sv``), which the testbench binds
into every ``lane_pair``. They read the enable pin of each gate cell, the
partition's ports and its reset flops, and hold nothing of their own. The
simulator's file list carries the checker and the sign-off's bench does not,
because a netlist has none of the names it reads, so the RTL, the mutant
builds and the sign-off's bench are unchanged.

===================  ====================================================  ==========================
assertion            rule (clock edges of the gate's own clock)            bad RTL that fails it
===================  ====================================================  ==========================
core_gate_closed     closed when ``lane_on`` is low for two edges, P1      enable synchronizer stuck
                     shows, the buffer is empty, not reading, ``rx_type``  at 1, ``idle`` stuck at 0,
                     is NONE, no reset, and the write side's enable flag   ``!tx_idle`` or ``!rd_idle``
                     has been low for six edges                            stuck at 1, ``rx_type ==
                                                                           W_NONE`` stuck at 0
core_gate_open       open while ``lane_on`` is high                        ``lane_on`` left out
core_gate_drain      open three edges after the flag is high               ``enabled_q == 2'b00``
                                                                           stuck at 1, ``enabled_q``
                                                                           held in reset
rx_gate_closed       closed when ``lane_on`` has been low for five edges   enable stuck at 1
                     and no reset
rx_gate_open         open when ``lane_on`` has been high for four edges    ``rx_on`` left out
===================  ====================================================  ==========================

``make gating-selftest`` makes ten copies of the RTL, each with one term of
the gate enables broken as in the right column, runs the width run on each in
the simulator and requires the run to fail and name the rule. All ten fail as
they must::

    enabled_sync_stuck: fails core_gate_closed, as it must
    enabled_q_ignored: fails core_gate_drain, as it must
    read_idle_never: fails core_gate_closed, as it must
    tx_idle_ignored: fails core_gate_closed, as it must
    read_idle_ignored: fails core_gate_closed, as it must
    enabled_q_cleared: fails core_gate_drain, as it must
    output_type_ignored: fails core_gate_closed, as it must
    core_gate_without_lane_on: fails core_gate_open, as it must
    rx_gate_stays_open: fails rx_gate_closed, as it must
    rx_gate_late: fails rx_gate_open, as it must

``make sim`` used to pass a run on its last line alone, so an
assertion that failed in a run that ended with BENCH PASS went unseen. It now
also needs the simulator's exit code to be 0.

The mutant score does not move. The sign-off builds its mutants from the RTL
without assertions and runs its own bench, which does not carry the checker,
so only the simulator's runs on the RTL see these rules. Five of
the six partition survivors sit in ``g_lane[0]`` of ``u_pair0``, which is lane
0 of the top. Lane 0 belongs to every width and is never powered down, so its
core gate's enable is held at 1 by ``lane_on[0]`` and no rule can fail there.
The ten bad copies above break the same terms in every lane, and the rules
fail on the lanes that power down.

Write pointer Gray bit 0
------------------------

Partition mutant 29 holds bit 0 of the Gray-coded write pointer at 0. The
read side then takes the pointer as one word further whenever it rests on a
value of 2 modulo 4, and reads an unwritten word if it catches up with the
writer there. Before this change it was caught by reset_rx, status_saturated
and width at seed 2, each time by a provoked underflow that happened to meet
that pointer phase.

reset_rx now ends with four stops of every lane, 56 receive cycles each. Lane
0 has the longest delay in that run, so it runs dry first while the other
lanes still deliver words, and a wrong word of lane 0 lands in a complete x16
beat. Between two stops every lane takes a number of words that is 1 modulo 4,
counted in ``clk_rx`` edges, so over four stops lane 0's write pointer rests
once on each value modulo 4. The words of a stop are discarded from the link
model's retimer as they fall due, because four stops of backlog would take the
retimer's SKP drops longer to work off than the run lasts. A stop outlasts the
receive idle detection, so no elastic-buffer error is counted. Lane 0 may
count a deskew failure after a stop, depending on the clock offset, so the
section leaves deskew counts open.

With the signoff's mutant build and this bench, mutant 29 failed every
reset_rx run we tried: seeds 1 to 6 at 0 and +5,600 ppm, and seeds 1, 3 and 5
at -5,600 ppm. Where no earlier part of the run caught it, the section did::

    seed 2, 0 ppm:      ERROR at cycle 18349: received beat matches no beat sent on the lanes
    seed 1, +5600 ppm:  ERROR at cycle 17314: received beat matches no beat sent on the lanes

The same runs without a mutant pass at 0 and +5,600 ppm. At -5,600 ppm
reset_rx fails without a mutant, also before this change, at its power-up
check (``the power-up EIEOS was sent before the returning lanes were
checked``). The run is specified at 0 ppm. The section adds about 3,500 cycles
to reset_rx (17,239 to 20,771).

Only local lane 0 of a partition whose lane 0 is lane 0 of the top is made
deterministic. A Gray-bit mutant in another lane is still caught only when an
underflow meets the phase.

Mutants that cannot reach a port
--------------------------------

Top mutant 90 holds ``ahead[0] == W_SKP`` at 1 in the stall term of
``lane_rd``. The argument of the previous round stands: SKP words that a lane
adds are reads of the first SKP word of the set again, so the word ahead is a
SKP word whenever adds are pending, unless the writer laps the reader, which
the overflow limit prevents. The equivalence checker cannot confirm this at
the unit. With the mutated ``lane_rd`` against the original it ends NOT
EQUIVALENT (exit 1) at ``ram_raddr[0]`` in frame 22, with and without the
reset named, because the unit's
``tags`` input is free and can change the word ahead under a pending add, a
state that the partition does not reach. The proof at the partition level
was not run.

For the ``u_pair0`` lane 0 mutants we tried the partition with the mutated
``!rd_idle`` term (lane 0 only) against the original, with ``lane_on[0]`` held
at 1. The checker gave no answer (exit 2) within 519 s, and again within 388 s
with the resets named and the gates taken as enables. An open formal tool was
not tried in its place. The scripts are ``tools/prove_mutant.sh`` and the
cases in ``tests/proofs/cases.txt`` (``make mutant-proofs``).

Survivors
---------

=====  ======  ==========================================  ==========================================
level  number  mutant                                      now
=====  ======  ==========================================  ==========================================
top    90      ``lane_rd.sv:133`` ``ahead[0] == W_SKP``    survivor, argued unreachable, unit proof
               stuck at 1 in ``stall`` (``u_pair5``)       fails on a free input (above)
top    105     ``lane_rd.sv:269`` ``rx_type == W_NONE``    fails core_gate_closed in the simulator;
               stuck at 0 in ``idle`` (``u_pair3``)        survivor in the sign-off
pair   5       ``u_enabled_sync.stage1`` stuck at 1,       lane 0 never powers down; the same break
               lane 0                                      in every lane fails core_gate_closed
pair   18      ``enabled_q == 2'b00`` stuck at 1, lane 0   as 5; core_gate_drain
pair   99      ``idle`` conjunction stuck at 0, lane 1     fails core_gate_closed in the simulator;
                                                           survivor in the sign-off
pair   101     ``tx_idle`` stuck at 0 in ``!tx_idle``,     as 5; core_gate_closed
               lane 0
pair   105     ``!rd_idle`` stuck at 1, lane 0             as 5; core_gate_closed
pair   108     reset of ``enabled_q`` held, lane 0         as 5; core_gate_drain
pair   29      Gray bit 0 of the write pointer held at 0   caught by the reset_rx section every time
=====  ======  ==========================================  ==========================================

Scores
------

==================  ==========  ==========
level               before      after
==================  ==========  ==========
top, all            30/30       30/30
top, control        18/20       18/20
lane_pair, all      28/30       28/30
lane_pair, control  16/20       16/20
==================  ==========  ==========

Report lines before this change::

    lphy_top   100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    lphy_top   90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    lane_pair  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    lane_pair  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

After it, with the same survivors (mutant 29 caught first by width at seed 2,
as before)::

    lphy_top   100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    lphy_top   90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    lphy_top   survivor 90 (control): rtl/lane_rd.sv:133: 'ahead[0] == W_SKP' stuck at 1 ...
    lphy_top   survivor 105 (control): rtl/lane_rd.sv:269: 'rx_type == W_NONE' stuck at 0 ...
    lane_pair  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    lane_pair  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The one set aside in ``lane_pair`` is mutant 7, ``test_mode`` held at 0 in a
reset synchronizer, which shows only in scan mode. It is not the Gray-bit
mutant.

Assertions inside the RTL
-------------------------

The rules were first written inside ``lane_pair``, next to the gates. There
``core_gate_drain`` failed in Verilator once in each width run and in
reset_rx, at lane 1 of ``u_pair0`` at the step from x2 to x1, while the
simulator passed::

    [1266000] %Error: lane_pair.sv:241: Assertion failed in lphy_tb.dut.u_pair0.g_lane[1].core_gate_drain: 'assert' failed.

The clocks do not coincide (``clk_rx`` runs 0.37 ns after ``clk_core`` in
both simulators). Verilator kept one ``$past`` history for the name
``rx_enabled`` of the lane loop, fed from lane 0, so lane 1's rule saw lane
0's flag, which stays high at x1. The bound checker reads the flag as a bit of
a port, gets one history per lane, and passes width and reset_rx in
Verilator too, where it still fails the ``enabled_q_ignored`` case.

Not checked
-----------

- The gating rules in the sign-off's bench and mutant runs, which do not
  carry the checker.
- An equivalence proof of any survivor. Both tries above failed or gave no
  answer, and no open formal tool stood in.
- The Gray-bit catch for lanes other than lane 0.
- reset_rx at -5,600 ppm, which fails before and after this change.
