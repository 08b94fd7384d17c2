Protocol models
===============

Two small Murphi models check the L0p width change and the transmit
beat-accept pipeline before their RTL is written. ``model/l0p_exchange.m``
holds the message exchange between the flit layer, the transmit side, the
lanes and the receive side. ``model/beat_accept.m`` holds the transmit
beat-accept pipeline cycle by cycle. Both are checked with rumur by
``make model``, which is not part of CI. The rules they follow are those of
*Douala-LPHY interface*, sections "Transmit beat link", "Lane stream" and
"L0p width control".

Running
-------

``make model`` generates each verifier with rumur (4 threads), compiles it
with ``cc -O2 -mcx16`` and runs it. The outputs and logs are placed in
``build/model/``. A run fails when the verifier reports an error or when its
log lacks the closing "No error found". Rumur's deadlock check is on, and
fields that hold no value are undefined, so idle entries do not multiply the
states.

=================  ========  =========  ===========  ========
model              states    rules      state size   run time
=================  ========  =========  ===========  ========
``l0p_exchange``   883,977   3,316,010  137 bits     11.4 s
``beat_accept``    10,834    24,390     171 bits     0.14 s
=================  ========  =========  ===========  ========

Both run far below the five-minute limit, so neither model was cut down.

L0p exchange model
------------------

The 16 lanes are grouped by the widths the model uses: lane 0 (x1), lanes 1
to 7 (x8) and lanes 8 to 15 (x16). The lanes of a group behave alike, because
ordered sets go out on every powered lane at once. x4 and x2 add a group each
and no new case.

The transmit side sends columns, one word class per group, into a link that
holds 4 columns in order. A column of data carries DATA on the groups of the
transmit width and FILLER on the other powered groups. Every configuration
packet takes one slot, which becomes a SKP ordered set, or the width marker
for an accepted WIDTH. Scheduled SKP sets, EIEOS before a SKP, data flits,
the end of the power-up time and the reads of the receive side are free to
interleave. The flit layer keeps at most one packet of each kind outstanding
and sends WIDTH, POWER_UP, STATUS and WRITE in any order.

Each transmit lane is in one of four states:

===========  ======  =================================================
state        power   words
===========  ======  =================================================
ACTIVE       P0      DATA and ordered sets, inside the transmit width
FILLER       P0      FILLER and ordered sets, returning after POWER_UP
IDLE         P0      none (electrical idle), left by the transmit side
OFF          P1      none
===========  ======  =================================================

The receive side keeps a state per group (down, aligned on an EIEOS,
deskewed on the following SKP) and its own width, which changes when a
marker is read.

The model checks the following:

- DATA is read only on a lane that is aligned and deskewed, and only at the
  receive width. Every lane of the receive width carries a word of each data
  beat.
- A marker switches only to lanes that are deskewed.
- A lane is powered down only when neither direction uses it and no word of
  it is unread.
- Every status packet answers a packet that the flit layer sent, and SWITCHED
  reports the width that was asked for. Any other status packet is an error.
- From every state, a state is reachable in which every request has been
  answered (SWITCHED or REFUSED for WIDTH, LANES_READY for POWER_UP,
  STATUS_REPLY for STATUS), and one in which no lane is left in IDLE.

Beat-accept model
-----------------

The model steps one ``clk_core`` edge per rule. The flit layer chooses each
cycle between no beat, a data beat with a one-bit tag, a configuration beat
that takes a SKP slot, and an accepted WIDTH naming x16, x8 or x1. An offered
beat stays offered while ready is low, a configuration beat comes only at a
flit boundary, and valid drops only at a boundary. Revision A and revision B
are both start states of one run.

The pipeline has the port sample register, the two-entry skid, the beat
register, the flit phase, the beat slot length (1, 2 or 16 cycles), the SKP
schedule, the EIEOS count, the configuration and marker slots and the width
switch. Lane words are checked at the lane register. The partition input and
PIPE output registers add 2 cycles.

Ready is computed from one counter. At each edge where a slot is taken, the
beat-accept logic adds the lane cycles that slot commits: the beat slot
length for a data beat, 4 words per ordered set, 8 for an EIEOS and a SKP.
The counter then holds the committed lane cycles beyond the slot that a beat
taken at the next edge would get, and ready is registered as the counter
being 0. Because valid and cfg enter the sum straight from the port, ready
falls in the cycle after a configuration beat, a NOP gap or a second half
that makes a SKP due.

======================  ============================================
quantity                model value (design value)
======================  ============================================
``SKP_INTERVAL``        8 cycles (512)
``EIEOS_INTERVAL``      2 SKP sets (32)
widths                  x16, x8, x1
data tag                1 bit
start-up                EIEOS and SKP, first beat taken at edge 6
======================  ============================================

With an interval of 8, x1 takes a SKP after every flit and x16 after every
fourth, so each width meets the schedule in a few cycles.

An independent scoreboard records every slot at the port (data tag, empty
slot or marker) and is matched against the lane words. The model checks the
following:

- Every data beat reaches the lanes once, in order, with its own tag.
- The first word of every beat reaches the lane register 3 edges after the
  beat was sampled, so that the PIPE word leaves at edge 5 at every width.
  Every slot leaves the skid one cycle after it entered, so the second skid
  entry is never written.
- Every empty slot and every configuration slot is filled by a SKP ordered
  set before the next data beat, and a marker carries the width its
  handshake named.
- An ordered set starts only at a flit boundary, and no data flit starts
  once a SKP is due.
- In revision B no scheduled SKP follows directly behind a marker.
- The lanes carry a word in every cycle, and ready always rises again.

What the models leave out
-------------------------

- Lane-to-lane skew, the ``MAX_SKEW`` deskew timeout, add and drop, bit
  errors, precoding and scrambling. The link is one in-order queue for all
  lanes, so deskew is reached at the first SKP after the EIEOS. A returning
  lane that starts reading after the active lanes have passed the SKP behind
  its EIEOS is therefore not covered. By the deskew rules it should time out
  once, count a deskew failure on the active lanes and deskew at the next
  SKP. The testbench must cover it with the largest skew.
- Resets, counters, CLEAR, register writes and refusals of bad opcodes or
  addresses. A WRITE only takes a slot.
- Protocol errors at the transmit port (a missing second half, a
  configuration beat where a second half is due). The beat-accept model's
  flit layer is always legal.
- Timing of the exchange. ``POWERUP_TIME`` and the wait of a status packet
  for a free receive cycle are unbounded delays.
- Data values and order in the exchange model, which checks widths only. The
  beat-accept model checks order, without the receive side.
- The EIEOS after a power-up in the beat-accept model, which sends it only
  every ``EIEOS_INTERVAL`` SKP sets.

Findings
--------

The first exchange model failed, and the rules below are what made it pass.
The beat-accept model failed only on an over-strict check of its own (case
9). Its rules were settled as it was written, and the mutation runs show
that each one is needed. All of these rules must go into the specification.

Lane readiness. The first exchange model took a returning lane as ready when
its receiver showed it aligned and deskewed. Two counterexamples followed.
In both, the receiver still showed a lane as deskewed from before the lane
went quiet, because the marker and the electrical idle had not yet reached
it. A WIDTH was then accepted, and its marker reached lanes that were not
deskewed. The rules that hold are:

- A lane is ready for a WIDTH when it is inside the transmit width, or when
  it is returning and its receiver has aligned and deskewed it after seeing
  it leave electrical idle. Alignment status alone is not enough.
- A receive lane that sees no words (electrical idle) drops its alignment.
  In revisions A to C a lane that the receive width leaves but that keeps
  sending FILLER stays aligned. In revision D a lane that takes a whole
  width marker that leaves it drops its alignment there, because the sender
  restarts it, and aligns again at the power-up EIEOS, ahead of any WIDTH
  that can use it.
- The width marker is sent on every lane that is sending at the handshake,
  the lanes being left included.

Power-down. A lane is powered down only when the receive width has left it
and its elastic buffer is empty. The exchange model needs both terms. A
returning lane that is dropped by a WIDTH before it was ever used lies above
the receive width already, so only the empty buffer holds its power until
its marker and FILLER words are read.

Exchange rules that the contract leaves open:

- POWER_UP during a narrowing keeps a draining lane powered. It goes from
  IDLE to FILLER and counts as restarted.
- An accepted WIDTH during a power-up ends it. The returning lanes above the
  new width leave with the marker, and no LANES_READY follows unless one was
  already raised. The model keeps those lanes returning instead, so this case
  is not model-checked. After LANES_READY, an accepted WIDTH idles the FILLER
  lanes above it.
- A POWER_UP naming a width not wider than the transmit width is answered by
  LANES_READY at once.
- A WIDTH is refused by lane state, not by whether LANES_READY has been
  delivered. A WIDTH that meets ready lanes before the status packet has gone
  out is accepted.
- With at most one packet of each kind outstanding, no two status events of
  one kind are ever pending, so no packet is merged. The model asserts this.

Beat-accept rules:

- Only scheduled SKP sets count toward ``EIEOS_INTERVAL``, and a SKP that
  fills an empty slot has no EIEOS. Note that a flit layer that leaves a NOP
  gap more often than every 512 cycles then never causes an EIEOS, so a lane
  that loses block alignment cannot regain it. The specification must say
  whether this is accepted or whether fill SKP sets count too.
- Revision A sends the marker first and then the SKP if it falls due by the
  end of the marker.
- Revision B reads "due within the next flit" as due within the longer of
  the next flit and the marker's 4 words. Read literally at x16 (a 2-cycle
  flit), a SKP that falls due during the marker still follows right behind
  it.
- A fill SKP, or a SKP that belongs to the next handshake, may still follow a
  marker directly in revision B.
- Beats never wait, so the second skid entry is unused. The RTL can keep it
  for timing, and the testbench should assert that it is never written.

Counterexamples as tests
------------------------

Each counterexample below is a testbench case. Cycles count ``clk_core``
edges, x16 unless stated.

=====  ==========================================================  ==================================================
case   stimulus                                                    expected
=====  ==========================================================  ==================================================
1      WIDTH x1, then POWER_UP x8, then WIDTH x8 in consecutive    REFUSED for the second WIDTH, LANES_READY after the
       flit slots, the last one after SWITCHED is seen             power-up EIEOS and SKP, then a new WIDTH x8 gives
                                                                   SWITCHED. Every beat is received at its width.
2      WIDTH x1, then WIDTH x8 in the next flit slot               SWITCHED, then REFUSED. The width stays x1.
3      WIDTH x1, POWER_UP x8, wait for LANES_READY, then WIDTH x1  SWITCHED for both. Lanes 1 to 7 go to P1 only after
                                                                   the receive side has read the second marker. No
                                                                   elastic-buffer error is counted.
4      POWER_UP x8 done at x1, then WIDTH x8, WIDTH x1, WIDTH x8   SWITCHED, SWITCHED, REFUSED. The second WIDTH drops
       in consecutive slots                                        lanes 1 to 7. Every beat is received.
5      Full-rate data, then a configuration beat (STATUS) at a     Ready low for exactly 3 cycles after the
       flit boundary, with the next flit offered at once           configuration beat. The next beat reaches the PIPE
                                                                   word at edge 5. The same with a NOP gap instead.
6      Revision A, a WIDTH at the boundary where a SKP is due      Marker, then the SKP, then data at the new width.
7      Revision B, a WIDTH whose slot starts 508 cycles after the  SKP first, then the marker, then data. No SKP right
       end of the last SKP                                         behind the marker.
8      A data flit whose first half makes the SKP due              The SKP follows the second half, never the first.
9      WIDTH, then a NOP gap at the next boundary, both            Marker, then a fill SKP. Two back-to-back WIDTHs
       revisions. Also two WIDTHs back to back in revision B       in revision B give marker, SKP, marker when the SKP
       with a SKP due                                              falls due.
=====  ==========================================================  ==================================================

Cases 1 to 4 come from the exchange model and cases 5 to 9 from the
beat-accept model. Case 9 is where an over-strict check in the model failed,
and the design was correct.

Mutation check
--------------

Each check was seen to fail on a broken scratch copy, which is not kept:

=============================================================  ==============================================
change                                                         first failing check
=============================================================  ==============================================
ready ignores valid and cfg from the port                      a beat waits in the skid
no SKP behind the marker in revision A                         SKP ordered set overdue at a flit boundary
revision B uses a 2-cycle flit at x16                          scheduled SKP right behind the marker
SKP inserted after a first half                                ordered set starts inside a flit
returning lane ready on alignment status alone                 marker switches to a lane not deskewed
WIDTH never refused                                            marker switches to a lane not deskewed
lane powered down as soon as the transmit side leaves it       lane powered down with unread words
lane powered down without the empty-buffer term                lane powered down with unread words
=============================================================  ==============================================
