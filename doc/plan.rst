Douala-LPHY plan
================

Douala-LPHY is the x16 flit-mode logical PHY of a PCIe 6 / CXL 3
memory-expansion controller, built on ASAP7 for 1.0 GHz. The top,
``lphy_top``, takes 1024-bit beats from the flit layer, stripes them byte by
byte over 16 lanes of 64-bit PIPE words, and rebuilds received beats from the
deskewed receive lanes. Eight copies of one hardened partition, ``lane_pair``,
do the per-lane work for two lanes each. What is seen at the ports and
registers is specified in Douala-LPHY interface. Where this plan and that note
differ, the note holds.

Sizes marked *first cut* are replaced by the figures of the first synthesis
and fixed at RTL freeze.

Levels and units
----------------

==========  =============  ==========================  ==========================================
level       module         instances                   size (first cut)
==========  =============  ==========================  ==========================================
top         ``lphy_top``   1                           about 18,000 cells of its own
partition   ``lane_pair``  ``u_pair0`` to ``u_pair7``  about 20,000 cells and two SRAMs each
==========  =============  ==========================  ==========================================

Partition ``u_pair<k>`` serves lanes ``2k`` (local lane 0) and ``2k+1`` (local
lane 1). The top holds these units:

- ``tx_gearbox`` holds the skid register, the beat register, the SKP schedule,
  the beat-accept control and the stripe crossbar into the per-lane lane
  registers.
- ``rx_destripe`` unfolds deskewed lane words into the receive beat register
  and merges status packets into free receive cycles.
- ``deskew_ctrl`` aligns the lanes at SKP ordered sets and makes the add/drop
  decision for all lanes.
- ``l0p_ctrl`` decodes configuration packets, holds the transmit and receive
  widths and the registers, drives the lane power states and raises status
  events.
- The PIPE receive register takes ``pipe_rx_data`` and ``pipe_rx_valid`` on
  ``clk_rx`` in the south strip, in front of the partitions.

The partition holds these units:

- ``lane_tx`` per lane, on ``clk_core``: input register, scrambling,
  ordered-set insertion, precoding and the PIPE output register.
- ``lane_rx`` per lane, on ``clk_rx``: input register, block alignment, byte
  realignment, word classification and the write side of the elastic buffer.
- ``eb_ram`` per lane: the wrapper around ``fakeregfile_64x64``.
- ``lane_rd`` per lane, on ``clk_core``: read control with add and drop, the
  deskew hold, descrambling and the output register to the top.
- ``lane_status``: the two lanes' counters and status bits.

Clock gates, synchronizers and reset synchronizers sit behind the wrappers
``clock_gate``, ``sync_bit`` and ``reset_sync`` at both levels. The narrowest
L0p width is ``MIN_WIDTH`` in ``lphy_pkg`` (x1 is planned, x4 to x1 are
accepted). It is set once after the first synthesis to bring the top nearest
its size estimate.

Cells at synthesis
~~~~~~~~~~~~~~~~~~

The tables count the cells of each unit at synthesis with ``MIN_WIDTH`` at 1.
The flow's netlists are flat and keep unit names on registers only, so
``make cell-table`` synthesizes each level a second time with the same script
and settings and every unit kept as a group. Logic is still optimized across
the unit borders, and the grouped netlist holds the same cells, type by type,
as the flow's netlist, which the table script checks.

A cell of the level that lies outside every group is counted with the unit
that alone feeds it, which is mostly the inverter behind an output flop, and
the column *at its outputs* gives that share. Cells fed by several units are
listed as *between units*. The SRAMs are counted in ``eb_ram``. The grouped
run drops the 800 ps bound on the write-pointer synchronizers, whose pins lie
inside a kept unit there, and its cells still match.

.. table:: Cells of ``lane_pair`` at synthesis (``make cell-table``, commit ``122c9e4``)

   ====================  =========  =====  ===============  =========
   unit                  instances  cells  at its outputs   registers
   ====================  =========  =====  ===============  =========
   ``lane_rx``           2          3,682  445              950
   ``lane_tx``           2          2,999  134              326
   ``lane_rd``           2          1,612  294              278
   ``lane_status``       2          251    54               58
   ``eb_ram``            2          21     0                0
   ``clock_gate``        4          20     0                0
   ``reset_sync``        4          15     0                8
   ``sync_bit``          2          6      0                4
   ``lane_pair`` itself             29                      5
   between units                    430                     0
   total                            9,065                   1,629
   ====================  =========  =====  ===============  =========

Of the cells between units, 411 are fed by ``lane_rx`` and ``lane_rd`` of one
lane, where the tag flops of ``lane_rx`` are read at the address of ``lane_rd``.
The other 19 are fed by the reset synchronizers or ``lane_rd`` together with
the partition's own ports or registers.

.. table:: Cells of ``lphy_top`` at synthesis, partitions aside (``make cell-table``, commit ``122c9e4``)

   ====================  =========  ======  ===============  =========
   unit                  instances  cells   at its outputs   registers
   ====================  =========  ======  ===============  =========
   ``tx_gearbox``        1          10,545  1,144            4,499
   ``rx_destripe``       1          6,339   1,051            2,187
   ``deskew_ctrl``       1          820     38               113
   ``l0p_ctrl``          1          484     67               130
   ``reset_sync``        1          3       0                2
   ``lphy_top`` itself              2,131                    1,040
   between units                    33                       0
   total                            20,355                   7,971
   ====================  =========  ======  ===============  =========

The top's own registers are the 1,040 PIPE receive flops on ``clk_rx``.

The partition comes to 9,065 cells, its two SRAMs included, against the
first cut's estimate of about 20,000, with no unit left out, because
synthesis maps most of its logic into cells of three or more inputs (4,050 of
the 7,415 cells that are not registers, clock gates, tie cells or SRAMs).
Counted as two-input gates (a cell's inputs less one, for each output), the
same netlist holds 17,646.

Clocks and modes
----------------

==============  ================  =====================================================
clock           frequency         source
==============  ================  =====================================================
``clk_core``    1.0 GHz           controller, enters the north edge at the centre
``clk_rx``      1.0 GHz nominal   PHY, enters the south edge beside the notch,
                                  asynchronous to ``clk_core``
==============  ================  =====================================================

One ``clk_rx`` serves all 16 lanes. Each lane still has its own elastic buffer,
because the far transmitter runs from a separate reference clock and the
lane-to-lane skew must be absorbed per lane.

========  =============  ==============  ==============================
mode      ``scan_en``    ``test_mode``   clocks
========  =============  ==============  ==============================
func      0              0               1.0 GHz
shift     1              1               both at 100 MHz
========  =============  ==============  ==============================

In test mode the clock gates are open and the resets come straight from the
pins. The only crossings between the two clocks are the Gray-coded elastic
buffer pointers and the resets, both through two-flop synchronizers. The word
tags of the elastic buffer are written on ``clk_rx`` and read on ``clk_core``,
but only at addresses that the synchronized write pointer has already passed.

Transmit pipeline
-----------------

The flit layer keeps ``tx_beat_valid`` high in L0 and sends NOP flits when it
has nothing else. A taken data beat goes through the skid register into the
beat register and the stripe crossbar. At x16 the crossbar is plain wiring in
lane-major order, so byte ``b`` goes to lane ``b mod 16``, slot ``b div 16``.
Narrower widths are a recursive fold. From xN to xN/2, lane ``l`` takes four
bytes from itself and four from lane ``l + N/2``, byte-interleaved, and one
phase bit chooses the half. Lane 0 at x1 therefore sees four 2:1 fold levels,
and no vertical cut through the fold carries more than 256 bits. Only x16 has a
latency bound, so the fold paths may take extra pipeline stages where placed
timing asks for them.

=================================  =====  ====================================
transmit stage at x16              edge   placed in
=================================  =====  ====================================
port input register (beat taken)   0      north strip, above the lane group
skid register                      1      north strip, above the lane group
beat register                      2      north strip, above the lane group
lane register                      3      north strip, above the partition
partition input register           4      partition, north side
PIPE output register               5      partition, south side
=================================  =====  ====================================

The bound is 6 cycles for each beat at x16, including beats next to a SKP, a
configuration beat or a width switch. We use 5, and the spare cycle is kept
for placed timing.

The beat-accept control combines the skid state, gearbox phase, width, pending
switch and SKP schedule. In one cycle it produces the load enable of the beat
register and the next ``tx_beat_ready``. It sits above the notch, halfway
between lane 0 and lane 15. The phase and width selects are registered one-hot
and copied per lane group, so that no copy drives more than a few hundred mux
legs.

Slot reservation
~~~~~~~~~~~~~~~~

``tx_beat_ready`` comes from a register whose input sees ``tx_beat_valid`` and
``tx_beat_cfg`` straight from the port. Ready is raised for edge ``t`` only
when the beat register is known to be free at edge ``t + 2``, where a beat
taken at ``t`` arrives. Everything that can take that slot is known in time:

- SKPs, EIEOS and width markers follow from the SKP counter and the L0p state.
- A configuration beat, or a slot with ``tx_beat_valid`` low, is seen by the
  ready register's input at the edge where it happens, so ready is low at the
  next edge. Its flit slot becomes a SKP ordered set.

A taken beat therefore never waits, and a single skid register is enough. It
holds each beat for one cycle, like any other pipeline stage. A second skid
entry is needed only when ready reacts to a stall after the fact. It would also
add a 2:1 mux on 1,024 bits in front of the beat register, on the most crowded
path of the design.

At narrower widths a data beat takes ``16 / width`` cycles on the lanes, so
data beats are taken at most once in that many cycles. A slot without a data
beat takes only its 4-word ordered set, after which ready can rise again.

Receive pipeline
----------------

Out of deskew mode the lanes are read in lockstep, one word per lane per cycle.
The partition descrambles the word and registers it, the top registers it again
in the north strip, and ``rx_destripe`` builds the beat in the receive beat
register, which drives the port. There is no receive ready. A status packet is
sent in a cycle in which no data word is received, which against a saturated
stream at any width is the next received ordered set.

===================================  =====
receive stage at x16                 edge
===================================  =====
elastic-buffer read                  0
partition output register            1
top receive lane register            2
receive beat register (port)         3
===================================  =====

The bound is 6 cycles and we use 3. The receive latency cannot be seen
at the ports, so it is measured by the project's own check.

SKP schedule and throughput
---------------------------

A SKP ordered set is four words on every active lane (three SKP words and a
SKP_END that carries the scrambler state and the transmit width code). It is due once ``SKP_INTERVAL``
(512) cycles have passed since the end of the previous one and starts at the
next flit boundary. Every ``EIEOS_INTERVAL``-th scheduled SKP ordered set
(32 after reset) is preceded by a four-word EIEOS.

A flit slot without data (a configuration beat, ``tx_beat_valid`` low, or a
missing second half) is filled by a SKP ordered set on the lanes, and the SKP
count restarts there. Such a slot therefore costs 4 lane cycles once, and does
not add to the scheduled SKP load.

At x16, 512 beats take 516 cycles, which is 992.2 beats per 1000 cycles. The
EIEOS adds 4 cycles to every 32nd interval, so 16,384 beats take 16,516
cycles, or 992.0 per 1000 cycles. The EIEOS costs about 0.24 beats per 1000
cycles. A flit divides 512 cycles at each width, so the interval is 516 cycles
at all widths and the rate halves with each width step.

=======  ===========================
width    beats per 1000 cycles
=======  ===========================
x16      992
x8       496
x4       248
x2       124
x1       62
=======  ===========================

The sustained workload of the testbench prints these figures, held by the
limits to at least 990, at least 990 and at most 6:

- ``FIGURE tx_beats_per_kcycle N``
- ``FIGURE rx_beats_per_kcycle N``
- ``FIGURE tx_latency_cycles N`` (the largest, beat sampled to first PIPE
  word)

Elastic buffer and deskew
-------------------------

Each lane writes block-aligned words with ``pipe_rx_valid`` high into its 64
word buffer on ``clk_rx``, each with a word tag in a flop array. The read side
starts once the fill reaches 32 (``EB_MID``) and then reads one word per cycle,
except for deskew holds and SKP additions.

Deskew
~~~~~~

- Deskew mode is on after reset, whenever a lane becomes aligned or starts
  reading, and after a lockstep mismatch.
- In deskew mode each reading lane stops after its SKP_END. When all reading
  lanes have stopped, they resume in the same cycle and deskew mode ends.
- A lane that reads its SKP_END up to ``MAX_SKEW`` (8) cycles after the first
  one is in time. If some lane has not stopped by then, it is counted as a
  deskew failure, all lanes resume, and deskew mode stays on for the next SKP
  ordered set. Without this timeout one lane with a corrupted SKP_END would
  hold the other 15 until their buffers overflow, about 31 cycles later.
- Out of deskew mode every reading lane must read its SKP_END in the same
  cycle. A lane that does not, while another does, is counted as a deskew
  failure, the link goes down and deskew mode is set.

A returning lane joins lanes that already carry data, so we treat it apart
from them:

- The reading lanes that are deskewed are the data lanes, the others are
  joining. The ``MAX_SKEW`` timer starts at the first data lane's stop, and at
  the first stop of any lane only while none is deskewed.
- A joining lane that stops early waits for the data lanes without a limit of
  its own. Only the data lanes' holds are bounded, because theirs are the
  buffers that sit high.
- An aligned lane that has not started reading is waited for, so that a lane
  that starts late still deskews at its first SKP ordered set instead of
  holding alone after the data lanes have passed.
- A stop that ``deskew_ctrl`` sees in the three cycles after a release belongs
  to a lane that the release has already freed, and is ignored. Counting it
  started a second round from lanes that were reading, and the link came up in
  the middle of a beat.

Add and drop
~~~~~~~~~~~~

Each reading lane reports its fill to ``deskew_ctrl`` as 0 inside the band
``EB_MID +/- EB_BAND`` (1 word, revision B 2 words), or else as its distance
from ``EB_MID`` clipped to -3 and +3. At the start of each SKP ordered set the
lowest report of the data lanes decides for every reading lane. A negative
report adds that many SKP words, a positive one drops that many, as long as
SKP words are left ahead of the SKP_END. All lanes add or drop the same count,
which keeps them in lockstep. Per-lane decisions would break the deskew at each
SKP.

Two kinds of report are left out of the decision:

- A joining lane starts at ``EB_MID``, below data lanes that run high with
  ``clk_rx`` fast. Its report would stop their drops for as long as the join
  takes.
- A lane that the transmit side has left drains while the words before the
  width marker are read. Its report would add three SKP words to the set that
  follows the marker.

Three words per 516 cycles is 5,814 ppm, which covers the 5,600 ppm between
``clk_rx`` and ``clk_core`` with SRIS and spread spectrum. A retimer in the link
compensates its own offset by adding or dropping SKP words, so the received
ordered sets can be longer or shorter than four words. The read side counts the
SKP words as they come, and the band absorbs a short set until the next one.

The fill stays inside the buffer at the worst offset. Between two decisions the
fill drifts by at most 516 x 5,600 ppm = 2.9 words. The sum below assumes that a
timed-out deskew hold lands on lanes that are already at the full skew.

==========================================  ===========  ===========
highest fill, in words                      revision A   revision B
==========================================  ===========  ===========
``EB_MID``                                  32           32
band                                        1            2
drift between two SKP ordered sets          3            3
other lanes ahead by the skew               8            8
deskew hold                                 8            8
write pointer seen late by the read side    3            3
total, of 64                                55           56
==========================================  ===========  ===========

On the low side the lowest lane stays at or above ``EB_MID - EB_BAND - 3``
(28 words in revision A, 27 in revision B), far from empty.

A joining lane that stops early holds for the distance to the data lanes.
That is at most 4 words of fill difference, 8 of skew and 4 for the release,
which lifts it from about 36 to 52 words, below the overflow mark at 58.

Every deskew round also holds the data lanes for at least 4 cycles, because a
release reaches the lanes 4 cycles after the last stop. With ``clk_rx`` 5,600
ppm fast the drops win back only 3 - 2.9 = 0.1 word per SKP interval, so each
join keeps those 4 words for a long time. Four joins in a row (x1 to x16)
can add 16 words to the table above, which is more than the buffer has left,
so this case rests on the runs and not on the table:

==========================================  ===========
width run, seeds 3 to 8                     highest fill
==========================================  ===========
+5,600 ppm, skew up to 4 words              47
+5,600 ppm, skew up to 8 words              51
-5,600 ppm, skew up to 8 words              47
==========================================  ===========

Width changes (L0p)
-------------------

Widths are coded as in Douala-LPHY interface (0 is x16, 4 is x1). The
transmit and receive widths are held separately. Narrowing takes one
configuration packet:

#. A WIDTH packet naming a narrower width arrives at a flit boundary. It is the
   handshake.
#. Its flit slot carries a width marker (four WMARK words) on every powered
   lane in place of a SKP ordered set, and a SWITCHED event is raised.
#. Data continue at the new width from the next flit boundary. The lanes above
   the new width go to electrical idle.
#. The receive side switches its width when it reads the marker. It also
   takes the sender's width from every SKP_END, so a marker lost to a
   receive reset is made good at the next SKP ordered set.
#. A lane is put into P1 and its clocks are gated once both directions have
   left it and its elastic buffer is empty.

Widening takes two packets:

#. A POWER_UP packet names the target width. The returning lanes go to P0 and
   send FILLER beside the active lanes.
#. After ``POWERUP_TIME`` cycles (256 after reset), the next scheduled SKP
   ordered set is preceded by an EIEOS on every powered lane.
#. The returning receive lanes align on the EIEOS, start reading and are
   deskewed at the SKP. A LANES_READY status packet is then sent.
#. A WIDTH packet naming the target width switches as for narrowing. A WIDTH
   packet that arrives before the lanes are ready is refused and changes
   nothing.

Revision A switches at the handshake's own slot, so when a SKP is due at the
same boundary the marker goes first and the SKP follows at the next boundary.
Revision B checks whether a scheduled SKP ordered set is due within the next
flit. If it is, the handshake's slot carries the SKP ordered set and the
marker follows at the next flit boundary, so that no SKP spans a width change.
This term is in the single-cycle beat-accept loop.

Resets
------

``rst_core_n`` and ``rst_rx_n`` are active low, asserted asynchronously and
released through a ``reset_sync`` per domain in the top and in each partition.
A reset takes effect within 3 cycles of its clock and ends about 3 cycles after
its pin rises. Every other flop has a synchronous reset or none, because
ASAP7's scan flops have no asynchronous reset.

==================  ==============================================================
reset alone         effect
==================  ==============================================================
``rst_core_n``      Transmit, L0p state, registers and counters restart. Ready
                    is low, the width is x16 and all lanes are on. Each lane
                    sends an EIEOS and a SKP ordered set before data. Both sides
                    of every elastic buffer restart, so the receive link drops
                    until the lanes realign.
``rst_rx_n``        Block alignment and both sides of every elastic buffer
                    restart. The receive link drops until the lanes realign at
                    the next EIEOS and are deskewed. Transmit, widths, registers
                    and counters are kept.
==================  ==============================================================

- ``tx_beat_ready`` is forced low through the synchronizer's asynchronously
  asserted output, so no beat is taken at the first edge after
  ``rst_core_n`` falls. The AND gate costs about 135 ps of the 520 ps that the
  port budget leaves inside the top.
- The read side of each elastic buffer, its tags and the read control are reset
  by ``rst_core_n`` or by a synchronized copy of ``rst_rx_n``. The write side is
  reset by ``rst_rx_n`` or by a synchronized copy of ``rst_core_n``. Both
  pointers restart together, because a Gray pointer that is reset on one side
  alone changes several bits at once and the other side would see any fill.
- No data beat is delivered until both domains are out of reset and the lanes
  are aligned and deskewed again. Beats sent while the link is down are lost,
  not corrupted. The flit layer replays them. Status packets only wait for
  the core domain, so configuration packets are answered while the receive
  link is down.
- After a receive reset the far transmitter does not restart, so the lanes
  realign only at its next EIEOS. The periodic EIEOS bounds that wait to
  ``EIEOS_INTERVAL`` SKP intervals (16,516 cycles after reset) without any
  help from the far end. A lane that fails deskew or restarts its elastic
  buffer keeps its alignment and rejoins at the next SKP ordered set.
- The receive width comes back from the first SKP_END, so a width marker that
  was in the elastic buffers when they were cleared is not needed.
- When the link is up again a LINK_UP status packet goes ahead of the first
  data beat, which starts a flit. The flit layer drops a first half that it
  still holds, so its flit framing restarts with the link.

Floorplan
---------

The partition's core is sized for 52% utilization in the final layout. On this
kit the clock tree, repair and legalization add to the synthesized cell
area, so we size the core as

  core = (g x scan cell area + spares + taps + SRAMs) / 0.52

The first cut took g = 1.15 and gave 48 x 130 um. The layouts since have
shown 24% of growth from the scan netlist (1,425 um²) to the final cells
(1,761 um²), so the flow takes g = 1.20, which gives a partition of
47.952 x 97.2 um.

The partitions stand in one row on the south edge, in lane order from west to
east, all in R0. ``u_pair0`` to ``u_pair3`` lie west of the notch and
``u_pair4`` to ``u_pair7`` east of it. The die and the notch follow from the
partition's size, the channel and the strips, snapped to 0.864 um in x and
2.16 um in y.

======================  =====================  =======================================================
item                    built                  derivation
======================  =====================  =======================================================
partition               47.952 x 97.2 um       sizing rule above
channel                 8.208 um               8 um snapped to the partition pitch, limit 12 um
south strip             6.48 um                PHY port buffers and the PIPE receive flops
north strip             32.4 um                horizontal tracks, derived below
die width               519.264 um             (8 x 47.952 + 6 x 8 + 4 x 5.75) / (7/8)
die height              136.08 um              6.48 + 97.2 + 32.4
notch                   64.8 x 54.0 um         519.264 / 8 and 0.4 x 136.08, snapped
======================  =====================  =======================================================

The first cut was a 48 x 130 um partition, a 30 um north strip with a 4 um
margin above it, and a 520 x 170 um die.

North strip
~~~~~~~~~~~

The north strip holds the top's logic and carries the fold and unfold
crossbars from end to end. Its height is set by the horizontal tracks that
those wires take, not by its cells. We count the wires that cross a vertical
line of the strip, every 3 um along it, in the routed top. M2 also carries the
cells' pins and the rails, so we count half of its tracks as usable, and
three quarters of M4 and M6, which leaves room for the straps and for detours
around congestion:

  usable tracks per um = 0.5 / 0.036 + 0.75 / 0.048 + 0.75 / 0.064 = 41.2

In the routed top with the 34.56 um strip, built from commit ``dd267fc``
before the strip changed, the most wires crossed at x = 214 um,
at the west edge of the notch: 464 on M2, 422 on M4 and 386 on M6, 1,272 in
all, which need 1,272 / 41.2 = 30.9 um. The strip held 28,309 cells of
4,159 um² over 17,946 um², a utilization of 23%, so its cells do not bind.
The strip was therefore one row step (2.16 um) taller than the wires need,
and the flow now builds it 32.4 um high (``north_strip`` 28.4 um of rows and
4 um of margin under the north pins). The next step down, 30.24 um, would
lie under the need. In the routed top of release 1.0 (``release_1_0``) the
most wires cross at x = 214 um, 1,220 in all (471 on M2, 405 on M4 and 344
on M6), which need 29.6 um of the 32.4 um, and its 26,158 cells of 3,966 um²
fill 24% of the strip.

================  ==========================
partition         lower-left corner (um)
================  ==========================
``u_pair0``       (5.616, 6.48)
``u_pair1``       (61.776, 6.48)
``u_pair2``       (117.936, 6.48)
``u_pair3``       (174.096, 6.48)
``u_pair4``       (297.216, 6.48)
``u_pair5``       (353.376, 6.48)
``u_pair6``       (409.536, 6.48)
``u_pair7``       (465.696, 6.48)
================  ==========================

- The notch spans x 227.232 to 292.032 um and holds nothing on any layer.
  The die is a rectilinear outline with the notch cut out of it.
- The area above the notch (64.8 x 82.08 um) holds the beat-accept control,
  ``deskew_ctrl``, ``l0p_ctrl`` and the clock roots.
- Each lane group's skid, beat and lane registers sit in the north strip
  directly above its partition, with the receive lane and beat registers beside
  them.

Pins
~~~~

The flit interface is ordered lane-major along the north edge, so that each
lane's 64 transmit and 64 receive data pins sit above its own half of its
partition. The order is given in Douala-LPHY integration notes. The north edge
carries 2,053 flit pins and 68 clock, reset and scan pins, 0.25 um per pin on
average over 520 um. The binding density is local, so the pitches below are
derived per lane half (24 um) and per partition edge (48 um) against the
vertical track pitches of the technology LEF (M3 0.036 um, M5 0.048 um).

=========================  ====================  ==========================  ==========================
edge                       pins                  on M3                       on M5
=========================  ====================  ==========================  ==========================
partition south            264 on 48 um          every 5th track, 0.18 um,   every 3rd track, 0.144 um,
                                                 266 slots                   333 slots
partition north            369 on 48 um          every 3rd track, 0.108 um,  every 2nd track, 0.096 um,
                                                 444 slots                   500 slots
top north, per lane        128 on 24 um          every 5th track, 0.18 um,   every 3rd track, 0.144 um,
                                                 133 slots                   166 slots
top south, per lane        132 on 24 um          every 5th track, 0.18 um,   every 3rd track, 0.144 um,
                                                 133 slots                   166 slots
=========================  ====================  ==========================  ==========================

We put all pins on M5. M3 would be 99% full on the PHY edges, and one layer
keeps the order the same at both levels. The partition's 369 north pins are
354 signals and 15 clock, reset, ``pair_id`` and scan pins. The lane signals
of local lane 0 take the west part of the edge and those of local lane 1 the
east part, with the shared pins between them. The top's south edge repeats the
partition's south pin order under each lane, through the buffers of the south
strip.

SRAMs
~~~~~

``fakeregfile_64x64`` is 8.36 x 28 um with every signal pin on its west edge in
M4. The two SRAMs of a partition stand back to back at its centre column, lane
``2k``'s in R0 with its pins facing west and lane ``2k+1``'s in MY with its pins
facing east. Each sits between its lane's ``clk_rx`` logic to the south and its
read logic to the north, so the write path comes up from the PIPE pins and the
read path continues to the north edge.

Layers
~~~~~~

==========  ==================  ==========================================
level       signal routing      supply
==========  ==================  ==========================================
partition   M1 to M5            M1 rails, M5 straps, power pins on M5
top         M1 to M7            M6 and M7 over the partitions belong to
                                the top, M8 and M9 carry the power mesh
==========  ==================  ==========================================

Power and IR drop
-----------------

The partition grid is M1 rails with M5 straps that cross the SRAMs' M4 supply
stripes. The top drops from its M8/M9 mesh through M7 and M6 onto the
M5 pins of the partitions. The static drop is divided between the levels because
their drops add.

==========  =======  ===================
level       share    at 0.63 V (SS)
==========  =======  ===================
partition   0.5%     3.2 mV
top         2.5%     15.8 mV
total       3%       18.9 mV
==========  =======  ===================

The analysis runs at the slow corner with 2 mW per SRAM (32 mW for the 16).
We estimate that a partition fed over its M5 pins reads about 0.2%, and that
the top, at about 1.5 W/mm², carries most of the drop. The top is fed from bump
sites on M9, which we assume at a 50 um pitch per rail, each bump a source
spread over its pad (at least 16 um of M9 strap). Point sources at that pitch
on ASAP7's thin M9 read about 2.5 to 2.7%, so the spread sources are needed to
stay inside the top's 2.5%. These figures are estimates until sign-off ``ir``
runs on the routed design.

Partition port budgets
----------------------

Every partition port is registered on both sides, so each side of a boundary
path holds a flop, a wire and a few buffers. We give the partition 40% of the
period on its top-facing inputs and 50% on its top-facing outputs. The top gets
the larger input share because its path starts at a lane register in the north
strip and includes the skew between the two clock trees. The PIPE budgets add
about 50 ps for the buffer in the south strip to the top's own port budgets.

================================  ==========  ==============  ==============================================
partition ports                   clock       delay (of       the top's side
                                              1,000 ps)
================================  ==========  ==============  ==============================================
top-facing inputs                 clk_core    input 600 ps    top register clock-to-output and the wire from
                                                              the north strip
top-facing outputs                clk_core    output 500 ps   the wire up to the north strip and the top
                                                              register's setup
``pipe_tx_*``                     clk_core    output 400 ps   the top's 350 ps and about 50 ps through the
                                                              south-strip buffer
``pipe_rx_*``                     clk_rx      input 450 ps    the top's 400 ps and about 50 ps through the
                                                              south-strip buffer
================================  ==========  ==============  ==============================================

The constraints of the top use the same numbers for the other side of each path.

The top registers the PIPE receive inputs in the south strip on 1,040 flops of
its own on ``clk_rx``, which the tree balances with the partitions' registers.
The top's port budget then counts from the same clock arrival as flat timing
does, and each partition's ``pipe_rx_*`` inputs come from a register like its
other inputs. Without these flops the top had no ``clk_rx`` register, its
budget counted from the clock source, and the flow padded every input with
hold delay for the whole insertion delay (about 16,850 cells). Flat timing
counted the same budget from the partitions' registers and lost 355 ps of
setup to that padding. The flops cost one ``clk_rx`` cycle ahead of the
elastic buffers, which no latency figure includes, and two scan chains.

Timing constraints
------------------

Each level has an SDC for the func and shift modes and one for the layout
flow. The flow SDC uses the functional clocks and leaves ``scan_en`` and
``test_mode`` free, so shift paths get hold repair too. Both clocks carry 30 ps
of setup and 8 ps of hold uncertainty. Cells and nets are derated 5% early and
late, and the SRAM, which has only a typical view, 10%.

Scan ports are timed in both modes, because the scan flop's SI setup check
holds whatever ``scan_en`` is. The partition's scan ports get 500 ps in func
and half the period in shift, which leaves the top 200 ps (2,000 ps in shift)
for the route from the scan pins at the north centre.

``scan_en`` is timed as a signal in shift mode. The chip's test controller
launches it from a register on the shift clock after the last shift edge of a
load and takes it back after the capture edge, so every scan-enable pin must
settle within one shift period of 10 ns in both directions. That register can
stand next to the top, so the minimum input delay at the top's pin is 0. A
partition's pin is driven only through the top's distribution, so both of
its figures follow from the top's. The maximum follows the scan ports. The
chip's routing gets 2,000 ps to the top's pin, the top's own distribution
gets 3,000 ps more to the partitions' pins (5,000 ps there), and the
partition's tree and the flop's setup get the rest. The minimum at a
partition's pin is 30 ps. The top's distribution brings ``scan_en`` to every
partition at least 67.2 ps after the mean clock arrival of that partition's
registers at FF, 83.6 ps at TT and 109.6 ps at SS (flat timing on the
layouts of release 1.3, run ``scan_enable_02``). The partition takes 30 ps
of it, which leaves the rest to later changes of the top. Flat timing measures this at every corner and revision, and
fails when ``scan_en`` reaches a partition sooner than the partition's
minimum.
``scan_en`` reaches flops of both clocks, so it gets an input delay against
each. Clock gates take ``test_mode`` on their test-enable pin, so ``scan_en``
reaches no clock gate. ``test_mode`` is set before the first load and held
until the test ends, so it stays under case analysis in both modes.

We use these exceptions, each with its reason beside it in the SDC:

- Case analysis holds ``scan_en`` and ``test_mode`` at 0 in func, and
  ``test_mode`` at 1 in shift.
- In shift mode the flops of each clock time ``scan_en`` against their own
  clock. The copy that counts from the other clock is bounded to one shift
  period with no hold check, as the two clocks are asynchronous.
- The resets are asynchronous and meet a synchronizer first. We bound them to
  1,000 ps with ``-ignore_clock_latency`` and remove their hold check.
- ``pair_id`` is tied off at the top and never changes, so it is bounded the
  same way.
- Paths between ``clk_core`` and ``clk_rx`` pass only through two-flop
  synchronizers, reset synchronizers, or tag reads qualified by the
  synchronized write pointer. We bound them to 1,000 ps with no hold check.
  Clock groups and full false paths would leave them unbounded.
- The write pointer's Gray bits get 800 ps into their first synchronizer
  stage. That keeps their skew under a ``clk_rx`` period of 994 ps at
  +5,600 ppm, with margin.

No multicycle path is used at either level.

Scan, clock gating and spares
-----------------------------

The design has full scan with SDFH flops. Every chain holds one clock domain
and one level and at most 1,000 flops. The chains of each partition go
straight to top scan ports.

============  ===============  ===============
chains        owner            clock
============  ===============  ===============
3k, 3k+1      ``u_pair<k>``    ``clk_core``
3k+2          ``u_pair<k>``    ``clk_rx``
24 to 31      ``lphy_top``     ``clk_core``
32, 33        ``lphy_top``     ``clk_rx``
============  ===============  ===============

The first synthesis must confirm that the ``clk_rx`` flops of a partition (the
input registers, alignment, tags and write pointers of both lanes) fit in one
chain of 1,000.

Clock gates are ICGs behind ``clock_gate``. They gate the beat-register groups,
the lane registers and the lanes that L0p turns off.

Spare cells are at least 2% of each level's cell area (about 46 um² per
partition, first cut). They are gates, tie cells and scan flops on
``clk_core``, and in the partitions on ``clk_rx`` too. Every point of each
level must be within 20 um of a group.

=========================================  ======================================  ===============
region                                     arrangement                             farthest point
=========================================  ======================================  ===============
partition, north strip, above the notch    grid of at most 24 um, outer groups     17.0 um
                                           at most 12 um from the edges
channels, gaps beside the notch and at     one column down the middle, groups at   18.4 um
the die edges (8 um or less)               most 36 um apart
south strip (6 um)                         one row, groups at most 36 um apart     18.2 um
=========================================  ======================================  ===============

The groups are denser around the beat-accept control and the elastic-buffer
read control, where revision B lands. Spares are inserted after global
placement with their inputs tied, and the gates get ``dont_touch``. The spare
flops stay free, so they join the clock tree and the chains like other flops.

Verification
------------

The self-checking testbench of ``lphy_top`` is the only bench. It loops the
PIPE transmit lanes back to the receive lanes through a link model that adds
lane-to-lane skew of up to 8 words and a ``clk_rx`` offset in ppm. Its
scoreboard is the reference model.

``lane_pair`` has no bench of its own. Its behaviour (lockstep deskew,
add/drop, receive width) only makes sense with the top's ``deskew_ctrl`` and
the loopback, and a partition bench would need a second model of the top. It
is tested in place, in all eight copies.

==================  =============================================================
run                 what it drives and checks
==================  =============================================================
workload            sustained x16 traffic at 0 ppm. Prints the three figures,
                    measured over whole SKP intervals after the link is up, and
                    gives the activity for power.
cfg_gaps            configuration beats, back-to-back ones, ``tx_beat_valid`` gaps
                    and a missing second half. Checks framing, SKP filling, the
                    error count and that each beat's latency is at most 6.
width               narrowing from x16 to x1 and widening back in steps under
                    traffic, a WIDTH before LANES_READY, and a SKP due at the
                    switch. Checks each received beat and the status packets.
skp_corrupt         one lane's SKP_END corrupted. Checks the deskew timeout, the
                    failure count and that the link comes back.
reset_core          ``rst_core_n`` alone in mid-traffic, with a beat offered in
                    the first cycle after it ends. Asserts that no transfer
                    completes during reset.
reset_rx            ``rst_rx_n`` alone in mid-traffic, with a PIPE word in the
                    first cycle after it ends. Checks that transmit goes on and
                    that the link returns at the next EIEOS. A small
                    ``EIEOS_INTERVAL`` is written first to keep the run short.
                    Then four stops of every lane in turn with that lane at
                    the longest delay, so that an underflow meets each
                    write-pointer phase on all 16 lanes.
status_saturated    status requests against a saturated x16 stream, two events
                    of one kind, and a clear in the cycle a counter counts.
                    Also answers while ``rst_rx_n`` holds the link down, and one
                    outstanding answer at a time under full traffic, each
                    within three SKP intervals.
precode             precoding on some lanes, undone in the link model.
reset_rx_slow       ``rst_rx_n`` alone at the default ``EIEOS_INTERVAL`` and
                    +5,600 ppm, with no help from the link model. Checks that
                    the link returns by itself at the next periodic EIEOS with
                    a LINK_UP. Then receive resets that cut a flit between its
                    halves, with flit framing checked after each.
reset_marker        ``rst_rx_n`` while a width marker to x8 sits in the elastic
                    buffers, at -5,600 ppm. Checks that the link returns at x8
                    from the SKP_END's width code, that lanes 8 to 15 power
                    down, and a later widening with LANES_READY and LINK_UP
                    pending together.
==================  =============================================================

Every run also plays the flit layer on the receive port. It pairs data beats
into flits, restarts at each LINK_UP and drops a held first half there, and
checks each flit against the sent ones. The width runs at +5,600 and
-5,600 ppm, ``reset_rx_slow`` and ``reset_marker`` cover the ``clk_rx``
offsets at x16 and narrower widths.

The project's own scripts add a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, the
receive latency check, flat timing across the hierarchy, the utilization check
and the spare-coverage check.

The L0p exchange and the beat-accept pipeline are model-checked, as described
in Model checking of the L0p exchange and the beat-accept pipeline. Each
counterexample found there becomes a bench case.

Revision B (metal-only)
-----------------------

Revision B is made by a metal-only ECO on revision A's routed databases, and
both revisions are delivered.

- Top: a width switch also waits one flit boundary when a scheduled SKP
  ordered set is due within the next flit (see Width changes).
- Partition: the add/drop band widens from ``EB_MID +/- 1`` to
  ``EB_MID +/- 2``.

Each change is at most 30 gates, taken from the spares only. No instance is
added, moved, resized or removed, nothing below M1 changes and the clock tree
stays as it is. A new flop must be a spare that already sits on a clock leaf
and a scan chain. Each change is an RTL patch in ``eco/`` and an ECO script on
the routed database, with its own sign-off configuration and a ``[frozen]``
table.

Revision C (metal-only)
-----------------------

Revision C is a metal-only ECO on revision B's routed top, under the same
rules as revision B. The partition does not change, so revision C's top
holds revision B's partition and uses its views. All three revisions are
delivered.

- Top, deskew control: while the link is up, a word other than a data word on
  lane 0 in the middle of a beat takes the link down and sets deskew mode, as
  a lone word does (Douala-LPHY interface, Deskew). Beat assembly gives the
  new term ``beat_open``, which is high while its word count is not zero.
- The change takes 7 spare gates in the top: two NAND2 for ``beat_open`` from
  the four count registers, a NOR2 for the link being up with lane 0 not
  reading data, an OA21 for the term itself and an inverter, an OA21 that
  gates one input of the AND that forms ``link_next``, and an AO21 in front of
  ``mode_q``. No flop is added.

The RTL and bench change is one patch in ``eco/``, applied after revision B's
patches to a copy of the sources, and ``flow/lphy_top/eco_revc.tcl`` makes the
layout change on revision B's final database.

Revision D (full layer)
-----------------------

Revision D is the next stepping of the chip, with new base layers, so it
takes revisions B and C into the RTL and fixes what metal could not:
Douala-LPHY design review, rows 24 and 25. Both levels are laid out anew from
revision D's RTL with revision A's flow, floorplan, power grid, pin plan,
clock structure, scan and spare scripts. Revisions A, B and C stay as
released, and one checkout builds all four.
Where Douala-LPHY interface names a rule of revision B or C, revision D
follows it.

- Partition, read side of each lane: a SKP_END carries the scrambler state
  that the lane's next data word starts from, and a lane that is in step
  already holds that state. The read side compares the two and reports a
  SKP_END that carries another state on the new output ``rx_state_error``,
  in the same cycle as its ``rx_type``. The lane loads the carried state, as
  before.
- Top, deskew control: while the link is up, a SKP_END with
  ``rx_state_error`` on a deskewed reading lane counts a deskew failure on
  that lane alone, takes the link down and sets deskew mode. The lockstep
  check then counts nothing on the other lanes. While the link is down the
  flag is ignored, because the lanes skip words to re-centre and a lane may
  hold a state that a corrupted SKP_END loaded. A SKP_END that carries the
  lane's reset state follows a core reset of the far end: the link goes
  down and nothing is counted. The top compares the state bytes of
  ``rx_word`` with each lane's reset state for this.
- Top, deskew control, lane 0: while the link is up, a run of EIEOS words
  that ends in a word other than a SKP or a SKP_END, and a run of WMARK
  words whose length is not a multiple of four, take the link down and set
  deskew mode, with no deskew failure counted. A cycle in which lane 0 reads
  no word neither ends nor lengthens a run. A run of SKP words that follows
  a WMARK and ends in a data word takes the link down as one that follows a
  data word does.

Revision D also changes the receive side and the L0p control where revisions
A to C break rules of Douala-LPHY interface with legal input:

- Partition, write side: a lane whose ``pipe_rx_valid`` stays low for 8
  ``clk_rx`` cycles drops its block lock, because its next words need a new
  one, and counts as idle, so the underflow after its last word is not an
  error. Its status keeps it aligned while it still reads. A lane that
  writes the fourth word of a width marker whose width leaves it drops its
  lock right after that word, because the sender restarts it, however short
  its electrical idle. The partition tells each lane its number for this.
- Partition, transmit side: every lane shows P0 from a core reset to the
  start-up EIEOS.
- Partition, read side: a set that arrives as a lone SKP_END gets its added
  SKP words ahead of the SKP_END. A data lane does so only with
  ``skp_adjust_lone``, which the partition registers on entry with
  ``skp_adjust``, and a joining lane on its own report. For that each lane
  reports on
  ``rx_end_ahead``, from a register, a SKP_END that its read head reaches in
  three reads with no SKP word before it, and whether the words before it
  are data words. A stall or a drop in those three cycles keeps the set from
  being adjusted anyway. No set is adjusted in the three cycles
  after an add or a drop, which is the lag of the band report through
  ``rx_fill``, ``skp_adjust`` and the partition's input register. A joining
  lane adjusts no set from its SKP_END to its release. Every lane adjusts no
  set in the three words after the first SKP_END that it reads while
  ``join_wait`` is high, which on the data lanes are the words that a
  joining lane reads unadjusted before it stops.
- Partition, read side, joins: a lane that starts while deskew mode is off
  starts at a fill of 12 words (``EB_MID - EB_BAND - 3 - MAX_SKEW - 7``). Until
  a round releases it, it reads three words past each SKP_END and stops. A
  release takes it once it has read at least two of those words, and a
  deskew failure on the lane clears that state.
- Top, deskew control: deskew mode is on whenever the link is down and off
  while it is up. While it is up, a joining lane that has stopped is
  released three cycles after the data lanes read their SKP_END, so the data
  lanes never stop and their buffers gain nothing at a join. For three cycles
  after a release the class and lockstep checks ignore a lane that shows no
  word. Link-down rounds wait ``MAX_SKEW + EB_BAND + 5`` cycles. The deskew
  set is every powered lane. While a joining lane waits for the data lanes'
  SKP_END, ``join_wait`` is high, and it falls for a cycle at each join. Add
  and drop go on as usual meanwhile, so the set at which a lane joins gets
  its drop at a positive offset. While the link is down, the lanes skip data
  words whenever the lowest report is above the band. ``skp_adjust_lone`` is
  registered high in deskew mode, from the cycle after it rises and except
  in the cycle of a release, so that a held lane's first read after a
  release is judged as with the link up. Otherwise it is high where every
  lane of the receive width reports a SKP_END three reads ahead and it falls
  at a beat boundary: right after an ordered-set word, at x16 after one or
  two data words, and after three data words where the destriper's next
  beat word plus three is a multiple of the beat's data cycles. A data word
  corrupted into a SKP_END is on one lane, or at x1 inside a beat, and is
  read in place, so the state check sees it with the link up.
- Top, L0p control: a lane keeps its power for three cycles after it leaves
  the transmit lane set, until its last marker word is out, and goes to P1
  once the receive width has left it and its buffer is empty or not reading.
  A wider WIDTH is accepted from the LANES_READY event, and pending status
  events leave in the order they were raised, kept in a 4 x 4 age matrix,
  with LINK_UP first.

A join then costs the data lanes nothing, and LANES_READY waits for the next
cycle without a received data word, which against a saturated stream is the
next received ordered set.

Together with the rules of revision C these catch every class of row 24. A
data word corrupted into a SKP_END that happens to carry the lane's running
state (one in 2^23 of such words) is still taken for a SKP ordered set that
was thinned to its SKP_END, which the interface allows. That is the bound
that remains: misframed beats until the next ordered set, which revision C's
rule then stops, at most one SKP interval. The SKP_END at which the lanes
are deskewed is loaded unchecked, so a corrupted state there is caught only
at the next SKP_END, again within one SKP interval.

The partition gains six output pins, ``rx_state_error[1:0]`` and
``rx_end_ahead[3:0]``, and two input pins, ``join_wait`` and
``skp_adjust_lone``. Revision A's pin script places ports that belong to no
lane group in the middle of the north edge beside the shared pins, so the
script does not change. The north pins
keep their order, spread evenly over the same edge. The top's ports,
outline and pins stay exactly revision A's, so a chip that integrated
revision A takes revision D unchanged.

Sources. Revision D is built from a copy of the sources, as revisions B and
C are, with patches in ``revd/``: the roll-up of revisions B and C, written
as plain RTL (``EB_BAND`` of 2 in the package, no revision notes), the fixes
of the state and run checks, the receive-side and L0p changes
(``revd/rx_l0p.patch``, ``revd/rx_l0p_2.patch``, ``revd/join_guard.patch``,
then ``revd/lone_end.patch``), and the bench cases of each. Revision A's RTL and scripts are then
untouched, so its databases and figures, and B's and C's that are built on
them, can only change with the tools. The roll-up is proved equal to
revision C's patched RTL (the top) and revision B's (the partition) before
the fixes are applied, by ``make equiv-revd-rollup``.

Layout. Revision A's stages run again with revision D's file lists and
build folders, and revision D's partition constraints are revision A's with
``rx_state_error`` and ``rx_end_ahead`` in the group of outputs to the top
and ``join_wait`` in the group of inputs from it, which holds
``skp_adjust_lone`` by its name. Revision D's
partition views are written one gate input at a time, as the top's are:
written as revision A's, their hold arc of ``count_clear`` read 10.7 ps from
the partition's own timing at SS, beyond the read-back's 5 ps. The top
holds at FF without any change after routing. The scripted ECO that padded
the top's PIPE receive flops for hold on revision D's first layout
(``flow/lphy_top/eco_port_hold.tcl``) is not part of the build.

The reset ports are bounded to every register of the chip by 1 ns, and part
of each path runs inside a partition behind its reset pin, where the
partition views time the pin short of flat timing. The top's repair
therefore buffers the reset nets for slew alone. A scripted ECO on the
routed top (``flow/lphy_top/eco_reset_trees.tcl``) sizes every inverter
and buffer between a reset port and the partitions' reset pins up to the
x3 drive, in its own threshold voltage, and reroutes their nets. Its result
is revision D's final top.

Verification. Revision D's bench is revision C's twelve runs with cases for
each corrupted-word class added to them, at x1 and at a wider width, and a
self-test runs those cases on revision C's RTL, where each must fail. Two
more sets of cases, one for the receive side and one for the L0p control,
drive each broken rule from the ports (``make sim-revd-rx-l0p``), and their
self-test runs them on revision D's RTL without ``revd/rx_l0p.patch``, where
each must fail. The cases of the second set of changes run in the same
target, and their self-test runs them without ``revd/rx_l0p_2.patch``
(``make sim-revd-rx-l0p-2-selftest``), the join guard's case runs
without ``revd/join_guard.patch`` (``make sim-revd-join-guard-selftest``),
and the cases of a data word late in the SKP interval corrupted into a
SKP_END run at -5,600 ppm without ``revd/lone_end.patch`` (``make
sim-revd-lone-end-selftest``). Those cases are also part of the width runs,
and the width run at a negative offset ends with 16 SKP intervals each at
x16, x4 and x1 of sets thinned to a lone SKP_END, which only the adds ahead
of them carry.
``make sim-revd-gain-bound`` sweeps
the distance from a lane's EIEOS_1 to its P1 and holds the bound that
Douala-LPHY interface gives for alignment gains. The sign-off takes at most twelve bench runs, so these sets
are not among them, and its coverage and mutant draws do not use them. The
coverage and mutant draws, the scan shift simulation through every chain and
the four-state reset run are repeated on revision D. The Murphi models
check the L0p exchange and the beat-accept loop. They were not changed for
revision D and were not run again for it.

RTL freeze
----------

The RTL of revision A was first frozen at commit ``a7055cd``. It changed
after that for the cases of Douala-LPHY design review, rows 15 to 20: the
receive recovery (width code in SKP_END, LINK_UP, the class check while the
link is up, the SKP drop rule), the PIPE receive flops of the top, and the
planner nets that are kept by name for revision B. Each change is in a
commit that gives its failing test or report, and both levels were laid out
and signed off again after them. Revision B changes the RTL only through the
patches in ``eco/``, which are applied to a copy.
