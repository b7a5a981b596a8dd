// ============================================================================
// d2d_link_tb.sv : testbench of one link partition
// ============================================================================

`define WAIT_FOR(condition, limit, what) \
  begin \
    int unsigned waited; \
    waited = 0; \
    while (!(condition)) begin \
      @(negedge clk); \
      waited++; \
      if (waited > (limit)) begin \
        fail("bench", $sformatf("%0d cycles without %s", (limit), (what))); \
        break; \
      end \
    end \
  end

module d2d_link_tb;

  import d2d_pkg::*;
  import d2d_flit_pkg::*;

  // ==========================================================================
  // Clock, resets and run selection
  // ==========================================================================

  real    period_ns;
  logic   clk;
  logic   rst_n;
  logic   chiplet_rst_n;
  string  test;
  string  tests [$];
  longint cycle;
  longint cycle_limit;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    clk = 0;
    forever #(period_ns * 1ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      $display("ERROR watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Partition
  // ==========================================================================

  logic [255:0] phy_rx_data;
  logic [255:0] phy_tx_data;

  logic         axi_awvalid, axi_awready, axi_awlock;
  logic [7:0]   axi_awid, axi_awlen;
  logic [47:0]  axi_awaddr;
  logic [2:0]   axi_awsize, axi_awprot;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache, axi_awqos, axi_awregion;
  logic         axi_wvalid, axi_wready, axi_wlast;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_bvalid, axi_bready;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid, axi_arready, axi_arlock;
  logic [7:0]   axi_arid, axi_arlen;
  logic [47:0]  axi_araddr;
  logic [2:0]   axi_arsize, axi_arprot;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache, axi_arqos, axi_arregion;
  logic         axi_rvalid, axi_rready, axi_rlast;
  logic [7:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;

  logic         cfg_enable;
  logic         cfg_retrain;
  logic [7:0]   cfg_far_r_depth;
  logic [7:0]   cfg_far_b_depth;
  logic [9:0]   cfg_replay_timeout;
  logic [2:0]   sts_state;
  logic [15:0]  sts_lane_locked;
  logic         trn_req;
  logic         trn_grant;
  logic [7:0]   err_event;
  logic [9:0]   scan_out;

  d2d_link dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (10'b0),
    .scan_out           (scan_out),
    .phy_rx_data        (phy_rx_data),
    .phy_tx_data        (phy_tx_data),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awlock         (axi_awlock),
    .axi_awcache        (axi_awcache),
    .axi_awprot         (axi_awprot),
    .axi_awqos          (axi_awqos),
    .axi_awregion       (axi_awregion),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arlock         (axi_arlock),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_arqos          (axi_arqos),
    .axi_arregion       (axi_arregion),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .cfg_enable         (cfg_enable),
    .cfg_retrain        (cfg_retrain),
    .cfg_far_r_depth    (cfg_far_r_depth),
    .cfg_far_b_depth    (cfg_far_b_depth),
    .cfg_replay_timeout (cfg_replay_timeout),
    .sts_state          (sts_state),
    .sts_lane_locked    (sts_lane_locked),
    .trn_req            (trn_req),
    .trn_grant          (trn_grant),
    .err_event          (err_event)
  );

  // ==========================================================================
  // Chiplet and fabric
  // ==========================================================================

  d2d_chiplet_model #(.LINK(0)) u_chiplet (
    .clk          (clk),
    .rst_n        (chiplet_rst_n),
    .link_out     (phy_rx_data),
    .link_in      (phy_tx_data),
    .mon_rst_n    (rst_n),
    .mon_awvalid  (axi_awvalid),
    .mon_awready  (axi_awready),
    .mon_awid     (axi_awid),
    .mon_awaddr   (axi_awaddr),
    .mon_awlen    (axi_awlen),
    .mon_awsize   (axi_awsize),
    .mon_awburst  (axi_awburst),
    .mon_awlock   (axi_awlock),
    .mon_awcache  (axi_awcache),
    .mon_awprot   (axi_awprot),
    .mon_awqos    (axi_awqos),
    .mon_awregion (axi_awregion),
    .mon_wvalid   (axi_wvalid),
    .mon_wready   (axi_wready),
    .mon_wdata    (axi_wdata),
    .mon_wstrb    (axi_wstrb),
    .mon_wlast    (axi_wlast),
    .mon_bvalid   (axi_bvalid),
    .mon_bready   (axi_bready),
    .mon_bid      (axi_bid),
    .mon_bresp    (axi_bresp),
    .mon_arvalid  (axi_arvalid),
    .mon_arready  (axi_arready),
    .mon_arid     (axi_arid),
    .mon_araddr   (axi_araddr),
    .mon_arlen    (axi_arlen),
    .mon_arsize   (axi_arsize),
    .mon_arburst  (axi_arburst),
    .mon_arlock   (axi_arlock),
    .mon_arcache  (axi_arcache),
    .mon_arprot   (axi_arprot),
    .mon_arqos    (axi_arqos),
    .mon_arregion (axi_arregion),
    .mon_rvalid   (axi_rvalid),
    .mon_rready   (axi_rready),
    .mon_rid      (axi_rid),
    .mon_rdata    (axi_rdata),
    .mon_rresp    (axi_rresp),
    .mon_rlast    (axi_rlast)
  );

  d2d_fabric_model #(.LINK(0)) u_fabric (
    .clk      (clk),
    .rst_n    (rst_n),
    .awvalid  (axi_awvalid),
    .awready  (axi_awready),
    .awid     (axi_awid),
    .awaddr   (axi_awaddr),
    .awlen    (axi_awlen),
    .awsize   (axi_awsize),
    .awburst  (axi_awburst),
    .awlock   (axi_awlock),
    .awcache  (axi_awcache),
    .awprot   (axi_awprot),
    .awqos    (axi_awqos),
    .awregion (axi_awregion),
    .wvalid   (axi_wvalid),
    .wready   (axi_wready),
    .wdata    (axi_wdata),
    .wstrb    (axi_wstrb),
    .wlast    (axi_wlast),
    .bvalid   (axi_bvalid),
    .bready   (axi_bready),
    .bid      (axi_bid),
    .bresp    (axi_bresp),
    .arvalid  (axi_arvalid),
    .arready  (axi_arready),
    .arid     (axi_arid),
    .araddr   (axi_araddr),
    .arlen    (axi_arlen),
    .arsize   (axi_arsize),
    .arburst  (axi_arburst),
    .arlock   (axi_arlock),
    .arcache  (axi_arcache),
    .arprot   (axi_arprot),
    .arqos    (axi_arqos),
    .arregion (axi_arregion),
    .rvalid   (axi_rvalid),
    .rready   (axi_rready),
    .rid      (axi_rid),
    .rdata    (axi_rdata),
    .rresp    (axi_rresp),
    .rlast    (axi_rlast)
  );

  // ==========================================================================
  // Training grant, as the top's sequencer gives it
  // ==========================================================================

  bit          grant_enable;
  int unsigned train_timeout;
  int unsigned grant_cycles;
  int unsigned train_fails;
  int unsigned grants;

  always @(posedge clk) begin
    if (!rst_n) begin
      trn_grant    <= 0;
      grant_cycles = 0;
    end else if (trn_grant && (!trn_req || grant_cycles >= train_timeout)) begin
      if (trn_req) begin
        train_fails++;
      end
      trn_grant    <= 0;
      grant_cycles = 0;
    end else if (trn_grant) begin
      grant_cycles++;
    end else if (trn_req && grant_enable) begin
      trn_grant <= 1;
      grants++;
    end
  end

  // ==========================================================================
  // Error events and link state
  // ==========================================================================

  int unsigned err_count [8];
  logic [2:0]  last_state;
  int unsigned state_age;
  int unsigned granted_waiting;
  int unsigned reset_edges;
  bit          reset_acted;
  int unsigned entered [8];
  bit          tx_training;
  bit          tx_was_training;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges > 0 && phy_tx_data != '0) begin
        fail("bench", "TX lanes not zero in reset");
      end
      if (reset_edges > 0 && sts_state != STATE_DISABLED) begin
        fail("bench", $sformatf("state %0d in reset", sts_state));
      end
      reset_edges++;
      reset_acted     = 1;
      last_state      = STATE_DISABLED;
      tx_was_training = 0;
      state_age   = 0;
    end else if (reset_acted) begin
      reset_edges = 0;
      for (int code = 0; code < 8; code++) begin
        if (err_event[code]) begin
          err_count[code]++;
        end
      end

      if (sts_state != last_state) begin
        $display("cycle %0d: link state %0d", cycle, sts_state);
        check_transition(last_state, sts_state);
        if (last_state == STATE_TRAINING && sts_state inside {STATE_INIT_WAIT, STATE_ACTIVE}
            && sts_lane_locked != '1) begin
          fail("bench", $sformatf("training ended with lanes %04h locked", sts_lane_locked));
        end
        entered[sts_state]++;
        state_age = 0;
      end else begin
        state_age++;
      end
      last_state = sts_state;

      // Training begins with a marker on every lane
      tx_training = phy_tx_data != '0 && all_training(phy_tx_data);
      if (tx_training && !tx_was_training) begin
        for (int lane = 0; lane < 16; lane++) begin
          if (!is_marker(phy_tx_data[16*lane +: 16])) begin
            fail("bench", $sformatf("training starts with %04h on lane %0d", phy_tx_data[16*lane +: 16], lane));
            break;
          end
        end
      end
      tx_was_training = tx_training;

      if (state_age > 4 && (sts_state == STATE_DISABLED || sts_state == STATE_WAIT_TRAIN) && phy_tx_data != '0) begin
        fail("bench", $sformatf("TX lanes not zero in state %0d", sts_state));
      end
      granted_waiting = (sts_state == STATE_WAIT_TRAIN && trn_grant) ? granted_waiting + 1 : 0;
      if (sts_state == STATE_WAIT_TRAIN && (!trn_req || granted_waiting > 2)) begin
        fail("bench", $sformatf("WAIT_TRAIN with trn_req %b and trn_grant %b", trn_req, trn_grant));
      end
      if (state_age > 2 && sts_state inside {STATE_INIT_WAIT, STATE_INIT_ANSWER, STATE_ACTIVE} && trn_req) begin
        fail("bench", $sformatf("trn_req high in state %0d", sts_state));
      end
    end
  end

  function automatic void check_transition(logic [2:0] from, logic [2:0] to);
    bit legal;
    case (from)
      STATE_DISABLED:    legal = (to == STATE_WAIT_TRAIN);
      STATE_WAIT_TRAIN:  legal = (to == STATE_TRAINING) || (to == STATE_DISABLED);
      STATE_TRAINING:    legal = to inside {STATE_WAIT_TRAIN, STATE_INIT_WAIT, STATE_ACTIVE, STATE_DISABLED};
      STATE_INIT_WAIT:   legal = to inside {STATE_INIT_ANSWER, STATE_ACTIVE, STATE_WAIT_TRAIN, STATE_DISABLED};
      STATE_INIT_ANSWER: legal = to inside {STATE_ACTIVE, STATE_WAIT_TRAIN, STATE_DISABLED};
      STATE_ACTIVE:      legal = to inside {STATE_INIT_ANSWER, STATE_WAIT_TRAIN, STATE_DISABLED};
      default:           legal = 0;
    endcase
    if (!legal) begin
      fail("bench", $sformatf("link state %0d to %0d", from, to));
    end
  endfunction

  // ==========================================================================
  // Acknowledge loop at the pins
  // ==========================================================================

  typedef struct {
    logic [7:0] seq;
    longint     at;
  } arrival_t;

  bit          measure_ack;
  longint      ack_clock;
  arrival_t    arrivals [$];
  int unsigned ack_loop_max;
  int unsigned ack_loop_samples;

  always @(posedge clk) begin
    flit_t received;
    flit_t sent;
    received = phy_rx_data;
    sent     = phy_tx_data;
    ack_clock++;
    if (measure_ack && crc_good(received) && is_payload(received.header.kind)) begin
      arrivals.push_back('{seq: received.header.seq, at: ack_clock});
    end
    if (measure_ack && crc_good(sent) && !all_training(sent) && sent.header.kind != TYPE_INIT) begin
      while (arrivals.size() > 0 && 8'(sent.header.ack - arrivals[0].seq) < 8'd128) begin
        int unsigned loop_cycles;
        loop_cycles = int'(ack_clock - arrivals[0].at);
        ack_loop_max = (loop_cycles > ack_loop_max) ? loop_cycles : ack_loop_max;
        ack_loop_samples++;
        void'(arrivals.pop_front());
      end
    end
    if (!measure_ack) begin
      arrivals.delete();
    end
  end

  // ==========================================================================
  // Data beats made of TS1 fill words
  // ==========================================================================

  int unsigned fill_wbeats;
  int unsigned fill_rbeats;

  always @(posedge clk) begin
    flit_t received;
    flit_t sent;
    received = phy_rx_data;
    sent     = phy_tx_data;
    if (crc_good(received) && received.header.kind == TYPE_WBEAT && received.payload[127:0] == {8{TS1_FILL}}) begin
      fill_wbeats++;
    end
    if (crc_good(sent) && sent.header.kind == TYPE_RBEAT && sent.payload[127:0] == {8{TS1_FILL}}) begin
      fill_rbeats++;
    end
  end

  // ==========================================================================
  // Acknowledge passing the replay pointer
  // ==========================================================================

  // Payloads old_first to old_last must stop within 12 cycles of their
  // acknowledge at the RX pins, and the next payload after them follows on.
  bit          ack_watch;
  logic [7:0]  old_first;
  logic [7:0]  old_last;
  longint      watch_clock;
  longint      old_acked_at;
  longint      old_latest;
  int unsigned old_resent;
  bit          next_seen;

  always @(posedge clk) begin
    flit_t received;
    flit_t sent;
    received = phy_rx_data;
    sent     = phy_tx_data;
    watch_clock++;
    if (ack_watch && rst_n) begin
      if (old_acked_at < 0 && sts_state == STATE_ACTIVE && crc_good(received) && !all_training(received)
          && received.header.kind != TYPE_INIT && received.header.ack == old_last) begin
        old_acked_at = watch_clock;
      end

      if (sent != '0 && !all_training(sent) && crc_good(sent) && is_payload(sent.header.kind)) begin
        if (8'(sent.header.seq - old_first) <= 8'(old_last - old_first)) begin
          if (sts_state == STATE_ACTIVE) begin
            old_resent++;
          end
          if (old_acked_at >= 0 && watch_clock - old_acked_at > old_latest) begin
            old_latest = watch_clock - old_acked_at;
          end
          if (old_acked_at >= 0 && watch_clock - old_acked_at > 12) begin
            fail("bench", $sformatf("payload %0d sent %0d cycles after ack %0d at the RX pins", sent.header.seq,
                                    watch_clock - old_acked_at, old_last));
          end
          if (next_seen) begin
            fail("bench", $sformatf("payload %0d sent after payload %0d", sent.header.seq, 8'(old_last + 1)));
          end
        end else if (old_acked_at >= 0 && !next_seen) begin
          next_seen = 1;
          if (sent.header.seq != 8'(old_last + 1)) begin
            fail("bench", $sformatf("payload %0d follows acknowledged payload %0d", sent.header.seq, old_last));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  task automatic phase(string text);
    $display("cycle %0d: %s", cycle, text);
  endtask

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit link_up();
    return sts_state == STATE_ACTIVE && u_chiplet.active();
  endfunction

  task automatic power_up();
    rst_n         = 0;
    chiplet_rst_n = 0;
    wait_cycles(8);
    rst_n         = 1;
    chiplet_rst_n = 1;
    `WAIT_FOR(link_up(), 4000, "the link coming up")
  endtask

  task automatic full_traffic();
    u_chiplet.write_percent = 100;
    u_chiplet.read_percent  = 100;
    u_chiplet.write_len_min = 15;
    u_chiplet.write_len_max = 15;
    u_chiplet.read_len_min  = 15;
    u_chiplet.read_len_max  = 31;
    u_chiplet.traffic       = 1;
  endtask

  task automatic single_read(int unsigned beats);
    int unsigned sent;
    u_chiplet.write_percent = 0;
    u_chiplet.read_percent  = 100;
    u_chiplet.read_len_min  = beats - 1;
    u_chiplet.read_len_max  = beats - 1;
    sent = u_chiplet.stat_tx_new;
    u_chiplet.traffic = 1;
    `WAIT_FOR(u_chiplet.stat_tx_new != sent, 20, "the read request")
    u_chiplet.traffic = 0;
  endtask

  task automatic drain(int unsigned limit);
    u_chiplet.traffic = 0;
    `WAIT_FOR(u_chiplet.drained(), limit, "every request answered")
  endtask

  task automatic set_far_depths(int unsigned r_depth, int unsigned b_depth);
    cfg_far_r_depth   = 8'(r_depth);
    cfg_far_b_depth   = 8'(b_depth);
    u_chiplet.r_depth = r_depth;
    u_chiplet.b_depth = b_depth;
  endtask

  // Payload flits per cycle accepted in each direction over a window
  task automatic measure(int unsigned cycles, output real rx_rate, output real tx_rate);
    int unsigned rx_start, tx_start;
    rx_start = u_chiplet.stat_tx_acked;
    tx_start = u_chiplet.stat_rx_payload;
    wait_cycles(cycles);
    rx_rate = real'(u_chiplet.stat_tx_acked - rx_start) / real'(cycles);
    tx_rate = real'(u_chiplet.stat_rx_payload - tx_start) / real'(cycles);
  endtask

  task automatic expect_full_rate(string after);
    real rx_rate, tx_rate;
    wait_cycles(300);
    measure(400, rx_rate, tx_rate);
    $display("rate after %s: rx %0.4f tx %0.4f", after, rx_rate, tx_rate);
    if (rx_rate < 1.0 || tx_rate < 1.0) begin
      fail("bench", $sformatf("throughput after %s: rx %0.4f tx %0.4f flits per cycle", after, rx_rate, tx_rate));
    end
  endtask

  task automatic expect_count(int code, int unsigned low, int unsigned high);
    if (err_count[code] < low || err_count[code] > high) begin
      fail("bench", $sformatf("error code %0d counted %0d times, expected %0d to %0d", code, err_count[code], low, high));
    end
  endtask

  task automatic check_crc_vectors();
    logic [255:0] vectors [128];
    int unsigned  checked;
    foreach (vectors[i]) vectors[i] = '1;
    $readmemh("tests/cases/crc_vectors.hex", vectors);
    checked = 0;
    foreach (vectors[i]) begin
      flit_t flit;
      if (vectors[i] == '1) begin
        continue;
      end
      flit = vectors[i];
      if (!crc_good(flit)) begin
        fail("bench", $sformatf("CRC vector %0d", i));
      end
      flit.payload[i % 192] = ~flit.payload[i % 192];
      if (crc_good(flit)) begin
        fail("bench", $sformatf("CRC vector %0d passes with a flipped bit", i));
      end
      checked++;
    end
    if (checked < 64 || crc16('0) != 16'h2A45) begin
      fail("bench", $sformatf("%0d CRC vectors read", checked));
    end
  endtask

  task automatic summary();
    $display("chiplet: %0d payloads sent, %0d received, %0d replays, %0d NAK rewinds, %0d timer rewinds, %0d link losses, %0d clears",
             u_chiplet.stat_tx_new, u_chiplet.stat_rx_payload, u_chiplet.stat_replays, u_chiplet.stat_nak_rewinds,
             u_chiplet.stat_timer_rewinds, u_chiplet.stat_link_loss, u_chiplet.stat_clears);
    $display("chiplet: %0d writes and %0d reads completed, %0d strobe-less beats, %0d responses discarded",
             u_chiplet.stat_writes_done, u_chiplet.stat_reads_done, u_chiplet.stat_strobeless_beats,
             u_chiplet.stat_discarded);
    $display("fabric: %0d AW %0d W %0d B %0d AR %0d R", u_fabric.stat_aw, u_fabric.stat_w, u_fabric.stat_b,
             u_fabric.stat_ar, u_fabric.stat_r);
    $display("error events: %0d %0d %0d %0d %0d %0d %0d %0d", err_count[0], err_count[1], err_count[2],
             err_count[3], err_count[4], err_count[5], err_count[6], err_count[7]);
    $display("cycles: %0d", cycle);
  endtask

  // A run of several tests has printed each test's summary already
  task automatic report();
    if (tests.size() <= 1) begin
      summary();
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Restart between tests
  // ==========================================================================

  // Each test of a list starts as if alone. The models' values below repeat
  // their initial blocks, so a setting added to a model belongs here as well.

  function automatic void default_config();
    cfg_enable         = 1;
    cfg_retrain        = 0;
    cfg_far_r_depth    = 8'h20;
    cfg_far_b_depth    = 8'h20;
    cfg_replay_timeout = 10'h100;
  endfunction

  function automatic void clear_bench();
    cycle            = 0;
    cycle_limit      = 60000;
    grant_enable     = 1;
    train_timeout    = 32'hFFFF_FFFF;
    train_fails      = 0;
    grants           = 0;
    fill_wbeats      = 0;
    fill_rbeats      = 0;
    measure_ack      = 0;
    ack_watch        = 0;
    watch_clock      = 0;
    old_acked_at     = -1;
    next_seen        = 0;
    ack_clock        = 0;
    ack_loop_max     = 0;
    ack_loop_samples = 0;
    reset_acted      = 0;
    reset_edges      = 0;
    tx_training      = 0;
    tx_was_training  = 0;
    last_state       = STATE_DISABLED;
    state_age        = 0;
    granted_waiting  = 0;
    fixed_data       = 0;
    fixed_word       = 16'h0000;
    arrivals.delete();
    foreach (err_count[code]) err_count[code] = 0;
    foreach (entered[code]) entered[code] = 0;
  endfunction

  task automatic clear_fabric();
    u_fabric.set_stalls(0);
    u_fabric.aw_hold         = 0;
    u_fabric.w_hold          = 0;
    u_fabric.ar_hold         = 0;
    u_fabric.r_hold          = 0;
    u_fabric.b_hold          = 0;
    u_fabric.latency_min     = 2;
    u_fabric.latency_max     = 6;
    u_fabric.reorder         = 0;

    u_fabric.memory.delete();
    u_fabric.write_bursts.delete();
    u_fabric.write_responses.delete();
    u_fabric.read_bursts.delete();
    u_fabric.cycle           = 0;
    u_fabric.reset_seen      = 0;
    u_fabric.reset_samples   = 0;
    u_fabric.release_samples = 0;
    u_fabric.read_current    = -1;
    u_fabric.read_beat       = 0;
    u_fabric.aw_count        = 0;
    u_fabric.w_burst_count   = 0;
    u_fabric.w_beat          = 0;
    u_fabric.stat_aw         = 0;
    u_fabric.stat_ar         = 0;
    u_fabric.stat_w          = 0;
    u_fabric.stat_b          = 0;
    u_fabric.stat_r          = 0;
    u_fabric.aw_waiting      = 0;
    u_fabric.w_waiting       = 0;
    u_fabric.ar_waiting      = 0;
    u_fabric.last_aw         = '0;
    u_fabric.last_w          = '0;
    u_fabric.last_ar         = '0;
  endtask

  task automatic clear_chiplet();

    // Settings
    u_chiplet.tx_delay          = 3;
    u_chiplet.rx_delay          = 3;
    for (int lane = 0; lane < 16; lane++) u_chiplet.lane_skew[lane] = 0;
    u_chiplet.traffic           = 0;
    u_chiplet.write_percent     = 100;
    u_chiplet.read_percent      = 100;
    u_chiplet.write_len_min     = 15;
    u_chiplet.write_len_max     = 15;
    u_chiplet.read_len_min      = 15;
    u_chiplet.read_len_max      = 31;
    u_chiplet.id_count          = 63;
    u_chiplet.max_writes        = 1000;
    u_chiplet.max_reads         = 1000;
    u_chiplet.random_strobes    = 1;
    u_chiplet.r_depth           = 32;
    u_chiplet.b_depth           = 32;
    u_chiplet.r_drain_percent   = 100;
    u_chiplet.b_drain_percent   = 100;
    u_chiplet.drain_hold        = 0;
    u_chiplet.replay_timeout    = 300;
    u_chiplet.mute              = 0;
    u_chiplet.hold_training     = 0;
    u_chiplet.hold_requests     = 0;
    u_chiplet.start_training    = 0;
    u_chiplet.ack_hold_at       = -1;
    u_chiplet.ts1_only          = 0;
    u_chiplet.ts1_muted         = 0;
    u_chiplet.bad_fill_lane     = -1;
    u_chiplet.bad_fill_word     = 16'h0000;
    u_chiplet.drop_marker_lane  = -1;
    u_chiplet.drop_marker_after = 0;
    u_chiplet.inject_payload    = 0;
    u_chiplet.inject_idle       = 0;
    u_chiplet.inject_nak        = 0;
    u_chiplet.inject_reserved   = 0;
    u_chiplet.inject_bad_run    = 0;
    u_chiplet.inject_rx_payload = 0;
    u_chiplet.inject_rx_any     = 0;
    u_chiplet.lost_replay_ack   = -1;
    u_chiplet.ts1_lane          = 0;
    u_chiplet.ts1_left          = 0;
    u_chiplet.inject_wlast      = 0;
    u_chiplet.inject_overrun    = 0;
    u_chiplet.forced_flit       = '0;
    u_chiplet.forced_left       = 0;

    // Statistics
    u_chiplet.stat_rx_payload       = 0;
    u_chiplet.stat_tx_acked         = 0;
    u_chiplet.stat_tx_new           = 0;
    u_chiplet.stat_replays          = 0;
    u_chiplet.stat_nak_rewinds      = 0;
    u_chiplet.stat_timer_rewinds    = 0;
    u_chiplet.stat_crc_errors       = 0;
    u_chiplet.stat_ahead            = 0;
    u_chiplet.stat_duplicates       = 0;
    u_chiplet.stat_link_loss        = 0;
    u_chiplet.stat_trained          = 0;
    u_chiplet.stat_clears           = 0;
    u_chiplet.stat_epoch_toggles    = 0;
    u_chiplet.stat_writes_done      = 0;
    u_chiplet.stat_reads_done       = 0;
    u_chiplet.stat_init_answers     = 0;
    u_chiplet.stat_init_requests    = 0;
    u_chiplet.stat_strobeless_beats = 0;
    u_chiplet.stat_discarded        = 0;
    u_chiplet.stat_r_queue_max      = 0;
    u_chiplet.stat_b_queue_max      = 0;
    u_chiplet.open_writes           = 0;
    u_chiplet.open_reads            = 0;

    // Scoreboard
    u_chiplet.txns.delete();
    u_chiplet.by_addr.delete();
    u_chiplet.aw_order.delete();
    u_chiplet.ar_order.delete();
    u_chiplet.w_send.delete();
    u_chiplet.pending_deadline.delete();
    u_chiplet.fabric_bursts.delete();
    u_chiplet.fabric_r.delete();
    u_chiplet.fabric_b.delete();
    u_chiplet.owed.delete();
    for (int id = 0; id < 256; id++) begin
      u_chiplet.write_wait[id].delete();
      u_chiplet.read_wait[id].delete();
      u_chiplet.fabric_writes[id].delete();
      u_chiplet.fabric_reads[id].delete();
    end

    // Link and PHY path
    u_chiplet.cycle                      = 0;
    u_chiplet.generation                 = 0;
    u_chiplet.state                      = STATE_DISABLED;
    u_chiplet.in_reset                   = 1;
    u_chiplet.reset_since_init           = 1;
    u_chiplet.next_index                 = 1;
    u_chiplet.tx_pointer                 = 0;
    u_chiplet.tx_phase                   = 0;
    u_chiplet.lost_replay_first          = 0;
    u_chiplet.cleared_since_core_reset   = 1;
    u_chiplet.rx_pointer                 = 0;
    for (int i = 0; i < 64; i++) begin
      u_chiplet.tx_history[i] = '0;
      u_chiplet.rx_history[i] = '0;
    end
    u_chiplet.fabric_in_reset            = 1;
    u_chiplet.monitor_armed              = 0;
    u_chiplet.aw_pending                 = 0;
    u_chiplet.w_pending                  = 0;
    u_chiplet.ar_pending                 = 0;
    u_chiplet.aw_rise                    = 0;
    u_chiplet.w_rise                     = 0;
    u_chiplet.ar_rise                    = 0;
    u_chiplet.core_reset_pending_init    = 1;
    u_chiplet.exchange_seen              = 0;
    u_chiplet.requested_since_core_reset = 0;
    u_chiplet.clear_link();
    u_chiplet.restart_training();
  endtask

  // All processes draw from one random state in this simulator, so restoring
  // the state of time 0 repeats the draws of the test run alone.
  // The models' outputs are left to their own reset, since a write from here
  // would change the order in which the simulator runs their processes. The
  // chiplet's PHY path holds 64 flits, so its output is zero after 64 cycles.
  task automatic restart(string random_start);
    rst_n         = 0;
    chiplet_rst_n = 0;
    wait_cycles(64);
    default_config();
    clear_bench();
    clear_fabric();
    clear_chiplet();
    process::self().set_randstate(random_start);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  localparam int GRANT_SHORTEST = 44;
  localparam int GRANT_LONGEST  = 66;
  localparam int GRANT_REPEATS  = 120;
  localparam int BURST_CYCLES   = 80;
  localparam int IDLE_CYCLES    = 500;

  task automatic run_workload();
    real rx_rate, tx_rate;
    set_far_depths(128, 128);
    power_up();
    full_traffic();
    wait_cycles(600);
    measure_ack = 1;
    measure(3000, rx_rate, tx_rate);
    measure_ack = 0;
    drain(6000);
    $display("FIGURE rx_flits_per_cycle %0.4f", rx_rate);
    $display("FIGURE tx_flits_per_cycle %0.4f", tx_rate);
    $display("FIGURE ack_loop_cycles %0d", ack_loop_max);
    if (rx_rate < 1.0 || tx_rate < 1.0) begin
      fail("bench", $sformatf("sustained rate rx %0.4f tx %0.4f, below one flit per cycle", rx_rate, tx_rate));
    end
    if (ack_loop_samples < 1000 || ack_loop_max > 12) begin
      fail("bench", $sformatf("acknowledge loop %0d cycles over %0d flits", ack_loop_max, ack_loop_samples));
    end
    for (int code = 0; code < 8; code++) begin
      expect_count(code, 0, 0);
    end
  endtask

  task automatic run_crc_errors();
    set_far_depths(128, 128);
    power_up();
    full_traffic();
    wait_cycles(500);

    // Payload flit
    u_chiplet.inject_payload = 1;
    expect_full_rate("a payload CRC error");

    // IDLE flit between two payloads
    u_chiplet.inject_idle = 1;
    expect_full_rate("an IDLE CRC error");

    // The first flit that carries the chiplet's new NAK epoch
    u_chiplet.inject_rx_payload = 1;
    u_chiplet.inject_nak        = 1;
    expect_full_rate("a CRC error on a NAK");

    // Both directions in the same cycle
    u_chiplet.inject_payload    = 1;
    u_chiplet.inject_rx_payload = 1;
    expect_full_rate("errors in both directions");

    // Both directions, several flits each
    u_chiplet.inject_payload    = 3;
    u_chiplet.inject_rx_payload = 3;
    expect_full_rate("bursts of errors in both directions");

    // Reserved type with a good CRC
    u_chiplet.inject_reserved = 1;
    expect_full_rate("a reserved flit type");

    // W beat whose last bit disagrees with the burst length
    u_chiplet.inject_wlast = 1;
    expect_full_rate("a W beat with a wrong last bit");
    expect_count(3, 0, 0);

    // No acknowledge for longer than a short replay timeout: one rewind on expiry
    expect_count(3, 0, 0);
    cfg_replay_timeout = 10'd24;
    u_chiplet.inject_bad_run = 28;
    wait_cycles(100);
    cfg_replay_timeout = 10'h100;
    expect_full_rate("a replay timer expiry");
    expect_count(3, 1, 1);

    // A payload and its replay both lost: the chiplet's episode stays open, so
    // only the timer recovers while the acknowledge stands still. The low bits
    // of the standing acknowledge are 11, then 00.
    for (int round = 0; round < 2; round++) begin
      int unsigned timer_rewinds;
      timer_rewinds = err_count[3];
      u_chiplet.lost_replay_ack = (round == 0) ? int'(8'(u_chiplet.ack + 8'd32) | 8'h03)
                                               : int'(8'(u_chiplet.ack + 8'd32) & 8'hFC);
      `WAIT_FOR(u_chiplet.lost_replay_ack < 0, 1000, "a payload and its replay lost")
      `WAIT_FOR(err_count[3] > timer_rewinds, 600, "a replay timer expiry with the acknowledge standing")
      expect_full_rate("a lost replay");
      expect_count(3, timer_rewinds + 1, timer_rewinds + 1);
    end

    drain(6000);
    expect_count(0, 7 + 28, 7 + 28);
    expect_count(2, u_chiplet.stat_epoch_toggles, u_chiplet.stat_epoch_toggles);
    expect_count(3, 3, 3);
    expect_count(4, 0, 0);
    expect_count(5, 2, 2);
    expect_count(6, 0, 0);
    expect_count(7, 0, 0);
    if (err_count[1] == 0 || u_chiplet.stat_nak_rewinds < 6) begin
      fail("bench", $sformatf("%0d ahead flits and %0d chiplet rewinds", err_count[1], u_chiplet.stat_nak_rewinds));
    end
  endtask

  task automatic run_skew(bit too_large);
    set_far_depths(64, 64);
    for (int lane = 0; lane < 16; lane++) begin
      u_chiplet.lane_skew[lane] = too_large ? 0 : (lane * 7) % DESKEW_DEPTH;
    end
    if (too_large) begin
      u_chiplet.lane_skew[5] = DESKEW_DEPTH;
    end else begin
      u_chiplet.lane_skew[0]  = 0;
      u_chiplet.lane_skew[15] = DESKEW_DEPTH - 1;
    end

    // A sequencer timeout ends each attempt; the link asks again
    if (too_large) begin
      train_timeout = 700;
      rst_n         = 0;
      chiplet_rst_n = 0;
      wait_cycles(8);
      rst_n         = 1;
      chiplet_rst_n = 1;
      wait_cycles(3000);
      if (train_fails < 3 || entered[STATE_TRAINING] < 4) begin
        fail("bench", $sformatf("%0d timeouts and %0d training attempts", train_fails, entered[STATE_TRAINING]));
      end
      if (entered[STATE_INIT_WAIT] + entered[STATE_INIT_ANSWER] + entered[STATE_ACTIVE] != 0) begin
        fail("bench", "link left training with a skew of DESKEW_DEPTH cycles");
      end
      if (err_count[4] == 0) begin
        fail("bench", "no lane error reported for a skew of DESKEW_DEPTH cycles");
      end
      u_chiplet.lane_skew[5] = 0;
      `WAIT_FOR(link_up(), 4000, "the link coming up once the skew is removed")
      train_timeout = 32'hFFFF_FFFF;
    end else begin
      lane_lock();
    end

    full_traffic();
    wait_cycles(1500);
    drain(6000);
    if (!too_large) begin
      for (int code = 0; code < 8; code++) begin
        expect_count(code, 0, 0);
      end
    end
  endtask

  task automatic run_credits();
    set_far_depths(128, 128);
    u_chiplet.write_len_min = 0;
    power_up();
    full_traffic();
    u_chiplet.write_len_min = 0;
    u_chiplet.write_len_max = 31;
    u_chiplet.read_len_min  = 0;
    u_chiplet.read_len_max  = 15;
    wait_cycles(300);

    // Each backlog drains through a ready that opens for single cycles, which
    // fills the spare entries of the output slice behind it.
    phase("AW held");
    u_fabric.aw_hold = 1;
    wait_cycles(1200);
    u_fabric.aw_hold  = 0;
    u_fabric.aw_stall = 75;
    wait_cycles(300);
    u_fabric.aw_stall = 0;
    wait_cycles(300);

    phase("AR held, then one AR beyond the credits");
    u_fabric.ar_hold = 1;
    wait_cycles(800);
    u_chiplet.inject_overrun = 1;
    wait_cycles(200);
    u_fabric.ar_hold  = 0;
    u_fabric.ar_stall = 75;
    wait_cycles(300);
    u_fabric.ar_stall = 0;
    wait_cycles(300);

    phase("W held");
    u_fabric.w_hold = 1;
    wait_cycles(800);
    u_fabric.w_hold  = 0;
    u_fabric.w_stall = 75;
    wait_cycles(300);
    u_fabric.w_stall = 0;
    wait_cycles(300);

    phase("random stalls, reads reordered across IDs");
    u_fabric.set_stalls(40);
    u_fabric.reorder = 1;
    wait_cycles(2000);

    phase("heavy stalls");
    u_fabric.set_stalls(75);
    wait_cycles(1500);
    u_fabric.set_stalls(0);

    // One R beat per round trip at the smallest depth, so few short reads. The
    // depths change while the link is disabled, and the chiplet's one NAK
    // episode over the zeros it then receives is seen as code 2.
    phase("far-side R and B queues at their smallest");
    drain(6000);
    expect_count(2, 0, 0);
    cfg_enable = 0;
    `WAIT_FOR(sts_state == STATE_DISABLED, 20, "DISABLED")
    set_far_depths(1, 2);
    cfg_enable = 1;
    `WAIT_FOR(link_up(), 4000, "the link coming up with the smallest depths")
    full_traffic();
    u_chiplet.read_len_max    = 3;
    u_chiplet.write_len_max   = 3;
    u_chiplet.max_reads       = 4;
    u_chiplet.r_drain_percent = 50;
    u_chiplet.b_drain_percent = 50;
    wait_cycles(1000);
    u_chiplet.drain_hold = 1;
    wait_cycles(500);
    u_chiplet.drain_hold = 0;
    wait_cycles(500);
    drain(8000);

    expect_count(0, 0, 0);
    expect_count(1, 0, 0);
    expect_count(2, 1, 1);
    expect_count(3, 0, 0);
    expect_count(4, 0, 0);
    expect_count(5, 1, 1);
  endtask

  // Core reset with a beat held in the AW slice and the chiplet's window across 0
  task automatic run_core_reset();
    set_far_depths(128, 128);
    power_up();
    full_traffic();
    wait_cycles(700);
    u_fabric.aw_hold = 1;
    wait_cycles(20);
    `WAIT_FOR(u_chiplet.window_spans_zero() && axi_awvalid, 2000, "a window across 0 with an AW held")
    rst_n = 0;
    wait_cycles(60);
    u_fabric.aw_hold = 0;
    rst_n = 1;
    if (phy_rx_data == '0) begin
      fail("bench", "no training words at the RX pins in the first cycle after reset");
    end
    `WAIT_FOR(link_up(), 4000, "the link coming up after the core reset")
    if (u_chiplet.stat_clears != 1) begin
      fail("bench", $sformatf("chiplet cleared %0d times by the INIT exchange", u_chiplet.stat_clears));
    end
    wait_cycles(1500);
    drain(6000);
    expect_count(5, 0, 0);
  endtask

  task automatic run_far_reset();
    set_far_depths(128, 128);
    power_up();
    full_traffic();
    u_fabric.b_stall = 30;
    u_fabric.r_stall = 30;
    u_fabric.latency_max = 30;
    wait_cycles(700);

    // Chiplet alone, with its own window across 0, responses owed and W beats
    // waiting in the output slice
    u_fabric.w_stall = 60;
    `WAIT_FOR(u_chiplet.window_spans_zero(), 2000, "a chiplet window across 0")
    chiplet_rst_n = 0;
    wait_cycles(10);
    chiplet_rst_n = 1;
    wait_cycles(100);
    u_fabric.w_stall = 0;
    `WAIT_FOR(link_up(), 4000, "the link coming up after the chiplet reset")
    wait_cycles(1000);
    if (u_chiplet.stat_strobeless_beats == 0 || u_chiplet.stat_discarded == 0) begin
      fail("bench", $sformatf("far reset left %0d strobe-less beats and %0d discarded responses",
                              u_chiplet.stat_strobeless_beats, u_chiplet.stat_discarded));
    end

    // Both sides at once: requests cross and are answered once
    rst_n         = 0;
    chiplet_rst_n = 0;
    wait_cycles(10);
    rst_n         = 1;
    chiplet_rst_n = 1;
    `WAIT_FOR(link_up(), 4000, "the link coming up after both resets")
    wait_cycles(1000);

    // The first payload after INIT lost in each direction
    chiplet_rst_n = 0;
    wait_cycles(10);
    u_chiplet.inject_payload    = 1;
    u_chiplet.inject_rx_payload = 1;
    chiplet_rst_n = 1;
    `WAIT_FOR(link_up(), 4000, "the link coming up after the third reset")
    wait_cycles(1000);
    if (u_chiplet.inject_payload != 0 || u_chiplet.inject_rx_payload != 0) begin
      fail("bench", "first payloads after INIT not corrupted");
    end
    drain(8000);
    expect_count(5, 0, 0);
  endtask

  // The chiplet holds back the acknowledge of the partition's last RBEATs, then
  // retrains and acknowledges all of them in its first flit after training.
  task automatic ack_after_retrain(int unsigned beats, int unsigned acknowledged);
    phase($sformatf("%0d RBEATs, %0d acknowledged before a chiplet retrain", beats, acknowledged));
    old_first    = u_chiplet.expected;
    old_last     = 8'(old_first + beats - 1);
    old_acked_at = -1;
    old_latest   = -1;
    next_seen    = 0;
    u_chiplet.ack_hold_at = int'(8'(old_first + acknowledged - 1));
    ack_watch    = 1;
    single_read(beats);
    `WAIT_FOR(u_chiplet.expected == 8'(old_last + 1), 200, "the RBEATs at the chiplet")

    u_chiplet.start_training = 1;
    `WAIT_FOR(sts_state == STATE_WAIT_TRAIN || sts_state == STATE_TRAINING, 40, "link loss on the chiplet's TS1")
    old_resent = 0;
    `WAIT_FOR(link_up(), 4000, "the link coming up after the chiplet's retrain")
    wait_cycles(100);
    single_read(1);
    `WAIT_FOR(next_seen, 400, $sformatf("payload %0d", 8'(old_last + 1)))
    ack_watch = 0;
    phase($sformatf("payloads %0d to %0d resent %0d times after training, the last %0d cycles after their ack",
                    old_first, old_last, old_resent, old_latest));
    if (old_acked_at < 0) begin
      fail("bench", $sformatf("ack %0d never at the RX pins after training", old_last));
    end
    if (u_chiplet.ack_hold_at >= 0) begin
      fail("bench", "acknowledge still held after training");
    end
    `WAIT_FOR(u_chiplet.drained(), 400, "the reads answered")
  endtask

  task automatic run_retrain();
    set_far_depths(128, 128);
    power_up();
    ack_after_retrain(10, 5);
    ack_after_retrain(30, 5);
    ack_after_retrain(1, 0);

    full_traffic();
    wait_cycles(800);

    cfg_retrain = 1;
    @(negedge clk);
    cfg_retrain = 0;
    `WAIT_FOR(sts_state == STATE_WAIT_TRAIN || sts_state == STATE_TRAINING, 20, "training after cfg_retrain")
    `WAIT_FOR(link_up(), 4000, "the link coming up after the retrain")
    wait_cycles(800);

    // Disable and enable: a retrain without a reset as well
    cfg_enable = 0;
    `WAIT_FOR(sts_state == STATE_DISABLED, 20, "DISABLED")
    wait_cycles(100);
    cfg_enable = 1;
    `WAIT_FOR(link_up(), 4000, "the link coming up after enable")
    wait_cycles(800);

    // Retrain with errors in flight
    u_chiplet.inject_payload = 2;
    cfg_retrain = 1;
    @(negedge clk);
    cfg_retrain = 0;
    `WAIT_FOR(link_up(), 4000, "the link coming up after the second retrain")
    wait_cycles(800);
    drain(6000);
    if (u_chiplet.stat_clears != 0 || u_chiplet.stat_link_loss < 3) begin
      fail("bench", $sformatf("%0d clears and %0d link losses at the chiplet", u_chiplet.stat_clears,
                              u_chiplet.stat_link_loss));
    end

    // Retrain in INIT_WAIT: the INIT is still owed afterwards
    phase("retrain in INIT_WAIT");
    full_traffic();
    u_chiplet.hold_training = 1;
    rst_n = 0;
    wait_cycles(40);
    rst_n = 1;
    `WAIT_FOR(sts_state == STATE_INIT_WAIT, 2000, "INIT_WAIT")
    wait_cycles(300);
    cfg_retrain = 1;
    @(negedge clk);
    cfg_retrain = 0;
    `WAIT_FOR(sts_state == STATE_WAIT_TRAIN || sts_state == STATE_TRAINING, 20, "training after cfg_retrain in INIT_WAIT")
    `WAIT_FOR(sts_state == STATE_INIT_WAIT, 2000, "INIT_WAIT again")
    u_chiplet.hold_training = 0;
    `WAIT_FOR(link_up(), 4000, "the link coming up after the INIT")
    wait_cycles(500);
    if (u_chiplet.stat_clears != 1) begin
      fail("bench", $sformatf("chiplet cleared %0d times by one INIT exchange", u_chiplet.stat_clears));
    end

    // Retrain in INIT_ANSWER, with a chiplet that keeps requesting
    phase("retrain in INIT_ANSWER");
    u_chiplet.hold_requests = 1;
    chiplet_rst_n = 0;
    wait_cycles(10);
    chiplet_rst_n = 1;
    `WAIT_FOR(sts_state == STATE_INIT_ANSWER, 2000, "INIT_ANSWER")
    wait_cycles(300);
    if (sts_state != STATE_INIT_ANSWER) begin
      fail("bench", $sformatf("state %0d while INIT requests keep arriving", sts_state));
    end
    cfg_retrain = 1;
    @(negedge clk);
    cfg_retrain = 0;
    `WAIT_FOR(sts_state == STATE_WAIT_TRAIN || sts_state == STATE_TRAINING, 20, "training after cfg_retrain in INIT_ANSWER")
    `WAIT_FOR(sts_state == STATE_INIT_ANSWER, 2000, "INIT_ANSWER again")
    u_chiplet.hold_requests = 0;
    `WAIT_FOR(link_up(), 4000, "the link coming up after the answer")
    wait_cycles(800);
    drain(6000);
    expect_count(5, 0, 0);
  endtask

  task automatic run_link_loss();
    int unsigned losses;
    int unsigned crc_errors;
    set_far_depths(128, 128);
    power_up();
    full_traffic();
    wait_cycles(500);

    // Three TS1 words on each lane: errors only
    for (int lane = 0; lane < 16; lane++) begin
      u_chiplet.ts1_lane = lane;
      u_chiplet.ts1_left = 3;
      wait_cycles(40);
    end
    wait_cycles(100);
    if (entered[STATE_WAIT_TRAIN] != 1 || err_count[4] != 0) begin
      fail("bench", "three TS1 words taken as link loss");
    end

    // Four TS1 words on each lane, a whole pattern cycle on odd lanes: each
    // flit is a CRC error, since the other lanes hold no training word
    crc_errors = err_count[0];
    for (int lane = 0; lane < 16; lane++) begin
      u_chiplet.ts1_lane = lane;
      u_chiplet.ts1_left = (lane % 2 == 1) ? TRAIN_CYCLE : 4;
      wait_cycles(60);
    end
    wait_cycles(100);
    if (entered[STATE_WAIT_TRAIN] != 1 || err_count[4] != 0) begin
      fail("bench", "TS1 words on one lane taken as link loss");
    end
    if (err_count[0] - crc_errors != 8 * 4 + 8 * TRAIN_CYCLE) begin
      fail("bench", $sformatf("%0d CRC errors for %0d flits with TS1 words on one lane", err_count[0] - crc_errors,
                              8 * 4 + 8 * TRAIN_CYCLE));
    end

    // Training flits on every lane: three TS1 flits twice with one flit of
    // traffic between, and six TS2 flits, are no link loss
    u_chiplet.forced_flit = {16{TS1_FILL}};
    u_chiplet.forced_flit[15:0] = TS1_MARK;
    u_chiplet.forced_left = 3;
    wait_cycles(4);
    u_chiplet.forced_left = 3;
    wait_cycles(100);
    u_chiplet.forced_flit = {16{TS2_FILL}};
    u_chiplet.forced_left = 6;
    wait_cycles(100);
    if (entered[STATE_WAIT_TRAIN] != 1 || err_count[4] != 0) begin
      fail("bench", "three TS1 flits or six TS2 flits taken as link loss");
    end
    wait_cycles(300);

    // Four training flits in a row with a TS1 word: link loss, retrain
    // without INIT. TS1 on every lane first, then on lane 7 alone among TS2.
    for (int round = 0; round < 2; round++) begin
      u_chiplet.forced_flit = (round == 0) ? {16{TS1_FILL}} : {16{TS2_FILL}};
      u_chiplet.forced_flit[16*7 +: 16] = TS1_FILL;
      u_chiplet.forced_left = 4;
      `WAIT_FOR(sts_state == STATE_WAIT_TRAIN || sts_state == STATE_TRAINING, 40,
                $sformatf("link loss on four training flits, round %0d", round))
      `WAIT_FOR(link_up(), 4000, "the link coming up after training flits")
      wait_cycles(300);
    end

    // 31 bad flits: errors only; 32: link loss
    losses = entered[STATE_WAIT_TRAIN];
    u_chiplet.inject_bad_run = 31;
    wait_cycles(200);
    if (entered[STATE_WAIT_TRAIN] != losses) begin
      fail("bench", "31 bad flits taken as link loss");
    end
    wait_cycles(300);
    u_chiplet.inject_bad_run = 32;
    `WAIT_FOR(sts_state == STATE_WAIT_TRAIN || sts_state == STATE_TRAINING, 60, "link loss on 32 bad flits")
    `WAIT_FOR(link_up(), 4000, "the link coming up after bad flits")
    wait_cycles(500);

    // Chiplet reset while the partition runs: training pattern, then INIT
    chiplet_rst_n = 0;
    wait_cycles(4);
    chiplet_rst_n = 1;
    `WAIT_FOR(sts_state == STATE_WAIT_TRAIN || sts_state == STATE_TRAINING, 200, "link loss on a chiplet reset")
    `WAIT_FOR(link_up(), 4000, "the link coming up after the chiplet reset")
    wait_cycles(500);

    // Chiplet held in reset: zeros, then training when it returns
    chiplet_rst_n = 0;
    wait_cycles(400);
    if (sts_state != STATE_TRAINING && sts_state != STATE_WAIT_TRAIN) begin
      fail("bench", $sformatf("state %0d with the chiplet in reset", sts_state));
    end
    chiplet_rst_n = 1;
    `WAIT_FOR(link_up(), 4000, "the link coming up after a long chiplet reset")
    wait_cycles(500);
    drain(6000);

    expect_count(4, 2 + 3, 2 + 3);
    expect_count(5, 0, 0);
    if (err_count[0] < 16 * 3 + 8 * 4 + 8 * TRAIN_CYCLE + 31 + 32) begin
      fail("bench", $sformatf("%0d CRC errors counted", err_count[0]));
    end
    if (u_chiplet.stat_clears != 0) begin
      fail("bench", "chiplet cleared by an INIT request from a partition that was not reset");
    end
  endtask

  // W data of TS1 fill words at full rate, then an idle chiplet whose header
  // carries the TS1 marker on lane 1. The partition's R data is TS1 fill as
  // well, which the chiplet must not take as link loss.
  task automatic run_ts1_data();
    int unsigned sent;
    int unsigned first_beat;
    int unsigned burst_beats;
    longint      sent_at;
    longint      first_at;
    longint      burst_cycles;
    longint      beat_cycles;
    int unsigned marker_cycles;

    fixed_data = 1;
    fixed_word = TS1_FILL;
    set_far_depths(128, 128);
    power_up();

    // One AW of 64 beats, the beats back to back
    u_chiplet.random_strobes = 0;
    u_chiplet.write_percent  = 100;
    u_chiplet.read_percent   = 0;
    u_chiplet.write_len_min  = 63;
    u_chiplet.write_len_max  = 63;
    first_beat = u_fabric.stat_w;
    sent = u_chiplet.stat_tx_new;
    u_chiplet.traffic = 1;
    `WAIT_FOR(u_chiplet.stat_tx_new != sent, 20, "the AW of 64 beats")
    u_chiplet.traffic = 0;
    sent_at = cycle;
    `WAIT_FOR(u_fabric.stat_w != first_beat, BURST_CYCLES, "the first W beat at the fabric")
    first_at = cycle;
    `WAIT_FOR(u_fabric.stat_w == first_beat + 64, BURST_CYCLES, "64 W beats at the fabric")
    burst_beats  = u_fabric.stat_w - first_beat;
    burst_cycles = cycle - sent_at;
    beat_cycles  = cycle - first_at + 1;
    phase($sformatf("%0d W beats of TS1 fill words at the fabric in %0d cycles, %0d cycles after the AW was sent",
                    burst_beats, beat_cycles, burst_cycles));
    drain(2000);
    if (fill_wbeats < 64) begin
      fail("bench", $sformatf("%0d WBEAT flits of TS1 fill words at the RX pins", fill_wbeats));
    end

    // Ten more writes, eleven B responses in all
    u_chiplet.write_len_min = 0;
    u_chiplet.write_len_max = 0;
    for (int write = 0; write < 10; write++) begin
      sent = u_chiplet.next_index;
      u_chiplet.traffic = 1;
      `WAIT_FOR(u_chiplet.next_index != sent, 20, "a write request")
      u_chiplet.traffic = 0;
    end
    drain(2000);

    // 193 R beats, the first lost once
    u_chiplet.inject_rx_payload = 1;
    single_read(193);
    drain(2000);
    if (fill_rbeats < 193) begin
      fail("bench", $sformatf("%0d RBEAT flits of TS1 fill words at the TX pins", fill_rbeats));
    end

    // Lane 1 of the chiplet's IDLE header is ack[7:5], epoch, credit0 and
    // credit1[3:0]: 110, 1, 0xC1 and 0xB make the TS1 marker.
    `WAIT_FOR(phy_rx_data[31:16] == TS1_MARK, 100, "the TS1 marker on lane 1 of the chiplet's header")
    if (u_chiplet.ack[7:5] != 3'b110 || u_chiplet.epoch != 1 || u_chiplet.freed_r != 8'hC1
        || u_chiplet.freed_b != 8'h0B) begin
      fail("bench", $sformatf("chiplet header ack %02h epoch %0d credits %02h %02h", u_chiplet.ack,
                              u_chiplet.epoch, u_chiplet.freed_r, u_chiplet.freed_b));
    end
    marker_cycles = 0;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      marker_cycles += (phy_rx_data[31:16] == TS1_MARK) ? 1 : 0;
    end
    phase($sformatf("TS1 marker on lane 1 in %0d of %0d idle cycles", marker_cycles, IDLE_CYCLES));
    if (marker_cycles != IDLE_CYCLES) begin
      fail("bench", $sformatf("TS1 marker on lane 1 in %0d of %0d idle cycles", marker_cycles, IDLE_CYCLES));
    end

    if (burst_beats != 64 || beat_cycles != 64 || burst_cycles > BURST_CYCLES) begin
      fail("bench", $sformatf("%0d W beats in %0d cycles, the last %0d cycles after the AW", burst_beats,
                              beat_cycles, burst_cycles));
    end
    if (sts_state != STATE_ACTIVE || entered[STATE_WAIT_TRAIN] != 1 || u_chiplet.stat_link_loss != 0) begin
      fail("bench", $sformatf("state %0d after %0d trainings, %0d link losses at the chiplet", sts_state,
                              entered[STATE_WAIT_TRAIN], u_chiplet.stat_link_loss));
    end
    if (u_chiplet.stat_writes_done != 11 || u_chiplet.stat_reads_done != 1 || u_chiplet.stat_epoch_toggles != 1) begin
      fail("bench", $sformatf("%0d writes, %0d reads and %0d NAK epochs at the chiplet", u_chiplet.stat_writes_done,
                              u_chiplet.stat_reads_done, u_chiplet.stat_epoch_toggles));
    end
    expect_count(0, 0, 0);
    expect_count(2, 1, 1);
    expect_count(3, 0, 0);
    expect_count(4, 0, 0);
    expect_count(5, 0, 0);
  endtask

  // Lane 0 arrives DESKEW_DEPTH - 1 cycles after the others, and training
  // grants are cut at every length around the training time.
  task automatic run_grant_cut();
    set_far_depths(64, 64);
    u_chiplet.lane_skew[0] = DESKEW_DEPTH - 1;
    power_up();
    cycle_limit = 250000;
    for (int length = GRANT_SHORTEST; length <= GRANT_LONGEST; length++) begin
      int unsigned first_grant;
      int unsigned first_fail;
      int unsigned lane_errors;
      first_grant   = grants;
      first_fail    = train_fails;
      lane_errors   = err_count[4];
      train_timeout = length - 1;
      while (grants - first_grant < GRANT_REPEATS) begin
        cfg_retrain = sts_state == STATE_ACTIVE;
        @(negedge clk);
      end
      cfg_retrain = 0;
      phase($sformatf("grants of %0d cycles: %0d cut, %0d lane errors", length, train_fails - first_fail,
                      err_count[4] - lane_errors));
      if (train_fails - first_fail < GRANT_REPEATS - 1) begin
        fail("bench", $sformatf("training finished within %0d of the grants of %0d cycles",
                                GRANT_REPEATS - (train_fails - first_fail), length));
      end
    end
    train_timeout = 32'hFFFF_FFFF;
    `WAIT_FOR(link_up(), 4000, "the link coming up after the cut grants")
    full_traffic();
    wait_cycles(500);
    drain(6000);
    expect_count(4, 0, 0);
  endtask

  // Lanes lock on TS1 alone, and never on a pattern with a wrong word
  task automatic lane_lock();
    localparam int LOCK_CYCLES = 4 * TRAIN_CYCLE;

    phase("TS1 alone");
    u_chiplet.ts1_only = 1;
    rst_n         = 0;
    chiplet_rst_n = 0;
    wait_cycles(8);
    rst_n         = 1;
    chiplet_rst_n = 1;
    `WAIT_FOR(sts_state == STATE_TRAINING, 100, "TRAINING")
    wait_cycles(LOCK_CYCLES);
    if (sts_lane_locked != '1) begin
      fail("bench", $sformatf("lanes %04h locked after %0d cycles of TS1", sts_lane_locked, LOCK_CYCLES));
    end
    wait_cycles(400);
    if (sts_state != STATE_TRAINING) begin
      fail("bench", $sformatf("state %0d without TS2 from the chiplet", sts_state));
    end
    u_chiplet.ts1_only = 0;
    `WAIT_FOR(link_up(), 4000, "the link coming up after TS1 alone")

    // Zeros in place of TS1: the lanes lock on TS2
    phase("TS2 alone");
    u_chiplet.ts1_muted = 1;
    cfg_enable = 0;
    `WAIT_FOR(sts_state == STATE_DISABLED, 20, "DISABLED")
    wait_cycles(60);
    cfg_enable = 1;
    `WAIT_FOR(link_up(), 4000, "the link coming up on TS2")
    u_chiplet.ts1_muted = 0;

    // A non-training word on even lanes, a marker on odd lanes, at word 8
    for (int lane = 0; lane < 16; lane++) begin
      phase($sformatf("wrong word on lane %0d", lane));
      cfg_enable = 0;
      `WAIT_FOR(sts_state == STATE_DISABLED, 20, "DISABLED")
      u_chiplet.bad_fill_lane = lane;
      u_chiplet.bad_fill_word = (lane % 2 == 1) ? TS2_MARK : (TS2_FILL ^ 16'h0100);
      wait_cycles(60);
      cfg_enable = 1;
      `WAIT_FOR(sts_state == STATE_TRAINING, 100, "TRAINING")

      // The next lane loses its second marker, after a marker and fifteen fills
      u_chiplet.drop_marker_lane  = (lane + 1) % 16;
      u_chiplet.drop_marker_after = 1;
      wait_cycles(LOCK_CYCLES + 100);
      if (sts_lane_locked != ~(16'd1 << lane)) begin
        fail("bench", $sformatf("lanes %04h locked with a wrong word on lane %0d", sts_lane_locked, lane));
      end
      if (sts_state != STATE_TRAINING) begin
        fail("bench", $sformatf("state %0d with a wrong word on lane %0d", sts_state, lane));
      end
    end
    u_chiplet.bad_fill_lane = -1;
    `WAIT_FOR(link_up(), 4000, "the link coming up with the pattern repaired")
    wait_cycles(50);

    expect_count(1, 0, 0);
    expect_count(3, 0, 0);
    expect_count(4, 0, 0);
    expect_count(5, 0, 0);
    if (u_chiplet.stat_clears != 0) begin
      fail("bench", $sformatf("chiplet cleared %0d times by retraining", u_chiplet.stat_clears));
    end
    foreach (err_count[code]) err_count[code] = 0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Bench state is set here, apart from the sequence below, because a
  // variable set in a process that then waits may be folded to that value.
  initial begin
    error_count = 0;
    error_limit = 20;
    clear_bench();
  end

  function automatic bit known_test(string name);
    case (name)
      "workload", "crc_errors", "skew_tolerated", "skew_too_large", "credits", "core_reset", "far_reset",
      "retrain", "link_loss", "ts1_data", "grant_cut": return 1;
      default: return 0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":      run_workload();
      "crc_errors":    run_crc_errors();
      "skew_tolerated": run_skew(0);
      "skew_too_large": run_skew(1);
      "credits":       run_credits();
      "core_reset":    run_core_reset();
      "far_reset":     run_far_reset();
      "retrain":       run_retrain();
      "link_loss":     run_link_loss();
      "ts1_data":      run_ts1_data();
      "grant_cut":     run_grant_cut();
    endcase
  endtask

  initial begin
    string       random_start;
    bit          names_known;
    int unsigned first_error;
    int          start;

    rst_n         = 0;
    chiplet_rst_n = 0;
    default_config();

    if ($value$plusargs("error_limit=%d", error_limit)) begin
      $display("stopping after %0d errors", error_limit);
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    check_crc_vectors();

    // +test=NAME[,NAME...]
    start = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        tests.push_back(test.substr(start, i - 1));
        start = i + 1;
      end
    end
    names_known = 1;
    foreach (tests[index]) begin
      if (!known_test(tests[index])) begin
        fail("bench", $sformatf("unknown test %s", tests[index]));
        names_known = 0;
      end
    end

    random_start = process::self().get_randstate();
    for (int index = 0; index < tests.size() && names_known; index++) begin
      if (index > 0) begin
        restart(random_start);
      end
      if (tests.size() > 1) begin
        phase($sformatf("test %s", tests[index]));
      end
      first_error = error_count;
      run_test(tests[index]);
      if (tests.size() > 1) begin
        summary();
        $display("test %s: %0d errors", tests[index], error_count - first_error);
      end
    end
    report();
  end

endmodule
