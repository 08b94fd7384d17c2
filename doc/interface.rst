Douala-LPHY interface
=====================

Douala-LPHY sits between the flit layer of a PCIe 6 / CXL 3 controller and a
16-lane PIPE-style PHY. It takes 1024-bit beats (two per 256-byte flit),
stripes them byte by byte over the active lanes, and rebuilds received beats
from the deskewed receive lanes. This note gives everything that can be seen at
the ports, so that the design can be verified from it. Cycle numbers count
rising edges of ``clk_core`` unless a signal is on ``clk_rx``.

Parameters
----------

=================  =======  ==================================================
name               value    meaning
=================  =======  ==================================================
``NUM_LANES``      16       lanes at full width
``MIN_WIDTH``      1        narrowest L0p width (1, 2 or 4)
``SKP_INTERVAL``   512      cycles from the end of one SKP ordered set to the
                            flit boundary at which the next one is due
``EB_DEPTH``       64       elastic-buffer words per lane
``EB_MID``         32       elastic-buffer fill at which reading starts
``EB_BAND``        1        add/drop band around ``EB_MID`` (revisions B to D: 2)
``MAX_SKEW``       8        largest lane-to-lane skew, in words
=================  =======  ==================================================

Widths are coded as ``w = log2(16 / width)``: 0 is x16, 1 is x8, 2 is x4, 3 is
x2 and 4 is x1. At width code ``w`` lanes 0 to ``(16 >> w) - 1`` carry data.

Top-level ports
---------------

===========================  ===  ========  ====================================================
port                         dir  clock     meaning
===========================  ===  ========  ====================================================
``clk_core``                 in             core clock, 1.0 GHz
``rst_core_n``               in   async     core reset, active low
``clk_rx``                   in             PHY receive clock, 1.0 GHz nominal, asynchronous
``rst_rx_n``                 in   async     receive reset, active low
``tx_beat_valid``            in   clk_core  a beat is offered
``tx_beat_ready``            out  clk_core  a beat is taken in a cycle with valid and ready high
``tx_beat_data[1023:0]``     in   clk_core  beat bytes, byte ``b`` in bits ``8b+7:8b``
``tx_beat_cfg``              in   clk_core  the beat is a configuration packet
``rx_beat_valid``            out  clk_core  a received beat or a status packet is presented
``rx_beat_data[1023:0]``     out  clk_core  beat bytes, as on the transmit side
``rx_beat_status``           out  clk_core  with ``rx_beat_valid``: the beat is a status packet
``pipe_tx_data[1023:0]``     out  clk_core  lane ``l`` in bits ``64l+63:64l``, bit 0 sent first
``pipe_tx_elecidle[15:0]``   out  clk_core  lane ``l`` in electrical idle
``pipe_tx_powerdown[31:0]``  out  clk_core  lane ``l`` power state in bits ``2l+1:2l``
``pipe_rx_data[1023:0]``     in   clk_rx    lane ``l`` in bits ``64l+63:64l``
``pipe_rx_valid[15:0]``      in   clk_rx    lane ``l`` word is valid
``scan_en``                  in             scan shift enable
``test_mode``                in             test mode: clock gates open, resets from the pins
``scan_in[33:0]``            in             scan chain inputs
``scan_out[33:0]``           out            scan chain outputs
===========================  ===  ========  ====================================================

In functional mode ``scan_en`` and ``test_mode`` are 0. Scan chains 0 to 23
belong to the partitions (chains ``3k`` to ``3k+2`` to ``u_pair<k>``: two on
``clk_core``, one on ``clk_rx``), chains 24 to 31 to the top's own
``clk_core`` flops and chains 32 and 33 to the top's ``clk_rx`` flops, which
register the PIPE receive inputs.

``pipe_tx_powerdown`` uses the PIPE codes 0 (P0, on) and 2 (P1, off). A lane in
P1 also has ``pipe_tx_elecidle`` high and ``pipe_tx_data`` at 0.

Transmit beat link
------------------

- A beat is taken at a rising edge where ``tx_beat_valid`` and
  ``tx_beat_ready`` are both high. Data and ``tx_beat_cfg`` are sampled with it.
- ``tx_beat_ready`` comes from a register. It is low while ``rst_core_n`` is
  low (asynchronously) and after reset until the start-up ordered sets are
  out. No beat is taken while the core domain is in reset.
- ``tx_beat_ready`` may fall while ``tx_beat_valid`` is high. The offered beat
  then stays offered. The flit layer keeps ``tx_beat_valid`` high in L0 and
  sends NOP flits when it has nothing else.
- A flit is two data beats. Configuration beats do not count toward flits and
  are legal only at a flit boundary. A data beat taken at a flit boundary is
  the first half of a flit.
- Every flit slot in which no data beat is taken, because a configuration beat
  took it or because ``tx_beat_valid`` was low while ready was high, is filled
  on the lanes by a SKP ordered set. The SKP schedule then restarts.
- A second half that does not come (valid low at the next edge at which
  ready is high after a first half was taken, which at x16 is the next cycle)
  is a protocol error. It is counted, and the missing slot is filled by a SKP
  ordered set. The lone first half is still sent and received as a beat.
- A configuration beat that arrives where a second half is due is a protocol
  error. It is counted and otherwise ignored, and its slot is filled by a SKP.

Ready falls so that a taken beat never waits: a data beat taken at edge ``t``
reaches the lanes at x16 in the word of ``pipe_tx_data`` that leaves its
output register at edge ``t + 5``. At x16 the latency from the sampling edge
to the first PIPE word is 5 cycles for every beat. At narrower widths a data
beat takes ``16 / width`` cycles on the lanes, so data beats are taken at most
once in that many cycles. A slot without a data beat takes only its 4-word
ordered set, after which ready can rise again.

Lane stream
-----------

Each active lane sends one 64-bit word in every cycle. A word is one of:

==========  ==================================================================
word        content (byte 0 is bits 7:0, sent first)
==========  ==================================================================
DATA        8 beat bytes, scrambled
FILLER      64 zero bits, scrambled; sent on lanes that are powered but not yet
            active, in the cycles where active lanes send DATA
SKP         ``AA`` in every byte
SKP_END     bytes 0 to 3 ``E1``, bytes 4 to 6 the scrambler state (bit 23 is 0),
            byte 7 ``E0`` plus the transmit width code (``E0`` to ``E4``)
EIEOS_0     ``00`` in every byte
EIEOS_1     ``FF`` in every byte
WMARK       bytes 0 to 3 ``2D``, byte 4 the new width code, byte 5 its
            complement, bytes 6 and 7 ``2D``
==========  ==================================================================

Ordered sets are sent on every powered lane at once and are never scrambled:

- SKP ordered set: SKP, SKP, SKP, SKP_END (4 words).
- EIEOS: EIEOS_0, EIEOS_1, EIEOS_0, EIEOS_1 (4 words). It always comes right
  before a SKP ordered set.
- Width marker: 4 WMARK words.

A receiver classifies a word by content: a word that is none of the ordered-set
words is DATA. A SKP_END is recognised by its four ``E1`` bytes, bit 23 at 0
and a byte 7 from ``E0`` to ``E0`` plus the largest width code. A WMARK is
recognised by its six ``2D`` bytes and the complement check.

Byte striping
~~~~~~~~~~~~~

At width ``W`` beat byte ``b`` goes to lane ``b mod W`` as byte ``(b div W)
mod 8`` of the lane's ``(b div W) div 8``-th data word of that beat. At x16 a
beat is one word on each lane. At x1 it is 16 words on lane 0, bytes in order.

Scrambler
~~~~~~~~~

Each lane has a 23-bit scrambler state ``s``. One step is::

    out = s[22]
    fb  = s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]
    s   = {s[21:0], fb}

A DATA or FILLER word is XORed bit by bit with ``out`` of 64 steps, bit 0
first, and the state advances by 64 steps. Ordered-set words leave the state
unchanged. After reset the state of lane ``l`` is ``23'h0F0F0F ^ l``. A SKP_END
carries the state that the next DATA or FILLER word of that lane starts from;
the receiver loads it there.

Precoding
~~~~~~~~~

When a lane's precoding bit is set, every word it sends, ordered sets
included, is precoded: ``y[i] = x[i] ^ y[i-1]``, bit 0 first, with ``y[-1]``
being bit 63 of the lane's previous sent word (0 after reset and after
electrical idle). The PHY undoes it, so the receive port sees plain words.
Precoding is off after reset.

Transmit sequence
~~~~~~~~~~~~~~~~~

- From the core reset until the start-up EIEOS every lane is in electrical
  idle with data 0, in P0. In revisions A to C ``pipe_tx_powerdown`` shows P1
  on every lane in the one cycle that starts 5 edges before the EIEOS.
- After the core reset ends, every lane sends an EIEOS, then a SKP ordered
  set, and then data at x16. The first EIEOS word leaves the PIPE output
  register by the 9th rising edge of ``clk_core`` after ``rst_core_n`` rises.
  Ready rises so that the first beat meets the first free slot.
- A SKP ordered set is due once ``SKP_INTERVAL`` cycles have passed since the
  end of the previous one, and starts at the next flit boundary. At x16 that
  gives 512 beats in 516 cycles.
- Scheduled SKP ordered sets are counted from the core reset, and the one
  whose number is a multiple of ``EIEOS_INTERVAL`` is preceded by an EIEOS.
  So is the first scheduled one after a power-up's ``POWERUP_TIME``. Neither
  a new interval nor a power-up EIEOS restarts the count.
- Only scheduled SKP ordered sets count toward ``EIEOS_INTERVAL``. The SKP
  ordered sets that fill empty slots restart the schedule, so a flit layer
  that leaves a slot empty more often than every ``SKP_INTERVAL`` cycles
  stops both the scheduled SKPs and the EIEOS. In L0 the flit layer sends NOP
  flits, so this does not happen in normal operation.
- The width marker is sent on every lane that is sending at the handshake,
  the lanes being left included.
- Every SKP_END carries the transmit width in force when its ordered set is
  sent, on returning lanes too. A width marker changes it for everything after
  the marker, so a SKP ordered set that follows a marker carries the new code
  and one that goes ahead of it (revision B) the old one.

Receive beat link
-----------------

- ``rx_beat_valid`` is high for one cycle for each received beat and each
  status packet. There is no ready: the receive stream cannot be stopped.
- A data beat has ``rx_beat_status`` low. Received data beats appear in the
  order they were sent, each exactly once.
- Data beats are delivered only while the receive link is up. The link is up
  once every receive lane of the current width is block-aligned, reading and
  deskewed at a SKP ordered set. Beats sent while it is down are lost, never
  corrupted or reordered. The flit layer's replay recovers them.
- Each time the link comes up, a LINK_UP status packet is sent before the
  first data beat. That beat is the first half of a flit. A flit layer that
  holds a first half when LINK_UP arrives discards it, because its second half
  was lost with the link.
- While the link stays up, received data beats pair into flits in order. Every
  ordered set stands at a flit boundary of the sender, so this holds across
  SKPs and width changes. The one exception is a second half that the far flit
  layer left out, which the far end counts as a protocol error.
- Status packets do not depend on the receive link. They are sent while it is
  down, and only ``rst_core_n`` stops them.
- The latency from the elastic-buffer read of a beat's last word to
  ``rx_beat_valid`` is 3 cycles at x16.

Receive side
------------

Block alignment. Each lane searches its byte stream for EIEOS_0 followed by
EIEOS_1 at any byte offset, and locks to that offset. A later EIEOS at another
offset moves the lock. Before the first lock nothing is written into the
elastic buffer. A lane in P1 takes no word, whatever ``pipe_rx_valid`` shows,
counts nothing, and starts its block alignment afresh when it is powered up.
In revision D an EIEOS may not count as an alignment gain if the lane's P1
shows on ``pipe_tx_powerdown`` less than 5 ``clk_core`` cycles after the end
of its first EIEOS_1 reaches the pins. In revisions A to C whether such an
EIEOS counts is not specified.
In revision D a lane whose ``pipe_rx_valid`` stays low for 8 ``clk_rx``
cycles in a row is in electrical idle. It drops its lock and writes nothing
until the next EIEOS, which counts as an alignment gain. A lane that takes
a whole width marker whose width leaves it does the same after the marker's
last word, however short the electrical idle after it, because the sender
restarts such a lane. It still counts as aligned (status bit 24) while it
reads the words from before, and the underflow after them is not counted.

Elastic buffer. Aligned words with ``pipe_rx_valid`` high are written on
``clk_rx``, each with its word class. The read side on ``clk_core`` starts
reading a lane once its fill reaches ``EB_MID`` and then reads one word in
every cycle, except for deskew holds and SKP additions. In revision D a lane
that starts while the receive link is up is a joining lane and starts at a
fill of 12 words (see Joining lanes).

Deskew. The receive lanes are deskewed at a SKP ordered set:

- In deskew mode every reading lane stops after it reads its SKP_END. When
  every reading lane has stopped, all resume in the same cycle, and the link
  leaves deskew mode. If ``MAX_SKEW`` cycles pass after the first lane stopped
  and some have not, those are counted as deskew failures, all resume, and
  deskew mode stays on for the next SKP ordered set. Revision D waits
  ``MAX_SKEW + EB_BAND + 5`` cycles, which also covers a lane that starts at
  ``EB_MID`` against data lanes at the bottom of the band, and the clock
  crossing.
- Deskew mode is on after reset, whenever a lane becomes aligned or starts
  reading, and after a mismatch. In revision D it is on exactly while the
  receive link is down, however the link went down, and lanes join a link
  that is up without it (see Joining lanes).
- Out of deskew mode the lanes read in lockstep. Every reading lane (revision
  D: every data lane) must read its SKP_END in the same cycle. A lane that
  does not, while another does, is counted as a deskew failure, the link goes
  down and deskew mode is set.
- While the link is up, the lanes of the receive width must also read words of
  one class in every cycle. A lane that reads another class (a data word that
  arrived corrupted into an ordered-set word, say) takes the link down and sets
  deskew mode, with no deskew failure counted. The beat of that cycle is lost,
  and LINK_UP follows when the lanes are deskewed at the next SKP ordered set.
- A run of SKP words on lane 0 that follows a data word or a SKP_END and ends
  in a data word is a lone ordered-set word, a corrupted data word or a
  corrupted SKP_END. It takes the link down in the same way at every width,
  x1 included, where no second lane can disagree. A run after an EIEOS is not
  checked, because a SKP_END lost there leaves the lanes in step. No partial
  beat around a lone word is delivered. Revision D also checks a run that
  follows a WMARK, because a width marker is followed by data or by a whole
  SKP ordered set.
- Revision C: a word other than a data word on lane 0 (an ordered-set word,
  or no word at all) while the link is up and a beat is part-assembled takes
  the link down in the same way. Every ordered set starts at a beat boundary
  of the sender, so such a word means that a data word of the beat was lost
  or corrupted. The rule applies from x8 down, because at x16 every beat is
  one data cycle. At x1 it is the only sign of a data word corrupted into a
  SKP or SKP_END word right ahead of a SKP ordered set, which revisions A and
  B read as one more word of that set, dropping the partial beat with the
  link up. The lanes then hold at that same set when it is still ahead, so
  LINK_UP can follow within a few cycles.
- Revision D: a SKP_END carries the scrambler state that its lane's next
  DATA word starts from, and a lane that is in step holds that state
  already. While the link is up, a SKP_END on a deskewed reading lane whose
  state differs from the lane's own is counted as a deskew failure on that
  lane alone, takes the link down and sets deskew mode. No other lane is
  counted for that SKP_END, even where the lockstep check fires with it. A
  SKP_END that carries the lane's reset state (``23'h0F0F0F ^ l``) follows a
  core reset of the far end, whose flit stream restarted: it takes the link
  down in the same way, and nothing is counted on any lane. While the link is down the
  carried state is loaded unchecked, because a lane may have skipped words
  or loaded a corrupted state. The lane loads the carried state in every
  case.
- Revision D: while the link is up, a run of EIEOS words on lane 0 that ends
  in a word other than a SKP or a SKP_END, and a run of WMARK words on lane 0
  whose length is not a multiple of four, take the link down and set deskew
  mode, with no deskew failure counted. A cycle in which lane 0 reads no
  word neither ends nor lengthens a run. The link goes down in the cycle
  that ends the run, before any beat that starts after the stray word is
  complete.

Joining lanes. The reading lanes that are already deskewed are the data lanes.
A lane that reads but is not yet deskewed with them is joining, for example a
returning lane after a POWER_UP. Joining lanes follow these rules:

- The ``MAX_SKEW`` limit counts from the first data lane that stops. Only when
  no lane is deskewed does it count from the first reading lane that stops.
- A joining lane that stops before the data lanes waits for them, however long
  that takes. Its elastic buffer started at ``EB_MID`` and has room for the
  wait. Should it overflow, that is an elastic-buffer error and the lane starts
  again.
- A lane that is aligned but not yet reading counts as a lane that has not
  stopped. It is waited for up to the limit and is counted as a deskew failure
  if it misses it.
- A joining lane becomes a data lane at the release of a round in which it
  stopped and was not counted as a deskew failure.

Revision D joins lanes while the link is up without stopping the data lanes,
so their buffers gain no words:

- The deskew set is every powered lane. A lane that the transmit side has
  left stays in it while it still receives.
- A lane that starts while the link is up starts reading at a fill of 12
  words. Its SKP_END then comes ahead of the data lanes' at any skew up to
  ``MAX_SKEW`` and any offset up to 5,600 ppm.
- It reads the three words after its SKP_END as they come, with no add or
  drop, and stops there. The data lanes read the three words after the
  SKP_END at which it joins as they come too. Every other set, the one that
  ends in that SKP_END included, gets its add or drop as usual.
- Three cycles after the data lanes read their SKP_END, every joining lane
  that has stopped so resumes and reads the next word with them. It is a data
  lane from then on, and nothing is counted.
- A joining lane whose SKP_END comes after the data lanes' waits for the next
  SKP ordered set. Should its buffer overflow, that is an elastic-buffer
  error and the lane starts again.
- The rules above apply while the link is down, in deskew mode.

Add and drop. Each reading lane compares its fill with ``EB_MID`` and reports
0 inside the band ``EB_MID +/- EB_BAND``, or else the distance from
``EB_MID``, clipped to -3 and +3. The lowest report of the data lanes decides
for every reading lane, at the start of each SKP ordered set: a negative one
adds that many SKP words, and a positive one drops that many, as long as SKP
words are left ahead of the SKP_END. A SKP word is dropped only where the word
that follows it is a SKP or the SKP_END, so a data word that arrived
corrupted into a SKP word is read as it is (and takes the link down, see
Deskew). Reports of joining lanes are ignored until
they are deskewed, and so are reports of lanes on which the transmit side has
already sent the width marker that removes them. Before any lane is deskewed
every reading lane takes part. This keeps every lane in lockstep and covers
plus and minus 5,600 ppm between ``clk_rx`` and ``clk_core``.

Revision D also adds SKP words to a set that a retimer thinned to its SKP_END,
ahead of the SKP_END. While the link is up, a data lane does so only where
every lane of the receive width reads a lone SKP_END in that cycle and it
falls at a beat boundary, because every ordered set starts at one on every
lane. A data word corrupted into a SKP_END is on one lane only, or at x1
inside a beat, so the lane reads it in place as the other lanes read their
data word, and the state check judges it with the link up (see Deskew). A
lone SKP_END one or two data words after another ordered-set word gets adds
only at x16. A flit is two data beats, so at x8 and below an ordered set
comes at least four data words after the one before it, unless the far flit
layer left out a second half; such a set then goes without its adds, and the
next set makes them up. Joining lanes, and every lane while the link is
down, add ahead of a lone SKP_END on their own reports. The report trails
the read pointer by three cycles, so no set is adjusted in the three cycles
after an add or a drop. Of SKP ordered
sets that come back to back, the one right after an adjusted set is
therefore read as it comes, and the one after it is adjusted again.

Re-centring. At +5,600 ppm the drops only just keep up with the drift, so the
words that each deskew hold adds to every buffer stay there (in revision D
only holds while the link is down), and an ordered
set thinned to one SKP word lets the fill rise further. Each time the receive
link goes down, the reading lanes therefore skip data words, one extra word in
each cycle and all lanes at once, until the lowest report of the deciding
lanes is inside the band or the link is up again. Revision D skips so
whenever the link is down and the lowest report is above the band, so the
holds of every round while the link stays down are taken back too. SKP
ordered sets are never skipped, and the lanes stay in step, so the next SKP
ordered set deskews them as usual. Skipped words belong to beats that are lost with the link anyway.
No elastic-buffer error is counted. Every elastic-buffer error still restarts
its lane, which takes the link down, so a word lost in a buffer is always
followed by LINK_UP.

Beat assembly. After every ordered set the next data word starts a beat. At
width ``W`` a beat is complete after ``16 / W`` data cycles. A beat that an
ordered set cuts short is not delivered, and from revision C on it also
takes the link down (see Deskew).

Corrupted data words. A data word that arrives corrupted into an ordered-set
word is caught by the rules of Deskew as the table shows. Once the link is
down, no beat that holds the word or starts after it is delivered. The
lanes are deskewed at the next SKP ordered set, and LINK_UP follows as after
any other drop. The sender's next SKP ordered set, with an EIEOS ahead of it
where one is due, starts within one SKP interval and one flit of the word,
and LINK_UP follows its SKP_END by the receive path (the elastic buffer at
``EB_MID``, the deskew hold of up to ``MAX_SKEW``, in revision D
``MAX_SKEW + EB_BAND + 5``, and the read pipeline). Only the first case of
the table counts a deskew failure, and the second where the lockstep check
fires, or where the lanes are deskewed at that word: the state check then
counts one on that lane at the next SKP_END, and LINK_UP follows at the SKP
ordered set after it. At x1 revisions A to C never deskew the lanes
after a width-changing word of the last row, because it leaves deskew mode
off, and the link stays down until a POWER_UP or a reset.

===============================  ==================================  ==================================
corrupted into                   x1                                  x2 to x16
===============================  ==================================  ==================================
SKP_END with a scrambler state   revision D: state check, a deskew   revision D: state check, a deskew
other than the lane's            failure on lane 0                   failure on that lane alone
                                                                     (revisions A to C: the class
                                                                     check, and a deskew failure on
                                                                     every other lane)
SKP_END with the lane's own      not caught (see below)              class check, and a deskew failure
state                                                                on every other lane
SKP                              a SKP run that follows a data word  class check
                                 or a SKP_END (revision D: or a
                                 WMARK) and ends in a data word
EIEOS_0 or EIEOS_1               revision D: EIEOS run on lane 0     class check
WMARK of the current width       revision D: WMARK run on lane 0     class check
WMARK or SKP_END of another      the receive width changes, and its  class check
width                            lanes are not all deskewed
===============================  ==================================  ==================================

In the middle of a beat, from x8 down, revision C's rule also catches every
row. At beat position 0 at x1, revisions A to C catch only the SKP row and
a width change. While the link is up, the state check also catches a
genuine SKP_END whose state bytes arrive corrupted, which revisions A to C
load, so that the lane's data are descrambled wrongly with the link up
until its next SKP_END. It also takes the link down after a core reset of
the far end, which revisions A to C keep up, so that the flit layer pairs
the first half of the flit that the reset cut with the next one.

Two cases stay open in revision D. A retimer or the elastic buffer may thin
a SKP ordered set to its SKP_END, so a SKP_END straight after a data word is
legal. A data word corrupted into a SKP_END that carries exactly the lane's
running state (one such word in 2^23) is therefore read as a thinned set.
At x1 at beat position 0 the lane then slips by one word, and beats that are
misframed and descrambled with the wrong state are delivered with the link
up until the next ordered set, which finds a beat part-assembled and takes
the link down (revision C's rule), at most one SKP interval and one flit
later. If that set is thinned to its SKP_END, the state check fires with
it and lane 0 also counts a deskew failure. Second, the SKP_END at which the
lanes are deskewed is loaded unchecked, so where its state bytes arrive
corrupted the link comes up with that lane's data descrambled wrongly, until
the state check at the lane's next SKP_END takes the link down, again at
most one SKP interval and one flit later.

While lanes join with the link up, a data word corrupted into a SKP_END on a
data lane is caught by the state check or the lockstep check as at any other
time. The link goes down, and no lane joins at that SKP_END. The joining
lanes are deskewed with the data lanes at the next SKP ordered set, where
the link comes back.

Width. The receive width is set from lane 0 by every width marker and by every
SKP_END that is read, from their width codes, and applies to the data after
them. After a receive reset, or where a marker was lost, the receive width is
therefore the sender's again at the first SKP ordered set, before the lanes
are deskewed. Deskew and the link state take the lanes of that width, except
that deskew in revision D takes every powered lane.

L0p width control
-----------------

Narrowing (one packet). A WIDTH packet naming a narrower width is the
handshake. Its flit slot carries a width marker on every powered lane in
place of a SKP, and data continues at the new width from the next flit
boundary. The lanes above the new width then go to electrical idle. Each
such lane is powered down (P1) once the receive side has also read the
marker and its elastic buffer is empty. In revision D a lane keeps its power
until its four marker words are out, and a lane whose buffer never started
reading is powered down without waiting for it to empty.

Widening (two packets). A POWER_UP packet names the target width. The lanes
between the current and the target width go to P0 and send FILLER. After
``POWERUP_TIME`` cycles the next scheduled SKP ordered set is preceded by an
EIEOS on every powered lane. When that EIEOS has been sent, every returning
receive lane is aligned, reading and deskewed with the data lanes and the
receive link is up, a LANES_READY status packet is sent. A WIDTH packet naming
the target width then switches as for narrowing. A WIDTH packet that names a
width whose lanes are not ready is refused with a REFUSED status packet and
changes nothing. Revision D accepts a WIDTH to the target from the moment
LANES_READY is raised, whether or not its packet has gone out. Revisions A
to C accept it once the packet has gone out.

A POWER_UP during a power-up replaces its target and restarts
``POWERUP_TIME``, and LANES_READY follows once the new target's lanes are
ready. A LANES_READY already raised for the old target is still sent. In
revisions A to C a WIDTH to the new target is accepted once that packet is
sent, even though the new EIEOS may not have gone out, so a flit layer sends
a second POWER_UP only after the first one's LANES_READY. In revision D the
packet accepts nothing, and a WIDTH to the new target waits for the new
target's lanes.

A WIDTH that is accepted while a power-up is under way ends the power-up. No
LANES_READY follows it (one already raised is still sent, and from revision D
it accepts nothing), and its EIEOS is
not sent unless a scheduled SKP ordered set took it ahead of the WIDTH's slot.
The returning lanes above the new width leave with the marker, and they may
reach P1 before their marker words are out, because the receive side never
took them in.

Revision A switches at the handshake's own slot. Revision B does the same
unless a scheduled SKP ordered set is due within the next flit or the
marker's four words, whichever is longer, in which case the slot carries the
SKP ordered set and the marker follows at the next flit boundary. The
look-ahead follows the transmit width in force at the slot: 4 cycles at x16
and x8, 8 at x4, 16 at x2 and 32 at x1, counted from the end of the last SKP
ordered set to the start of the slot (at x16 a slot that starts 508 cycles
after it carries the SKP). A deferred SKP ordered set counts as scheduled.

An EIEOS that is due at the slot (a periodic one, or a power-up request that is
up in that cycle) keeps revision A's order in revision B, because the deferred
set cannot carry an EIEOS. The marker goes first, and a periodic EIEOS and the
SKP follow at the next flit boundary. A power-up request that is up at the
slot of an accepted WIDTH is withdrawn with the power-up, and its EIEOS is not
sent.

An EIEOS cannot fall due during a deferred set. A periodic EIEOS is decided
at the slot and nothing changes the count before the set ends, because every
configuration slot but a marker restarts the SKP schedule, so a new
``EIEOS_INTERVAL`` is in force long before the next scheduled set. A power-up
request that rises in the cycle after the slot of an accepted WIDTH is
withdrawn with the power-up, as above, in both revisions. After any other
configuration packet the deferred set is a fill SKP ordered set, and the
request goes out with the next scheduled SKP ordered set.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration beat carries an opcode in bits 7:0.

====  ========  =============================================
code  name      fields
====  ========  =============================================
0x01  WIDTH     bits 10:8 width code
0x02  POWER_UP  bits 10:8 target width code
0x03  WRITE     bits 23:16 register address, bits 63:32 value
0x04  STATUS    none; asks for a STATUS_REPLY status packet
0x05  CLEAR     none; clears every counter
====  ========  =============================================

Any other opcode, or a width code outside ``0`` to ``log2(16 / MIN_WIDTH)``,
is refused (REFUSED status packet) and counted as a protocol error. Bits
outside a packet's fields are ignored. A refused WRITE and a WIDTH refused
because its lanes are not ready are not counted as protocol errors.

Registers
~~~~~~~~~

=======  =================  =======  ==========================================
address  name               reset    meaning
=======  =================  =======  ==========================================
0x01     PRECODE            0        bits 15:0, precoding per lane
0x02     EIEOS_INTERVAL     32       bits 5:0, scheduled SKP ordered sets per
                                     EIEOS (0 means never)
0x03     POWERUP_TIME       256      bits 11:0, cycles from POWER_UP to the
                                     lanes' EIEOS
=======  =================  =======  ==========================================

A WRITE to any other address is refused. The WRITE's own slot is sent with
the old values, and a new value applies from the next flit boundary after it.
A power-up under way keeps the ``POWERUP_TIME`` of its POWER_UP.

The periodic EIEOS is what lets the far receiver regain block alignment after
its own receive reset, without any help from this side. With
``EIEOS_INTERVAL`` at 0 such a receiver waits for the next power-up or core
reset here, so 0 is meant for tests.

Status packets
~~~~~~~~~~~~~~

A status packet is a beat with ``rx_beat_status`` high. It is sent in a cycle
in which no data word is received, so against a saturated stream at any width
it waits for the next received ordered set. Events that are
still pending are kept, one per kind, until they are sent. LINK_UP goes
first. The others follow in code order in revisions A to C, and in the order
they were raised in revision D, where events raised in the same cycle go in
code order. Two events of one kind before it is sent give one packet. Its
fields are sampled when it is sent.

Answers follow the packets as below. WRITE, CLEAR and an accepted POWER_UP get
no answer of their own (LANES_READY follows a POWER_UP once the lanes are
ready).

================  ===========================
packet            answer
================  ===========================
STATUS            STATUS_REPLY
WIDTH             SWITCHED, or REFUSED
any refused one   REFUSED
================  ===========================

Because two pending events of one kind merge, a flit layer that counts answers
keeps at most one packet that expects an answer outstanding, and sends the
next one after the answer. Each event then waits at most for the events ahead
of it. At x16 under full traffic that is one SKP ordered set each, so an
answer arrives within three SKP intervals (about 1,560 cycles).

==============  ==============================================================
bits            field
==============  ==============================================================
7:0             event: 0x01 STATUS_REPLY, 0x02 LANES_READY, 0x03 SWITCHED
                (a width marker was sent), 0x04 REFUSED, 0x05 LINK_UP
10:8            transmit width code
13:11           receive width code
15:14           0
31:16           lanes powered (P0)
47:32           receive lanes aligned and reading
48              receive link up
63:49           0
79:64           protocol errors (saturating)
87:80           opcode of the last refused packet
127:88          0
128+32l+31:     lane ``l`` status: bits 7:0 deskew failures, 15:8 elastic-buffer
128+32l         errors (an overflow, or an underflow while words still arrive),
                23:16 alignment gains, 24 aligned, 25 reading, 26 precoding,
                31:27 0
1023:640        0
==============  ==============================================================

Counters are 8 bits wide (the protocol error count 16 bits) and saturate.
CLEAR sets every counter to 0; a count in the same cycle as a clear is lost,
so the counter reads 0. An alignment gain is a change from unaligned to
aligned, so a lock that moves to another offset does not count.

Bits 10:8 change with the width marker. Where the marker's last word leaves
the PIPE output register at edge ``m``, a packet that leaves the receive beat
register at edge ``m - 4`` or later carries the new code. A packet sent in the cycle in which
the link comes up may show bit 48 at 1 up to 2 cycles ahead of the LINK_UP
packet, which still goes ahead of every data beat.

Outcomes where requests meet
----------------------------

==============================================  ===============================================
case                                            outcome
==============================================  ===============================================
configuration beat while a width switch is      a switch has no drain time: the marker fills the
draining                                        handshake's slot and data follow at the next
                                                flit boundary, so a later configuration beat
                                                meets the new width
back-to-back configuration beats                each is taken at its own flit boundary, and each
                                                slot becomes a SKP ordered set (or the marker),
                                                in order
status packet against a saturated receive       the status packet waits for a cycle without a
stream                                          received data word (the next received ordered
                                                set)
SKP due at the same boundary as a width         revision A sends the marker first and the SKP at
switch                                          the next boundary; revisions B to D send the
                                                SKP first and the marker after it
x1 data word corrupted into a SKP word right    revisions A and B drop the partial beat and keep
ahead of a SKP ordered set                      the link up; revisions C and D take the link down, and
                                                LINK_UP follows
x1 data word at beat position 0 corrupted       revisions A to C deliver misframed beats until
into an EIEOS, WMARK or SKP_END word of x1      the next ordered set; revision D takes the link
                                                down, and LINK_UP follows
data word corrupted into a SKP_END on one lane  revisions A to C count a deskew failure on every
at x2 to x16                                    other lane; revision D counts one on that lane
counter cleared in the cycle it counts          the clear wins; the counter reads 0
two status events of one kind pending           one packet
WIDTH before LANES_READY                        refused, no change, unless it names a width no
                                                wider than the transmit width: then accepted,
                                                and it ends the power-up; revision D accepts a
                                                WIDTH to the target once LANES_READY is raised,
                                                before its packet has gone out
LINK_UP pending with other events               LINK_UP is sent first
several other events pending                    revisions A to C send them in code order,
                                                revision D in the order they were raised
configuration packet while the receive link     answered as usual; the status packet leaves
is down                                         in the next cycle without a data beat
``rst_rx_n`` while a width marker is in the     the marker is lost; the receive width follows
elastic buffers                                 the first SKP_END read after the reset
==============================================  ===============================================

Limits of revisions A to C
--------------------------

Revisions A to C are released as they are and break rules of this document
with legal input in the cases below, which revision D meets.

- A SKP ordered set that a retimer thinned to its SKP_END gets no added SKP
  words. Where most sets arrive so and the offset needs adds of about
  2,800 ppm or more, the buffers drift until lanes count elastic-buffer
  errors and the link drops, again and again.
- Lanes that the far end leaves in electrical idle stay aligned and in the
  deskew set. Each SKP ordered set holds the data lanes for the ``MAX_SKEW``
  limit and counts a deskew failure on each such lane, and the data lanes'
  buffers climb until the link drops. Lanes that drain through an electrical
  idle before a POWER_UP count deskew failures, and some elastic-buffer
  errors, at the join.
- Where the far end narrowed first, a narrowing WIDTH sends only the first
  word of the width marker on the lanes it leaves.
- At x1 a data word corrupted into a WMARK or SKP_END of another width takes
  the link down until a POWER_UP or a reset (see Corrupted data words).
- A narrowing WIDTH taken within about 30 cycles of a widening one, before
  the receive side has read the widening marker, drops the link, and LINK_UP
  follows.
- Lanes that a WIDTH leaves before their buffers started reading stay in P0,
  aligned and not reading, and the start-up round counts a deskew failure on
  each.
- Skew near 8 words at an offset of some thousand ppm can count a deskew
  failure at a join, which then takes a second SKP ordered set, and at
  -5,600 ppm a start-up can miss the first SKP ordered set.
- A LANES_READY sent after a WIDTH ended the power-up lets a later WIDTH to
  the old target switch onto lanes in P1.
- Joins in a row at more than about +5,300 ppm add the words of each deskew
  hold to the data lanes' buffers until they overflow.
- A pending LANES_READY, SWITCHED or REFUSED waits as long as STATUS packets
  keep raising STATUS_REPLY events, because the events leave in code order.
- SKP ordered sets that come back to back at a positive offset can take the
  buffers several words below the band, and a join right after them can
  count deskew failures.
- Every core reset shows P1 on every lane for one cycle before the start-up
  EIEOS (see Transmit sequence).

Resets
------

============================  ================================================
reset                         effect
============================  ================================================
``rst_core_n`` alone          transmit side, L0p state, registers and counters
                              restart: ready low, width x16, all lanes on,
                              EIEOS and SKP on every lane before data. Block
                              alignment and both sides of every elastic
                              buffer restart, so the receive link returns at
                              the far end's next EIEOS, as for ``rst_rx_n``.
``rst_rx_n`` alone            block alignment and both sides of every elastic
                              buffer restart; the receive link drops until the
                              lanes realign on the far end's next EIEOS (at
                              most ``EIEOS_INTERVAL`` scheduled SKP intervals
                              away) and deskew. The receive width follows the
                              first SKP_END, and LINK_UP is sent when the link
                              is up. Transmit, registers and counters stay.
                              A LANES_READY already sent stays in force, so a
                              WIDTH to its target is still accepted. Data beats
                              stop within 3 cycles of ``rst_rx_n`` falling.
                              An EIEOS may not count as an alignment gain
                              if ``rst_rx_n`` falls less than 3 ``clk_rx``
                              cycles after the edge that takes the end of its
                              first EIEOS_1 from ``pipe_rx_data``.
============================  ================================================

Both resets are asserted asynchronously and released through synchronizers,
so a reset takes effect within 3 cycles of the clock concerned and ends about 3
cycles after its pin rises.

Partition ports
---------------

``lane_pair`` serves lanes ``2k`` (local lane 0) and ``2k+1`` (local lane 1).
Every output is driven from a register. Vectors hold local lane 0 in the low
part.

============================  ===  ========  =====================================================
port                          dir  clock     meaning
============================  ===  ========  =====================================================
``clk_core``, ``clk_rx``      in             clocks
``rst_core_n``, ``rst_rx_n``  in   async     raw resets; each has a synchronizer inside
``pair_id[2:0]``              in   static    partition number ``k``, tied at the top
``tx_type[5:0]``              in   clk_core  word class per lane (``lphy_pkg::word_t``)
``tx_word[127:0]``            in   clk_core  DATA bytes, or the width code in bits 2:0 for WMARK
``lane_on[1:0]``              in   clk_core  lane powered (P0)
``precode_en[1:0]``           in   clk_core  precoding per lane
``pipe_tx_data[127:0]``       out  clk_core  PIPE transmit words
``pipe_tx_elecidle[1:0]``     out  clk_core  electrical idle per lane
``pipe_tx_powerdown[3:0]``    out  clk_core  power state per lane
``pipe_rx_data[127:0]``       in   clk_rx    PIPE receive words
``pipe_rx_valid[1:0]``        in   clk_rx    receive word valid per lane
``rx_type[5:0]``              out  clk_core  class of the word read in the previous cycle, or NONE
``rx_word[127:0]``            out  clk_core  descrambled DATA, or the raw ordered-set word
``rx_fill[5:0]``              out  clk_core  per lane, signed band report -3 to +3 (3 bits)
``rx_reading[1:0]``           out  clk_core  read side started
``rx_empty[1:0]``             out  clk_core  elastic buffer empty
``rx_state_error[1:0]``       out  clk_core  revision D: with ``rx_type`` SKP_END, its carried
                                             scrambler state differs from the lane's own
``rx_end_ahead[3:0]``         out  clk_core  revision D: per lane, a SKP_END that the read head
                                             reaches in three reads with no SKP word before it:
                                             0 none; 1 right after an ordered-set word; 2 after
                                             three data words; 3 after one or two (2 bits)
``deskew_mode``               in   clk_core  hold after the next SKP_END
``deskew_release``            in   clk_core  one-cycle pulse: holding lanes resume
``skp_adjust[2:0]``           in   clk_core  signed add (negative) or drop (positive) count
``join_wait``                 in   clk_core  revision D: a lane waits to join the data lanes
``skp_adjust_lone``           in   clk_core  revision D: every lane of the receive width has a
                                             lone SKP_END at its read head, at a beat boundary
``deskew_fail[1:0]``          in   clk_core  one-cycle pulse per lane: count a deskew failure
``count_clear``               in   clk_core  clear the lane counters
``lane_status[63:0]``         out  clk_core  32 bits per lane, as in the status packet
``scan_en``, ``test_mode``    in             scan shift enable and test mode
``scan_in[2:0]``              in             chains 0 and 1 on ``clk_core``, 2 on ``clk_rx``
``scan_out[2:0]``             out            scan chain outputs
============================  ===  ========  =====================================================

Lane clock gating
-----------------

Each lane of ``lane_pair`` has two clock gates. The core gate clocks the
lane's transmit side, the read side of its elastic buffer and the SRAM's read
port. The receive gate clocks the write side and the SRAM's write port. With
``test_mode`` high both are open. A rule below speaks of the gate cell's enable
pin at a clock edge. The cell latches its enable while the clock is low, so an
edge at which the enable is low is an edge that the gated clock does not give,
and every register behind the gate holds.

=======  ============================================================  ====================
gate     rule                                                          assertion
=======  ============================================================  ====================
core     closed at every ``clk_core`` edge at which ``lane_on`` has    ``core_gate_closed``
         been low for two edges, P1 shows, the buffer is empty and
         not reading, ``rx_type`` is NONE, no reset is in progress
         and the write side's enable flag has been low for six edges
core     open at every ``clk_core`` edge at which ``lane_on`` is high  ``core_gate_open``
core     open at the third ``clk_core`` edge after an edge at which    ``core_gate_drain``
         the write side's enable flag is high
receive  closed at every ``clk_rx`` edge at which ``lane_on`` has      ``rx_gate_closed``
         been low for five edges and no reset is in progress
receive  open at every ``clk_rx`` edge at which ``lane_on`` has been   ``rx_gate_open``
         high for the last 4 edges
=======  ============================================================  ====================

The write side's enable flag follows ``lane_on`` on ``clk_rx`` one cycle after
its synchronizer. The read side keeps the core gate open until the flag has
been low at its own synchronizer's output for three cycles, so the last write
pointer has arrived before the clock stops. After ``lane_on`` falls, the
receive gate closes by the fourth ``clk_rx`` edge and the core gate by about
the eleventh ``clk_core`` edge, once the transmit output shows P1 and the
buffer is empty and not reading. Each window is one edge wider than the
synchronizers need, because an edge that lands on a change of ``lane_on`` or
of the flag may see it one cycle early or late.

Lane 0 is never powered down, because every width uses it, so the gates of
``u_pair0``'s local lane 0 stay open.

The rules are concurrent assertions in the checker ``lane_gating_rules``
(``tb/lane_gating_rules.sv``), which the testbench binds into every
``lane_pair``. It reads the gates' enable pins and the write side's enable
flag by their names in the lane loop (``g_lane[0]``, ``g_lane[1]``). Every
bench run in the simulator checks the rules on the RTL, and ``make
gating-selftest`` runs copies of the RTL with one enable term broken each,
every one of which must fail its rule. The sign-off bench does not carry the
checker, and netlists do not carry the rules.
