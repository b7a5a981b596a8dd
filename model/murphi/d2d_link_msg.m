-- ============================================================================
-- d2d_link_msg.m : link protocol messages, replay, credits and INIT
-- ============================================================================
--
-- Sizes are scaled from the link protocol by 1/32: sequence numbers modulo 8
-- instead of 256, at most 2 unacknowledged payloads instead of 64, and a
-- duplicate window of the 2 numbers below the expected one instead of 64.
-- Each side sends 3 payloads per link session into a queue of 2 entries, with
-- credits counted modulo 4. A run allows two faults in all, each a lost flit,
-- a corrupted flit, a CRC error between flits, a reset or a retrain.
--
-- The model leaves out the AXI side of the partition (burst completion and
-- owed responses after a clear) and reserved flit types, which are handled as
-- CRC errors. To keep the state space small, an IDLE is sent only into an
-- empty channel and only when it carries news, and the replay timer expires
-- only when no acknowledge is on its way.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SeqModulus:      8;
  Window:          2;
  DuplicateWindow: 2;
  Payloads:        3;
  QueueDepth:      2;
  CreditModulus:   4;
  ChannelDepth:    2;
  MaxFaults:       2;

  -- make sets ProgressRun for a second run with one fault, in which every
  -- state must be able to reach full delivery. That check is too slow with
  -- two faults.
  ProgressRun:     false;

  MaxLife:         4;
  MaxAllowance:    4;

type
  Side:      scalarset(2);
  Seq:       0..SeqModulus-1;
  Credit:    0..CreditModulus-1;
  Life:      0..MaxLife;
  Count:     0..Payloads;
  Slot:      0..Window-1;
  FlitIndex: 0..ChannelDepth-1;

  Kind:      enum { IDLE, INIT, PAYLOAD };
  LinkState: enum { INIT_WAIT, INIT_ANSWER, ACTIVE };

  -- Fields named g_ are ghost state for the properties only.
  Flit: record
    corrupt: boolean;
    kind:    Kind;
    answer:  boolean;
    seq:     Seq;
    ack:     Seq;
    epoch:   boolean;
    credit:  Credit;
    g_life:  Life;
    g_id:    0..Payloads-1;
    g_stamp: Life;
  end;

  Channel: record
    count: 0..ChannelDepth;
    flits: array [FlitIndex] of Flit;
  end;

  Node: record
    training:   boolean;
    peer_done:  boolean;
    link:       LinkState;

    sent:       Count;
    far_ack:    Seq;
    seen_epoch: boolean;
    replay:     Seq;
    consumed:   Credit;
    far_freed:  Credit;

    expected:   Seq;
    epoch:      boolean;
    episode:    boolean;
    queue:      0..QueueDepth;
    freed:      Credit;

    g_stamp:     array [Slot] of Life;
    g_life:      Life;
    g_rx_life:   Life;
    g_rx_count:  Count;
    g_resets:    0..MaxFaults;
    g_allowance: 0..MaxAllowance;
  end;

var
  node:          array [Side] of Node;
  channel:       array [Side] of Channel;
  faults_left:   0..MaxFaults;

-- ============================================================================
-- Functions
-- ============================================================================

function Peer(s: Side): Side;
begin
  for t: Side do
    if t != s then
      return t;
    endif;
  endfor;
  error "side without a peer";
end;

function NextSeq(s: Side): Seq;
begin
  return node[s].sent % SeqModulus;
end;

function Unacked(s: Side): Seq;
begin
  return (NextSeq(s) - node[s].far_ack - 1 + SeqModulus) % SeqModulus;
end;

function AckOut(s: Side): Seq;
begin
  return (node[s].expected - 1 + SeqModulus) % SeqModulus;
end;

-- A side that has cleared and not yet exchanged a payload
function Clean(s: Side): boolean;
begin
  return node[s].sent = 0 & node[s].g_rx_count = 0 & node[s].expected = 0 &
         node[s].far_ack = SeqModulus - 1 & node[s].replay = 0 &
         node[s].queue = 0 & node[s].consumed = 0 & node[s].freed = 0 &
         node[s].far_freed = 0 & !node[s].episode & node[s].epoch = false &
         node[s].seen_epoch = false;
end;

procedure Grant(s: Side);
begin
  assert node[s].g_allowance < MaxAllowance "error allowance overflow";
  node[s].g_allowance := node[s].g_allowance + 1;
end;

-- Channel
procedure Push(s: Side; f: Flit);
begin
  assert channel[s].count < ChannelDepth "push into a full channel";
  channel[s].flits[channel[s].count] := f;
  channel[s].count := channel[s].count + 1;
end;

procedure Remove(s: Side; i: FlitIndex);
begin
  for j: FlitIndex do
    if j >= i & j + 1 < channel[s].count then
      channel[s].flits[j] := channel[s].flits[j + 1];
    endif;
  endfor;
  channel[s].count := channel[s].count - 1;
  undefine channel[s].flits[channel[s].count];
end;

function BadFlit(): Flit;
var f: Flit;
begin
  undefine f;
  f.corrupt := true;
  return f;
end;

function HeaderFlit(s: Side; k: Kind): Flit;
var f: Flit;
begin
  undefine f;
  f.corrupt := false;
  f.kind := k;
  f.ack := AckOut(s);
  f.epoch := node[s].epoch;
  f.credit := node[s].freed;
  return f;
end;

function InitFlit(answer: boolean): Flit;
var f: Flit;
begin
  undefine f;
  f.corrupt := false;
  f.kind := INIT;
  f.answer := answer;
  return f;
end;

function InitPending(s: Side; answer: boolean): boolean;
begin
  for i: FlitIndex do
    if i < channel[s].count then
      if !channel[s].flits[i].corrupt & channel[s].flits[i].kind = INIT then
        if channel[s].flits[i].answer = answer then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- An IDLE is sent only into an empty channel, and only when the far side
-- holds old header values or waits in INIT_ANSWER for a good flit.
function IdleUseful(s: Side): boolean;
begin
  alias p: node[Peer(s)] do
    return channel[s].count = 0 &
           (p.link = INIT_ANSWER | p.far_ack != AckOut(s) |
            p.seen_epoch != node[s].epoch | p.far_freed != node[s].freed);
  end;
end;

-- ============================================================================
-- Link state
-- ============================================================================

procedure ClearLink(s: Side);
begin
  alias n: node[s] do
    n.sent := 0;
    n.far_ack := SeqModulus - 1;
    n.seen_epoch := false;
    n.replay := 0;
    n.consumed := 0;
    n.far_freed := 0;
    n.expected := 0;
    n.epoch := false;
    n.episode := false;
    n.queue := 0;
    n.freed := 0;
    undefine n.g_stamp;
    assert n.g_life < MaxLife "life counter overflow";
    n.g_life := n.g_life + 1;
    undefine n.g_rx_life;
    n.g_rx_count := 0;
  end;
end;

procedure StartEpisode(s: Side);
begin
  alias n: node[s] do
    assert n.g_allowance > 0 "NAK episode started without an error to cause it";
    n.g_allowance := n.g_allowance - 1;
    n.epoch := !n.epoch;
    n.episode := true;
  end;
end;

-- Header fields of every good IDLE or payload flit
procedure Header(s: Side; f: Flit);
var
  advance:  Seq;
  returned: Credit;
begin
  alias n: node[s] do
    advance := (f.ack - n.far_ack + SeqModulus) % SeqModulus;
    if advance > Unacked(s) then
      error "acknowledge outside the replay window";
    endif;
    for k: 1..Window do
      if k <= advance then
        undefine n.g_stamp[((n.far_ack + k) % SeqModulus) % Window];
      endif;
    endfor;
    n.far_ack := f.ack;

    -- An acknowledge can pass the replay pointer after a rewind to an older
    -- acknowledge. Move the pointer up, or it would read released entries.
    if (n.replay - n.far_ack - 1 + SeqModulus) % SeqModulus > Unacked(s) then
      cover "replay pointer moved up to the acknowledge" true;
      n.replay := (n.far_ack + 1) % SeqModulus;
    endif;

    if f.epoch != n.seen_epoch then
      n.seen_epoch := f.epoch;
      n.replay := (n.far_ack + 1) % SeqModulus;
    endif;

    returned := (f.credit - n.far_freed + CreditModulus) % CreditModulus;
    if returned > (n.consumed - n.far_freed + CreditModulus) % CreditModulus then
      error "credit returned that was never consumed";
    endif;
    n.far_freed := f.credit;
  end;
end;

-- Sequence check of a good payload flit
procedure Sequence(s: Side; f: Flit);
var distance: Seq;
begin
  alias n: node[s] do
    distance := (f.seq - n.expected + SeqModulus) % SeqModulus;
    if distance = 0 then
      if n.queue >= QueueDepth then
        error "payload accepted beyond the queue credits";
      endif;
      assert f.g_stamp = n.g_life "payload numbered before the last clear was accepted";
      if n.g_rx_count = 0 then
        assert f.g_id = 0 "first payload of a session is not the first sent";
      else
        assert f.g_life = n.g_rx_life & f.g_id = n.g_rx_count "payload out of order or repeated";
      endif;
      n.g_rx_life := f.g_life;
      n.g_rx_count := n.g_rx_count + 1;
      n.queue := n.queue + 1;
      n.expected := (n.expected + 1) % SeqModulus;
      n.episode := false;
    elsif distance >= SeqModulus - DuplicateWindow then
      cover "duplicate payload dropped" true;
    else
      if distance >= Window then
        error "payload ahead of the replay window";
      endif;
      cover "payload ahead of the expected number" true;
      if !n.episode then
        StartEpisode(s);
      endif;
    endif;
  end;
end;

procedure ProcessActive(s: Side; f: Flit);
begin
  if f.kind = INIT then
    if f.answer then
      cover "INIT answer ignored while active" true;
    else
      ClearLink(s);
      node[s].link := INIT_ANSWER;
    endif;
  else
    Header(s, f);
    if f.kind = PAYLOAD then
      Sequence(s, f);
    endif;
  endif;
end;

procedure Receive(s: Side; f: Flit);
begin
  alias n: node[s] do
    if n.training then
      cover "flit dropped while training" true;
    elsif f.corrupt then
      if n.link = ACTIVE & !n.episode then
        StartEpisode(s);
      endif;
    elsif n.link = INIT_WAIT then
      if f.kind = INIT then
        if f.answer then
          n.link := ACTIVE;
        else
          n.link := INIT_ANSWER;
        endif;
      elsif f.kind = PAYLOAD then
        cover "old payload discarded while waiting for INIT" f.g_stamp != n.g_life;
      endif;
    elsif n.link = INIT_ANSWER then
      if f.kind = INIT & !f.answer then
        assert Clean(s) "repeated INIT request found uncleared state";
        cover "repeated INIT request clears nothing" true;
      else
        n.link := ACTIVE;
        ProcessActive(s, f);
      endif;
    else
      ProcessActive(s, f);
    endif;
  end;
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset s: Side do

  -- INIT exchange
  rule "send INIT request"
    !node[s].training & node[s].link = INIT_WAIT &
    channel[s].count < ChannelDepth & !InitPending(s, false)
  ==>
  begin
    Push(s, InitFlit(false));
  end;

  rule "send INIT answer"
    !node[s].training & node[s].link = INIT_ANSWER &
    channel[s].count < ChannelDepth & !InitPending(s, true)
  ==>
  begin
    Push(s, InitFlit(true));
  end;

  -- Payload, new or replayed
  rule "send payload"
    !node[s].training & node[s].link = ACTIVE & channel[s].count < ChannelDepth &
    (node[s].replay != NextSeq(s) |
     (node[s].sent < Payloads & Unacked(s) < Window &
      (node[s].consumed - node[s].far_freed + CreditModulus) % CreditModulus < QueueDepth))
  ==>
  var
    f:      Flit;
    offset: Seq;
  begin
    alias n: node[s] do
      f := HeaderFlit(s, PAYLOAD);
      f.seq := n.replay;
      f.g_life := n.g_life;
      if n.replay != NextSeq(s) then
        offset := (NextSeq(s) - n.replay + SeqModulus) % SeqModulus;
        if offset > Unacked(s) then
          error "replay of an acknowledged entry";
        endif;
        f.g_id := n.sent - offset;
        f.g_stamp := n.g_stamp[n.replay % Window];
      else
        f.g_id := n.sent;
        f.g_stamp := node[Peer(s)].g_life;
        n.g_stamp[n.replay % Window] := node[Peer(s)].g_life;
        n.consumed := (n.consumed + 1) % CreditModulus;
        n.sent := n.sent + 1;
      endif;
      n.replay := (n.replay + 1) % SeqModulus;
      Push(s, f);
    end;
  end;

  rule "send IDLE"
    !node[s].training & node[s].link = ACTIVE & IdleUseful(s)
  ==>
  begin
    Push(s, HeaderFlit(s, IDLE));
  end;

  -- The timer reload exceeds twice the round trip, so it expires only when
  -- no acknowledge is on its way: both channels are empty and the far side
  -- has nothing newer to send.
  rule "replay timer expiry"
    !node[s].training & node[s].link = ACTIVE & Unacked(s) > 0 &
    node[s].replay != (node[s].far_ack + 1) % SeqModulus &
    channel[s].count = 0 & channel[Peer(s)].count = 0 &
    (node[Peer(s)].link != ACTIVE | node[Peer(s)].training |
     AckOut(Peer(s)) = node[s].far_ack)
  ==>
  begin
    cover "first payload replayed after INIT" node[s].far_ack = SeqModulus - 1;
    node[s].replay := (node[s].far_ack + 1) % SeqModulus;
  end;

  rule "receive flit"
    channel[Peer(s)].count > 0
  ==>
  var f: Flit;
  begin
    f := channel[Peer(s)].flits[0];
    Remove(Peer(s), 0);
    Receive(s, f);
  end;

  rule "queue entry freed"
    node[s].queue > 0
  ==>
  begin
    node[s].queue := node[s].queue - 1;
    node[s].freed := (node[s].freed + 1) % CreditModulus;
  end;

  -- Errors in the channel from s. A flit is hit at the head of the channel,
  -- which every flit passes, so no other position is needed.
  rule "flit lost"
    faults_left > 0 & channel[s].count > 0
  ==>
  begin
    faults_left := faults_left - 1;
    Grant(Peer(s));
    Remove(s, 0);
  end;

  rule "flit corrupted"
    faults_left > 0 & channel[s].count > 0 & !channel[s].flits[0].corrupt
  ==>
  begin
    faults_left := faults_left - 1;
    Grant(Peer(s));
    channel[s].flits[0] := BadFlit();
  end;

  rule "CRC error between flits"
    faults_left > 0 & channel[s].count < ChannelDepth
  ==>
  begin
    faults_left := faults_left - 1;
    Grant(Peer(s));
    Push(s, BadFlit());
  end;

  -- Reset of one side, with its zero flit on the wire
  rule "reset"
    faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    ClearLink(s);
    node[s].link := INIT_WAIT;
    node[s].training := true;
    node[s].peer_done := false;
    node[Peer(s)].peer_done := false;
    node[s].g_resets := node[s].g_resets + 1;
    Grant(s);
    Grant(Peer(s));
    if channel[s].count < ChannelDepth then
      Grant(Peer(s));
      Push(s, BadFlit());
    endif;
  end;

  -- Training
  rule "retrain"
    faults_left > 0 & !node[s].training
  ==>
  begin
    faults_left := faults_left - 1;
    node[s].training := true;
    node[Peer(s)].peer_done := false;
    Grant(s);
    Grant(Peer(s));
  end;

  -- TS1 from the far side arrives behind every flit it sent before training.
  rule "link loss"
    !node[s].training & node[Peer(s)].training & !node[Peer(s)].peer_done &
    channel[Peer(s)].count = 0
  ==>
  begin
    cover "running side pulled into training by a reset" node[Peer(s)].link = INIT_WAIT & node[s].link = ACTIVE;
    node[s].training := true;
    node[s].peer_done := false;
  end;

  rule "training ends"
    node[s].training &
    (node[s].peer_done |
     (node[Peer(s)].training & channel[s].count = 0 & channel[Peer(s)].count = 0))
  ==>
  begin
    alias n: node[s] do
      n.training := false;
      n.peer_done := false;
      if node[Peer(s)].training then
        node[Peer(s)].peer_done := true;
      endif;
      if n.link = INIT_ANSWER then
        n.link := ACTIVE;
      endif;
      n.replay := (n.far_ack + 1) % SeqModulus;
    end;
  end;

endruleset;

-- ============================================================================
-- Quiescence
-- ============================================================================

function Delivered(s: Side): boolean;
begin
  alias n: node[s]; p: node[Peer(s)] do
    return !n.training & n.link = ACTIVE & n.sent = Payloads & Unacked(s) = 0 &
           n.replay = NextSeq(s) & channel[s].count = 0 & n.queue = 0 &
           p.far_ack = AckOut(s) & p.seen_epoch = n.epoch & p.far_freed = n.freed &
           p.g_rx_count = Payloads & p.g_rx_life = n.g_life;
  end;
end;

function Quiescent(): boolean;
begin
  return forall s: Side do Delivered(s) endforall;
end;

rule "all delivered"
  Quiescent()
==>
begin
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  undefine node;
  undefine channel;
  for s: Side do
    node[s].g_life := 0;
    ClearLink(s);
    node[s].link := ACTIVE;
    node[s].training := false;
    node[s].peer_done := false;
    node[s].g_resets := 0;
    node[s].g_allowance := 0;
    channel[s].count := 0;
  endfor;
  faults_left := ProgressRun ? 1 : MaxFaults;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "unacknowledged payloads within the window"
  forall s: Side do Unacked(s) <= Window endforall;

invariant "credits never overrun"
  forall s: Side do
    (node[s].consumed - node[s].far_freed + CreditModulus) % CreditModulus <= QueueDepth
  endforall;

invariant "waiting and answering sides hold no link state"
  forall s: Side do node[s].link = ACTIVE | Clean(s) endforall;

liveness "all payloads delivered" !ProgressRun | Quiescent();

cover "one side reset and the link recovered"
  Quiescent() & exists s: Side do node[s].g_resets = 1 & node[Peer(s)].g_resets = 0 endexists;

cover "both sides answering INIT requests"
  ProgressRun | forall s: Side do node[s].link = INIT_ANSWER endforall;

cover "both sides reset and the link recovered"
  ProgressRun | Quiescent() & forall s: Side do node[s].g_resets = 1 endforall;

cover "sender stalled on credits"
  exists s: Side do
    node[s].link = ACTIVE & node[s].sent < Payloads & Unacked(s) < Window &
    (node[s].consumed - node[s].far_freed + CreditModulus) % CreditModulus = QueueDepth
  endexists;
