.. ===========================================================================
.. interface.rst : ports, registers and flit format of Borba-D2D
.. ===========================================================================

==========================
Borba-D2D Interface Manual
==========================

1. Conventions
==============

All core-domain ports are synchronous to the rising edge of ``clk``
(SDC clock ``core_clk``, 889 ps in mode ``func``). APB ports are synchronous
to ``pclk`` (SDC clock ``apb_clk``, 10 ns), which is asynchronous to ``clk``.
Resets are active low. A bus ``x[n-1:0]`` has its most significant bit first.
At the top level, per-link buses are packed by link: link k owns bits
``[w*k+w-1 : w*k]`` of a bus that is ``w`` bits wide at the partition. Within a
link, lane l owns bits ``[16*l+15 : 16*l]`` of ``phy_rx_data`` and
``phy_tx_data``.

2. Partition Ports (``d2d_link``)
=================================

2.1 Clock, Reset and Test
-------------------------

The partition has one clock domain. Its reset is synchronous to ``clk`` and
comes from the top's reset synchronizer.

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
clk            in    1     core clock
rst_n          in    1     core reset, synchronous, active low
test_mode      in    1     1 in mode ``shift``, 0 in mode ``func``
scan_en        in    1     scan shift enable; also the test enable of every
                           clock gate
scan_in        in    10    scan chain inputs
scan_out       out   10    scan chain outputs
============== ===== ===== ==================================================

2.2 PHY Interface
-----------------

Every PHY input bit lands on a flip-flop with no logic ahead of it, and every
PHY output bit is driven by a flip-flop. While ``rst_n`` is low the TX lanes
send zeros.

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
phy_rx_data    in    256   16 lanes x 16 bits per cycle from the chiplet
phy_tx_data    out   256   16 lanes x 16 bits per cycle to the chiplet
============== ===== ===== ==================================================

2.3 AXI4 Manager Port
---------------------

The port follows AXI4 with 48-bit addresses, 128-bit data and 8-bit IDs.
``rst_n`` is the port's ARESETn, so the fabric side must be reset with it.
While ``rst_n`` is low every valid and ready output is low. Every input is
registered in a register slice before it is used.

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
axi_awvalid    out   1     write address valid
axi_awready    in    1
axi_awid       out   8
axi_awaddr     out   48
axi_awlen      out   8
axi_awsize     out   3
axi_awburst    out   2
axi_awlock     out   1
axi_awcache    out   4
axi_awprot     out   3
axi_awqos      out   4
axi_awregion   out   4
axi_wvalid     out   1     write data valid
axi_wready     in    1
axi_wdata      out   128
axi_wstrb      out   16
axi_wlast      out   1
axi_bvalid     in    1     write response valid
axi_bready     out   1
axi_bid        in    8
axi_bresp      in    2
axi_arvalid    out   1     read address valid
axi_arready    in    1
axi_arid       out   8
axi_araddr     out   48
axi_arlen      out   8
axi_arsize     out   3
axi_arburst    out   2
axi_arlock     out   1
axi_arcache    out   4
axi_arprot     out   3
axi_arqos      out   4
axi_arregion   out   4
axi_rvalid     in    1     read data valid
axi_rready     out   1
axi_rid        in    8
axi_rdata      in    128
axi_rresp      in    2
axi_rlast      in    1
============== ===== ===== ==================================================

2.4 Configuration, Status, Training and Errors
----------------------------------------------

These ports join the partition to its register slice at the top. All are in
the core domain. ``cfg_`` inputs are quasi-static except ``cfg_retrain``.

================== ===== ===== ==============================================
Port               Dir   Width Description
================== ===== ===== ==============================================
cfg_enable         in    1     link enabled; 0 holds the link in DISABLED
cfg_retrain        in    1     one-cycle pulse: retrain without reset
cfg_far_r_depth    in    8     depth of the chiplet's R queue, in RBEAT flits
                               (1 to 128)
cfg_far_b_depth    in    8     depth of the chiplet's B queue, in B responses
                               (2 to 128)
cfg_replay_timeout in    10    replay timer reload value, in cycles
sts_state          out   3     link state (section 5.1)
sts_lane_locked    out   16    lane l has locked to the training pattern
trn_req            out   1     the link asks the sequencer for training
trn_grant          in    1     the sequencer lets this link train
err_event          out   8     one-cycle pulse per event, one bit per error
                               code (section 5.3)
================== ===== ===== ==============================================

Every ``cfg_`` input is registered at the pin, so a change takes effect one
cycle later than it arrives. A ``cfg_retrain`` pulse acts in INIT_WAIT,
INIT_ANSWER and ACTIVE and is ignored in the other states.
``cfg_far_r_depth`` and ``cfg_far_b_depth`` may change only while the link is
not ACTIVE. The partition stops sending when its consumed count equals the
freed count plus the depth, so a depth lowered below the entries that the
chiplet still holds would let it overrun that queue. A lower depth is therefore
written only while the chiplet holds no entry of that queue, for example before
the first INIT exchange after a reset.

3. Top-Level Ports (``d2d_top``)
================================

3.1 Clocks, Resets and Test
---------------------------

``rst_n`` and ``presetn`` are raw resets. Each is taken through a two-stage
synchronizer to its own clock at the top. The synchronized reset changes at the
second rising edge of that clock after the raw reset changes, and the flops
behind it, which reset synchronously, change state at the third. Every flop resets
synchronously, so both clocks must run while a reset is low, and ``rst_n`` must
stay low for at least four ``pclk`` cycles so that the APB block sees it.
``rst_n`` is also the ARESETn of the eight AXI ports. The fabric must take it
through a two-stage synchronizer on ``clk`` of its own, so that both sides of
every AXI port enter and leave reset on the same clock edge.

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
clk            in    1     core clock, 1.125 GHz
rst_n          in    1     core reset, active low, synchronized at the top
pclk           in    1     APB clock, 100 MHz
presetn        in    1     APB reset, active low
test_mode      in    1     1 in mode ``shift``
scan_en        in    1     scan shift enable
scan_in        in    88    chains 10k to 10k+9 belong to link k; chains 80 to
                           87 are the top's own
scan_out       out   88    as ``scan_in``
============== ===== ===== ==================================================

3.2 PHY and AXI
---------------

The PHY and AXI ports of link k connect straight to the pins of partition k
(``u_link[k]``). Their widths are eight times those of section 2.2 and 2.3,
packed by link, for example ``phy_rx_data[2047:0]``, ``axi_awaddr[383:0]`` and
``axi_awvalid[7:0]``.

3.3 APB
-------

The APB port is an APB3 completer with wait states and error response.

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
apb_psel       in    1
apb_penable    in    1
apb_pwrite     in    1
apb_paddr      in    12    byte address; bits 1:0 are ignored
apb_pwdata     in    32
apb_prdata     out   32
apb_pready     out   1
apb_pslverr    out   1
============== ===== ===== ==================================================

4. Flit Format
==============

A flit is 256 bits and crosses the PHY in one cycle, 16 bits on each lane.
Flit bit i travels on bit i of ``phy_rx_data`` and ``phy_tx_data``, so lane l
carries flit bits 16l + 15 to 16l. The header and the CRC are laid out as in
the following table.

=========== ======= ==========================================================
Bits        Field   Description
=========== ======= ==========================================================
2:0         type    0 IDLE, 1 INIT, 2 WBEAT, 3 ADDR, 4 RBEAT, 5 BPAIR,
                    6 and 7 reserved
10:3        seq     sequence number of a payload flit; 0 in IDLE and INIT
18:11       ack     cumulative acknowledge: the last payload accepted
19          epoch   NAK epoch bit
27:20       credit0 cumulative credit count, first queue
35:28       credit1 cumulative credit count, second queue
43:36       credit2 cumulative credit count, third queue
44          answer  INIT only: 0 request, 1 answer
47:45       --      0
239:48      payload 192 bits, laid out by type (section 4.1)
255:240     crc     CRC-16 of bits 239:0
=========== ======= ==========================================================

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021). The register is
preset to 0xFFFF, bits are taken from bit 239 down to bit 0, and there is no
reflection and no final inversion. A flit of all zeros therefore fails the
check: the CRC of 240 zero bits is 0x2A45. The check value of the ASCII
string "123456789" under the same rules is 0x29B1.

4.1 Payload Layouts
-------------------

Payload bit p is flit bit 48 + p. Unused payload bits are sent as 0 and are
ignored on receipt. IDLE and INIT carry no payload.

====== ========== ============================================================
Type   Bits (p)   Content
====== ========== ============================================================
WBEAT  127:0      W data
WBEAT  143:128    W strobes
WBEAT  144        W last
ADDR   0          AW slot valid
ADDR   85:1       AW request (layout below)
ADDR   86         AR slot valid
ADDR   171:87     AR request
RBEAT  127:0      R data
RBEAT  135:128    R ID
RBEAT  137:136    R response
RBEAT  138        R last
BPAIR  0          B slot 0 valid
BPAIR  8:1        B slot 0 ID
BPAIR  10:9       B slot 0 response
BPAIR  11         B slot 1 valid
BPAIR  19:12      B slot 1 ID
BPAIR  21:20      B slot 1 response
====== ========== ============================================================

A BPAIR carries one or two B responses in the order in which the fabric
returned them, the first in slot 0. An invalid slot is sent as 0.

An AW or AR request is 85 bits, laid out as in the following table.

====== ========
Bits   Field
====== ========
47:0   addr
55:48  id
63:56  len
66:64  size
68:67  burst
69     lock
73:70  cache
76:74  prot
80:77  qos
84:81  region
====== ========

4.2 Credit Fields
-----------------

The credit fields count, modulo 256, the entries that the receiver of the
credits has freed since the last INIT. Their meaning depends on the direction.

============================ ================ =============== ================
Direction                    credit0          credit1         credit2
============================ ================ =============== ================
partition to chiplet (TX)    AW queue (32)    AR queue (32)   W queue (128)
chiplet to partition (RX)    R queue          B queue         0
============================ ================ =============== ================

A sender counts the entries it has consumed, modulo 256, and sends only while
``(consumed - freed) mod 256`` is below the queue's depth. An ADDR flit
consumes one AW credit if its AW slot is valid and one AR credit if its AR slot
is valid. A WBEAT and an RBEAT consume one credit each, and a BPAIR one B
credit for each valid slot. The depths of the chiplet's R and B queues are
``cfg_far_r_depth`` and ``cfg_far_b_depth``.

4.3 Training Words
------------------

During training each lane carries a 16-word cycle: a marker, then fifteen fill
words. The cycle is longer than twice the largest tolerated skew at any legal
``DESKEW_DEPTH`` (3 to 6), so a skew and its complement to the cycle length
cannot be confused. Every lane sends the same training word in each cycle. The
words are listed in the following table.

======== ======== =========================================================
Word     Value    Sent
======== ======== =========================================================
TS1 mark 16'hBC1E while the sender's own receiver is not aligned
TS1 fill 16'h4A1E
TS2 mark 16'hBC2D once the sender's own receiver is locked and aligned
TS2 fill 16'h4A2D
======== ======== =========================================================

5. Link Behaviour Seen at the Ports
===================================

5.1 Link States
---------------

``sts_state`` reports the state of the link controller, as listed in the
following table.

===== ============ ===========================================================
Code  State        Behaviour
===== ============ ===========================================================
0     DISABLED     ``cfg_enable`` is 0 or the partition is in reset. TX lanes
                   send zeros, received flits are ignored.
1     WAIT_TRAIN   ``trn_req`` is 1 and ``trn_grant`` is 0. TX lanes send
                   zeros, received flits are ignored.
2     TRAINING     TX lanes send TS1 or TS2; RX lanes lock and deskew.
3     INIT_WAIT    after a reset: INIT requests are sent every cycle, and every
                   received flit other than an INIT is discarded whole.
4     INIT_ANSWER  INIT answers are sent every cycle until a good flit other
                   than an INIT request is received.
5     ACTIVE       flits are exchanged under the link rules.
===== ============ ===========================================================

A link leaves DISABLED for WAIT_TRAIN when ``cfg_enable`` is 1, and returns to
DISABLED when ``cfg_enable`` falls. It leaves WAIT_TRAIN for TRAINING when
``trn_grant`` rises, and TRAINING returns to WAIT_TRAIN if ``trn_grant`` falls
before training has ended (a timeout of the sequencer). Training ends when the
receiver is aligned, eight flits of TS2 words have been received and sixteen
TS2 words have been sent on each lane; ``trn_req`` then falls. The next state
is INIT_WAIT if the partition has been reset since its last INIT exchange, and
ACTIVE with a rewind to the far side's acknowledge + 1 otherwise.

From INIT_WAIT, INIT_ANSWER or ACTIVE the link returns to WAIT_TRAIN on a
``cfg_retrain`` pulse, or on link loss: four consecutive received flits made of
training words only with a TS1 word among them, or 32 consecutive flits with a
bad CRC.

Link loss is counted only in INIT_WAIT, INIT_ANSWER and ACTIVE, and both counts
restart in every other state. A flit counts towards the first rule when each of
its 16 words is a training word and at least one of them is a TS1 word, and
that count restarts at any other received flit. A flit with a legal header
never counts, because header bits 47:45 are 0 and every training word has a 1
among its top three bits. Data words of 16'h4A1E and a header whose lane 1
reads 16'hBC1E are therefore carried like any others. The count of bad flits
restarts at every flit with a good CRC. A flit whose 16 words are all training
words is discarded without a report and neither adds to the count of bad flits
nor restarts it. Link loss is reported as code 4, and the 32nd bad flit is
reported as code 0 as well.

Received flits are taken in INIT_WAIT, INIT_ANSWER and ACTIVE only. In every
other state they are dropped without a report. After a reset the partition
sends INIT requests from its first flit after training. INIT_ANSWER ends on the
first flit with a good CRC and a defined type that is not an INIT request, so
an INIT answer, an IDLE or a payload flit ends it. That flit is processed as in
ACTIVE, and an INIT answer taken this way is ignored. Flits of training words,
flits of a reserved type and flits with a bad CRC do not end INIT_ANSWER. When
the partition enters INIT_ANSWER from ACTIVE, three or four flits that were
formed before the clear still leave the TX pins ahead of the first INIT answer.
They carry the acknowledge and credits from before the clear, and one of them
may be a payload flit. The chiplet is then in INIT_WAIT and discards them.

5.2 Transfers at the AXI Port
-----------------------------

Requests are issued on each channel in the order in which they arrived over the
link. AW and AR are issued independently, so a write and a read to one address
may reach the fabric in either order, and the order is free. The partition
presents the first W beat of a burst only in a cycle after the handshake of its
AW. ``axi_wlast`` is derived from the burst's ``awlen``. R and B responses are
sent to the chiplet in the order in which the fabric returned them, across IDs.
After an INIT request is received in ACTIVE, every burst already begun is
completed with beats whose strobes are all 0, responses still owed to earlier
requests are accepted and discarded, and no new AW or AR is issued until none
is owed. A request already taken into an output register slice (up to three AW
and three AR) counts as begun, because AXI forbids withdrawing a valid. It is
still issued, its write beats carry no strobes, and its response is
discarded. A W beat first presented on the port up to six cycles after the
INIT request's last word is at the RX pins keeps its strobes, for the same
reason, and every later beat of a begun burst carries none.

Each W beat is stored in the W queue with a Hsiao SEC-DED code of 9 check
bits over its data, strobes and last bit, and is checked when it is read. A
beat with a single-bit error in any of its 154 stored bits is sent as
written. A beat with an uncorrectable error, such as two flipped bits, is
sent with all strobes and all data 0 and with ``axi_wlast`` from the burst's
``awlen`` like every beat, so the burst completes and no byte of the beat
reaches memory. Its write response is passed on unchanged, because the port
has no poison or user bit, and the counter of code 7 is the only record of
the loss. The check adds one cycle to the W path. In the frozen design,
before the late change, the W queue holds no check bits and every beat is
sent as read.

5.3 Error Codes
---------------

Each bit of ``err_event`` pulses for one cycle per event, as listed in the
following table. The top counts each code in a 16-bit saturating counter.

===== ======================================================================
Code  Event
===== ======================================================================
0     received flit with a CRC error
1     received payload flit ahead of the expected sequence number
2     rewind after a change of the far side's NAK epoch
3     rewind after a replay timer expiry
4     lane error: skew beyond ``DESKEW_DEPTH`` - 1 cycles, or link loss
5     protocol error: reserved flit type, a queue written beyond its credits,
      or a W beat whose last bit, after correction, disagrees with its burst
      length
6     W beat read from the W queue with a corrected error, in a data, strobe
      or last bit or in a check bit
7     W beat read from the W queue with an uncorrectable error, sent with
      strobes and data 0
===== ======================================================================

Codes 0, 1 and 2, code 5 for a reserved type, and code 4 for the 32nd bad
flit pulse six cycles after the last word of the flit that causes them is at
the RX pins.

Codes 6 and 7 pulse once for each beat read from the W queue, in the first
cycle in which the beat is held in the W register slice. That is the cycle in
which the beat is presented on the port when no earlier beat waits. A beat
that an INIT request strips of its strobes still counts, while the beats that
the partition makes itself to complete a burst after that request never
count.
Code 5 is not reported for a beat with an uncorrectable error. In the frozen
design, before the late change, codes 6 and 7 are never reported and the top
counts them from the start, so the change needs no change of the top.

The states in which each code can be reported are given in the following
table. The flit that ends INIT_ANSWER is processed as in ACTIVE, so codes 1,
2 and 5 can also come from that flit.

===== =========================================================================
Code  States
===== =========================================================================
0     INIT_WAIT, INIT_ANSWER, ACTIVE
1     ACTIVE, and the flit that ends INIT_ANSWER
2     ACTIVE, and the flit that ends INIT_ANSWER
3     ACTIVE
4     TRAINING (skew), INIT_WAIT, INIT_ANSWER and ACTIVE (link loss)
5     INIT_ANSWER and ACTIVE for a reserved type or a queue written beyond its
      credits, any state for a W beat with a wrong last bit
6, 7  any state, because W beats are read whenever a burst is waiting, in
      training and after a retrain as well (never reported in the frozen
      design)
===== =========================================================================

An alignment attempt that fails restarts at once. The first failed attempt of a
training grant is not reported, because an attempt that starts between the
markers of an early and a late lane fails at a legal skew. Every later failed
attempt within the same grant pulses code 4. A lane skew of ``DESKEW_DEPTH``
cycles or more therefore gives one code 4 fewer than it gives failed attempts.
An attempt cut short because alignment stops, when ``trn_grant`` or
``cfg_enable`` falls during training, is not reported.

6. Registers
============

6.1 Access Rules
----------------

Registers are 32 bits wide and word aligned. Bits not listed read as 0 and
ignore writes. An access to an unlisted address completes with ``apb_pslverr``
and without wait states.
APB-domain registers complete without wait states. Core-domain registers are
reached through a request and acknowledge handshake across the clock domains,
so an access to them takes four wait states, six ``pclk`` cycles in all. While
the core domain is in reset, an access to a core-domain register completes at
once with ``apb_pslverr``, and an access already waiting for the core domain
when its reset begins completes with ``apb_pslverr`` as well; a write then has
no effect. Writes to read-only registers are ignored without an error. Writes
to the read-only core-domain registers and reads of RETRAIN and ERR_CLEAR still
pass through the handshake and take its wait states.

6.2 Global Registers
--------------------

The global registers are listed in the following table.

======== ============= ====== ====== ========== ==============================
Address  Name          Domain Access Reset      Description
======== ============= ====== ====== ========== ==============================
0x000    ID            APB    RO     0x44324401 identification
0x004    SCRATCH       APB    RW     0x00000000 scratch register
0x008    CORE_STATUS   APB    RO     --         bit 0: core domain in reset
0x010    TRAIN_TIMEOUT core   RW     0x00001000 [15:0] cycles a link may train
                                                before the sequencer gives up
0x014    LINK_ENABLE   core   RW     0x000000FF [7:0] ``cfg_enable`` of each link
0x018    RETRAIN       core   WO     --         [7:0] write 1 to retrain link k
======== ============= ====== ====== ========== ==============================

6.3 Link Registers
------------------

The registers of link k lie at 0x100 + 0x40 k. All are in the core domain.

======== ============== ====== ========== ====================================
Offset   Name           Access Reset      Description
======== ============== ====== ========== ====================================
0x00     FAR_DEPTH      RW     0x00002020 [7:0] ``cfg_far_r_depth``,
                                          [15:8] ``cfg_far_b_depth``
0x04     REPLAY_TIMEOUT RW     0x00000100 [9:0] ``cfg_replay_timeout``
0x08     STATUS         RO     --         [2:0] ``sts_state``,
                                          [31:16] ``sts_lane_locked``
0x0C     TRAIN_FAILS    RO     0x00000000 [15:0] training attempts that timed
                                          out, saturating
0x10     ERR_CLEAR      WO     --         [7:0] write 1 to clear the counter of
                                          that error code
0x20     ERR_COUNT0     RO     0x00000000 [15:0] events of code 0, saturating
0x24     ERR_COUNT1     RO     0x00000000 code 1
0x28     ERR_COUNT2     RO     0x00000000 code 2
0x2C     ERR_COUNT3     RO     0x00000000 code 3
0x30     ERR_COUNT4     RO     0x00000000 code 4
0x34     ERR_COUNT5     RO     0x00000000 code 5
0x38     ERR_COUNT6     RO     0x00000000 code 6
0x3C     ERR_COUNT7     RO     0x00000000 code 7
======== ============== ====== ========== ====================================

A write-only register reads as 0. An event is counted one cycle after its
``err_event`` pulse, and an ERR_CLEAR takes effect two cycles after the core
domain has decoded the write. A counter event and an ERR_CLEAR of the same
counter in the same cycle leave the counter at 0.

6.4 Training Sequencer
----------------------

One sequencer serves the eight links, one at a time in round-robin order from
the link after the last one served. It raises ``trn_grant`` of a link whose
``trn_req`` is 1 and whose LINK_ENABLE bit is 1, and holds it until ``trn_req``
falls or TRAIN_TIMEOUT cycles have passed. A timeout adds one to that link's
TRAIN_FAILS and moves on, and the link asks again. A grant keeps the
TRAIN_TIMEOUT value with which it began.

A grant that times out lasts exactly TRAIN_TIMEOUT cycles of ``clk`` at the
sequencer, and one cycle for a value of 0. Its end is judged at the
partition's ports, which see ``trn_grant`` one cycle after the sequencer. A
training that ends in a cycle in which the partition's ``trn_grant`` is 1
counts as a success, although the partition's ``trn_req`` falls in the next
cycle. Only a grant that returns the partition to WAIT_TRAIN adds to
TRAIN_FAILS. The search starts at link 0 after a
reset. At least one cycle without a grant separates two grants, so a link that
timed out and is the only one asking is granted again after that one cycle.

7. Reset of One Domain
======================

A core reset (``rst_n``) clears every link, its queues, the error counters and
the core-domain registers, and resets the fabric side of the eight AXI ports.
While it lasts, AXI valids and readies are low, TX lanes send zeros, and
APB accesses to core-domain registers complete with ``apb_pslverr``. After it,
each link trains and exchanges INIT with its chiplet.

The APB block sees the core reset through CORE_STATUS bit 0, which is ``rst_n``
taken through a two-stage synchronizer on ``pclk``. Since it comes from the raw
reset, the APB block sees a core reset no later than the fall of any
acknowledge that the reset clears. The bit falls two to three ``pclk`` cycles
after ``rst_n`` rises, later than the core domain leaves reset. Until it
falls, accesses to core-domain registers still end with ``apb_pslverr``, so
after a core reset software polls CORE_STATUS until bit 0 reads 0. A pulse on
``rst_n`` shorter than section 3.1 allows may go unseen by the APB block, and a
write waiting for the core domain could then take effect after the reset.

An APB reset (``presetn``) clears the APB-domain registers and any access in
progress. The links keep running with their core-domain configuration. The
first access after the reset is served normally. An access whose setup phase
fell inside the reset is served from its access phase with one more wait state.

No port accepts a transfer while the logic behind it is in reset. From the
third rising edge after a reset falls until the third after it rises,
``apb_pready`` is low for ``presetn``, and every AXI valid and ready is low and
the TX lanes send zeros for ``rst_n``. A fabric that synchronizes ``rst_n`` in
two stages, as section 3.1 requires, resets its side of the port at the same
edge.
