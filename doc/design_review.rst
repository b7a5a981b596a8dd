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
                                                                        ECO sign-off (run 040:
                                                                        52.96%)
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
C4   When the chiplet alone is    high     Four flits of training       ``d2d_link_tb
     reset, nothing returns the            words with a TS1 word, or    +test=link_loss``
     running partition to                  32 consecutive CRC errors,   and ``+test=ts1_data``,
     training, so the two sides            are link loss. The running   message model
     never train together and the          side requests training,
     link never resumes.                   sends the pattern and
                                           suspends flit processing
                                           until both sides have
                                           locked (rule 10).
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

Late Change
===========

The late change of section 10 of the specification (SEC-DED on the W queue)
was reviewed in the same way before its patch was written, against the
specification, the interface manual and the frozen RTL and database. The
findings and the fixes made to section 10 are listed in the following table.
The runs named are those of the changed design's benches, applied by ``make``
to a copy.

==== ============================ ======== ============================ ==========================
ID   Failing case                 Severity Fix, or reason for none      Covered by
==== ============================ ======== ============================ ==========================
L1   The added stage makes a W    high     Five claims, and the added   ``d2d_link_tb
     claim last five cycles. With          stage holds its beat while   +test=workload``
     four claims the W path runs           the W slice is full, so it   (1.0 flit per cycle),
     at 4/5 rate (0.954 flits per          is the fifth place (section  ``+test=credits``
     cycle); with five claims and          10.2).
     a four-beat slice, beats are
     lost or reordered under
     stalls.
L2   Only the data gains the      medium   The valid, zero, last and    ``d2d_link_tb
     stage: every beat reaches             read flags move with the     +test=workload``,
     the port one place late.              data, and code 5 compares    ``+test=secded_double``
     Code 5 compares the                   the corrected last bit and   (wrong last bit with bit
     uncorrected last bit, so a            skips uncorrectable beats    144 inverted)
     corrected error in bit 144            (section 10.1).
     also raises code 5.
L3   A beat in the stage before   medium   The added stage's zero flag  ``d2d_link_tb
     the added one when an INIT            takes the clear as well      +test=secded_double``
     request clears the link               (section 10.2).              (burst held at W across
     keeps its strobes one cycle                                        a far-side reset)
     later than rule 9 allows.
L4   Every beat is encoded at     high     The W macro's model flips    ``d2d_link_tb
     write, so nothing at the              the stored bits that the     +test=secded_single``,
     ports can create a stored             bench names in its plusargs  ``+test=secded_double``,
     error, and the bench may not          (section 10.4).              ``d2d_top_tb
     reach inside the design.                                           +test=secded_counts``
L5   Codes 6 and 7 taken from     medium   They pulse once when a beat  ``d2d_link_tb
     the decoder unqualified are           read from the queue leaves   +test=secded_single``
     unknown after reset and               the added stage; drain       (exact counts), ``make
     repeat every idle cycle and           beats never count (section   reset-check-eco`` on the
     on drain beats.                       10.1).                       changed RTL of both
                                                                        levels and the spliced
                                                                        netlist (run 037), ``make
                                                                        test-reset-check-eco``
                                                                        (fails on codes taken
                                                                        unqualified)
L6   A double-bit error sends     high     The beat is sent with all    ``d2d_link_tb
     known-bad data, and possibly          strobes and data 0 and       +test=secded_double``
     byte lanes never enabled, to          WLAST from the burst         (strobes 0, data 0,
     memory with only a counter            length; the response passes  bursts complete)
     to show it.                           unchanged, since the ports
                                           have no poison bit (section
                                           10.1).
L7   About 160 new flops: left    medium   The new flops are scan flops ECO run, ``scan-check``
     off the chains the scan               on the ten chains, which     and the floorplan check
     checks fail, stitched the             grow to at most 640 (section on the changed database
     chains pass the 625 limit.            10.3).                       (run 040: 10 chains,
                                                                        longest 632, all shift)
L8   The change's area with a     medium   The added stage is the fifth ECO run, floorplan check
     fifth slice entry reaches             place, so no fifth entry;    on the changed database
     the room left below 53%,              the encoder is placed beside (52.0 to 54.0%)
     and only the read path has            the write pins (section      (run 038 first database:
     room kept for it.                     10.3).                       53.1%)
L9   The interface manual lists   low      Codes 6 and 7 defined in the Interface manual, section
     codes 6 and 7 as reserved,            interface manual; the        5.3; ``structure`` in
     and the sign-off allows them          changed partition's sign-off the changed partition's
     as constant outputs.                  drops that allowance.        sign-off (run 040)
L10  The column counts of section low      Counted on one basis (120    Reference model
     10 mix two bases, and the             for 8 check bits), and the   self-test (columns
     61 weight-5 columns are not           matrix generated by the      distinct and odd, rows
     given.                                model with rows of at most   of at most 62)
                                           62 data bits.
L11  An error in a check bit      low      A syndrome of weight 1 is    ``d2d_link_tb
     alone matches no data                 correctable, code 6 (section +test=secded_single``
     column and would lose a               10.1).                       (check bits 145 to 153)
     good beat's strobes.
L12  Reset and gating of the      low      Valid, zero and read flags   ``d2d_link_tb
     added stage unspecified: a            with a synchronous reset and +test=secded_single``
     stale beat could survive a            no clock gate; data, last    (core reset with a beat
     core reset behind a clock             bit and error flags through  in the added stage),
     gate.                                 the wrapper, read only while ``reset-check-eco``
                                           valid (section 10.2).
L13  The frozen partition's own   low      The changed partition's      Sign-off of both levels,
     sign-off fails, so the                sign-off carries the frozen  frozen and changed
     change does not start from            one's open misses as pending (planned)
     a signed-off database.                rows until they are closed.
==== ============================ ======== ============================ ==========================
