// ============================================================================
// d2d_chiplet_model.sv : far-side chiplet with link layer and scoreboard
// ============================================================================

module d2d_chiplet_model
  import d2d_pkg::*;
  import d2d_flit_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic [255:0] link_out,
  input  logic [255:0] link_in,

  // Partition's AXI port, observed
  input  logic         mon_rst_n,
  input  logic         mon_awvalid,
  input  logic         mon_awready,
  input  logic [7:0]   mon_awid,
  input  logic [47:0]  mon_awaddr,
  input  logic [7:0]   mon_awlen,
  input  logic [2:0]   mon_awsize,
  input  logic [1:0]   mon_awburst,
  input  logic         mon_awlock,
  input  logic [3:0]   mon_awcache,
  input  logic [2:0]   mon_awprot,
  input  logic [3:0]   mon_awqos,
  input  logic [3:0]   mon_awregion,
  input  logic         mon_wvalid,
  input  logic         mon_wready,
  input  logic [127:0] mon_wdata,
  input  logic [15:0]  mon_wstrb,
  input  logic         mon_wlast,
  input  logic         mon_bvalid,
  input  logic         mon_bready,
  input  logic [7:0]   mon_bid,
  input  logic [1:0]   mon_bresp,
  input  logic         mon_arvalid,
  input  logic         mon_arready,
  input  logic [7:0]   mon_arid,
  input  logic [47:0]  mon_araddr,
  input  logic [7:0]   mon_arlen,
  input  logic [2:0]   mon_arsize,
  input  logic [1:0]   mon_arburst,
  input  logic         mon_arlock,
  input  logic [3:0]   mon_arcache,
  input  logic [2:0]   mon_arprot,
  input  logic [3:0]   mon_arqos,
  input  logic [3:0]   mon_arregion,
  input  logic         mon_rvalid,
  input  logic         mon_rready,
  input  logic [7:0]   mon_rid,
  input  logic [127:0] mon_rdata,
  input  logic [1:0]   mon_rresp,
  input  logic         mon_rlast
);

  localparam int AW_DEPTH = 32;
  localparam int AR_DEPTH = 32;
  localparam int W_DEPTH  = 128;
  localparam int WINDOW   = 64;

  string where;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // PHY path, in cycles
  int unsigned tx_delay;
  int unsigned rx_delay;
  int unsigned lane_skew [16];

  // Traffic
  bit          traffic;
  int unsigned write_percent;
  int unsigned read_percent;
  int unsigned write_len_min;
  int unsigned write_len_max;
  int unsigned read_len_min;
  int unsigned read_len_max;
  int unsigned id_count;
  int unsigned max_writes;
  int unsigned max_reads;
  bit          random_strobes;

  // Own R and B queues, which the partition fills under credits
  int unsigned r_depth;
  int unsigned b_depth;
  int unsigned r_drain_percent;
  int unsigned b_drain_percent;
  bit          drain_hold;

  int unsigned replay_timeout;
  bit          mute;

  // Stay in training, or keep requesting INIT and ignore the answers
  bit          hold_training;
  bit          hold_requests;

  // Retrain from ACTIVE, and hold the sent acknowledge at ack_hold_at once
  // reached, until the next training ends
  bit          start_training;
  int          ack_hold_at;

  // Training pattern: TS1 only, zeros in place of TS1, one fill word replaced
  // on one lane, and one marker dropped on one lane after some have passed
  bit          ts1_only;
  bit          ts1_muted;
  int          bad_fill_lane;
  logic [15:0] bad_fill_word;
  int          drop_marker_lane;
  int unsigned drop_marker_after;

  // Injections, each consumed as it is applied
  int unsigned inject_payload;
  bit          inject_idle;
  bit          inject_nak;
  bit          inject_reserved;
  int unsigned inject_bad_run;
  int unsigned inject_rx_payload;
  int unsigned inject_rx_any;
  int          lost_replay_ack;
  int unsigned ts1_lane;
  int unsigned ts1_left;
  bit          inject_wlast;
  bit          inject_overrun;

  // Whole flits replaced, before the lane skew
  logic [255:0] forced_flit;
  int unsigned  forced_left;

  initial begin
    where           = $sformatf("chiplet%0d", LINK);
    tx_delay        = 3;
    rx_delay        = 3;
    foreach (lane_skew[lane]) lane_skew[lane] = 0;
    traffic         = 0;
    write_percent   = 100;
    read_percent    = 100;
    write_len_min   = 15;
    write_len_max   = 15;
    read_len_min    = 15;
    read_len_max    = 31;
    id_count        = 63;
    max_writes      = 1000;
    max_reads       = 1000;
    random_strobes  = 1;
    r_depth         = 32;
    b_depth         = 32;
    r_drain_percent = 100;
    b_drain_percent = 100;
    drain_hold      = 0;
    replay_timeout  = 300;
    mute            = 0;
    hold_training   = 0;
    hold_requests   = 0;
    start_training  = 0;
    ack_hold_at     = -1;
    ts1_only        = 0;
    ts1_muted       = 0;
    bad_fill_lane   = -1;
    bad_fill_word   = 16'h0000;
    drop_marker_lane  = -1;
    drop_marker_after = 0;
    inject_payload    = 0;
    inject_idle       = 0;
    inject_nak        = 0;
    inject_reserved   = 0;
    inject_bad_run    = 0;
    inject_rx_payload = 0;
    inject_rx_any     = 0;
    lost_replay_ack   = -1;
    ts1_lane          = 0;
    ts1_left          = 0;
    inject_wlast      = 0;
    inject_overrun    = 0;
    forced_flit       = '0;
    forced_left       = 0;
  end

  // ==========================================================================
  // Statistics, read by the benches
  // ==========================================================================

  int unsigned stat_rx_payload;
  int unsigned stat_tx_acked;
  int unsigned stat_tx_new;
  int unsigned stat_replays;
  int unsigned stat_nak_rewinds;
  int unsigned stat_timer_rewinds;
  int unsigned stat_crc_errors;
  int unsigned stat_ahead;
  int unsigned stat_duplicates;
  int unsigned stat_link_loss;
  int unsigned stat_trained;
  int unsigned stat_clears;
  int unsigned stat_epoch_toggles;
  int unsigned stat_writes_done;
  int unsigned stat_reads_done;
  int unsigned stat_init_answers;
  int unsigned stat_init_requests;
  int unsigned stat_strobeless_beats;
  int unsigned stat_discarded;
  int unsigned stat_r_queue_max;
  int unsigned stat_b_queue_max;
  int unsigned open_writes;
  int unsigned open_reads;

  // ==========================================================================
  // Link state
  // ==========================================================================

  logic [2:0]   state;
  bit           reset_since_init;
  bit           in_reset;
  int unsigned  generation;
  longint       cycle;

  // Sender
  logic [7:0]   next_seq;
  logic [7:0]   send_seq;
  logic [7:0]   far_ack;
  logic         far_epoch;
  int           timer;
  logic [7:0]   consumed [3];
  logic [7:0]   far_freed [3];
  int unsigned  overrun_allowance;
  flit_t        replay_buffer [256];
  logic         last_sent_epoch;

  // Receiver
  logic [7:0]   expected;
  logic [7:0]   ack;
  bit           ack_held;
  logic         epoch;
  bit           episode;
  logic [7:0]   freed_r;
  logic [7:0]   freed_b;
  int unsigned  r_queue;
  int unsigned  b_queue;

  // Training
  bit           lane_locked [16];
  int unsigned  lane_run [16];
  int unsigned  lane_phase [16];
  bit           lane_started [16];
  longint       lane_start [16];
  int unsigned  lane_delay [16];
  bit           collecting;
  bit           aligned;
  int unsigned  ts2_received;
  int unsigned  ts2_sent;
  int unsigned  tx_phase;
  int unsigned  ts1_flits;
  int unsigned  bad_run;
  bit           lost_replay_first;

  // PHY paths
  logic [255:0] tx_history [64];
  logic [255:0] rx_history [64];
  int unsigned  tx_pointer;
  int unsigned  rx_pointer;

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct {
    int unsigned index;
    int unsigned beat;
  } beat_ref_t;

  typedef struct {
    logic [7:0]   id;
    logic [127:0] data;
    logic [1:0]   resp;
    logic         last;
  } r_entry_t;

  typedef struct {
    logic [7:0] id;
    logic [1:0] resp;
  } b_entry_t;

  transaction  txns [int unsigned];
  int unsigned by_addr [logic [47:0]];
  int unsigned next_index;
  int unsigned aw_order [$];
  int unsigned ar_order [$];
  beat_ref_t   w_send [$];
  int unsigned write_wait [256][$];
  int unsigned read_wait [256][$];
  int unsigned pending_deadline [$];

  // Fabric side
  int unsigned fabric_bursts [$];
  int unsigned fabric_writes [256][$];
  int unsigned fabric_reads [256][$];
  r_entry_t    fabric_r [$];
  b_entry_t    fabric_b [$];
  int          owed [int unsigned];
  bit          fabric_in_reset;
  bit          monitor_armed;
  bit          aw_pending;
  bit          w_pending;
  bit          ar_pending;
  longint      aw_rise;
  longint      w_rise;
  longint      ar_rise;

  // Partition's INIT behaviour
  bit          core_reset_pending_init;
  bit          exchange_seen;
  bit          requested_since_core_reset;
  bit          cleared_since_core_reset;

  initial begin
    cycle                      = 0;
    generation                 = 0;
    state                      = STATE_DISABLED;
    in_reset                   = 1;
    reset_since_init           = 1;
    next_index                 = 1;
    tx_pointer                 = 0;
    tx_phase                   = 0;
    lost_replay_first          = 0;
    cleared_since_core_reset   = 1;
    rx_pointer                 = 0;
    foreach (tx_history[i]) tx_history[i] = '0;
    foreach (rx_history[i]) rx_history[i] = '0;
    fabric_in_reset            = 1;
    monitor_armed              = 0;
    aw_pending                 = 0;
    w_pending                  = 0;
    ar_pending                 = 0;
    aw_rise                    = 0;
    w_rise                     = 0;
    ar_rise                    = 0;
    core_reset_pending_init    = 1;
    exchange_seen              = 0;
    requested_since_core_reset = 0;
    stat_rx_payload            = 0;
    stat_tx_acked              = 0;
    stat_tx_new                = 0;
    stat_replays               = 0;
    stat_nak_rewinds           = 0;
    stat_timer_rewinds         = 0;
    stat_crc_errors            = 0;
    stat_ahead                 = 0;
    stat_duplicates            = 0;
    stat_link_loss             = 0;
    stat_trained               = 0;
    stat_clears                = 0;
    stat_epoch_toggles         = 0;
    stat_writes_done           = 0;
    stat_reads_done            = 0;
    stat_init_answers          = 0;
    stat_init_requests         = 0;
    stat_strobeless_beats      = 0;
    stat_discarded             = 0;
    stat_r_queue_max           = 0;
    stat_b_queue_max           = 0;
    open_writes                = 0;
    open_reads                 = 0;
    clear_link();
    restart_training();
    link_out = '0;
  end

  // ==========================================================================
  // Bench interface
  // ==========================================================================

  function automatic int unsigned unacknowledged();
    return 32'(8'(next_seq - far_ack - 8'd1));
  endfunction

  // True when every request of this generation has its response
  function automatic bit drained();
    return open_writes == 0 && open_reads == 0 && w_send.size() == 0 && unacknowledged() == 0;
  endfunction

  function automatic bit active();
    return state == STATE_ACTIVE;
  endfunction

  // Own payloads outstanding across sequence number 0
  function automatic bit window_spans_zero();
    return next_seq >= 8'd2 && next_seq <= 8'd12 && unacknowledged() > 32'(next_seq);
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk) begin
    logic [255:0] incoming;
    logic [255:0] outgoing;
    logic [255:0] wire_word;

    cycle++;
    monitor();
    watch_pins(link_in);

    rx_pointer++;
    rx_history[rx_pointer % 64] = link_in;
    incoming = rx_history[(rx_pointer - rx_delay) % 64];

    if (!rst_n) begin
      if (!in_reset) begin
        enter_reset();
      end
      outgoing = '0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        restart_training();
        state = mute ? STATE_DISABLED : STATE_TRAINING;
      end
      if (state == STATE_DISABLED && !mute) begin
        restart_training();
        state = STATE_TRAINING;
      end
      if (mute) begin
        state = STATE_DISABLED;
      end
      if (start_training && state == STATE_ACTIVE) begin
        start_training = 0;
        restart_training();
        state = STATE_TRAINING;
      end
      drain_queues();
      receive(incoming);
      transmit(outgoing);
    end

    // Training words forced onto one lane
    if (ts1_left > 0) begin
      outgoing[16*ts1_lane +: 16] = (ts1_left % TRAIN_CYCLE == 0) ? TS1_MARK : TS1_FILL;
      ts1_left--;
    end

    // Whole flits replaced
    if (forced_left > 0) begin
      outgoing = forced_flit;
      forced_left--;
    end

    tx_pointer++;
    tx_history[tx_pointer % 64] = outgoing;
    for (int lane = 0; lane < 16; lane++) begin
      wire_word[16*lane +: 16] = tx_history[(tx_pointer - tx_delay - lane_skew[lane]) % 64][16*lane +: 16];
    end
    link_out <= wire_word;
  end

  // ==========================================================================
  // Reset, clear and abandon
  // ==========================================================================

  task automatic clear_link();
    next_seq          = 0;
    send_seq          = 0;
    far_ack           = 8'd255;
    far_epoch         = 0;
    timer             = -1;
    consumed          = '{default: '0};
    far_freed         = '{default: '0};
    overrun_allowance = 0;
    last_sent_epoch   = 0;
    expected          = 0;
    ack               = 8'd255;
    ack_held          = 0;
    epoch             = 0;
    episode           = 0;
    freed_r           = 0;
    freed_b           = 0;
    r_queue           = 0;
    b_queue           = 0;
  endtask

  // Open requests are given up; those the fabric may still see get a deadline
  task automatic abandon(longint deadline);
    foreach (txns[i]) begin
      if (txns[i].state == TXN_OPEN) begin
        txns[i].state = TXN_ABANDONED;
        if (deadline == NEVER) begin
          pending_deadline.push_back(i);
        end else if (deadline < txns[i].deadline) begin
          txns[i].deadline = deadline;
        end
      end
    end
    generation++;
    aw_order.delete();
    ar_order.delete();
    w_send.delete();
    foreach (write_wait[id]) write_wait[id].delete();
    foreach (read_wait[id]) read_wait[id].delete();
    open_writes = 0;
    open_reads  = 0;
  endtask

  task automatic enter_reset();
    in_reset         = 1;
    state            = STATE_DISABLED;
    reset_since_init = 1;
    clear_link();
    abandon(NEVER);
    restart_training();
  endtask

  task automatic restart_training();
    foreach (lane_locked[lane]) begin
      lane_locked[lane]  = 0;
      lane_run[lane]     = 0;
      lane_phase[lane]   = 0;
      lane_started[lane] = 0;
      lane_start[lane]   = 0;
      lane_delay[lane]   = 0;
    end
    collecting   = 0;
    aligned      = 0;
    ts2_received = 0;
    ts2_sent     = 0;
    ts1_flits    = 0;
    bad_run      = 0;
  endtask

  task automatic link_loss();
    stat_link_loss++;
    restart_training();
    state = STATE_TRAINING;
  endtask

  // ==========================================================================
  // Receive
  // ==========================================================================

  task automatic drain_queues();
    if (drain_hold) begin
      return;
    end
    if (r_queue > 0 && $urandom_range(99) < r_drain_percent) begin
      r_queue--;
      freed_r++;
    end
    if (b_queue > 0 && $urandom_range(99) < b_drain_percent) begin
      b_queue--;
      freed_b++;
    end
  endtask

  function automatic logic [255:0] deskew();
    logic [255:0] word;
    for (int lane = 0; lane < 16; lane++) begin
      word[16*lane +: 16] = rx_history[(rx_pointer - rx_delay - lane_delay[lane]) % 64][16*lane +: 16];
    end
    return word;
  endfunction

  task automatic receive(logic [255:0] raw);
    flit_t flit;
    bit    good;

    if (state == STATE_DISABLED) begin
      return;
    end
    if (state == STATE_TRAINING) begin
      train_receive(raw);
      return;
    end

    // Link loss on the fourth training flit in a row with a TS1 word
    flit = deskew();
    if (all_training(flit)) begin
      ts1_flits = any_ts1(flit) ? ts1_flits + 1 : 0;
      if (ts1_flits >= 4) begin
        link_loss();
      end
      return;
    end
    ts1_flits = 0;

    // Errors on the way in
    if (inject_rx_any > 0 || (inject_rx_payload > 0 && is_payload(flit.header.kind) && crc_good(flit))) begin
      flit.payload[60] = ~flit.payload[60];
      if (inject_rx_any > 0) begin
        inject_rx_any--;
      end else begin
        inject_rx_payload--;
      end
    end else if (lost_replay_ack >= 0 && state == STATE_ACTIVE && is_payload(flit.header.kind)
                 && crc_good(flit) && flit.header.seq == 8'(lost_replay_ack + 1)) begin
      // The payload after lost_replay_ack and its first replay are both lost
      if (!lost_replay_first && flit.header.seq == expected) begin
        flit.payload[60] = ~flit.payload[60];
        lost_replay_first = 1;
      end else if (lost_replay_first) begin
        flit.payload[60] = ~flit.payload[60];
        lost_replay_first = 0;
        lost_replay_ack   = -1;
      end
    end

    // Link loss on bad CRCs
    if (!crc_good(flit)) begin
      bad_run++;
      if (bad_run >= 32) begin
        link_loss();
        return;
      end
    end else begin
      bad_run = 0;
    end

    good = crc_good(flit) && flit.header.kind != 3'd6 && flit.header.kind != 3'd7;

    case (state)
      STATE_INIT_WAIT: begin
        if (good && flit.header.kind == TYPE_INIT && !hold_requests) begin
          reset_since_init = 0;
          cleared_since_core_reset = 1;
          state = flit.header.answer ? STATE_ACTIVE : STATE_INIT_ANSWER;
        end
      end

      default: begin
        if (!good) begin
          stat_crc_errors++;
          if (state == STATE_ACTIVE) begin
            start_episode();
          end
        end else if (flit.header.kind == TYPE_INIT) begin
          if (flit.header.answer) begin
            if (state == STATE_INIT_ANSWER) begin
              state = STATE_ACTIVE;
            end
          end else if (state == STATE_ACTIVE) begin
            clear_link();
            abandon(cycle);
            stat_clears++;
            cleared_since_core_reset = 1;
            state = STATE_INIT_ANSWER;
          end
        end else begin
          if (state == STATE_INIT_ANSWER) begin
            state = STATE_ACTIVE;
          end
          process(flit);
        end
      end
    endcase
  endtask

  task automatic start_episode();
    if (!episode) begin
      episode = 1;
      epoch   = ~epoch;
      stat_epoch_toggles++;
    end
  endtask

  task automatic rewind();
    send_seq = far_ack + 8'd1;
    timer    = (unacknowledged() > 0) ? int'(replay_timeout) : -1;
  endtask

  task automatic process(flit_t flit);
    header_t     header;
    logic [7:0]  distance;
    int unsigned depth [3];
    header = flit.header;

    // Acknowledge, which may only cover payloads already sent
    if (header.ack != far_ack) begin
      if (8'(header.ack - far_ack) > 8'(next_seq - 8'd1 - far_ack)) begin
        fail(where, $sformatf("ack %0d outside the sent window %0d..%0d", header.ack, far_ack, next_seq - 8'd1));
      end else begin
        stat_tx_acked += 32'(8'(header.ack - far_ack));
        far_ack = header.ack;
        timer   = (unacknowledged() > 0) ? int'(replay_timeout) : -1;
        // Replay pointer behind the acknowledge moves up
        if (8'(send_seq - far_ack - 8'd1) > 8'(next_seq - far_ack - 8'd1)) begin
          send_seq = far_ack + 8'd1;
        end
      end
    end

    // Credits never freed beyond those consumed
    depth = '{AW_DEPTH + overrun_allowance, AR_DEPTH + overrun_allowance, W_DEPTH};
    far_freed[0] = header.credit0;
    far_freed[1] = header.credit1;
    far_freed[2] = header.credit2;
    for (int i = 0; i < 3; i++) begin
      if (32'(8'(consumed[i] - far_freed[i])) > depth[i]) begin
        fail(where, $sformatf("credit%0d %0d against %0d consumed", i, far_freed[i], consumed[i]));
      end
    end

    if (header.epoch != far_epoch) begin
      far_epoch = header.epoch;
      stat_nak_rewinds++;
      rewind();
    end

    if (header.kind == TYPE_IDLE) begin
      return;
    end
    if (header.kind != TYPE_RBEAT && header.kind != TYPE_BPAIR) begin
      fail(where, $sformatf("partition sent flit type %0d", header.kind));
      return;
    end

    distance = header.seq - expected;
    if (distance >= 8'(WINDOW) && distance < 8'd192) begin
      fail(where, $sformatf("payload %0d beyond the replay window, %0d expected", header.seq, expected));
    end
    if (distance == 0) begin
      expected++;
      ack     = header.seq;
      episode = 0;
      stat_rx_payload++;
      deliver(flit);
    end else if (distance >= 8'd192) begin
      stat_duplicates++;
    end else begin
      stat_ahead++;
      start_episode();
    end
  endtask

  // ==========================================================================
  // Responses from the partition
  // ==========================================================================

  task automatic deliver(flit_t flit);
    if (flit.header.kind == TYPE_RBEAT) begin
      r_entry_t entry;
      entry.data = flit.payload[127:0];
      entry.id   = flit.payload[135:128];
      entry.resp = flit.payload[137:136];
      entry.last = flit.payload[138];
      r_queue++;
      stat_r_queue_max = (r_queue > stat_r_queue_max) ? r_queue : stat_r_queue_max;
      if (r_queue > r_depth) begin
        fail(where, $sformatf("R queue written beyond its %0d credits", r_depth));
      end
      check_r(entry);
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (flit.payload[11*slot]) begin
          b_entry_t entry;
          entry.id   = flit.payload[11*slot + 1 +: 8];
          entry.resp = flit.payload[11*slot + 9 +: 2];
          b_queue++;
          stat_b_queue_max = (b_queue > stat_b_queue_max) ? b_queue : stat_b_queue_max;
          if (b_queue > b_depth) begin
            fail(where, $sformatf("B queue written beyond its %0d credits", b_depth));
          end
          check_b(entry);
        end
      end
    end
  endtask

  function automatic bit current_id(logic [7:0] id);
    return id[7:6] == generation[1:0];
  endfunction

  task automatic check_r(r_entry_t entry);
    transaction  t;
    logic [47:0] addr;

    // Same order as the fabric returned them, skipping responses discarded after a clear
    while (fabric_r.size() > 0 && !current_id(fabric_r[0].id)) begin
      void'(fabric_r.pop_front());
      stat_discarded++;
    end
    if (fabric_r.size() == 0) begin
      fail(where, $sformatf("R beat of ID %02h that the fabric never returned", entry.id));
      return;
    end
    if (fabric_r[0].id != entry.id || fabric_r[0].data != entry.data || fabric_r[0].resp != entry.resp
        || fabric_r[0].last != entry.last) begin
      fail(where, $sformatf("R beat ID %02h last %b differs from the fabric's next, ID %02h last %b",
                            entry.id, entry.last, fabric_r[0].id, fabric_r[0].last));
    end
    void'(fabric_r.pop_front());

    // Per ID, in order, with the memory's data
    if (read_wait[entry.id].size() == 0) begin
      fail(where, $sformatf("R beat of ID %02h with no open read", entry.id));
      return;
    end
    t = txns[read_wait[entry.id][0]];
    addr = t.request.addr + 48'(16 * t.received_beats);
    if (entry.data != read_pattern(addr) || entry.resp != response_pattern(addr, entry.id)) begin
      fail(where, $sformatf("R data or response of read %0d beat %0d", t.index, t.received_beats));
    end
    if (entry.last != (t.received_beats == t.request.len)) begin
      fail(where, $sformatf("RLAST %b on beat %0d of read %0d of length %0d",
                            entry.last, t.received_beats, t.index, t.request.len));
    end
    if (t.received_beats == t.request.len) begin
      void'(read_wait[entry.id].pop_front());
      t.state = TXN_DONE;
      if (!t.lenient) begin
        open_reads--;
      end
      stat_reads_done++;
    end else begin
      t.received_beats++;
    end
  endtask

  task automatic check_b(b_entry_t entry);
    transaction t;
    while (fabric_b.size() > 0 && !current_id(fabric_b[0].id)) begin
      void'(fabric_b.pop_front());
      stat_discarded++;
    end
    if (fabric_b.size() == 0) begin
      fail(where, $sformatf("B of ID %02h that the fabric never returned", entry.id));
      return;
    end
    if (fabric_b[0].id != entry.id || fabric_b[0].resp != entry.resp) begin
      fail(where, $sformatf("B ID %02h response %0d differs from the fabric's next, ID %02h response %0d",
                            entry.id, entry.resp, fabric_b[0].id, fabric_b[0].resp));
    end
    void'(fabric_b.pop_front());
    if (write_wait[entry.id].size() == 0) begin
      fail(where, $sformatf("B of ID %02h with no open write", entry.id));
      return;
    end
    t = txns[write_wait[entry.id][0]];
    void'(write_wait[entry.id].pop_front());
    if (t.fabric_beats != 32'(t.request.len) + 1) begin
      fail(where, $sformatf("B of write %0d after %0d of %0d beats", t.index, t.fabric_beats, t.request.len + 1));
    end
    t.state = TXN_DONE;
    open_writes--;
    stat_writes_done++;
  endtask

  // ==========================================================================
  // Training
  // ==========================================================================

  task automatic train_receive(logic [255:0] raw);
    bit all_locked;
    bit all_started;

    if (ts2_received < 8) begin
      all_locked = 1;
      for (int lane = 0; lane < 16; lane++) begin
        logic [15:0] word;
        word = raw[16*lane +: 16];
        if (!lane_locked[lane]) begin
          all_locked = 0;
          if (is_marker(word)) begin
            if (lane_run[lane] == TRAIN_CYCLE) begin
              lane_locked[lane] = 1;
              lane_phase[lane]  = 0;
            end
            lane_run[lane] = 1;
          end else if (is_fill(word) && lane_run[lane] >= 1 && lane_run[lane] < TRAIN_CYCLE) begin
            lane_run[lane]++;
          end else begin
            lane_run[lane] = 0;
          end
        end else begin
          lane_phase[lane] = (lane_phase[lane] + 1) % TRAIN_CYCLE;
          if (lane_phase[lane] == 0 ? !is_marker(word) : !is_fill(word)) begin
            restart_training();
            return;
          end
        end
      end

      // Deskew from the first marker of each lane after all are locked
      if (collecting && !aligned) begin
        all_started = 1;
        for (int lane = 0; lane < 16; lane++) begin
          if (!lane_started[lane] && lane_phase[lane] == 0) begin
            lane_started[lane] = 1;
            lane_start[lane]   = cycle;
          end
          all_started &= lane_started[lane];
        end
        if (all_started) begin
          longint latest;
          latest = 0;
          foreach (lane_start[lane]) latest = (lane_start[lane] > latest) ? lane_start[lane] : latest;
          foreach (lane_delay[lane]) lane_delay[lane] = int'(latest - lane_start[lane]);
          aligned = 1;
        end
      end
      if (all_locked) begin
        collecting = 1;
      end
    end

    if (aligned && ts2_received < 8 && all_ts2(deskew())) begin
      ts2_received++;
    end
    if (aligned && ts2_received >= 8 && ts2_sent >= 16 && !hold_training) begin
      stat_trained++;
      bad_run     = 0;
      ack_held    = 0;
      ack_hold_at = -1;
      ts1_flits   = 0;
      if (reset_since_init) begin
        state = STATE_INIT_WAIT;
      end else begin
        state = STATE_ACTIVE;
        rewind();
      end
    end
  endtask

  // ==========================================================================
  // Transmit
  // ==========================================================================

  function automatic logic [7:0] sent_ack();
    if (ack_hold_at >= 0 && ack == 8'(ack_hold_at)) begin
      ack_held = 1;
    end
    return ack_held ? 8'(ack_hold_at) : ack;
  endfunction

  function automatic flit_t header_flit(logic [2:0] kind);
    flit_t flit;
    flit                = '0;
    flit.header.kind    = kind;
    flit.header.ack     = sent_ack();
    flit.header.epoch   = epoch;
    flit.header.credit0 = freed_r;
    flit.header.credit1 = freed_b;
    return flit;
  endfunction

  function automatic bit credit_ok(int queue);
    int unsigned depth;
    depth = (queue == 0) ? AW_DEPTH : (queue == 1) ? AR_DEPTH : W_DEPTH;
    return 32'(8'(consumed[queue] - far_freed[queue])) < depth;
  endfunction

  function automatic request_t new_request(transaction t, logic [3:0] region, int unsigned len);
    request_t request;
    logic [15:0] offset;
    offset = {4'($urandom_range(15)), 8'($urandom_range(255 - len)), 4'h0};
    request.addr   = {region, 8'(t.generation), 20'(t.index), offset};
    request.id     = {2'(t.generation), 6'($urandom_range(id_count - 1))};
    request.len    = 8'(len);
    request.size   = 3'd4;
    request.burst  = 2'b01;
    request.lock   = 1'($urandom);
    request.cache  = 4'($urandom);
    request.prot   = 3'($urandom);
    request.qos    = 4'($urandom);
    request.region = 4'($urandom);
    return request;
  endfunction

  task automatic new_write(output request_t request);
    transaction t;
    t = new(next_index++, 1, generation);
    if (!cleared_since_core_reset) begin
      t.deadline = cycle;
    end
    t.random_strobes = random_strobes;
    t.request = new_request(t, 4'h1, $urandom_range(write_len_max, write_len_min));
    txns[t.index] = t;
    by_addr[t.request.addr] = t.index;
    aw_order.push_back(t.index);
    write_wait[t.request.id].push_back(t.index);
    for (int beat = 0; beat <= int'(t.request.len); beat++) begin
      w_send.push_back('{index: t.index, beat: beat});
    end
    open_writes++;
    consumed[0]++;
    request = t.request;
  endtask

  task automatic new_read(output request_t request, input bit overrun);
    transaction t;
    t = new(next_index++, 0, generation);
    if (!cleared_since_core_reset) begin
      t.deadline = cycle;
    end
    t.request = new_request(t, 4'h2, $urandom_range(read_len_max, read_len_min));
    // An overrun read may be dropped, so it gets an ID of its own
    if (overrun) begin
      t.lenient = 1;
      t.request.id[5:0] = 6'h3F;
    end
    txns[t.index] = t;
    by_addr[t.request.addr] = t.index;
    read_wait[t.request.id].push_back(t.index);
    if (!overrun) begin
      ar_order.push_back(t.index);
      open_reads++;
    end
    consumed[1]++;
    request = t.request;
  endtask

  task automatic next_payload(output flit_t flit, output bit found);
    bit        can_w, aw_ok, ar_ok, take_aw, take_ar, overrun;
    request_t  request;

    found = 0;
    flit  = '0;
    can_w   = w_send.size() > 0 && credit_ok(2);
    aw_ok   = traffic && write_percent > 0 && credit_ok(0) && open_writes < max_writes;
    overrun = inject_overrun && traffic && !credit_ok(1);
    ar_ok   = traffic && read_percent > 0 && (credit_ok(1) || overrun) && open_reads < max_reads;

    if (can_w && (w_send.size() >= 4 || !(aw_ok || ar_ok))) begin
      beat_ref_t  ref_beat;
      transaction t;
      logic       last;
      ref_beat = w_send.pop_front();
      t = txns[ref_beat.index];
      last = ref_beat.beat == int'(t.request.len);
      if (inject_wlast) begin
        inject_wlast = 0;
        last = ~last;
        t.lenient  = 1;
        t.bad_beat = int'(ref_beat.beat);
      end
      flit.header.kind     = TYPE_WBEAT;
      flit.payload[127:0]  = write_pattern(ref_beat.index, ref_beat.beat);
      flit.payload[143:128] = strobe_pattern(ref_beat.index, ref_beat.beat, t.random_strobes);
      flit.payload[144]    = last;
      consumed[2]++;
      found = 1;
    end else if (aw_ok || ar_ok) begin
      take_aw = aw_ok && $urandom_range(99) < write_percent;
      take_ar = ar_ok && $urandom_range(99) < read_percent;
      if (!take_aw && !take_ar) begin
        take_aw = aw_ok;
        take_ar = !aw_ok;
      end
      flit.header.kind = TYPE_ADDR;
      if (take_aw) begin
        new_write(request);
        flit.payload[0]    = 1;
        flit.payload[85:1] = request;
      end
      if (take_ar) begin
        if (overrun) begin
          inject_overrun = 0;
          overrun_allowance++;
        end
        new_read(request, overrun);
        flit.payload[86]     = 1;
        flit.payload[171:87] = request;
      end
      found = 1;
    end
  endtask

  task automatic transmit(output flit_t flit);
    bit    payload;
    bit    corrupt;

    payload = 0;
    corrupt = 0;
    case (state)
      STATE_DISABLED: begin
        flit = '0;
        return;
      end

      STATE_TRAINING: begin
        logic [15:0] word;
        if (aligned && !ts1_only) begin
          word = (tx_phase == 0) ? TS2_MARK : TS2_FILL;
          ts2_sent++;
        end else begin
          word = (tx_phase == 0) ? TS1_MARK : TS1_FILL;
        end
        flit = (ts1_muted && is_ts1(word)) ? '0 : {16{word}};
        if (bad_fill_lane >= 0 && tx_phase == TRAIN_CYCLE / 2) begin
          flit[16*bad_fill_lane +: 16] = bad_fill_word;
        end
        if (drop_marker_lane >= 0 && tx_phase == 0) begin
          if (drop_marker_after > 0) begin
            drop_marker_after--;
          end else begin
            flit[16*drop_marker_lane +: 16] = (word == TS2_MARK) ? TS2_FILL : TS1_FILL;
            drop_marker_lane = -1;
          end
        end
        tx_phase = (tx_phase + 1) % TRAIN_CYCLE;
        return;
      end

      STATE_INIT_WAIT, STATE_INIT_ANSWER: begin
        flit = header_flit(TYPE_INIT);
        flit.header.answer = (state == STATE_INIT_ANSWER);
        if (state == STATE_INIT_WAIT) begin
          requested_since_core_reset = 1;
        end else begin
          exchange_seen = 1;
        end
      end

      default: begin
        // Replay timer
        if (timer > 0) begin
          timer--;
          if (timer == 0) begin
            stat_timer_rewinds++;
            rewind();
          end
        end

        if (inject_idle) begin
          inject_idle = 0;
          corrupt = 1;
          flit = header_flit(TYPE_IDLE);
        end else if (send_seq != next_seq) begin
          flit = replay_buffer[send_seq];
          send_seq++;
          stat_replays++;
          payload = 1;
        end else begin
          bit found;
          flit_t body;
          found = 0;
          if (unacknowledged() < WINDOW) begin
            next_payload(body, found);
          end
          if (found) begin
            body.header.seq = next_seq;
            replay_buffer[next_seq] = body;
            flit = body;
            next_seq++;
            send_seq = next_seq;
            stat_tx_new++;
            payload = 1;
            if (timer < 0) begin
              timer = int'(replay_timeout);
            end
          end else begin
            flit = header_flit(TYPE_IDLE);
          end
        end

        // Fresh header on every flit, replays included
        flit.header.ack     = sent_ack();
        flit.header.epoch   = epoch;
        flit.header.credit0 = freed_r;
        flit.header.credit1 = freed_b;
        flit.header.credit2 = 0;
        flit.header.answer  = 0;
        flit.header.zero    = 0;
        if (payload && inject_reserved) begin
          inject_reserved = 0;
          flit.header.kind = TYPE_RESERVED;
        end
      end
    endcase

    flit = seal(flit);
    if (payload && inject_payload > 0) begin
      inject_payload--;
      corrupt = 1;
    end
    if (inject_nak && flit.header.epoch != last_sent_epoch) begin
      inject_nak = 0;
      corrupt = 1;
    end
    if (inject_bad_run > 0) begin
      inject_bad_run--;
      corrupt = 1;
    end
    last_sent_epoch = flit.header.epoch;
    if (corrupt) begin
      flit.payload[100] = ~flit.payload[100];
    end
  endtask

  // ==========================================================================
  // Partition's flits at its TX pins
  // ==========================================================================

  task automatic watch_pins(flit_t flit);
    int used;
    if (!mon_rst_n || !monitor_armed) begin
      return;
    end
    if (flit == '0 || all_training(flit)) begin
      return;
    end
    if (!crc_good(flit)) begin
      fail(where, "partition sent a flit with a bad CRC");
      return;
    end
    if (flit.header.zero != 0) begin
      fail(where, "header bits 47:45 not zero");
    end
    used = used_payload_bits(flit.header.kind);
    if (used < 192 && (flit.payload >> used) != 0) begin
      fail(where, $sformatf("unused payload bits set in a flit of type %0d", flit.header.kind));
    end
    if ((flit.header.kind == TYPE_IDLE || flit.header.kind == TYPE_INIT) && flit.header.seq != 0) begin
      fail(where, "IDLE or INIT with a sequence number");
    end

    // The partition's INIT exchange ends with its first other flit after an answer
    if (flit.header.kind == TYPE_INIT && !flit.header.answer) begin
      stat_init_requests++;
      if (!core_reset_pending_init) begin
        fail(where, "INIT request from a partition that was not reset");
      end
    end else if (flit.header.kind == TYPE_INIT) begin
      stat_init_answers++;
      exchange_seen = 1;
      if (!requested_since_core_reset) begin
        fail(where, "INIT answer without an INIT request");
      end
      // Requests of an earlier generation may reach the fabric only before this
      foreach (pending_deadline[i]) begin
        if (txns[pending_deadline[i]].deadline > cycle) begin
          txns[pending_deadline[i]].deadline = cycle;
        end
      end
      pending_deadline.delete();
    end else if (exchange_seen) begin
      exchange_seen           = 0;
      core_reset_pending_init = 0;
    end
  endtask

  // ==========================================================================
  // AXI monitor
  // ==========================================================================

  function automatic int unsigned owed_before(int unsigned gen);
    int unsigned total;
    total = 0;
    foreach (owed[g]) begin
      if (g < gen) begin
        total += owed[g];
      end
    end
    return total;
  endfunction

  // Names the write beat that carries this data, for error messages
  function automatic string whose_beat(logic [127:0] data);
    foreach (txns[i]) begin
      if (txns[i].is_write) begin
        for (int beat = 0; beat <= int'(txns[i].request.len); beat++) begin
          if (write_pattern(i, beat) == data) begin
            return $sformatf("beat %0d of write %0d", beat, i);
          end
        end
      end
    end
    return "no beat sent";
  endfunction

  function automatic transaction lookup(logic [47:0] addr, string channel);
    if (!by_addr.exists(addr)) begin
      fail(where, $sformatf("%s to %012h, which the chiplet never sent", channel, addr));
      return null;
    end
    return txns[by_addr[addr]];
  endfunction

  task automatic request_rise(logic [47:0] addr, string channel);
    transaction t;
    if (!by_addr.exists(addr)) begin
      return;
    end
    t = txns[by_addr[addr]];
    if (t.state == TXN_OPEN && owed_before(t.generation) > 0) begin
      fail(where, $sformatf("%s of request %0d issued while %0d responses from before the INIT are owed",
                            channel, t.index, owed_before(t.generation)));
    end
  endtask

  task automatic check_request(transaction t, logic [84:0] seen, string channel, longint rise,
                               ref int unsigned order [$]);
    if (t.issued) begin
      fail(where, $sformatf("%s of request %0d issued twice", channel, t.index));
      return;
    end
    if (seen != t.request) begin
      fail(where, $sformatf("%s of request %0d: fields %h, sent %h", channel, t.index, seen, t.request));
    end
    if (rise >= t.deadline) begin
      fail(where, $sformatf("%s of request %0d issued at cycle %0d, after its clear at %0d",
                            channel, t.index, rise, t.deadline));
    end else if (t.state == TXN_OPEN) begin
      if (order.size() > 0 && order[0] == t.index) begin
        void'(order.pop_front());
      end else if (!t.lenient) begin
        fail(where, $sformatf("%s of request %0d out of link order, %0d expected", channel, t.index,
                              (order.size() > 0) ? order[0] : 0));
        foreach (order[i]) begin
          if (order[i] == t.index) begin
            order.delete(i);
            break;
          end
        end
      end
    end
    t.issued = 1;
    if (!owed.exists(t.generation)) begin
      owed[t.generation] = 0;
    end
    owed[t.generation]++;
  endtask

  task automatic monitor();
    bit aw_fire, w_fire, ar_fire, b_fire, r_fire;

    // Nothing is judged before the first reset has acted
    if (!mon_rst_n) begin
      if (!fabric_in_reset) begin
        core_reset();
      end
      fabric_in_reset = 1;
      monitor_armed   = 1;
      aw_pending = 0;
      w_pending  = 0;
      ar_pending = 0;
      return;
    end
    if (!monitor_armed) begin
      return;
    end
    fabric_in_reset = 0;

    aw_fire = mon_awvalid && mon_awready;
    w_fire  = mon_wvalid && mon_wready;
    ar_fire = mon_arvalid && mon_arready;
    b_fire  = mon_bvalid && mon_bready;
    r_fire  = mon_rvalid && mon_rready;

    if (mon_awvalid && !aw_pending) begin
      aw_rise = cycle;
      request_rise(mon_awaddr, "AW");
    end
    if (mon_wvalid && !w_pending) begin
      w_rise = cycle;
    end
    if (mon_arvalid && !ar_pending) begin
      ar_rise = cycle;
      request_rise(mon_araddr, "AR");
    end
    aw_pending = mon_awvalid && !aw_fire;
    w_pending  = mon_wvalid && !w_fire;
    ar_pending = mon_arvalid && !ar_fire;

    if (aw_fire) begin
      transaction t;
      t = lookup(mon_awaddr, "AW");
      if (t != null && !t.is_write) begin
        fail(where, "AW for a read");
      end else if (t != null) begin
        check_request(t, {mon_awregion, mon_awqos, mon_awprot, mon_awcache, mon_awlock, mon_awburst,
                          mon_awsize, mon_awlen, mon_awid, mon_awaddr}, "AW", aw_rise, aw_order);
        fabric_bursts.push_back(t.index);
        fabric_writes[mon_awid].push_back(t.index);
      end
    end

    if (w_fire) begin
      if (fabric_bursts.size() == 0) begin
        fail(where, "W beat with no open burst at the fabric");
      end else begin
        transaction   t;
        int unsigned  beat;
        logic [127:0] data;
        logic [15:0]  strobe;
        t      = txns[fabric_bursts[0]];
        beat   = t.fabric_beats;
        data   = write_pattern(t.index, beat);
        strobe = strobe_pattern(t.index, beat, t.random_strobes);
        if (t.state == TXN_ABANDONED) begin
          if (mon_wstrb == '0) begin
            stat_strobeless_beats++;
          end
          if (mon_wstrb != '0 && w_rise >= t.deadline) begin
            fail(where, $sformatf("W beat %0d of write %0d with strobes after its clear", beat, t.index));
          end else if (mon_wstrb != '0 && (mon_wstrb != strobe || mon_wdata != data)) begin
            fail(where, $sformatf("W beat %0d of abandoned write %0d differs", beat, t.index));
          end
        end else if (!(t.lenient && int'(beat) == t.bad_beat)) begin
          if (mon_wstrb != strobe || mon_wdata != data) begin
            fail(where, $sformatf("W beat %0d of write %0d: strobe %04h data %h, sent %04h %h (%s)",
                                  beat, t.index, mon_wstrb, mon_wdata, strobe, data, whose_beat(mon_wdata)));
          end
        end
        t.fabric_beats++;
        if (beat == 32'(t.request.len)) begin
          void'(fabric_bursts.pop_front());
        end
      end
    end

    if (ar_fire) begin
      transaction t;
      t = lookup(mon_araddr, "AR");
      if (t != null && t.is_write) begin
        fail(where, "AR for a write");
      end else if (t != null) begin
        check_request(t, {mon_arregion, mon_arqos, mon_arprot, mon_arcache, mon_arlock, mon_arburst,
                          mon_arsize, mon_arlen, mon_arid, mon_araddr}, "AR", ar_rise, ar_order);
        fabric_reads[mon_arid].push_back(t.index);
      end
    end

    if (b_fire) begin
      fabric_b.push_back('{id: mon_bid, resp: mon_bresp});
      if (fabric_writes[mon_bid].size() > 0) begin
        int unsigned index;
        index = fabric_writes[mon_bid].pop_front();
        owed[txns[index].generation]--;
      end
    end

    if (r_fire) begin
      fabric_r.push_back('{id: mon_rid, data: mon_rdata, resp: mon_rresp, last: mon_rlast});
      if (mon_rlast && fabric_reads[mon_rid].size() > 0) begin
        int unsigned index;
        index = fabric_reads[mon_rid].pop_front();
        owed[txns[index].generation]--;
      end
    end
  endtask

  // The fabric side is reset with the partition, so nothing owed survives.
  // Responses already returned stay listed, since some may still be on the
  // link; those never sent are skipped by generation after the clear.
  task automatic core_reset();
    fabric_bursts.delete();
    foreach (fabric_writes[id]) fabric_writes[id].delete();
    foreach (fabric_reads[id]) fabric_reads[id].delete();
    owed.delete();
    foreach (txns[i]) begin
      if (txns[i].state != TXN_DONE && txns[i].deadline > cycle) begin
        txns[i].deadline = cycle;
      end
    end
    core_reset_pending_init    = 1;
    requested_since_core_reset = 0;
    exchange_seen              = 0;
    cleared_since_core_reset   = 0;
  endtask

endmodule
