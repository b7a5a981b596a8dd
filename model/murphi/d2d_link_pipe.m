-- ============================================================================
-- d2d_link_pipe.m : link TX and RX pipelines, cycle by cycle
-- ============================================================================
--
-- The chiplet is assumed to run the same link pipeline as the partition. The
-- two are joined by a PHY of one cycle each way and send payloads in every
-- cycle they can. Sequence numbers run modulo 64 with a replay window and a
-- duplicate window of 32 each, half the full size, which still exceeds the
-- round trip of 25 cycles as the full window of 64 must. The replay buffer
-- has one slot per window entry. A run allows two faults in all, each a CRC
-- error in either direction or a cycle in which one side has no payload.
--
-- The model leaves out training, INIT, credits and lane deskew, whose stages
-- are fixed delays once the link is up.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SeqModulus:      64;
  Window:          32;
  DuplicateWindow: 32;
  ReplayTimeout:   60;
  AckLoopLimit:    12;
  MaxFaults:       2;

  -- Every cycle must accept a payload once this many cycles have passed
  -- since the last fault, after one CRC error and after two. These are the
  -- smallest values that hold for this pipeline.
  SettleOne:       53;
  SettleTwo:       65;

  MaxAge:          15;

type
  Side: 0..1;
  Seq:  0..SeqModulus-1;
  Slot: 0..Window-1;
  Age:  0..MaxAge;

  Kind: enum { IDLE, PAYLOAD };

  -- g_age counts the cycles since the flit that set the acknowledge was in
  -- the RX input register.
  Flit: record
    valid:   boolean;
    corrupt: boolean;
    kind:    Kind;
    seq:     Seq;
    ack:     Seq;
    epoch:   boolean;
    g_age:   Age;
    g_jump:  boolean;
  end;

  Node: record
    -- RX stages: input register, deskew write, deskew read, CRC 1, CRC 2
    -- with header decode
    rx:          array [0..4] of Flit;

    -- sequence check and acknowledge registers
    expected:    Seq;
    ack:         Seq;
    ack_age:     Age;
    epoch:       boolean;
    episode:     boolean;
    far_ack:     Seq;
    seen_epoch:  boolean;
    rewind:      boolean;

    -- replay control and buffer port registers
    next_seq:    Seq;
    replay:      Seq;
    timer:       0..ReplayTimeout;
    read_en:     boolean;
    write_en:    boolean;
    port_seq:    Seq;
    g_port_jump: boolean;
    buffer:      array [Slot] of Seq;
    last_ack:    Seq;

    -- SRAM output register, then TX stages: replay mux, header merge,
    -- CRC 1, CRC 2 with striping, output register
    sram_out:    Flit;
    tx:          array [0..4] of Flit;

    g_pins_ack:  Seq;
    g_pins_seq:  Seq;
    g_allowance: 0..MaxFaults;
  end;

var
  node:         array [Side] of Node;
  phy:          array [Side] of Flit;
  faults_left:  0..MaxFaults;
  g_errors:     0..MaxFaults;
  g_settled:    0..SettleTwo;

-- ============================================================================
-- Functions
-- ============================================================================

function Distance(a: Seq; b: Seq): Seq;
begin
  return (a - b + SeqModulus) % SeqModulus;
end;

function Unacked(n: Node): Seq;
begin
  return Distance(n.next_seq, (n.far_ack + 1) % SeqModulus);
end;

function Empty(): Flit;
var f: Flit;
begin
  undefine f;
  f.valid := false;
  return f;
end;

function Older(f: Flit): Flit;
var g: Flit;
begin
  g := f;
  if f.valid then
    if !f.corrupt & f.g_age < MaxAge then
      g.g_age := f.g_age + 1;
    endif;
  endif;
  return g;
end;

-- ============================================================================
-- Sequence check, cycle 5
-- ============================================================================

procedure Check(var n: Node; old: Node; f: Flit; settled: boolean);
var
  advance:  Seq;
  distance: Seq;
begin
  n.rewind := false;
  if old.ack_age < MaxAge then
    n.ack_age := old.ack_age + 1;
  endif;

  if settled then
    assert f.valid & !f.corrupt & f.kind = PAYLOAD & f.seq = old.expected
      "payload not accepted in a settled cycle";
  endif;

  if f.valid then
    if f.corrupt then
      if !old.episode then
        assert old.g_allowance > 0 "NAK episode started without an error to cause it";
        n.g_allowance := old.g_allowance - 1;
        n.epoch := !old.epoch;
        n.episode := true;
      endif;
    else
      -- header of every good flit
      advance := Distance(f.ack, old.far_ack);
      if advance > Unacked(old) then
        error "acknowledge outside the replay window";
      endif;
      n.far_ack := f.ack;
      if f.epoch != old.seen_epoch then
        n.seen_epoch := f.epoch;
        n.rewind := true;
      endif;

      -- payload
      if f.kind = PAYLOAD then
        distance := Distance(f.seq, old.expected);
        if distance = 0 then
          n.expected := (old.expected + 1) % SeqModulus;
          n.ack := f.seq;
          n.ack_age := f.g_age;
          n.episode := false;
        elsif distance >= SeqModulus - DuplicateWindow then
          cover "duplicate dropped" true;
        else
          if distance >= Window then
            error "payload ahead of the replay window";
          endif;
          cover "payload ahead" true;
          if !old.episode then
            assert old.g_allowance > 0 "NAK episode started without an error to cause it";
            n.g_allowance := old.g_allowance - 1;
            n.epoch := !old.epoch;
            n.episode := true;
          endif;
        endif;
      endif;
    endif;
  endif;
end;

-- ============================================================================
-- Replay control, address cycle
-- ============================================================================

procedure Select(var n: Node; old: Node; ready: boolean);
var
  start:  Seq;
  expire: boolean;
begin
  n.read_en := false;
  n.write_en := false;
  undefine n.port_seq;
  n.g_port_jump := false;

  -- timer
  expire := false;
  if Unacked(old) = 0 then
    n.timer := ReplayTimeout;
  elsif old.rewind | old.far_ack != old.last_ack then
    n.timer := ReplayTimeout;
  elsif old.timer = 0 then
    expire := true;
    n.timer := ReplayTimeout;
  else
    n.timer := old.timer - 1;
  endif;
  n.last_ack := old.far_ack;

  -- An acknowledge can pass the replay pointer after a rewind to an older
  -- acknowledge. Restart from far_ack + 1 then, or released entries would
  -- be read.
  start := (old.far_ack + 1) % SeqModulus;
  n.replay := old.replay;
  if old.rewind | expire then
    assert !expire | g_errors > 1 "replay timer expired after a single error";
    cover "replay timer expiry" expire;
    cover "rewind" true;
    n.replay := start;
    n.g_port_jump := true;
  elsif Distance(old.replay, start) > Unacked(old) then
    n.replay := start;
    n.g_port_jump := true;
  endif;

  if n.replay != old.next_seq then
    -- replay read
    if n.g_port_jump then
      assert n.replay = start "replay does not restart at far_ack + 1";
    endif;
    assert Distance(n.replay, start) < Unacked(old) "replay of a released entry";
    n.read_en := true;
    n.port_seq := n.replay;
    n.replay := (n.replay + 1) % SeqModulus;
  elsif ready & Unacked(old) < Window then
    -- new payload, written as it is sent
    n.write_en := true;
    n.port_seq := old.next_seq;
    n.next_seq := (old.next_seq + 1) % SeqModulus;
    n.replay := n.next_seq;
  endif;

  if n.read_en & n.write_en then
    error "replay buffer read and written in one cycle";
  endif;
end;

-- ============================================================================
-- One cycle of one side
-- ============================================================================

procedure Step(var n: Node; old: Node; pins: Flit; ready: boolean; settled: boolean);
var
  merged: Flit;
  muxed:  Flit;
begin
  -- RX stages
  n.rx[0] := pins;
  if pins.valid & !pins.corrupt then
    n.rx[0].g_age := 0;
  endif;
  for i: 1..4 do
    n.rx[i] := Older(old.rx[i - 1]);
  endfor;
  Check(n, old, Older(old.rx[4]), settled);

  -- SRAM port and output register
  muxed := Empty();
  if old.read_en then
    assert old.buffer[old.port_seq % Window] = old.port_seq "replay buffer slot overwritten before its read";
    muxed.valid := true;
    muxed.corrupt := false;
    muxed.kind := PAYLOAD;
    muxed.seq := old.buffer[old.port_seq % Window];
    muxed.g_jump := old.g_port_jump;
  elsif old.write_en then
    n.buffer[old.port_seq % Window] := old.port_seq;
    muxed.valid := true;
    muxed.corrupt := false;
    muxed.kind := PAYLOAD;
    muxed.seq := old.port_seq;
    muxed.g_jump := false;
  endif;
  n.sram_out := muxed;

  -- replay mux, IDLE when nothing was selected
  if old.sram_out.valid then
    n.tx[0] := old.sram_out;
  else
    n.tx[0] := Empty();
    n.tx[0].valid := true;
    n.tx[0].corrupt := false;
    n.tx[0].kind := IDLE;
  endif;

  -- header merge from the registers of cycle 5
  merged := old.tx[0];
  if merged.valid then
    merged.ack := old.ack;
    merged.epoch := old.epoch;
    merged.g_age := old.ack_age;
  endif;
  n.tx[1] := Older(merged);

  -- CRC generation and output register
  for i: 2..4 do
    n.tx[i] := Older(old.tx[i - 1]);
  endfor;

  -- acknowledge loop, checked as the output register drives the pins
  if old.tx[4].valid then
    if old.tx[4].ack != old.g_pins_ack then
      assert old.tx[4].g_age + 1 <= AckLoopLimit "acknowledge later than 12 cycles at the TX pins";
      assert Distance(old.tx[4].ack, old.g_pins_ack) <= Window "acknowledge went backwards at the TX pins";
      n.g_pins_ack := old.tx[4].ack;
    endif;
    if old.tx[4].kind = PAYLOAD then
      if !old.tx[4].g_jump then
        assert old.tx[4].seq = (old.g_pins_seq + 1) % SeqModulus "payload sequence broken at the TX pins";
      endif;
      n.g_pins_seq := old.tx[4].seq;
    endif;
  endif;

  Select(n, old, ready);
end;

-- ============================================================================
-- Clock
-- ============================================================================

ruleset error_from: 0..2; gap_at: 0..2 do
  rule "clock"
    (error_from = 2 ? 0 : 1) + (gap_at = 2 ? 0 : 1) <= faults_left
  ==>
  var
    old:     array [Side] of Node;
    pins:    array [Side] of Flit;
    settled: boolean;
  begin
    old := node;
    settled := g_settled >= (g_errors <= 1 ? SettleOne : SettleTwo);

    for s: Side do
      pins[s] := phy[1 - s];
      if error_from = 1 - s then
        if phy[1 - s].valid then
          cover "CRC error on an IDLE" phy[1 - s].kind = IDLE;
        endif;
        pins[s] := Empty();
        pins[s].valid := true;
        pins[s].corrupt := true;
      endif;
    endfor;

    for s: Side do
      Step(node[s], old[s], pins[s], gap_at != s, settled);
      phy[s] := old[s].tx[4];
      undefine phy[s].g_age;
    endfor;

    if error_from != 2 then
      faults_left := faults_left - 1;
      g_errors := g_errors + 1;
      node[1 - error_from].g_allowance := node[1 - error_from].g_allowance + 1;
    endif;
    if gap_at != 2 then
      faults_left := faults_left - 1;
    endif;
    if error_from != 2 | gap_at != 2 then
      g_settled := 0;
    elsif g_settled < SettleTwo then
      g_settled := g_settled + 1;
    endif;
  end;
endruleset;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  undefine node;
  for s: Side do
    alias n: node[s] do
      for i: 0..4 do
        n.rx[i] := Empty();
        n.tx[i] := Empty();
      endfor;
      n.expected := 0;
      n.ack := SeqModulus - 1;
      n.ack_age := MaxAge;
      n.epoch := false;
      n.episode := false;
      n.far_ack := SeqModulus - 1;
      n.seen_epoch := false;
      n.rewind := false;
      n.next_seq := 0;
      n.replay := 0;
      n.timer := ReplayTimeout;
      n.read_en := false;
      n.write_en := false;
      n.sram_out := Empty();
      n.last_ack := SeqModulus - 1;
      n.g_pins_ack := SeqModulus - 1;
      n.g_pins_seq := SeqModulus - 1;
      n.g_allowance := 0;
    end;
    phy[s] := Empty();
  endfor;
  faults_left := MaxFaults;
  g_errors := 0;
  g_settled := 0;
end;
