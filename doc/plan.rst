.. ===========================================================================
.. plan.rst : design specification of Borba-D2D
.. ===========================================================================

==============================
Borba-D2D Design Specification
==============================

1. Design
=========

Borba-D2D is the die-to-die link subsystem on the I/O die of a chiplet-based
server processor, in ASAP7 at 1.125 GHz. Eight compute chiplets attach to the
I/O die, each over one link. Each link is a hardened partition, ``d2d_link``,
placed eight times in a row along the south edge of the block. The top level,
``d2d_top``, holds the eight partitions and the logic that all links use: the
APB register block, one training sequencer and the error counters.

A partition joins a 16-lane PHY interface to an AXI4 manager port into the die
fabric (48-bit address, 128-bit data, 8-bit ID). The chiplet sends write
addresses, read addresses and write data over the link. The partition passes
them to the fabric and returns read data and write responses over the link.
Transfers cross the PHY as 256-bit flits, protected by a CRC-16 and by go-back-N
replay. Ports, flit format, link states, error codes and registers are specified
in the Borba-D2D Interface Manual.

1.1 Data Flow
-------------

In the receive direction, each of the 16 lanes registers its 16 bits at the
pin, locks to the training pattern and writes its deskew FIFO. The deskew unit
releases the 16 lanes together as one flit, and the CRC is checked in two
stages. The link layer then checks the sequence number, keeps the acknowledge
and NAK state, and takes the far side's acknowledge and credits from the header.
Accepted payloads are written into the AW, AR and W queues, which are SRAM
macros, and the AXI manager drives them onto the fabric port.

In the transmit direction, the AXI manager accepts R and B responses. The packer
places them in RBEAT and BPAIR flits within the credits that the chiplet has
granted, or sends IDLE, and writes every payload flit into the replay buffer.
The replay multiplexer selects a new or a replayed flit, the header merge adds
the current acknowledge, NAK epoch and credits, and the CRC is generated in two
stages. The flit is then striped over the 16 lanes into the output registers at
the pins. A link controller runs the link states and training and reports error
events to the top.

1.2 Throughput
--------------

One flit crosses the PHY in each direction every cycle, 16 bits on each of
16 lanes, which is 36 GB/s per direction. A WBEAT or RBEAT flit carries one
128-bit data beat, so a link carries 16 bytes of data per cycle in each
direction, 16 B x 1.125 GHz = 18 GB/s. The eight links together carry
144 GB/s of data in each direction. The target is one payload flit per cycle,
sustained in both directions.

2. Link Protocol
================

2.1 Flits
---------

A flit is 256 bits. It holds a 48-bit header, a 192-bit payload and a CRC-16
over bits 239:0, laid out as in the Interface Manual, section 4. The header
carries the type, the sequence number, the cumulative acknowledge, the NAK epoch
bit, three cumulative credit counts and, in INIT flits only, the answer bit.
The chiplet sends WBEAT and ADDR payload flits, and the partition sends RBEAT
and BPAIR. An ADDR flit holds at most one AW and one AR, because each queue has
one write port. IDLE and INIT carry no payload. A flit of type 6 or 7 is a
protocol error and is dropped whole.

The CRC register is preset to all ones, so the all-zero flits that a side sends
while it is in reset fail the check.

2.2 Link Rules
--------------

The following rules hold at both ends of the link. A side is either end, the
partition or the chiplet, and ``far_ack`` is a side's copy of the acknowledge
received from the other side.

1.  Payload flits carry consecutive sequence numbers modulo 256. IDLE and INIT
    carry sequence number 0 and are never replayed.

2.  Every flit with a good CRC and a defined type updates the receiver's copy of
    the far side's acknowledge, NAK epoch and credits, IDLE and out-of-order
    flits included. The exceptions are INIT flits, of which only the type and the
    answer bit are used, and every flit received while a side waits for INIT
    (rule 9a). Only the payload is subject to the sequence check. Within one
    flit the acknowledge is taken first, then the NAK epoch and then the
    credits, so a rewind that the flit causes starts after its own
    acknowledge.

3.  With d = (seq - expected) mod 256, a payload with d = 0 is accepted, the
    expected number advances and the acknowledge becomes seq. A payload with
    d >= 192 lies within the 64 below the expected number, so it is a duplicate
    and is dropped silently. A payload with 1 <= d <= 191 is ahead and is
    dropped.

4.  A CRC error, a reserved type or an ahead payload starts a NAK episode when
    none is open. The receiver toggles its transmitted NAK epoch bit once, and
    the episode ends when the expected payload is accepted. Duplicates never
    start an episode. A flit with a CRC error or a reserved type received in
    INIT_WAIT or INIT_ANSWER starts no episode.

5.  Acknowledge and credits are cumulative, and every transmitted flit carries
    their current values, so a lost flit loses no acknowledge or credit.

6.  The sender rewinds to ``far_ack`` + 1 whenever the received NAK epoch
    differs from the last one seen. A replay timer runs while any payload is
    unacknowledged. It restarts on every rewind and on every advance of
    ``far_ack``, and on expiry it rewinds to ``far_ack`` + 1 again. Its reload
    value (REPLAY_TIMEOUT) must exceed twice the round trip of section 3.4.
    Whenever ``far_ack`` advances, a replay pointer that lies outside
    ``far_ack`` + 1 to next_seq is moved up to ``far_ack`` + 1.

7.  At most 64 payload flits are unacknowledged. A new payload is sent only
    while (next_seq - (far_ack + 1)) mod 256 < 64.

8.  A side sends payload only within the credits of the other side's queues, as
    defined in the Interface Manual, section 4.2. The chiplet sends AW, AR and W
    within the partition's 32, 32 and 128 entries, and the partition sends R and
    B within ``cfg_far_r_depth`` and ``cfg_far_b_depth``.

9.  A reset is followed by an INIT exchange.

    a. After its own reset a side trains and then sends INIT requests (answer
       bit 0) every cycle. Until it receives an INIT request or answer with a
       good CRC, it discards every other flit whole, header included.

    b. After a reset and after an INIT clear, the next sequence number to send is
       0 and the expected one is 0. The transmitted acknowledge and ``far_ack``
       are 255, both NAK epochs (own and last seen) are 0, every credit count
       (freed and consumed) is 0, the replay buffer is empty and the replay timer
       is stopped. The clear empties the receive queues in the same cycle as it
       zeroes their freed counts, so an entry taken from a queue in that cycle
       returns no credit.

    c. A side in ACTIVE that receives an INIT request clears its link state once
       as in 9b, abandons the requests it has outstanding and enters INIT_ANSWER.
       There it sends INIT answers (answer bit 1) every cycle until it receives a
       good flit that is not an INIT request. Further requests in INIT_ANSWER
       clear nothing. The first good flit other than a request ends INIT_ANSWER
       and is processed as in ACTIVE. An INIT answer ends it as well and is then
       ignored (9e), so when both sides were reset the crossing answers end
       both INIT_ANSWER states.

    d. A side in INIT_WAIT that receives an INIT answer goes to ACTIVE. A side
       in INIT_WAIT that receives an INIT request, because both sides were reset,
       enters INIT_ANSWER as in 9c with its state already clear.

    e. An INIT answer received in ACTIVE is ignored. Answers are never answered.

    f. On the clear of 9c the partition completes every AXI write burst it has
       begun with beats whose strobes are all 0, discards the responses still
       owed for requests sent before the clear, and sends no new request until
       none is owed (Interface Manual, section 5.2).

    g. A retrain without a reset (``cfg_retrain``, or link loss) sends no INIT,
       keeps all link state and rewinds to ``far_ack`` + 1 when training ends.

10. A side that is not training declares link loss when it receives four
    consecutive flits made of training words only, each with at least one TS1
    word, or 32 consecutive flits with a bad CRC. No flit with a legal header
    is made of training words only (Interface Manual, section 5.1), so no
    payload data or header value can take the link down.
    It then stops processing flits, requests training and, once training is
    granted, sends the training pattern until both sides have locked.

The acknowledge starts at 255, one below the first sequence number, so that a
lost payload 0 is replayed like any other. Only the first INIT request clears a
side, because requests sent before the answer arrives would otherwise clear a
link that has already restarted.

The move-up of the replay pointer in rule 6 was added after the message model
of section 9.2 found a case against the rules without it. A payload is accepted
just before a retrain, and the receiving side ends training first and sends its
acknowledge. The sender ends training, rewinds to its old ``far_ack`` + 1 and
then receives that acknowledge, which releases the entry at its replay pointer.
Without the move-up the sender replays released entries, whose slots a new
payload may already have overwritten, and an extra NAK episode can follow.

Two consequences of the rules cost latency but are not faults. After two faults
a lost replay is recovered only by the replay timer, because a replayed flit
that is corrupted while the receiver's episode is still open starts no second
episode (rule 4). An episode that opens when no payload is outstanding, for
example on a CRC error after the last payload, stays open until the next
payload is accepted. A payload lost in that time draws no NAK and waits for the
replay timer.

2.3 Training and Deskew
-----------------------

Training finds the word boundary of each lane and aligns the 16 lanes. The
training sequencer of the top grants training to one link at a time
(Interface Manual, section 6.4). While a link trains, each lane repeats a
16-word cycle, a marker followed by fifteen fill words. A side sends TS1 words
while its own receiver is not aligned and TS2 words once it is (Interface
Manual, section 4.3).

A lane locks after a marker, fifteen fill words and a marker of either kind in
sequence. Once all 16 lanes are locked, each lane starts writing its deskew FIFO
at its next marker. Reading starts for all lanes together in the cycle after the
last lane has started. A lane that holds ``DESKEW_DEPTH`` words before every lane
has started has too much skew, and alignment restarts. A skew of up to
``DESKEW_DEPTH`` - 1 cycles is tolerated.

An attempt that starts between the markers of an early and a late lane sees the
late lane first, and the early lane's next marker a cycle length minus the skew
later. That attempt fails although the skew is legal. The cycle of 16 words is
longer than twice the largest legal skew (5 cycles at a depth of 6), so the
next attempt starts at the early lane's marker and succeeds. The first
failed attempt of a grant is therefore not reported, and every later one is
reported as a lane error (code 4), which happens for every skew of
``DESKEW_DEPTH`` cycles or more. When alignment stops because the grant ends
or ``cfg_enable`` falls, the lanes stop writing a cycle later, so an early
lane can reach its fill limit in a cycle in which a late lane can no longer
start. An overrun is therefore a lane error only while alignment is enabled.

A side ends training when it is aligned, has received 8 flits of TS2 words and
has sent 16 TS2 words on each lane. It then sends INIT requests if it has been
reset since its last INIT exchange, and otherwise rewinds and resumes (rule 9g).
A received flit whose 16 words are all training words is discarded without an
error report, because the far side may still be sending TS2 when this side
leaves training. A side that is still training drops every flit it receives.
Either side may end training first once both have trained together. Payloads
that the later side drops meanwhile are lost like corrupted ones and are
recovered by the NAK on the first payload that then arrives ahead, or by the
replay timer.

2.4 Link Loss and Retraining
----------------------------

Link loss (rule 10) is how a running side learns that the other side has been
reset. A side in reset sends all-zero flits, which fail the CRC, and a side that
leaves reset sends TS1 once it is granted training. Either pattern brings the
running side back to WAIT_TRAIN, reported as error code 4. A software retrain
(the RETRAIN register) takes the same path without an error report. In both
cases the link keeps its state and replays what was unacknowledged, unless the
other side asks for INIT.

2.5 Reset of One Side
---------------------

After a reset of the partition alone (a core reset), the link restarts in the
following steps.

1. While the partition is in reset its TX lanes send zeros. The chiplet sees a
   CRC error on every flit and declares link loss after 32 of them.
2. The partition leaves reset, requests training and sends TS1 once it is
   granted. A chiplet that has not yet declared link loss does so on the
   fourth flit of TS1 words.
3. Both sides train. The chiplet was not reset, so it ends training with a
   rewind and replays its unacknowledged payloads. The partition is in
   INIT_WAIT, sends INIT requests and discards the replayed flits whole.
4. The chiplet receives a request in ACTIVE, clears its link state once,
   abandons its outstanding requests and sends INIT answers.
5. The partition receives an answer and goes to ACTIVE. Its first flit ends
   INIT_ANSWER at the chiplet, and both sides continue from sequence number 0.

Step 3 depends on rule 9a. If the chiplet replays 255 (AW of X), 0 (data of X),
1 (AW of Y) and 2 (data of Y), a partition that checked sequence numbers after
its reset would drop 255 as a duplicate, accept 0 as its first payload and write
the data of X to the address of Y.

A reset of the chiplet alone is the mirror case. The partition declares link
loss, trains, rewinds and replays its RBEAT and BPAIR flits, which the chiplet
discards. On the chiplet's first INIT request the partition clears once, drains
its AXI port as in rule 9f and answers. When both sides are reset, both send
requests from INIT_WAIT, each enters INIT_ANSWER on the other's request, and
each leaves it on the other's answer.

3. Partition Micro-architecture
===============================

3.1 Units
---------

The units of ``d2d_link`` are listed in the following table in the order of the
data flow. SRAMs, clock gates and synchronizers are used only through the
wrappers ``d2d_sram_*``, ``d2d_clock_gate`` and ``d2d_sync``.

================== ==========================================================
Unit               Function
================== ==========================================================
d2d_rx_lane (x16)  input register at the pin, training word lock, deskew FIFO
                   of ``DESKEW_DEPTH`` x 16 bits
d2d_rx_deskew      releases the 16 lanes together as one flit, skew error
d2d_rx_crc         CRC-16 check in two stages
d2d_rx_link        header decode, sequence check, acknowledge and NAK state,
                   far side's acknowledge, epoch and credits, INIT receipt
d2d_req_queues     AW, AR and W queues in SRAM, credit return counters
d2d_axi_manager    AXI4 AW, AR and W requests, R and B accept, drain after an
                   INIT clear
d2d_axi_out_slice  output register slice of AW, AR (three entries) and W
                   (four entries)
d2d_axi_in_slice   input register slice of R and B (two entries)
d2d_tx_pack        R and B packer under the far side's credits, IDLE
d2d_tx_replay      replay buffer, go-back-N rewind, replay timer
d2d_tx_header      header merge of acknowledge, NAK epoch and credits, INIT
                   requests and answers
d2d_tx_crc         CRC-16 generation in two stages
d2d_tx_lane (x16)  lane striping, training words, output register at the pin
d2d_link_ctrl      link states, training handshake with the top, link loss,
                   error events
================== ==========================================================

Clock gates use the ASAP7 ICG cell with its test enable on ``scan_en``. The
wrapper also opens the gate while reset is asserted, so that a synchronous reset
reaches flops behind a closed gate. Every flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset. Datapath registers carry
no reset and control registers do.

``DESKEW_DEPTH`` is the sizing parameter, legal from 3 to 6. It is set to 6,
the largest legal depth, which brings the partition nearest the planned
25,000 cells (section 7.1). Each entry adds 256 flops and their read
multiplexer to a partition.

3.2 Acknowledge Loop
--------------------

The acknowledge of a received flit must leave the TX pins at most 12 cycles
after the last word of the flit reaches the RX pins. The stages of the loop are
given in the following table. Cycle 0 is the cycle in which the last word is at
the RX pins, and cycle n names the register loaded at the end of cycle n.

===== ======================================================
Cycle Register
===== ======================================================
0     RX input register
1     deskew FIFO write
2     deskew read, flit register
3     CRC check, first stage
4     CRC check, second stage, header decode
5     sequence check, acknowledge register
6     header merge
7     CRC generation, first stage
8     CRC generation, second stage, lane striping
9     TX output register
===== ======================================================

The acknowledge is at the TX pins in cycle 10, two cycles inside the limit,
and the workload run measures 10 cycles (section 9.3). A
stage added for timing must come out of those two cycles. The loop has no
contention, because the header merge reads the acknowledge register in every
cycle, whatever flit it is merging.

3.3 Wide Paths
--------------

The 256-bit buses run the height of the partition, about 117 um, between the
PHY pins on the south edge and the SRAMs. At 889 ps a stage has about 700 ps
for logic and wire once uncertainty, derates and placement are taken off
(planned), so two rules keep the wide paths inside a cycle. The replay and
W-queue reads (218 ps access, 240 ps with the 10% derate of the typical-only
SRAM views) are registered next to the macro, ahead of any wide multiplexer.
A bus that crosses the partition gets a register stage of its own at its far
end, so that no stage holds both a long wire and a wide multiplexer. The
received payload gets such a stage ahead of the queue write ports, and the R
and B responses get one between the AXI slices and the packer. The packer, the
replay buffer and the header merge stand in the southern half, next to the TX
pipeline.

3.4 Replay Window and Round Trip
--------------------------------

The replay window must cover the round trip, so that a sender at one flit per
cycle is never stopped by rule 7. The round trip is counted from the cycle in
which the packer gives a payload its sequence number to the first cycle in which
the packer can use the acknowledge of that payload. Its parts are given in the
following table, for a chiplet that meets the same 12-cycle loop and a PHY
latency of 4 cycles each way. The PHY latency is outside this design and is a
planned figure.

==================================================================== ======
Part                                                                 Cycles
==================================================================== ======
packer register to TX pins (header merge, CRC, output register)      5
PHY, I/O die to chiplet (planned)                                    4
chiplet acknowledge loop, RX pins to TX pins (limit)                 12
PHY, chiplet to I/O die (planned)                                    4
RX pins to ``far_ack`` register, and its first use by the packer     6
Round trip                                                           31
==================================================================== ======

In general the round trip is 11 + L + 2P cycles, with L the far side's
acknowledge loop and P the PHY latency each way. It is 29 cycles with this
design's own loop of 10 on both sides. The 64 flits of the window exceed 31 by
33, so full throughput holds for a PHY latency of up to 20 cycles each way.

A rewind reads the replay buffer first, which adds the address cycle and the
SRAM output register, so a replayed flit's round trip is 33 cycles. The replay
timer's reset value of 256 cycles exceeds twice that (66 cycles) by 190 cycles.
The timer therefore never expires while the acknowledge of a replayed flit is
still on its way, and it covers replay round trips of up to 127 cycles.

The pipeline model of section 9.2 runs both ends with this pipeline and a PHY
of one cycle each way. Its replayed-flit round trip is 25 cycles, as
13 + L + 2P gives for L = 10 and P = 1. It shows spurious timer expiries at a
reload of 24 cycles and none at 25 or more, and after a single CRC error full
rate returns within 53 cycles, about two round trips.

3.5 Credit Loops
----------------

A credit returns only when its entry leaves the queue. A credit loop is
therefore the round trip with this design's own acknowledge loop plus the time
that an entry spends in the queue, which is 5 cycles for the received payload's
wire stage, the SRAM write, the SRAM read, the read register and the AXI slice.
The loop is 26 + 2P cycles, 34 cycles at P = 4 (planned). The 128 W credits
cover it almost four times. The 32 AR credits limit only a stream of
single-beat reads, which needs one AR per flit, to about 32 requests in
34 cycles.

The R and B credits depend on the chiplet's queues. RBEAT flits flow at one per
cycle only when ``cfg_far_r_depth`` is at least the R credit loop, about 34 for
a chiplet of the same depths. The reset value of 32 therefore holds a stream of
R beats to about 0.94 of full rate, and a run that measures the TX rate must set
FAR_DEPTH to cover the loop of its chiplet model.

3.6 Implementation Notes
------------------------

The RTL of the partition settles the following details of the implementation.

* The ``cfg_`` inputs are registered at the pins. The R and B credit limits
  (freed count plus depth) are registered as well, so a returned credit is used
  a cycle after it arrives, and a queue is full when its consumed count equals
  the limit.
* A lane locks after a marker, fifteen fill words and a marker, counted by a
  5-bit counter. The kind of training word sent changes only at a marker.
* Alignment restarts at once on a fill overrun. A flag set by the first failed
  attempt, and cleared only when the lanes stop locking, turns later failures
  into lane errors.
* The link controller counts flits of training words with a TS1 word, after
  the CRC stage, in a 2-bit counter, and bad flits in a 5-bit counter. Either
  count declares link loss only in INIT_WAIT, INIT_ANSWER and ACTIVE.
* A flag set by reset and cleared on entering INIT_ANSWER or ACTIVE records
  that an INIT is owed. While it is set, the header merge forms INIT requests
  in every state, training included, so the three flits in the TX pipeline when
  training ends are requests as well.
* After an INIT clear the AXI manager counts the B and R responses still owed
  (up to 255 of each), makes the remaining beats of begun bursts itself with
  zero strobes, without reading the W queue, and discards owed responses. The
  drain ends when both counts are 0.
* The manager reads a W beat only for a burst whose AW handshake has taken
  place. It keeps the lengths of up to four bursts whose AW has left the queue
  and whose beats have not all been read, so AW runs at most four bursts ahead
  of W.
* A W beat reaches its slice two cycles after it is claimed, and the claim
  count sees a handshake a cycle late, so one beat per cycle needs four claims
  and the W slice holds four beats.
* A rewind waits for a cycle in which no new payload is written, because the
  replay buffer has one port. A new payload is selected and written in one
  command, and no new payload is taken while a replay runs.
* The header merge takes the acknowledge and NAK epoch from the cycle-5
  registers for every flit, replayed ones included. The replay buffer holds
  only the type, the sequence number and the payload.
* A far side that follows the rules never sends an acknowledge outside the
  window or a credit return beyond the credits consumed. The message model
  never reaches either, and the RTL does not check for them.

4. Memories
===========

Each partition holds eight macros, 64 in the block. They are listed in the
following table with the power used for IR analysis. The 1R1W register files
take both their clocks from the core clock.

============= ================== ===== ================ ==== ===== =========
Role          Macro              Count Organisation     Used Spare IR power
============= ================== ===== ================ ==== ===== =========
Replay buffer fakeram7_64x256    1     64 x 256, single 203  53    5 mW
                                       port
W queue       fakeregfile_128x64 3     128 x 192, 1R1W  145  47    3 mW each
AW queue      fakeregfile_32x46  2     32 x 92, 1R1W    85   7     1.5 mW
                                                                   each
AR queue      fakeregfile_32x46  2     32 x 92, 1R1W    85   7     1.5 mW
                                                                   each
============= ================== ===== ================ ==== ===== =========

A replay buffer entry holds the type, the sequence number and the payload
(3 + 8 + 192 bits). A new payload flit is written at address seq[5:0] when it is
sent, and a rewind reads from ``far_ack`` + 1 up to next_seq - 1. The single port
never reads and writes in one cycle, because no new payload is taken while a
replay runs. A W-queue entry holds the data, the strobes and the last bit
(128 + 16 + 1 bits), and an AW or AR entry holds one 85-bit request. Spare
columns are written low. Nine of the W queue's spare columns take the check bits
of the late change (section 10).

A 1R1W macro's read of an address written in the same cycle is never relied on.
The simulation models of the three macros are the project's own, because the
kit's models of the register files have other ports than their LEF and OR each
write into the stored word instead of writing under the mask. The SRAM Liberty
views are typical only, so timing through the macros carries a 10% derate, and
figures that rest on them are estimates.

The macros draw 20 mW per partition for IR analysis (5 + 3 x 3 + 4 x 1.5 mW).

5. Top Level
============

5.1 Units
---------

The units of ``d2d_top`` besides the eight partitions are listed in the
following table.

==================== ========= ==============================================
Unit                 Clock     Function
==================== ========= ==============================================
APB register block   apb_clk   APB3 completer, APB-domain registers, request
                               side of the register handshake
Register slice (x8)  core_clk  core-domain registers of one link, ``cfg_``
                               outputs, ``sts_``, ``trn_`` and ``err_`` inputs
Training sequencer   core_clk  grants training to one link at a time
Error counters (x8)  core_clk  eight 16-bit saturating counters per link
Reset synchronizers  both      ``rst_n`` into core_clk, ``presetn`` into apb_clk
==================== ========= ==============================================

Each register slice stands in the strip above its partition and registers every
signal to and from it, so the paths across the partition boundary run from flop
to flop.

5.2 Register Handshake
----------------------

An APB access to a core-domain register holds its address and write data stable
and raises a request, which ``d2d_sync`` carries into the core domain. The core
side performs the write, or copies the read value into a snapshot register, and
raises an acknowledge that ``d2d_sync`` carries back to the APB domain, where
the access completes. The handshake has four phases, with a level request that
returns to zero, because a toggle gets out of step after a reset of one domain
alone. Only the request and the acknowledge pass through synchronizers. The
address, data and snapshot buses are stable whenever they are sampled, so they
are bounded by a maximum delay of one core period rather than made false paths.
Only ``paddr[9:2]`` and ``pwdata[15:0]`` cross, since no core register has a
field above bit 15. An access takes four wait states.

Two hazards come from resets of one side of the handshake. The APB side takes
its view of the core reset from the raw ``rst_n`` through its own synchronizer,
not from the core's synchronized reset. It therefore sees a core reset no later
than the fall of any acknowledge that the reset clears, ends the waiting access
with ``apb_pslverr`` and drops the request, and it sees the reset end later than
the core domain does. This holds only for a reset of at least four ``pclk``
cycles, which is why the Interface Manual, section 3.1, asks for that width.
After an APB reset the APB side raises no request until it has seen the
acknowledge low, so that an acknowledge left from an abandoned access cannot
complete the next one. The read snapshot and the capture and hold registers
have no reset, and their clock gates stay shut while reset is asserted.

5.3 Training Sequencer and Error Counters
-----------------------------------------

The sequencer grants training to one link at a time, in round-robin order, and
withdraws the grant after TRAIN_TIMEOUT cycles (Interface Manual, section 6.4).
Each link reports eight error codes on ``err_event[7:0]``, one bit per code,
counted at the top by 64 saturating 16-bit counters (Interface Manual,
sections 5.3 and 6.3). Codes 6 and 7 are reserved and counted from the start, so
the late change needs no change of the top. An event passes the link's
register slice, so it is counted a cycle after its pulse, and an ERR_CLEAR wins
over an event in the same cycle.

6. Resets
=========

The top receives two raw resets, ``rst_n`` for the core domain and ``presetn``
for the APB domain, and synchronizes each to its own clock with ``d2d_sync``.
The partitions have no reset of their own, since their ``rst_n`` is the
synchronized core reset. The clocks must run while a reset is low, because
every flop resets synchronously. What a reset of one domain alone does is given
in the following table.

======== ================================ ============== ======================
Reset    Clears                           Keeps running  Ports during reset
======== ================================ ============== ======================
rst_n    every link with its queues and   APB block      AXI valids and readies
         link state, the error counters,                 low, TX lanes send
         the core-domain registers, the                  zeros, received flits
         fabric side of the AXI ports                    ignored, core-domain
                                                         accesses end at once
                                                         with ``apb_pslverr``
presetn  APB-domain registers, any access every link     ``apb_pready`` low
         in progress
======== ================================ ============== ======================

No port accepts a transfer while the logic behind it is in reset. The behaviour
at the ports is specified in the Interface Manual, section 7. ``rst_n`` is also
the ARESETn of the eight AXI ports. The top takes it through a two-stage
synchronizer, so the fabric must do the same on ``clk`` and both sides of a
port then enter and leave reset on the same edge, as AXI requires. After a core
reset each link trains and exchanges INIT with its chiplet (section 2.5). The
SRAM contents survive a reset but are never read before they are written again,
since every queue pointer and the replay window are cleared.

A reset of a chiplet alone is seen by its partition as link loss, and the link
restarts as in section 2.5. The other seven links are not affected.

7. Floorplan
============

7.1 Partition Outline
---------------------

The partition outline is sized so that the design after the late change sits
at the 53% utilization target, counted over the core area with the macros
included. The area estimate is given in the following table.

============================================================== ==========
Item                                                           Area (um2)
============================================================== ==========
5,000 scan flops at 0.36 um2                                   1,800
20,000 other cells at 0.09 um2                                 1,800
clock tree, hold buffers and tap cells                         600
macros (1 x 33.25 x 46.8 + 3 x 8.36 x 33.6 + 4 x 6.08 x 16.8)  2,807
late change (about 1,300 XOR cells and 150 flops)              270
Total after the late change                                    7,277
============================================================== ==========

At 53% the outline needs 7,277 / 0.53 = 13,730 um2, a square of about
117 x 117 um. The frozen design (7,007 um2) then sits at 51%, and the late change
brings it to 53% without a change of outline. These figures are planned.

The synthesized sizes are given in the following table against the planned
ones. The partition figures come from the flow's hierarchical synthesis with
LVT, RVT and SLVT cells, the top's from the flow's synthesis with the
partitions as black boxes.

=========================== ======== ========= =================================
Figure                      Planned  Measured  Design and run
=========================== ======== ========= =================================
``d2d_link`` cells          25,000   21,601    ``DESKEW_DEPTH`` 4, serial CRC
                                               (run 002)
``d2d_link`` cells          25,000   22,869    ``DESKEW_DEPTH`` 6 (run 007)
``d2d_link`` scan flops     5,000    6,213     as above
``d2d_top`` own cells       13,000   13,231    first synthesis (run 004)
``d2d_top`` own cells       13,000   13,123    run 008
Block, 8 x link + top       213,000  196,100   from the rows above
=========================== ======== ========= =================================

The planned 25,000 cells of a partition are high, and the sizes of this
specification are corrected to the measured ones. ``DESKEW_DEPTH`` is set to 6,
the largest legal depth, which comes nearest 25,000. Fewer cells do not make
the outline smaller, because the partition has about 1,200 more flip-flops than
planned, and a scan flop takes four times the area of an average other cell.

The trial clock tree of run 006 brought the 117 x 117 um partition to 53.9%
before the late change, above the target. The outline was therefore grown by
9 um in height to 117 x 126 um (core 14,197 um2), where the placement of run 007
sits at 47.4%. The first routing of run 009 reached 51.4% there, or 53.3%
with the late change's 270 um2, so the outline was grown by 2 um more to
117 x 128 um. With the scan chains stitched, hold repair added about 3,700
buffers on scan inputs, and the partition reached 52.5% after global route
(run 011), or 54.3% with the late change. The outline is therefore
117 x 131 um (core 14,786 um2), where that design sits at 51.3% and at
53.0% with the late change. The routed figure is recorded in its run.

7.2 Block Outline
-----------------

The eight partitions stand in a row with 9.96 um channels between them. They
do not sit flush with the south edge: a strip of eight cell rows (2.16 um)
under them holds the 4,096 buffers of the top's PHY ports, each straight under
the partition pin that it drives or is driven by, because every top port that
switches needs a buffer. Above the partitions a strip of about 15.5 um holds the
top's logic. Each register slice and counter set is placed above its
partition, and the APB block, the training sequencer and the reset
synchronizers at the center. The block is 1,010 x 153 um, an aspect ratio of
6.6:1, and 0.155 mm2.

7.3 Pins
--------

The pins follow the data flow. The pin counts and sides are given in the
following table.

========= ====== ===== ==================================================
Level     Edge   Pins  Signals
========= ====== ===== ==================================================
d2d_link  south  512   ``phy_rx_data``, ``phy_tx_data`` in lane order
d2d_link  north  555   ``axi_`` (474), ``cfg_``, ``sts_``, ``trn_``,
                       ``err_`` (57), scan, clock, reset and
                       ``test_mode`` (24)
d2d_top   south  4,096 ``phy_`` of the eight links
d2d_top   north  4,055 ``axi_`` above each partition (3,792), ``apb_``
                       at the center (81), clocks, resets, test and scan
                       (182)
========= ====== ===== ==================================================

Lane 0 is at the west end of a partition's south edge, and each lane's 16 RX
and 16 TX bits stand together, directly above the top's PHY pins of that lane.
The partition's clock pin is at the center of its north edge. The AXI pins of
the top stand directly above the AXI pins of their partition.

7.4 Macro Placement
-------------------

Every macro has all its signal pins on its west edge in M4 and horizontal M4
supply straps, so macros are placed in R0 or MY only and never rotated. The W,
AW and AR queues stand as mirrored columns in the northern half, on both sides
of a north to south channel that runs up to the AXI register slices. The column
west of the channel is placed in MY and the column east of it in R0, so every
pin edge faces the channel. The replay buffer stands in the southern half in
R0, with its pin edge facing a channel that runs down to the TX pipeline. The
lane logic, the deskew FIFOs, the CRC trees and the TX output registers stand
along the south edge. Macros have halos for hold buffers at their pins, and the
channels between macros carry soft blockages.

7.5 Area for the Late Change
----------------------------

The area beside the W-queue write and read paths is kept at low placement
density in the frozen floorplan. The SEC-DED encoder, the decoder and the added
stage (about 270 um2) are placed there by the ECO without moving other cells or
macros.

8. Clocks, Power and Budgets
============================

8.1 Corners and Clocks
----------------------

Setup is timed at SS, 0.63 V, 100 C, and hold at SS and FF, with 5% OCV
derates on cells and nets and 10% on the SRAM macros. Clock uncertainty is
27 ps for setup and 8 ps for hold in every mode. The clocks are listed in the
following table.

======== ====== ===================== ===================================
Clock    Port   Period                Remark
======== ====== ===================== ===================================
core_clk clk    889 ps (func), 10 ns  links, register slices, sequencer,
                (shift)               counters
apb_clk  pclk   10 ns                 APB block, asynchronous to core_clk
======== ====== ===================== ===================================

In mode ``shift`` (``scan_en`` and ``test_mode`` both 1) every clock runs at
10 ns. Each partition has 10 scan chains and the top 8 of its own, 88 in all.

The chains are stitched by location after global placement. The flops of each
clock are cut into stripes of equal count from west to east, and each stripe is
walked from north to south in rows of about 2.7 um. A partition's chains hold
621 or 622 flops. The top's hold 331 or 332 flops on ``core_clk`` (chains 80
to 86) and 99 on ``apb_clk`` (chain 87), so no chain crosses between clocks.
The stages of each synchronizer follow each other on a chain, so a first stage
drives only its own second stage. ASAP7 scan flops have only an inverted output,
so a chain of L flops returns its input L cycles later, inverted when L is odd.

8.2 Clock Distribution
----------------------

The core clock enters at the center of the top's north edge. A balanced tree
along the strip carries it to the eight partition clock pins, one at the center
of each partition's north edge. The top's own flops are balanced to the
partitions' internal insertion delay. In each partition the SRAM clock pins hang
on the register tree, not on a separate macro tree. The APB clock enters next to
the APB pins and feeds only the APB block.

Within a partition the port registers are held within 12 ps of the mean, except
the PHY input registers, which are held 15 ps ahead of it. The data path of a
PHY input may take at most 889 - 628 = 261 ps at SS and must take at least
22 ps at FF, each less uncertainty, setup or hold time and OCV, and the delay
that hold at FF asks for grows about 2.3 times at SS. Each ps that the register
is clocked early takes a ps off that delay at FF, and 15 ps stays within the
30 ps window. The top's clock gates, its core reset register and
the trunks of ``rst_n``, ``test_mode`` and ``scan_en`` have roots of their
own, and each gated branch is balanced with its gate's delay counted.

8.3 Port Budgets
----------------

Port budgets count from the mean clock arrival at the registers, because the
PHY and the fabric are clocked from the same distribution. Insertion delay is
therefore not spent from the budgets, but the spread of arrivals is. The port
registers of all eight partitions must arrive within the ASAP7 port-register
window (30 ps) of the mean of the top's registers. The budgets of the top are
given in the following table, with minimum delays of 0.

========= ==================== =========== ============ =================
Interface Edge                 Input delay Output delay Reference
========= ==================== =========== ============ =================
PHY       south, lane order    578 ps      578 ps       core_clk
AXI       north, above each    356 ps      400 ps       core_clk
          partition
APB       north, center        5 ns        5 ns         apb_clk
Scan      north                3 ns        3 ns         mode shift only
========= ==================== =========== ============ =================

Every PHY input lands on a flop with no logic ahead of it, and every PHY output
comes from a flop. The 578 ps budgets leave 889 - 578 - 27 = 284 ps inside the
block for a pin, a short wire and a flop. Every AXI ready input goes straight
into a register slice. Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded
with 5 fF, and clocks, resets and ``test_mode`` are driven by
``BUFx4_ASAP7_75t_R``.

8.4 Partition Budgets
---------------------

A partition's budgets are derived from the top's. The top's own path between
the top pin and the partition pin is added, and so is the worst offset of the
partition's register arrival from the top's mean. Since one set of budgets
must hold in all eight placements, the offset is taken at the full 30 ps
window, and the minimum budgets are the top's 0 less that window. The
derivation and the values written in the partition's constraints are given in
the Borba-D2D Port Budgets, section 3. Flat timing of both levels with
extracted parasitics confirms the top's path delays and the arrival offsets.

8.5 Power Grid and IR Drop
--------------------------

Partitions route on M1 to M6 and bring their supply pins out on M6. The top
routes signals on M1 to M7 and uses M8 and M9 for power. The top's grid is fed
from micro-bumps on a 40 um pitch, VDD and VSS alternating, each modelled as
power sources on the M9 straps under its pad.

The static IR drop limit of 3% per rail (18.9 mV at 0.63 V) is split into
0.6% (3.8 mV) within a partition and 2.4% (15.1 mV) in the top's grid. The two
drops add, because a partition's supply pins sit at the end of the top's grid.
The larger part goes to the top because its M8 and M9 straps carry the current
of the whole block (about 0.52 A, planned) from the bumps to every partition.
A partition's grid is fed through M6 pins over its whole area and carries only
its own 63 mA a short way down to the rails.

The grid straps are given in the following table. Widths and pitches are in
um, and the pitch is from one VDD strap to the next.

===== ================ ===================== =====================================
Layer Level            Width / pitch         Purpose
===== ================ ===================== =====================================
M1/M2 both             0.018 / 0.54          rails along the rows
M5    both             0.12 / 5.4            rails to M6, plus a pair inside the
                                             row ends beside each macro column
M5    partition        0.216 / 1.8           over the queue macros, to their M4
M5    partition        0.12 / 2.7            over the replay macro
M6    both             0.288 / 5.4           partition supply pins
M7    top              0.544 / 2.7           down to the partitions' M6 pins
M8    top              2.0 / 6.0             spreads the bump current
M9    top              2.0 / 6.0             under the bumps, supply pins
===== ================ ===================== =====================================

A bump feeds every M9 strap of its net that lies under its 16 um pad, two
or three of them. The workload draws 86 mW a partition (run 012), more than
twice the plan, because the queue macros' Liberty power comes on top of the
figures given for them. On the rebuilt grids, estimates put the drop at
0.43% (VDD) and 0.41% (VSS) in a partition and 1.82% and 2.15% in the top
(runs 015 and 016). These are estimates until a routed run's sign-off.

8.6 Power and Vt Mix
--------------------

The power estimate is given in the following table. All its figures are
planned and will be replaced by the figures of the workload's activity.

=================== ============= ===========
Item                Per partition Block
=================== ============= ===========
SRAM macros         20 mW         160 mW
partition logic     20 mW         160 mW
top logic                         10 mW
Total               40 mW         0.33 W
=================== ============= ===========

The block draws about 0.33 W over 0.141 mm2, about 2.3 W/mm2. Synthesis and
repair use RVT, LVT and SLVT cells. SLVT cells are limited to 35% of the cells
of each level, and LVT is unrestricted. SLVT is expected mainly in the CRC
trees and the header merge of the acknowledge loop and at the PHY pin
registers, where the slack is smallest.

9. Verification and Sign-off
============================

9.1 Reference Model
-------------------

The reference model (``model/d2d_ref.py``) is written from this specification
and the Interface Manual. It packs and unpacks every flit type, computes the
CRC and implements the link rules of section 2.2 at both ends. Its self-test
checks the CRC against the check values of the Interface Manual, section 4,
and runs a two-ended link with injected errors. It also writes the CRC test
vectors that the testbenches read.

9.2 Protocol Models
-------------------

The link protocol is model-checked with two Murphi models. ``make model`` runs
them with rumur, outside CI. Each verifier is compiled with ``-O2 -mcx16``, runs
on 4 threads under a 300 s time-out and passes only when it exits with 0 and
reports no error. A cover that is never hit counts as an error, so every
scenario that a model names is shown to be reachable.

The message model (``model/murphi/d2d_link_msg.m``) holds both link ends, each
with its sender and receiver state and its link state (INIT_WAIT, INIT_ANSWER,
ACTIVE and a training flag), and one channel of flits in each direction. A
fault is a lost or corrupted flit, a CRC error between flits, a reset of one
side, which also puts one all-zero flit on the wire, or a retrain of one side.
The model checks that every accepted payload is the next one of the far
sender's stream since the last clear, in order and exactly once, and that no
payload from before the receiver's last clear is accepted. It also checks that
credits never overrun a queue, that the window holds, that a replay never reads
a released entry, that a NAK episode starts only with an error to cause it,
that a side in INIT_WAIT or INIT_ANSWER holds no link state, and that no state
is stuck. A progress run of the same model with one fault adds the liveness
property that full delivery in both directions stays reachable.

The pipeline model (``model/murphi/d2d_link_pipe.m``) runs the RX and TX stages
of section 3.2 at both ends cycle by cycle, with the replay buffer's address
cycle and output register, a PHY of one cycle each way and a payload to send in
every cycle. It checks the 12-cycle acknowledge loop, that the replay buffer's
single port never reads and writes in one cycle, that a replay never reads a
released or overwritten slot, one NAK episode per error, no timer expiry after
a single error, and full rate again within 53 cycles of one error and 65 cycles
of the second of two faults.

The sizes and results of the three runs are given in the following table.

============================ ====== ===================== ========== ===========
Run                          Faults Scaling               States     Run time
============================ ====== ===================== ========== ===========
message model                2      sequence modulo 8,    11,942,501 85 s
                                    window 2
message model, progress      1      as above              630,192    19 s
pipeline model               2      sequence modulo 64,   1,186,679  28 s
                                    window 32
============================ ====== ===================== ========== ===========

The message model is scaled from the protocol by 1/32. Its window and duplicate
window of 2 within a modulus of 8 keep every received number as unambiguous as
64 and 64 within 256 do. Each side sends 3 payloads into a queue of 2 entries,
and each channel holds 2 flits. These are the smallest sizes at which the window
slides, a sender stalls on credits, a payload arrives ahead and requests of both
sides meet. The pipeline model's window of 32 is the smallest power of two
above its round trip of 25 cycles. The whole of ``make model`` takes about
2 min 40 s, and the message model needs about 0.7 GB.

To stay within five minutes the message model shares one budget of two faults,
sends an IDLE only into an empty channel and only when it carries news, lets
the replay timer expire only when no acknowledge is on its way, and applies
errors at the head of a channel. Liveness is checked in the one-fault run only,
because rumur proves it on one thread after the search. Both models leave out
the AXI side of rule 9f, reserved flit types (taken as CRC errors), lane-level
training and deskew, the count of 32 bad flits for link loss (a reset's
all-zero flit and TS1 stand for it) and more than one queue per direction. The
pipeline model also leaves out training, INIT and credits. Each property was
seen to fail once on a changed copy of its model.

The message model found one counterexample (CE1) against the rules as first
written, the replay pointer left behind an acknowledge after a retrain
(section 2.2). The move-up of rule 6 fixes it, and both models include the
move-up and pass. CE1 is a directed case of ``d2d_link_tb +test=retrain``. After
INIT the partition sends RBEAT 0, which the far side accepts and acknowledges
in no flit before it retrains. The far side ends training as early as the rules
allow and sends acknowledge 0 in its first flit. No payload with sequence
number 0 may leave the partition's TX pins later than 12 cycles after that
acknowledge was at its RX pins, and the next RBEAT must carry sequence number 1.

9.3 Testbenches
---------------

``d2d_link_tb`` tests one partition against a far-side link model of the
chiplet and an AXI fabric model, and plays the top's part on the ``cfg_``,
``trn_``, ``sts_`` and ``err_`` ports. ``d2d_top_tb`` tests the eight links
with APB, training and the error counters. The checkers compare end to end.
Every write that the chiplet sends must land in fabric memory exactly once with
its strobes, and every read must return its data to the chiplet in order per
ID. The runs, selected by ``+test=NAME``, are listed in the following table.

============== =============== ===============================================
Bench          Run             Checks
============== =============== ===============================================
d2d_link_tb    workload        3,000 cycles with the fabric always ready,
                               ``FIGURE rx_flits_per_cycle`` and
                               ``FIGURE tx_flits_per_cycle`` at least 1.0,
                               ``FIGURE ack_loop_cycles`` at most 12, no error
                               event
d2d_link_tb    crc_errors      CRC errors on a payload, an IDLE and a flit
                               carrying an epoch change, both ways at once and
                               in bursts, a reserved type, a W beat with a
                               wrong last bit, replay timer expiry, full rate
                               again after each
d2d_link_tb    skew_tolerated  lanes skewed by 0 to ``DESKEW_DEPTH`` - 1
                               cycles, link up, no error event
d2d_link_tb    skew_too_large  one lane skewed by ``DESKEW_DEPTH`` cycles,
                               link stays down, code 4, sequencer timeout,
                               link up once the skew is removed
d2d_link_tb    credits         AW, AR and W queues filled, a request beyond
                               the credits (code 5), random fabric stalls with
                               reads reordered across IDs, small chiplet R
                               and B depths with slow drain
d2d_link_tb    core_reset      reset in mid-traffic with a stalled AXI slice,
                               every valid low in reset, no burst or response
                               across it, old replayed flits discarded, a
                               transfer in the first cycle after it
d2d_link_tb    far_reset       chiplet reset alone, bursts completed without
                               strobes, owed responses discarded, repeated
                               INIT requests, both sides reset together, lost
                               first payload after INIT in each direction
d2d_link_tb    retrain         ``cfg_retrain`` in mid-traffic and with errors
                               in flight, no loss and no duplicate, retrain in
                               INIT_WAIT and INIT_ANSWER, CE1 (section 9.2)
d2d_link_tb    link_loss       three TS1 words on each lane, four and sixteen
                               on one lane counted as CRC errors, three TS1
                               flits twice and six TS2 flits with no link
                               loss, four training flits with a TS1 word
                               (code 4), 31 and 32 bad flits, chiplet reset
                               and held in reset, return to training, INIT
                               exchange
d2d_link_tb    ts1_data        W and R data of TS1 fill words, 64 W beats at
                               the fabric in 64 cycles, an idle chiplet
                               header with the TS1 marker on lane 1, no
                               code 4 and no retrain on either side
d2d_link_tb    grant_cut       lane 0 late by ``DESKEW_DEPTH`` - 1 cycles,
                               120 training grants cut at each length from
                               44 to 66 cycles, no code 4
d2d_top_tb     workload        all eight links, both figures as the minimum
                               over links, every counter 0
d2d_top_tb     registers       reset values, masks, read-only and write-only
                               registers, ``apb_pslverr`` on unlisted
                               addresses
d2d_top_tb     apb_reset       APB reset in mid-traffic and during a
                               core-register access, links keep running, an
                               access in the first ``pclk`` cycle after it
d2d_top_tb     core_reset      core reset in mid-traffic with a core access
                               waiting, core-domain accesses end with
                               ``apb_pslverr`` without wait states, an access
                               in the first cycle after it, eight INIT
                               exchanges
d2d_top_tb     error_counters  injected errors counted per link, ERR_CLEAR of
                               one code and of all, codes 6 and 7 read 0
d2d_top_tb     sequencer       round-robin order after reset, LINK_ENABLE,
                               RETRAIN, TRAIN_FAILS after a timeout while
                               other links still train
d2d_top_tb     train_timeout   link 0 alone, TRAIN_TIMEOUT swept from five
                               cycles above its training time to three below
                               the shortest training, TRAIN_FAILS equal to
                               the grants that cut training, seen at the TX
                               lanes, at least one training ending in the
                               last three granted cycles, no count on other
                               links
d2d_top_tb     link_stress     small chiplet R and B depths filled exactly,
                               requests held at every fabric port then
                               released into stalls, all chiplets reset in
                               mid-traffic with bursts begun
d2d_top_tb     training        chiplets sending TS1 only, zeros in place of
                               TS1, a skew of ``DESKEW_DEPTH`` on one link,
                               each lane of each link in turn the only lane
                               ``DESKEW_DEPTH`` cycles early, code 4 in every
                               round and no training ended, bursts of three
                               flits of TS1 words on every lane without link
                               loss, four and sixteen such flits with one
                               link loss and retrain each, four and sixteen
                               TS1 words on one lane with CRC errors only, a
                               wrong word and a lost marker
============== =============== ===============================================

Mutants drawn by the sign-off command that no run catches are listed here,
since each still wants a better test. In the partition they are the reset value
of the packer's R and B turn, which the specification leaves free because it
orders each channel separately, a lane's pattern counter stuck below its
wrap, which changes no lock decision, and the upper bit of the link
controller's count of TS1 flits inverted. That count then steps through 2, 1,
0 and 3 and still declares link loss on the fourth flit of a run, so no input
tells it from the design. At the top (run 038) they are the same R and B
turn, a configuration value that exists only in reset, the W read pending
flag stuck at 1, ``link_clear`` outside ACTIVE, and the restart of the
TS1-flit count outside INIT_WAIT, INIT_ANSWER and ACTIVE. The restart cannot
be caught, because training ends only after eight TS2 flits, which restart the
count as well.

The fill limit of the deskew is the OR of the lanes that have started, so one
lane's own fill count matters only when that lane alone has started. The
early-lane phase of the ``training`` run drives this case. Each lane of each
link in turn runs ``DESKEW_DEPTH`` cycles ahead of the other fifteen, and
every round must add to the link's code 4 count without training ending. The
top bit of one lane's fill count stuck at 0 survived run 037 and is caught by
this phase in run 038.

The workload run of ``d2d_top_tb`` also gives the activity for the power
analysis. The workload run of ``d2d_link_tb`` measures 1.0 payload flits per
cycle in each direction and an acknowledge loop of 10 cycles.

9.4 Sign-off
------------

RTL freeze stands at commit ``5c9cb9c``, after the four-state reset simulation
found ``axi_wlast`` unknown after reset. From then on an RTL change needs a
reason from a report, a review or a failing test. The RTL last changed in
commit ``d38e636``, for three faults each shown by a failing bench run.

The sign-off is the installed ``signoff`` command, run on each level with its
configuration (``signoff/d2d_link.toml``, ``signoff/d2d_top.toml``, and
``d2d_link_eco`` and ``d2d_top_eco`` for the late change). ``make signoff``
rebuilds every level from a clean checkout to GDS, the ECO included, and runs
the command and the project's own scripts. It takes hours and runs outside CI.
The design is signed off when one such run gives SIGNOFF PASS at every level and
the scripts pass. CI runs ``signoff run --only lock,design,bench,coverage,mutants`` on
both levels, the reference model's self-test, the flow of ``d2d_link`` through
placement with the placement and floorplan check scripts and the scan shift
simulation of its chains, the four-state reset simulation, the top's synthesis
and ``signoff run --early`` on each level.

The project's own scripts cover what the command does not check. Each is seen
to fail on a bad case of its own in ``tests/cases/``. They are listed in the
following table.

======================== ======================== ==================================
Script                   Target                   Checks
======================== ======================== ==================================
scan shift simulation    ``scan-check``           a pattern shifted through every
                                                  chain of both levels in mode
                                                  ``shift``, returned after exactly
                                                  the chain's length (Icarus)
four-state reset         ``reset-check``          no control output unknown after
simulation                                        reset, RTL of both levels and the
                                                  partition's netlist (Icarus)
flat timing              ``flat-timing``          both levels with extracted
                                                  parasitics, func and shift at SS
                                                  and FF, port-register arrival and
                                                  insertion delay of every partition
                                                  against the top's mean
floorplan check script   ``check-floorplan-*``,   utilization, halos and keep-outs,
                         ``targets-*``            pin sides and lane order, macro
                                                  orientation, channel width, block
                                                  aspect, Vt mix, scan chains
                                                  traced port to port, routing
                                                  layers
placement check script   ``check-place-d2d_link`` unconstrained endpoints,
                                                  unmatched names, illegal macros,
                                                  unconnected supplies
======================== ======================== ==================================

10. Late Change
===============

10.1 Function
-------------

After the first full sign-off the W queue gets SEC-DED protection. A Hsiao code
covers the 145 stored bits of a W beat (data 128, strobe 16, last 1) with 9
check bits, which go into bits 153:145 of the W-queue word, in the spare
columns. Nine check bits are the fewest that suffice: the odd-weight columns of
8 check bits (56 of weight 3, 56 of weight 5, 8 of weight 7) number 120, fewer
than 145. With 9 check bits the data bits take the 84 columns of weight 3 and
61 of the 126 of weight 5, chosen so that no row covers more than 62 data bits.
The reference model generates the matrix, and the RTL, the model and the
testbench take it from that one source.

The encoder fits in the queue's write stage. The decoder and the correction
take one added stage between the W-queue read register and the AXI W register
slice, ahead of the fabric port. The outcomes are given in the following
table.

=============================== =============================== ======
Syndrome                        Beat sent                       Code
=============================== =============================== ======
zero                            as read                         none
equal to a data column          with that bit corrected         6
of weight 1 (a check bit)       as read                         6
any other value                 all strobes 0, all data 0       7
=============================== =============================== ======

A beat with an uncorrectable error keeps its WLAST, which comes from the
burst's length as for every beat, so the burst completes and no byte of the
beat reaches memory. The write response is passed on unchanged, since the
ports cannot change and AXI4 here has no poison bit. The counter of code 7 is
the only record of the loss. The last-bit check of code 5 moves to the added
stage and compares the corrected bit, and it is not made for a beat with an
uncorrectable error.

Codes 6 and 7 pulse for one cycle when a beat read from the W queue leaves the
added stage. A beat that a far-side INIT turns into a beat with no strobes
still counts, and the beats that the drain makes without a read never count.
The top counts them with its existing counters, so its netlist stays as it is.

10.2 Pipeline
-------------

With the added stage a claimed beat reaches its slice three cycles after the
claim, so one beat per cycle needs five claims (section 3.6). The fifth beat
has a place of its own: the added stage holds its beat while the W slice has
no free entry. Its valid, zero and read flags have a synchronous reset and no
clock gate. Its data, last bit and error flags are gated through the
clock-gate wrapper and have no reset, because they are read only while the
stage is valid. Its zero flag is set from the previous stage's zero flag or from the clear of an
INIT request, as in the stage before it. The W path gains one cycle, and the
acknowledge loop of section 3.2 is unchanged at 10 cycles.

10.3 Implementation
-------------------

The change is an ECO on the routed partition that keeps its outline, pins and
macro locations, and the top's netlist. The frozen RTL and scripts stay
unchanged, so that ``make`` rebuilds the frozen database. The ECO is a script
on that database, with the RTL and testbench change as a patch that ``make``
applies to a copy. Its sign-off configurations, ``d2d_link_eco`` and
``d2d_top_eco``, hold the same limits and a table of the frozen design.

The encoder is placed in the channel beside the W macros' write pins, and the
decoder, the added stage and the flags in the area kept free beside the read
path (section 7.5). The change adds about 300 um2 (about 1,100 XOR cells and
160 scan flops) and brings the partition from 51% to about 53%; the floorplan
check holds the changed partition within 52.0 to 54.0% (section 7.1). The new
flops are scan flops on the existing ten chains, which grow to at most 640.

10.4 Verification
-----------------

The errors are injected into the stored words by the W-queue macro's model,
which flips the bits that the bench names in its plusargs as a beat is
written, never through a port or logic of the design. Directed runs cover
every single-bit position of the 154 stored bits, double-bit errors in data,
strobe, last and check bits, errors on the first beat after a core reset and
on the last beat of a 16-beat burst, and a clean workload with no error event.
The top's bench reads the counts of codes 6 and 7 back over APB. The workload
still gives 1.0 flits per cycle each way and an acknowledge loop of 10 cycles,
and the W path is at most one cycle longer than in the frozen design. The late
change is complete when the unchanged top assembles the changed partition and
signs off.
