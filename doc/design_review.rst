.. ===========================================================================
.. design_review.rst : plan review findings, fixes and covering tests
.. ===========================================================================

=======================
Borba-D2D Design Review
=======================

The plan was reviewed by working concrete cases through it step by step, and
every fault that a case could show was fixed in the Borba-D2D Design
Specification, whose sections and rules the table cites. Each finding is listed
in the following table with its failing case, its severity, the fix or the
reason for none, and the test or run that covers it. The last row is a case
that the message model of the specification found against the link rules.
A cover marked (planned) has not been run yet.

==== ============================ ======== ============================ ==========================
ID   Failing case                 Severity Fix, or reason for none      Covered by
==== ============================ ======== ============================ ==========================
R1   A CRC error on an IDLE       high     Duplicates within 64 below   ``d2d_link_tb
     between payloads 99 and 100           the expected number are      +test=crc_errors``
     opens an episode with                 dropped silently and never   (error on an IDLE, back
     acknowledge 99. The receiver          open an episode, IDLE is     to 1.0 flit per cycle),
     accepts 100 to 130, the               exempt from the sequence     message model, pipeline
     sender rewinds to 100, and            check, and the replay timer  model
     the first duplicate opens a           restarts on every rewind
     new episode. Episodes                 (rules 2 to 4 and 6).
     alternate at half rate for
     as long as traffic lasts,
     and the advancing
     acknowledge keeps the timer
     from breaking the cycle.
R2   The partition drops chiplet  medium   Every flit with a good CRC   ``d2d_link_tb
     flit 10 and then every                updates acknowledge, epoch   +test=crc_errors``
     chiplet flit whole, with its          and credits, and only the    (errors both ways at
     acknowledge, credits and              payload is gated by the      once), message model
     epoch, until the replay               sequence check (rule 2).     with loss both ways,
     arrives about 29 cycles               The replay timer's reload    pipeline model
     later. Its unacknowledged             exceeds twice the round
     count passes 64 with six or           trip (section 3.4).
     more cycles of PHY delay and
     R stops. With errors both
     ways, each epoch change
     travels only in flits that
     the other side drops.
R3   The chiplet has sent up to   high     An INIT exchange after a     ``d2d_link_tb
     140 and the partition                 reset clears both sides, a   +test=core_reset``,
     acknowledged 120 when a core          retrain without reset keeps  message model with
     reset clears the partition.           its state (rule 9), and the  reset and INIT
     With a zero CRC seed its              CRC register is preset to
     all-zero flits pass the               all ones.
     check. After training it
     expects 0 while the chiplet
     sends 141, a NAK rewinds the
     chiplet to 0 outside its
     window, and the W credits
     wrap to 174 for a 128-entry
     queue.
R4   The manager has sent an AW   high     ``rst_n`` is the ARESETn of  ``d2d_link_tb
     of 16 beats and 6 of its              the AXI ports, so the        +test=core_reset``,
     beats when a core reset               fabric side is reset with    ``d2d_link_tb
     clears the W queue. The               it. After a far-side reset   +test=far_reset``
     fabric waits for 10 more              the partition completes
     beats, so the next burst's            begun bursts with
     data completes the old one,           strobe-less beats and
     and old R and B responses             discards owed responses
     reach the chiplet under               before new requests
     reused IDs.                           (rule 9f, section 6).
R5   A core reset arrives while   medium   The clock-gate wrapper       ``d2d_link_tb
     the AW register slice holds           opens the gate while reset   +test=core_reset``
     a beat with AWREADY low. The          is asserted (section 3.1).   (stalled slice, every
     gated slice sees no clock                                          valid low in reset),
     edge in reset, AWVALID stays                                       four-state reset
     high, and the stale AW goes                                        simulation (``make
     out afterwards.                                                    reset-check``)
R6   With the clock entering at   high     Fixed as a clarification.    flat timing at SS and
     the north center, insertion           Budgets count from the mean  FF with port-register
     to a far TX output register           clock arrival, so insertion  arrival per partition
     is 310 to 500 ps, more than           delay is not spent from      (``make flat-timing``,
                                                                        runs 014, 017 and 020)
     the 284 ps that the 578 ps            them. The spread does
     output delay leaves.                  count, so the port
                                           registers of all partitions
                                           must arrive within 30 ps of
                                           the top's mean, and
                                           partition budgets include
                                           that offset (section 8). A
                                           clock entry beside each
                                           link with a short
                                           unbalanced PHY branch was
                                           not adopted, for the same
                                           reason.
R7   (4,200 + 2,807) / (115 x     medium   The outline is sized for     floorplan check script
     115) is 53.0%, and the late           the design after the late    on the frozen and ECO
     change adds about 270 um2 in          change at 53%, about 117 x   databases (run 019: 50.9%),
                                                                        ECO sign-off (planned)
     an outline that the ECO may           117 um, so the frozen
     not change, giving 55%.               design sits near 51% and
                                           the area beside the
                                           W-queue paths stays free
                                           (section 7).
R8   Every macro has its signal   medium   Macros in R0 or MY only.     floorplan check script
     pins on its west edge in M4           The queues stand as          (orientation, halos),
     (521 on the replay buffer,            mirrored columns facing a    global route overflow
     210 on each W-queue macro,            north to south channel to    (run 011: none)
     152 on each AW or AR macro).          the AXI slices, and the
     Facing them north or south            replay buffer's pin edge
     needs R90, which turns the            faces a channel down to
     M4 supply straps parallel to          the TX pipeline
     M5, and seven rotated queue           (section 7.4).
     macros need 196 um of edge
     in a 115 um partition.
C1   After a core reset alone the high     A side that leaves reset     ``d2d_link_tb
     chiplet replays 255 (AW X),           discards every flit except   +test=core_reset``
     0 (data X), 1 (AW Y) and 2            INIT, header included,       (old replayed flits
     (data Y). The partition               until it has received an     discarded), message
     drops 255 as a duplicate,             INIT (rule 9a).              model
     accepts 0 as its first
     payload and writes the data
     of X to the address of Y.
C2   INIT requests still in       high     An answer bit tells          ``d2d_link_tb
     flight after the answer               requests from answers. Only  +test=far_reset``
     clear the restarted link              the first request clears,    (repeated INIT
     again, and each answer draws          answers are never answered,  requests), message
     another answer, so the link           and the answering side       model
     never settles.                        repeats its answer without
                                           payload until a good flit
                                           other than a request
                                           arrives (rules 9c to 9e).
C3   With sequence and            high     After a reset and an INIT    ``d2d_link_tb
     acknowledge zeroed after              the next sequence number     +test=far_reset``
     INIT, acknowledge 0 already           and the expected one are 0,  (first payload lost),
     marks payload 0 as received.          and the transmitted and      message model
     When payload 0 is corrupted           stored acknowledges are 255
     the sender never replays it,          (rule 9b).
     every later payload is
     ahead, and the link hangs.
C4   When the chiplet alone is    high     TS1 words on a running lane, ``d2d_link_tb
     reset, nothing returns the            or 32 consecutive CRC        +test=link_loss``,
     running partition to                  errors, are link loss. The   message model
     training, so the two sides            running side requests
     never train together and the          training, sends the pattern
     link never resumes.                   and suspends flit
                                           processing until both sides
                                           have locked (rule 10).
CE1  After a retrain the sender   medium   Whenever ``far_ack``         ``d2d_link_tb
     rewinds to ``far_ack`` + 1,           advances, a replay pointer   +test=retrain``
     and then an acknowledge               outside ``far_ack`` + 1 to   (CE1 case),
     arrives that releases the             next_seq moves up to         model
     entry at its replay                   ``far_ack`` + 1 (rule 6).
     pointer. The sender replays
     released entries, whose
     slots a new payload may
     have overwritten, and an
     extra NAK episode can
     follow.
==== ============================ ======== ============================ ==========================
