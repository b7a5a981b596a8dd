// ============================================================================
// d2d_top_tb.sv : testbench of the eight-link top level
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

module d2d_top_tb;

  import d2d_pkg::*;
  import d2d_flit_pkg::*;

  localparam int LINKS = 8;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_SCRATCH       = 12'h004;
  localparam logic [11:0] REG_CORE_STATUS   = 12'h008;
  localparam logic [11:0] REG_TRAIN_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_LINK_ENABLE   = 12'h014;
  localparam logic [11:0] REG_RETRAIN       = 12'h018;
  localparam logic [11:0] LINK_BASE         = 12'h100;
  localparam logic [11:0] LINK_STRIDE       = 12'h040;
  localparam logic [11:0] FAR_DEPTH         = 12'h00;
  localparam logic [11:0] REPLAY_TIMEOUT    = 12'h04;
  localparam logic [11:0] STATUS            = 12'h08;
  localparam logic [11:0] TRAIN_FAILS       = 12'h0C;
  localparam logic [11:0] ERR_CLEAR         = 12'h10;
  localparam logic [11:0] ERR_COUNT0        = 12'h20;

  function automatic logic [11:0] link_reg(int link, logic [11:0] offset);
    return LINK_BASE + LINK_STRIDE * 12'(link) + offset;
  endfunction

  // ==========================================================================
  // Clocks, resets and run selection
  // ==========================================================================

  real    period_ns;
  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  string  test;
  longint cycle;
  longint cycle_limit;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    clk = 0;
    forever #(period_ns * 1ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #(3.3ns);
    forever #(5ns) pclk = ~pclk;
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
  // Top level
  // ==========================================================================

  logic [2047:0] phy_rx_data;
  logic [2047:0] phy_tx_data;

  logic [7:0]    axi_awvalid, axi_awready, axi_awlock;
  logic [63:0]   axi_awid, axi_awlen;
  logic [383:0]  axi_awaddr;
  logic [23:0]   axi_awsize, axi_awprot;
  logic [15:0]   axi_awburst;
  logic [31:0]   axi_awcache, axi_awqos, axi_awregion;
  logic [7:0]    axi_wvalid, axi_wready, axi_wlast;
  logic [1023:0] axi_wdata;
  logic [127:0]  axi_wstrb;
  logic [7:0]    axi_bvalid, axi_bready;
  logic [63:0]   axi_bid;
  logic [15:0]   axi_bresp;
  logic [7:0]    axi_arvalid, axi_arready, axi_arlock;
  logic [63:0]   axi_arid, axi_arlen;
  logic [383:0]  axi_araddr;
  logic [23:0]   axi_arsize, axi_arprot;
  logic [15:0]   axi_arburst;
  logic [31:0]   axi_arcache, axi_arqos, axi_arregion;
  logic [7:0]    axi_rvalid, axi_rready, axi_rlast;
  logic [63:0]   axi_rid;
  logic [1023:0] axi_rdata;
  logic [15:0]   axi_rresp;

  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [87:0]   scan_out;

  d2d_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (88'b0),
    .scan_out     (scan_out),
    .phy_rx_data  (phy_rx_data),
    .phy_tx_data  (phy_tx_data),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awlock   (axi_awlock),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_awqos    (axi_awqos),
    .axi_awregion (axi_awregion),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arlock   (axi_arlock),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_arqos    (axi_arqos),
    .axi_arregion (axi_arregion),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // ==========================================================================
  // Fabric reset
  // ==========================================================================

  // The fabric takes rst_n through a two-stage synchronizer of its own, so that
  // both sides of every AXI port enter and leave reset on the same edge. It
  // starts out of reset, as a synchronizer that has not yet seen rst_n would,
  // so that nothing is judged before the reset has acted.
  logic [1:0] fabric_sync;
  logic       fabric_rst_n;
  bit         fabric_reset_seen;

  initial begin
    fabric_sync       = '1;
    fabric_reset_seen = 0;
  end

  always @(posedge clk) begin
    fabric_sync <= {fabric_sync[0], rst_n};
  end

  assign fabric_rst_n = fabric_sync[1];

  // ==========================================================================
  // Chiplets and fabric ports, one pair per link
  // ==========================================================================

  // Controls and status of each chiplet, mirrored at every falling clock edge
  logic        chiplet_rst_n [LINKS];
  bit          traffic [LINKS];
  bit          mute [LINKS];
  int unsigned far_r_depth [LINKS];
  int unsigned far_b_depth [LINKS];
  int unsigned inject_payload [LINKS];
  int unsigned inject_rx [LINKS];
  bit          chiplet_active [LINKS];
  bit          chiplet_drained [LINKS];
  int unsigned acked [LINKS];
  int unsigned received [LINKS];
  int unsigned clears [LINKS];
  int unsigned losses [LINKS];
  int unsigned toggles [LINKS];
  int unsigned completed [LINKS];
  int unsigned nak_rewinds [LINKS];
  int unsigned r_queue_max [LINKS];
  int unsigned b_queue_max [LINKS];
  int unsigned strobeless [LINKS];
  int unsigned discarded [LINKS];

  // Further controls of each chiplet and fabric port
  bit          drain_hold [LINKS];
  bit          ts1_only;
  bit          ts1_muted;
  int unsigned inject_bad_run [LINKS];
  int unsigned ts1_lane [LINKS];
  int unsigned ts1_left [LINKS];
  logic [255:0] forced_flit [LINKS];
  int unsigned forced_left [LINKS];
  int          bad_fill_lane [LINKS];
  int          drop_marker [LINKS];
  int          skew_link;
  int          early_lane [LINKS];
  int unsigned stall_percent [LINKS];
  bit          request_hold [LINKS];
  bit          reorder;
  int unsigned max_open;

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    d2d_chiplet_model #(.LINK(k)) u_chiplet (
      .clk          (clk),
      .rst_n        (chiplet_rst_n[k]),
      .link_out     (phy_rx_data[256*k +: 256]),
      .link_in      (phy_tx_data[256*k +: 256]),
      .mon_rst_n    (fabric_rst_n),
      .mon_awvalid  (axi_awvalid[k]),
      .mon_awready  (axi_awready[k]),
      .mon_awid     (axi_awid[8*k +: 8]),
      .mon_awaddr   (axi_awaddr[48*k +: 48]),
      .mon_awlen    (axi_awlen[8*k +: 8]),
      .mon_awsize   (axi_awsize[3*k +: 3]),
      .mon_awburst  (axi_awburst[2*k +: 2]),
      .mon_awlock   (axi_awlock[k]),
      .mon_awcache  (axi_awcache[4*k +: 4]),
      .mon_awprot   (axi_awprot[3*k +: 3]),
      .mon_awqos    (axi_awqos[4*k +: 4]),
      .mon_awregion (axi_awregion[4*k +: 4]),
      .mon_wvalid   (axi_wvalid[k]),
      .mon_wready   (axi_wready[k]),
      .mon_wdata    (axi_wdata[128*k +: 128]),
      .mon_wstrb    (axi_wstrb[16*k +: 16]),
      .mon_wlast    (axi_wlast[k]),
      .mon_bvalid   (axi_bvalid[k]),
      .mon_bready   (axi_bready[k]),
      .mon_bid      (axi_bid[8*k +: 8]),
      .mon_bresp    (axi_bresp[2*k +: 2]),
      .mon_arvalid  (axi_arvalid[k]),
      .mon_arready  (axi_arready[k]),
      .mon_arid     (axi_arid[8*k +: 8]),
      .mon_araddr   (axi_araddr[48*k +: 48]),
      .mon_arlen    (axi_arlen[8*k +: 8]),
      .mon_arsize   (axi_arsize[3*k +: 3]),
      .mon_arburst  (axi_arburst[2*k +: 2]),
      .mon_arlock   (axi_arlock[k]),
      .mon_arcache  (axi_arcache[4*k +: 4]),
      .mon_arprot   (axi_arprot[3*k +: 3]),
      .mon_arqos    (axi_arqos[4*k +: 4]),
      .mon_arregion (axi_arregion[4*k +: 4]),
      .mon_rvalid   (axi_rvalid[k]),
      .mon_rready   (axi_rready[k]),
      .mon_rid      (axi_rid[8*k +: 8]),
      .mon_rdata    (axi_rdata[128*k +: 128]),
      .mon_rresp    (axi_rresp[2*k +: 2]),
      .mon_rlast    (axi_rlast[k])
    );

    d2d_fabric_model #(.LINK(k), .RESET_LAG(1)) u_fabric (
      .clk      (clk),
      .rst_n    (fabric_rst_n),
      .awvalid  (axi_awvalid[k]),
      .awready  (axi_awready[k]),
      .awid     (axi_awid[8*k +: 8]),
      .awaddr   (axi_awaddr[48*k +: 48]),
      .awlen    (axi_awlen[8*k +: 8]),
      .awsize   (axi_awsize[3*k +: 3]),
      .awburst  (axi_awburst[2*k +: 2]),
      .awlock   (axi_awlock[k]),
      .awcache  (axi_awcache[4*k +: 4]),
      .awprot   (axi_awprot[3*k +: 3]),
      .awqos    (axi_awqos[4*k +: 4]),
      .awregion (axi_awregion[4*k +: 4]),
      .wvalid   (axi_wvalid[k]),
      .wready   (axi_wready[k]),
      .wdata    (axi_wdata[128*k +: 128]),
      .wstrb    (axi_wstrb[16*k +: 16]),
      .wlast    (axi_wlast[k]),
      .bvalid   (axi_bvalid[k]),
      .bready   (axi_bready[k]),
      .bid      (axi_bid[8*k +: 8]),
      .bresp    (axi_bresp[2*k +: 2]),
      .arvalid  (axi_arvalid[k]),
      .arready  (axi_arready[k]),
      .arid     (axi_arid[8*k +: 8]),
      .araddr   (axi_araddr[48*k +: 48]),
      .arlen    (axi_arlen[8*k +: 8]),
      .arsize   (axi_arsize[3*k +: 3]),
      .arburst  (axi_arburst[2*k +: 2]),
      .arlock   (axi_arlock[k]),
      .arcache  (axi_arcache[4*k +: 4]),
      .arprot   (axi_arprot[3*k +: 3]),
      .arqos    (axi_arqos[4*k +: 4]),
      .arregion (axi_arregion[4*k +: 4]),
      .rvalid   (axi_rvalid[k]),
      .rready   (axi_rready[k]),
      .rid      (axi_rid[8*k +: 8]),
      .rdata    (axi_rdata[128*k +: 128]),
      .rresp    (axi_rresp[2*k +: 2]),
      .rlast    (axi_rlast[k])
    );

    always @(negedge clk) begin
      u_chiplet.traffic = traffic[k];
      u_chiplet.mute    = mute[k];
      u_chiplet.r_depth = far_r_depth[k];
      u_chiplet.b_depth = far_b_depth[k];
      u_chiplet.drain_hold    = drain_hold[k];
      u_chiplet.max_writes    = max_open;
      u_chiplet.max_reads     = max_open;
      u_chiplet.ts1_only      = ts1_only;
      u_chiplet.ts1_muted     = ts1_muted;
      if (inject_bad_run[k] > 0) begin
        u_chiplet.inject_bad_run = inject_bad_run[k];
        inject_bad_run[k] = 0;
      end
      u_chiplet.bad_fill_lane = bad_fill_lane[k];
      u_chiplet.bad_fill_word = TS2_MARK;
      for (int lane = 0; lane < 16; lane++) begin
        u_chiplet.lane_skew[lane] = ((skew_link == k && lane == 5) ||
                                     (early_lane[k] >= 0 && lane != early_lane[k])) ? DESKEW_DEPTH : 0;
      end
      if (drop_marker[k] >= 0) begin
        u_chiplet.drop_marker_lane  = drop_marker[k];
        u_chiplet.drop_marker_after = 1;
        drop_marker[k] = -1;
      end
      if (ts1_left[k] > 0) begin
        u_chiplet.ts1_lane = ts1_lane[k];
        u_chiplet.ts1_left = ts1_left[k];
        ts1_left[k] = 0;
      end
      if (forced_left[k] > 0) begin
        u_chiplet.forced_flit = forced_flit[k];
        u_chiplet.forced_left = forced_left[k];
        forced_left[k] = 0;
      end
      u_fabric.set_stalls(stall_percent[k]);
      u_fabric.aw_hold = request_hold[k];
      u_fabric.ar_hold = request_hold[k];
      u_fabric.w_hold  = request_hold[k];
      u_fabric.reorder = reorder;
      if (inject_payload[k] > 0) begin
        u_chiplet.inject_payload += inject_payload[k];
        inject_payload[k] = 0;
      end
      if (inject_rx[k] > 0) begin
        u_chiplet.inject_rx_payload += inject_rx[k];
        inject_rx[k] = 0;
      end
      chiplet_active[k]  = u_chiplet.active();
      chiplet_drained[k] = u_chiplet.drained();
      acked[k]           = u_chiplet.stat_tx_acked;
      received[k]        = u_chiplet.stat_rx_payload;
      clears[k]          = u_chiplet.stat_clears;
      losses[k]          = u_chiplet.stat_link_loss;
      toggles[k]         = u_chiplet.stat_epoch_toggles;
      completed[k]       = u_chiplet.stat_writes_done + u_chiplet.stat_reads_done;
      nak_rewinds[k]     = u_chiplet.stat_nak_rewinds;
      r_queue_max[k]     = u_chiplet.stat_r_queue_max;
      b_queue_max[k]     = u_chiplet.stat_b_queue_max;
      strobeless[k]      = u_chiplet.stat_strobeless_beats;
      discarded[k]       = u_chiplet.stat_discarded;
    end
  end

  // ==========================================================================
  // TX lanes: zeros in reset, and one link training at a time
  // ==========================================================================

  bit          training_now [LINKS];
  int          train_order [$];
  int unsigned train_overlap;
  int unsigned train_starts [LINKS];
  int unsigned train_cycles [LINKS];
  int unsigned train_length [LINKS];
  int unsigned train_ends [LINKS];
  int unsigned train_cuts [LINKS];
  bit          training_only;

  // Zeros from the third edge after rst_n falls to the third after it rises:
  // the synchronized reset is low after the second, and the lanes' flops take
  // it at the third.
  logic fabric_rst_n_q;

  always @(posedge clk) begin
    int unsigned training;
    fabric_rst_n_q <= fabric_rst_n;
    if (fabric_reset_seen && !fabric_rst_n_q && phy_tx_data != '0) begin
      fail("bench", "TX lanes not zero in core reset");
    end
    if (!fabric_rst_n) begin
      foreach (training_now[k]) training_now[k] = 0;
      foreach (train_cycles[k]) train_cycles[k] = 0;
      fabric_reset_seen = 1;
    end else if (fabric_reset_seen) begin
      training = 0;
      for (int k = 0; k < LINKS; k++) begin
        logic [255:0] lanes;
        bit           now;
        lanes = phy_tx_data[256*k +: 256];
        now   = lanes != '0 && all_training(lanes);
        if (now && !training_now[k]) begin
          train_order.push_back(k);
          train_starts[k]++;
          for (int lane = 0; lane < 16; lane++) begin
            if (!is_marker(lanes[16*lane +: 16])) begin
              fail("bench", $sformatf("link %0d starts training with %04h on lane %0d", k, lanes[16*lane +: 16], lane));
              break;
            end
          end
        end
        if (training_only && lanes != '0 && !now) begin
          fail("bench", $sformatf("link %0d sends flits while its chiplet sends TS1 alone", k));
        end

        // Training words followed by zeros mean WAIT_TRAIN, which an enabled
        // partition enters from TRAINING only when its trn_grant falls. A
        // flit is never all zeros, since the CRC of a zero body is not zero.
        if (now) begin
          train_cycles[k]++;
        end else if (training_now[k]) begin
          if (lanes == '0) begin
            train_cuts[k]++;
          end else begin
            train_ends[k]++;
            train_length[k] = train_cycles[k];
          end
          train_cycles[k] = 0;
        end
        training_now[k] = now;
        training += now;
      end
      if (training > 1) begin
        train_overlap++;
      end
    end
  end

  // ==========================================================================
  // APB driver
  // ==========================================================================

  int unsigned apb_timeout;

  // Called just after a rising edge of pclk; starts with the setup phase
  task automatic apb_now(bit write, logic [11:0] addr, logic [31:0] wdata,
                         output logic [31:0] rdata, output bit error, output int unsigned waits);
    apb_psel    <= 1;
    apb_penable <= 0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= wdata;
    @(posedge pclk);
    apb_penable <= 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > apb_timeout) begin
        fail("apb", $sformatf("no PREADY for %0d cycles at %03h", waits, addr));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 0;
    apb_penable <= 0;
    apb_pwrite  <= 0;
  endtask

  task automatic apb(bit write, logic [11:0] addr, logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error, output int unsigned waits);
    @(posedge pclk);
    apb_now(write, addr, wdata, rdata, error, waits);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    int unsigned waits;
    apb(1, addr, data, unused, error, waits);
    if (error) begin
      fail("apb", $sformatf("PSLVERR on a write of %08h to %03h", data, addr));
    end
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit          error;
    int unsigned waits;
    apb(0, addr, 0, data, error, waits);
    if (error) begin
      fail("apb", $sformatf("PSLVERR on a read of %03h", addr));
    end
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (expected & mask)) begin
      fail("apb", $sformatf("%03h reads %08h, expected %08h under %08h", addr, data, expected, mask));
    end
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] addr);
    logic [31:0] data;
    bit          error;
    int unsigned waits;
    apb(write, addr, 32'hA5A5_5A5A, data, error, waits);
    if (!error) begin
      fail("apb", $sformatf("no PSLVERR on a %s of %03h", write ? "write" : "read", addr));
    end
  endtask

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  task automatic phase(string text);
    $display("cycle %0d: %s", cycle, text);
  endtask

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit all_active(logic [7:0] links);
    for (int k = 0; k < LINKS; k++) begin
      if (links[k] && !chiplet_active[k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit all_drained();
    foreach (chiplet_drained[k]) begin
      if (!chiplet_drained[k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic set_traffic(bit on);
    foreach (traffic[k]) traffic[k] = on;
  endtask

  task automatic drain(int unsigned limit);
    set_traffic(0);
    `WAIT_FOR(all_drained(), limit, "every request answered on every link")
  endtask

  // Links ACTIVE as their chiplets see them, then confirmed by STATUS
  task automatic wait_links(logic [7:0] links, int unsigned limit);
    `WAIT_FOR(all_active(links), limit, $sformatf("links %02h active", links))
    wait_cycles(50);
    for (int k = 0; k < LINKS; k++) begin
      if (links[k]) begin
        apb_expect(link_reg(k, STATUS), 32'(STATE_ACTIVE), 32'h7);
      end
    end
  endtask

  // rst_n is held for more than four pclk cycles, so that the APB side sees it
  task automatic power_up();
    rst_n   = 0;
    presetn = 0;
    foreach (chiplet_rst_n[k]) chiplet_rst_n[k] = 0;
    repeat (6) @(posedge pclk);
    @(negedge clk);
    presetn = 1;
    rst_n   = 1;
    foreach (chiplet_rst_n[k]) chiplet_rst_n[k] = 1;
    wait_links(8'hFF, 6000);
  endtask

  task automatic set_depths(int link, int unsigned r_depth, int unsigned b_depth);
    apb_write(link_reg(link, FAR_DEPTH), {16'h0, 8'(b_depth), 8'(r_depth)});
    far_r_depth[link] = r_depth;
    far_b_depth[link] = b_depth;
  endtask

  task automatic expect_counts(int link, int code, int unsigned low, int unsigned high);
    logic [31:0] data;
    apb_read(link_reg(link, ERR_COUNT0 + 12'(4 * code)), data);
    if (data < low || data > high) begin
      fail("bench", $sformatf("link %0d ERR_COUNT%0d reads %0d, expected %0d to %0d", link, code, data, low, high));
    end
  endtask

  task automatic clear_counts(logic [31:0] codes);
    for (int k = 0; k < LINKS; k++) begin
      apb_write(link_reg(k, ERR_CLEAR), codes);
    end
  endtask

  task automatic report();
    for (int k = 0; k < LINKS; k++) begin
      $display("link %0d: %0d payloads acknowledged, %0d received, %0d requests completed, %0d clears, %0d link losses",
               k, acked[k], received[k], completed[k], clears[k], losses[k]);
    end
    $display("training order: %p, %0d cycles with two links training", train_order, train_overlap);
    $display("cycles: %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    int unsigned acked_start [LINKS];
    int unsigned received_start [LINKS];
    real         rx_min, tx_min;
    power_up();
    for (int k = 0; k < LINKS; k++) begin
      set_depths(k, 128, 128);
    end
    set_traffic(1);
    wait_cycles(600);
    acked_start    = acked;
    received_start = received;
    wait_cycles(2000);
    rx_min = 2.0;
    tx_min = 2.0;
    for (int k = 0; k < LINKS; k++) begin
      real rx_rate, tx_rate;
      rx_rate = real'(acked[k] - acked_start[k]) / 2000.0;
      tx_rate = real'(received[k] - received_start[k]) / 2000.0;
      $display("link %0d: rx %0.4f tx %0.4f flits per cycle", k, rx_rate, tx_rate);
      rx_min = (rx_rate < rx_min) ? rx_rate : rx_min;
      tx_min = (tx_rate < tx_min) ? tx_rate : tx_min;
    end
    drain(6000);
    $display("FIGURE rx_flits_per_cycle %0.4f", rx_min);
    $display("FIGURE tx_flits_per_cycle %0.4f", tx_min);
    if (rx_min < 1.0 || tx_min < 1.0) begin
      fail("bench", $sformatf("sustained rate rx %0.4f tx %0.4f, below one flit per cycle", rx_min, tx_min));
    end
    for (int k = 0; k < LINKS; k++) begin
      for (int code = 0; code < 8; code++) begin
        expect_counts(k, code, 0, 0);
      end
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unmapped [12];
    power_up();

    phase("reset values");
    apb_expect(REG_ID, 32'h4432_4401);
    apb_expect(REG_SCRATCH, 32'h0);
    apb_expect(REG_CORE_STATUS, 32'h0);
    apb_expect(REG_TRAIN_TIMEOUT, 32'h0000_1000);
    apb_expect(REG_LINK_ENABLE, 32'h0000_00FF);
    apb_expect(REG_RETRAIN, 32'h0);
    for (int k = 0; k < LINKS; k++) begin
      apb_expect(link_reg(k, FAR_DEPTH), 32'h0000_2020);
      apb_expect(link_reg(k, REPLAY_TIMEOUT), 32'h0000_0100);
      apb_expect(link_reg(k, STATUS), 32'(STATE_ACTIVE), 32'h0000_FFFF);
      apb_expect(link_reg(k, TRAIN_FAILS), 32'h0);
      apb_expect(link_reg(k, ERR_CLEAR), 32'h0);
      for (int code = 0; code < 8; code++) begin
        apb_expect(link_reg(k, ERR_COUNT0 + 12'(4 * code)), 32'h0);
      end
    end

    phase("read and write");
    apb_write(REG_SCRATCH, 32'hFFFF_FFFF);
    apb_expect(REG_SCRATCH, 32'hFFFF_FFFF);
    apb_write(REG_SCRATCH, 32'h1234_5678);
    apb_expect(REG_SCRATCH, 32'h1234_5678);
    apb_expect(REG_SCRATCH | 12'h003, 32'h1234_5678);
    apb_write(REG_TRAIN_TIMEOUT, 32'hFFFF_FFFF);
    apb_expect(REG_TRAIN_TIMEOUT, 32'h0000_FFFF);
    apb_write(REG_TRAIN_TIMEOUT, 32'h0000_1000);

    // Far depths change only while the links are disabled. Each link register
    // gets its own value, and is read again after the writes to the others.
    apb_write(REG_LINK_ENABLE, 32'hFFFF_FF00);
    apb_expect(REG_LINK_ENABLE, 32'h0);
    for (int k = 0; k < LINKS; k++) begin
      apb_write(link_reg(k, REPLAY_TIMEOUT), 32'hFFFF_FC00 | 32'(10'h120 + 10'(k)));
      apb_write(link_reg(k, FAR_DEPTH), 32'hFFFF_0000 | 32'(16'h1000 * k + 16'h0101 * (k + 2)));
    end
    for (int k = 0; k < LINKS; k++) begin
      apb_expect(link_reg(k, FAR_DEPTH), 32'(16'h1000 * k + 16'h0101 * (k + 2)));
      apb_expect(link_reg(k, REPLAY_TIMEOUT), 32'(10'h120 + 10'(k)));
    end

    phase("read-only and write-only");
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, 32'h4432_4401);
    apb_write(REG_CORE_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_CORE_STATUS, 32'h0);
    apb_write(REG_RETRAIN, 32'h0);
    apb_expect(REG_RETRAIN, 32'h0);
    for (int k = 0; k < LINKS; k++) begin
      apb_write(link_reg(k, STATUS), 32'h0);
      apb_write(link_reg(k, TRAIN_FAILS), 32'hFFFF);
      apb_write(link_reg(k, ERR_COUNT0 + 12'h8), 32'hFFFF);
      apb_write(link_reg(k, ERR_CLEAR), 32'h0);
      apb_expect(link_reg(k, STATUS), 32'(STATE_DISABLED), 32'h0000_FFFF);
      apb_expect(link_reg(k, TRAIN_FAILS), 32'h0);
      apb_expect(link_reg(k, ERR_COUNT0 + 12'h8), 32'h0);
      apb_expect(link_reg(k, ERR_CLEAR), 32'h0);
    end

    phase("unmapped addresses");
    unmapped = '{12'h00C, 12'h01C, 12'h020, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h154,
                 12'h2DC, 12'h300, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_expect_error(0, unmapped[i]);
      apb_expect_error(1, unmapped[i]);
    end
    apb_expect(REG_SCRATCH, 32'h1234_5678);
    apb_read(link_reg(7, STATUS), data);

    phase("link registers kept");
    for (int k = 0; k < LINKS; k++) begin
      apb_expect(link_reg(k, FAR_DEPTH), 32'(16'h1000 * k + 16'h0101 * (k + 2)));
      apb_expect(link_reg(k, REPLAY_TIMEOUT), 32'(10'h120 + 10'(k)));
      apb_write(link_reg(k, FAR_DEPTH), 32'h0000_2020);
      apb_write(link_reg(k, REPLAY_TIMEOUT), 32'h0000_0100);
    end
    apb_write(REG_LINK_ENABLE, 32'hFFFF_FFFF);
    apb_expect(REG_LINK_ENABLE, 32'h0000_00FF);
    wait_cycles(100);
    wait_links(8'hFF, 8000);
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    bit          error;
    int unsigned waits;
    int unsigned progress [LINKS];
    power_up();
    apb_write(REG_SCRATCH, 32'hCAFE_0001);
    for (int k = 0; k < LINKS; k++) begin
      apb_write(link_reg(k, REPLAY_TIMEOUT), 32'(10'h180 + 10'(k)));
    end
    set_traffic(1);
    wait_cycles(300);

    // Reset in the middle of an access to a core register
    phase("APB reset in mid-traffic");
    progress = completed;
    fork
      begin
        logic [31:0] unused;
        bit          unused_error;
        int unsigned unused_waits;
        apb(0, link_reg(3, STATUS), 0, unused, unused_error, unused_waits);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        presetn <= 0;
      end
    join_any
    disable fork;
    apb_psel    <= 0;
    apb_penable <= 0;

    // PREADY low from the third edge after presetn falls to the third after it rises
    repeat (3) @(posedge pclk);
    repeat (20) begin
      @(negedge pclk);
      if (apb_pready) begin
        fail("apb", "PREADY high in APB reset");
      end
    end
    @(posedge pclk);
    presetn <= 1;
    repeat (3) begin
      @(negedge pclk);
      if (apb_pready) begin
        fail("apb", "PREADY high before the APB reset has ended");
      end
      @(posedge pclk);
    end

    // Access in the first cycle after the reset
    apb_now(0, REG_SCRATCH, 0, data, error, waits);
    if (error || data != 32'h0) begin
      fail("apb", $sformatf("first access after the APB reset: %08h, error %b", data, error));
    end
    for (int k = 0; k < LINKS; k++) begin
      if (completed[k] == progress[k]) begin
        fail("bench", $sformatf("link %0d made no progress during the APB reset", k));
      end
      apb_expect(link_reg(k, REPLAY_TIMEOUT), 32'(10'h180 + 10'(k)));
    end
    apb_expect(REG_ID, 32'h4432_4401);
    drain(6000);
    for (int k = 0; k < LINKS; k++) begin
      if (clears[k] != 0 || losses[k] != 0) begin
        fail("bench", $sformatf("link %0d restarted during the APB reset", k));
      end
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    bit          error;
    int unsigned waits;
    logic [11:0] core [5];
    realtime     reset_at;
    realtime     done_at;
    power_up();
    apb_write(REG_SCRATCH, 32'hCAFE_0002);
    set_traffic(1);
    wait_cycles(500);

    // Asserted between clock edges, with an access to a core register waiting
    phase("core reset in mid-traffic");
    fork
      begin
        apb(1, link_reg(2, FAR_DEPTH), 32'h0000_0404, data, error, waits);
        done_at = $realtime;
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #(1.7ns);
        rst_n = 0;
        reset_at = $realtime;
      end
    join
    if (!error && done_at > reset_at) begin
      fail("apb", "access waiting at the core reset ended without PSLVERR");
    end
    repeat (8) begin
      @(posedge pclk);
    end

    // Core registers answer at once with an error; APB registers normally
    apb_expect(REG_CORE_STATUS, 32'h1, 32'h1);
    apb_expect(REG_SCRATCH, 32'hCAFE_0002);
    core = '{REG_TRAIN_TIMEOUT, REG_LINK_ENABLE, 12'h108, 12'h120, 12'h1C4};
    foreach (core[i]) begin
      apb(0, core[i], 0, data, error, waits);
      if (!error || waits > 0) begin
        fail("apb", $sformatf("read of %03h in core reset: error %b after %0d wait states", core[i], error, waits));
      end
    end
    apb(1, link_reg(5, FAR_DEPTH), 32'h0000_0808, data, error, waits);
    if (!error || waits > 0) begin
      fail("apb", $sformatf("write in core reset: error %b after %0d wait states", error, waits));
    end

    // Access to a core register in the first cycle after the reset
    @(posedge pclk);
    rst_n = 1;
    apb_now(0, REG_LINK_ENABLE, 0, data, error, waits);
    if (!error && data != 32'hFF) begin
      fail("apb", $sformatf("LINK_ENABLE reads %08h just after the core reset", data));
    end
    for (int k = 0; k < LINKS; k++) begin
      far_r_depth[k] = 32;
      far_b_depth[k] = 32;
    end
    wait_links(8'hFF, 8000);
    apb_expect(REG_CORE_STATUS, 32'h0, 32'h1);
    apb_expect(link_reg(5, FAR_DEPTH), 32'h0000_2020);
    apb_expect(link_reg(2, FAR_DEPTH), 32'h0000_2020);
    set_traffic(1);
    wait_cycles(1000);
    drain(8000);
    for (int k = 0; k < LINKS; k++) begin
      if (clears[k] != 1) begin
        fail("bench", $sformatf("link %0d chiplet cleared %0d times", k, clears[k]));
      end
      expect_counts(k, 5, 0, 0);
    end
  endtask

  task automatic run_error_counters();
    logic [31:0] data;
    power_up();
    set_traffic(1);
    wait_cycles(200);

    // k + 1 CRC errors towards link k, and k mod 3 errors from it
    phase("errors on every link");
    for (int round = 0; round < LINKS; round++) begin
      for (int k = 0; k < LINKS; k++) begin
        if (round <= k) begin
          inject_payload[k] = 1;
        end
        if (round < k % 3) begin
          inject_rx[k] = 1;
        end
      end
      wait_cycles(150);
    end
    drain(6000);
    for (int k = 0; k < LINKS; k++) begin
      expect_counts(k, 0, k + 1, k + 1);
      expect_counts(k, 1, 1, 1000);
      expect_counts(k, 2, toggles[k], toggles[k]);
      expect_counts(k, 3, 0, 0);
      expect_counts(k, 4, 0, 0);
      expect_counts(k, 5, 0, 0);
      expect_counts(k, 6, 0, 0);
      expect_counts(k, 7, 0, 0);

      // One NAK epoch toggle per error episode
      if (nak_rewinds[k] != k + 1) begin
        fail("bench", $sformatf("link %0d toggled its NAK epoch %0d times for %0d errors", k, nak_rewinds[k], k + 1));
      end
    end

    // A global register write leaves the link registers alone
    apb_write(REG_TRAIN_TIMEOUT, 32'h0000_10FF);
    apb_write(REG_TRAIN_TIMEOUT, 32'h0000_1000);
    expect_counts(0, 0, 1, 1);
    expect_counts(0, 1, 1, 1000);

    phase("ERR_CLEAR");
    apb_write(link_reg(2, ERR_CLEAR), 32'h0000_0001);
    apb_write(link_reg(5, ERR_CLEAR), 32'hFFFF_FFFF);
    expect_counts(2, 0, 0, 0);
    expect_counts(2, 1, 1, 1000);
    for (int code = 0; code < 8; code++) begin
      expect_counts(5, code, 0, 0);
    end
    expect_counts(4, 0, 5, 5);

    // Counting resumes after a clear
    traffic[2] = 1;
    wait_cycles(100);
    inject_payload[2] = 2;
    wait_cycles(200);
    drain(6000);
    expect_counts(2, 0, 2, 2);
    apb_read(link_reg(2, ERR_CLEAR), data);
    if (data != 0) begin
      fail("apb", "ERR_CLEAR does not read 0");
    end

    // No acknowledge for longer than a short replay timeout: one expiry each
    phase("replay timer");
    set_traffic(1);
    for (int k = 0; k < LINKS; k++) begin
      apb_write(link_reg(k, REPLAY_TIMEOUT), 32'd24);
    end
    wait_cycles(100);
    foreach (inject_bad_run[k]) inject_bad_run[k] = 28;
    wait_cycles(150);
    for (int k = 0; k < LINKS; k++) begin
      apb_write(link_reg(k, REPLAY_TIMEOUT), 32'h100);
    end
    drain(6000);
    for (int k = 0; k < LINKS; k++) begin
      expect_counts(k, 3, 1, 1);
      expect_counts(k, 4, 0, 0);
    end
  endtask

  task automatic run_sequencer();
    logic [31:0] data;
    int          first;
    int unsigned clears_before [LINKS];
    int unsigned losses_before [LINKS];
    power_up();

    // Round-robin from any link, one at a time
    phase("training order after reset");
    if (train_order.size() != LINKS) begin
      fail("bench", $sformatf("%0d training starts for %0d links", train_order.size(), LINKS));
    end else begin
      first = train_order[0];
      foreach (train_order[i]) begin
        if (train_order[i] != (first + i) % LINKS) begin
          fail("bench", $sformatf("training order %p is not round-robin", train_order));
          break;
        end
      end
    end
    if (train_overlap != 0) begin
      fail("bench", $sformatf("two links sent training words in %0d cycles", train_overlap));
    end
    set_traffic(1);
    wait_cycles(200);

    // Disable two links and enable them again: a retrain without INIT
    phase("LINK_ENABLE");
    clears_before = clears;
    losses_before = losses;
    apb_write(REG_LINK_ENABLE, 32'h0000_00DB);
    wait_cycles(100);
    apb_expect(link_reg(2, STATUS), 32'(STATE_DISABLED), 32'h7);
    apb_expect(link_reg(5, STATUS), 32'(STATE_DISABLED), 32'h7);
    apb_expect(link_reg(3, STATUS), 32'(STATE_ACTIVE), 32'h7);
    apb_write(REG_LINK_ENABLE, 32'h0000_00FF);
    wait_cycles(100);
    wait_links(8'hFF, 4000);
    if (losses[2] == losses_before[2] || losses[5] == losses_before[5] || losses[3] != losses_before[3]) begin
      fail("bench", "disabled links not retrained, or another link disturbed");
    end

    // RETRAIN of one link
    phase("RETRAIN");
    losses_before = losses;
    apb_write(REG_RETRAIN, 32'h0000_0008);
    wait_cycles(100);
    wait_links(8'hFF, 4000);
    apb_expect(REG_RETRAIN, 32'h0);
    for (int k = 0; k < LINKS; k++) begin
      if ((losses[k] != losses_before[k]) != (k == 3)) begin
        fail("bench", $sformatf("link %0d: %0d link losses after RETRAIN of link 3", k, losses[k] - losses_before[k]));
      end
    end

    // A chiplet that never trains: timeouts, while another link still trains
    phase("TRAIN_TIMEOUT and TRAIN_FAILS");
    apb_write(REG_TRAIN_TIMEOUT, 32'h0000_0100);
    mute[6] = 1;
    apb_write(REG_RETRAIN, 32'h0000_0042);
    wait_cycles(2000);
    wait_links(8'hBF, 4000);
    apb_read(link_reg(6, TRAIN_FAILS), data);
    if (data < 2) begin
      fail("bench", $sformatf("TRAIN_FAILS of link 6 reads %0d after 2000 cycles", data));
    end
    apb_read(link_reg(6, STATUS), data);
    if (data[2:0] != STATE_WAIT_TRAIN && data[2:0] != STATE_TRAINING) begin
      fail("bench", $sformatf("link 6 in state %0d with a silent chiplet", data[2:0]));
    end
    apb_expect(link_reg(1, TRAIN_FAILS), 32'h0);
    mute[6] = 0;
    wait_links(8'hFF, 4000);
    apb_write(REG_TRAIN_TIMEOUT, 32'h0000_1000);
    wait_cycles(500);
    drain(6000);
    for (int k = 0; k < LINKS; k++) begin
      if (clears[k] != clears_before[k]) begin
        fail("bench", $sformatf("link %0d exchanged INIT without a reset", k));
      end
      expect_counts(k, 5, 0, 0);
    end
  endtask

  task automatic run_link_stress();
    int unsigned strobeless_total;
    int unsigned discarded_total;
    power_up();

    // Far R and B queues held at small depths fill exactly to them
    phase("far queues held");
    apb_write(REG_LINK_ENABLE, 32'h0);
    for (int k = 0; k < LINKS; k++) begin
      set_depths(k, 4 + k, 2 + k % 4);
    end
    apb_write(REG_LINK_ENABLE, 32'hFF);
    wait_cycles(100);
    wait_links(8'hFF, 8000);
    set_traffic(1);
    wait_cycles(300);
    foreach (drain_hold[k]) drain_hold[k] = 1;
    wait_cycles(600);
    for (int k = 0; k < LINKS; k++) begin
      if (r_queue_max[k] != 4 + k || b_queue_max[k] != 2 + k % 4) begin
        fail("bench", $sformatf("link %0d filled the far queues to R %0d and B %0d, depths %0d and %0d",
                                k, r_queue_max[k], b_queue_max[k], 4 + k, 2 + k % 4));
      end
    end
    foreach (drain_hold[k]) drain_hold[k] = 0;
    wait_cycles(300);

    // Requests held at the fabric, then readies that open for single cycles.
    // Open requests are limited, so that the backlog drains in time.
    phase("fabric stalls");
    max_open = 24;
    foreach (request_hold[k]) request_hold[k] = 1;
    wait_cycles(400);
    foreach (request_hold[k]) request_hold[k] = 0;
    foreach (stall_percent[k]) stall_percent[k] = 75;
    wait_cycles(600);
    foreach (stall_percent[k]) stall_percent[k] = 40;
    reorder = 1;
    wait_cycles(800);

    // Chiplet resets with bursts begun and responses owed
    phase("chiplet resets");
    foreach (chiplet_rst_n[k]) chiplet_rst_n[k] = 0;
    wait_cycles(10);
    foreach (chiplet_rst_n[k]) chiplet_rst_n[k] = 1;
    wait_cycles(100);
    wait_links(8'hFF, 8000);
    wait_cycles(500);
    foreach (stall_percent[k]) stall_percent[k] = 0;
    reorder = 0;
    drain(8000);

    strobeless_total = 0;
    discarded_total  = 0;
    for (int k = 0; k < LINKS; k++) begin
      strobeless_total += strobeless[k];
      discarded_total  += discarded[k];
      expect_counts(k, 3, 0, 0);
      expect_counts(k, 5, 0, 0);
    end
    if (strobeless_total == 0 || discarded_total == 0) begin
      fail("bench", $sformatf("chiplet resets left %0d strobe-less beats and %0d discarded responses",
                              strobeless_total, discarded_total));
    end
  endtask

  task automatic run_training();
    logic [31:0] data;
    int unsigned starts_before [LINKS];
    int unsigned errors_before [LINKS];
    int unsigned ends_before [LINKS];
    power_up();
    max_open = 16;
    set_traffic(1);
    wait_cycles(200);

    // Chiplets that send TS1 alone: every link trains until the sequencer gives up
    phase("TS1 alone");
    apb_write(REG_TRAIN_TIMEOUT, 32'h0000_0080);
    ts1_only = 1;
    apb_write(REG_RETRAIN, 32'h0000_00FF);
    wait_cycles(50);
    training_only = 1;
    starts_before = train_starts;
    wait_cycles(8 * 32'h80 + 400);
    training_only = 0;
    for (int k = 0; k < LINKS; k++) begin
      apb_read(link_reg(k, TRAIN_FAILS), data);
      if (data == 0 || train_starts[k] == starts_before[k]) begin
        fail("bench", $sformatf("link %0d: %0d training attempts and %0d failures with TS1 alone",
                                k, train_starts[k] - starts_before[k], data));
      end
    end
    ts1_only = 0;
    apb_write(REG_TRAIN_TIMEOUT, 32'h0000_1000);
    wait_links(8'hFF, 8000);

    // Zeros in place of TS1: every link locks on TS2
    phase("TS2 alone");
    ts1_muted = 1;
    apb_write(REG_RETRAIN, 32'h0000_00FF);
    wait_cycles(100);
    wait_links(8'hFF, 8000);
    ts1_muted = 0;

    // A lane skew of DESKEW_DEPTH cycles on one link: lane errors, no training
    phase("skew beyond the deskew depth");
    apb_write(REG_TRAIN_TIMEOUT, 32'h0000_0200);
    skew_link = 2;
    apb_write(REG_RETRAIN, 32'h0000_0004);
    wait_cycles(1200);
    apb_read(link_reg(2, STATUS), data);
    if (data[2:0] != STATE_WAIT_TRAIN && data[2:0] != STATE_TRAINING) begin
      fail("bench", $sformatf("link 2 in state %0d with a lane skew of DESKEW_DEPTH", data[2:0]));
    end
    expect_counts(2, 4, 1, 1000);
    skew_link = -1;
    wait_links(8'hFF, 8000);
    apb_write(REG_TRAIN_TIMEOUT, 32'h0000_1000);

    // One early lane per link, the other fifteen DESKEW_DEPTH cycles late
    // A link's early lane changes only just after its grant has ended, so
    // that every grant trains against one lane pattern. A grant of 80 cycles
    // covers lock and two failed attempts, the second of which is counted,
    // and still outlasts the count read that follows each grant.
    phase("one early lane on every link");
    apb_write(REG_TRAIN_TIMEOUT, 32'h0000_0050);
    foreach (early_lane[k]) early_lane[k] = k;
    apb_write(REG_RETRAIN, 32'h0000_00FF);
    for (int round = 0; round <= 16; round++) begin
      for (int k = 0; k < LINKS; k++) begin
        int unsigned grants;
        grants = train_cuts[k] + train_ends[k];
        `WAIT_FOR(train_cuts[k] + train_ends[k] != grants, 2000, $sformatf("end of a grant to link %0d", k))
        apb_read(link_reg(k, ERR_COUNT0 + 12'(4 * ERR_LANE)), data);
        if (round > 0) begin
          if (data <= errors_before[k]) begin
            fail("bench", $sformatf("link %0d, early lane %0d, round %0d: ERR_COUNT4 stays at %0d",
                                    k, early_lane[k], round - 1, data));
          end
          if (train_ends[k] != ends_before[k]) begin
            fail("bench", $sformatf("link %0d, early lane %0d, round %0d: training ended",
                                    k, early_lane[k], round - 1));
          end
        end
        errors_before[k] = data;
        ends_before[k]   = train_ends[k];
        early_lane[k]    = (round < 16) ? (round + k) % 16 : -1;
      end
    end
    apb_write(REG_TRAIN_TIMEOUT, 32'h0000_1000);
    wait_links(8'hFF, 8000);

    // Bursts of three TS1 flits on every lane: no link loss
    // The bursts start five cycles apart, so that at least one flit of the
    // chiplet's own separates them in whichever order the negedge blocks run.
    phase("three flits of TS1");
    clear_counts(32'h11);
    starts_before = train_starts;
    for (int burst = 0; burst < 16; burst++) begin
      foreach (forced_left[k]) begin
        forced_flit[k] = {16{(burst % 2 == 0) ? TS1_MARK : TS1_FILL}};
        forced_left[k] = 3;
      end
      wait_cycles(5);
    end
    wait_cycles(100);
    for (int k = 0; k < LINKS; k++) begin
      if (train_starts[k] != starts_before[k]) begin
        fail("bench", $sformatf("link %0d retrained after bursts of three TS1 flits", k));
      end
      expect_counts(k, 0, 0, 0);
      expect_counts(k, 4, 0, 0);
    end

    // Four and sixteen TS1 flits on every lane: one link loss and retrain each
    for (int round = 0; round < 2; round++) begin
      int unsigned flits;
      flits = (round == 1) ? TRAIN_CYCLE : 4;
      phase($sformatf("%0d flits of TS1", flits));
      clear_counts(32'h10);
      starts_before = train_starts;
      foreach (forced_left[k]) begin
        forced_flit[k] = {16{(round == 1) ? TS1_FILL : TS1_MARK}};
        forced_left[k] = flits;
      end
      wait_cycles(100);
      wait_links(8'hFF, 8000);
      for (int k = 0; k < LINKS; k++) begin
        if (train_starts[k] != starts_before[k] + 1) begin
          fail("bench", $sformatf("link %0d trained %0d times after %0d TS1 flits",
                                  k, train_starts[k] - starts_before[k], flits));
        end
        expect_counts(k, 4, 1, 1);
      end
    end

    // Four and sixteen TS1 words on one lane: CRC errors only
    for (int round = 0; round < 2; round++) begin
      int unsigned words;
      words = (round == 1) ? TRAIN_CYCLE : 4;
      phase($sformatf("%0d TS1 words on one lane", words));
      clear_counts(32'h11);
      starts_before = train_starts;
      foreach (ts1_left[k]) begin
        ts1_lane[k] = 2 * k + round;
        ts1_left[k] = words;
      end
      wait_cycles(100);
      for (int k = 0; k < LINKS; k++) begin
        if (train_starts[k] != starts_before[k]) begin
          fail("bench", $sformatf("link %0d retrained after %0d TS1 words on lane %0d",
                                  k, words, 2 * k + round));
        end
        apb_expect(link_reg(k, STATUS), 32'(STATE_ACTIVE), 32'h7);
        expect_counts(k, 0, words, words);
        expect_counts(k, 4, 0, 0);
      end
    end

    drain(8000);

    // A marker in the middle of the pattern keeps one lane unlocked
    for (int k = 0; k < LINKS; k++) begin
      int unsigned lane;
      lane = (5 * k + 3) % 16;
      phase($sformatf("wrong word on lane %0d of link %0d", lane, k));
      bad_fill_lane[k] = int'(lane);
      apb_write(REG_RETRAIN, 32'(1) << k);
      `WAIT_FOR(training_now[k], 400, $sformatf("link %0d training", k))

      // The next lane loses its second marker and still locks
      drop_marker[k] = int'((lane + 1) % 16);
      wait_cycles(150);
      apb_read(link_reg(k, STATUS), data);
      if (data[31:16] != ~(16'd1 << lane) || data[2:0] != STATE_TRAINING) begin
        fail("bench", $sformatf("link %0d STATUS %08h with a wrong word on lane %0d", k, data, lane));
      end
      bad_fill_lane[k] = -1;
      `WAIT_FOR(all_active(8'hFF), 4000, "every link active")
    end
    wait_links(8'hFF, 4000);

    for (int k = 0; k < LINKS; k++) begin
      if (clears[k] != 0) begin
        fail("bench", $sformatf("link %0d exchanged INIT without a reset", k));
      end
      expect_counts(k, 5, 0, 0);
    end
  endtask

  task automatic read_fails(output int unsigned fails [LINKS]);
    logic [31:0] data;
    for (int k = 0; k < LINKS; k++) begin
      apb_read(link_reg(k, TRAIN_FAILS), data);
      fails[k] = data;
    end
  endtask

  // One RETRAIN of link 0, after which TRAIN_FAILS must have risen by the
  // grants that cut its training as seen at its TX lanes. A timeout no longer
  // than the shortest training never lets the partition finish, so after four
  // cut grants the timeout goes back to 0x1000. The grant then running is
  // still cut and counted. The chiplet can finish its own training in a grant
  // that the partition does not, so only the partition's TX lanes tell when
  // training has ended.
  task automatic retrain_counted(int timeout, output bit late);
    logic [31:0] fails_before;
    logic [31:0] fails_after;
    int unsigned starts_before;
    int unsigned ends_before;
    int unsigned cuts_before;
    int unsigned cuts;
    bit          rescued;
    string       note;
    apb_read(link_reg(0, TRAIN_FAILS), fails_before);
    starts_before = train_starts[0];
    ends_before   = train_ends[0];
    cuts_before   = train_cuts[0];
    apb_write(REG_RETRAIN, 32'h0000_0001);
    `WAIT_FOR(train_ends[0] != ends_before || train_cuts[0] - cuts_before >= 4, 6000,
              "training of link 0 ended or cut four times")
    rescued = train_ends[0] == ends_before;
    if (rescued) begin
      apb_write(REG_TRAIN_TIMEOUT, 32'h0000_1000);
    end
    wait_links(8'h01, 6000);
    apb_read(link_reg(0, TRAIN_FAILS), fails_after);

    cuts = train_cuts[0] - cuts_before;
    late = !rescued && (timeout - int'(train_length[0])) inside {[1:3]};
    note = rescued ? " then 4096" : "";
    $display("TRAIN_TIMEOUT %0d%s: %0d grants, %0d cut, training of %0d cycles, TRAIN_FAILS +%0d",
             timeout, note, train_starts[0] - starts_before, cuts, train_length[0],
             fails_after - fails_before);
    if (fails_after - fails_before != cuts) begin
      fail("bench", $sformatf("TRAIN_TIMEOUT %0d: TRAIN_FAILS of link 0 rose by %0d for %0d cut grants",
                              timeout, fails_after - fails_before, cuts));
    end
  endtask

  task automatic run_train_timeout();
    int unsigned fails_start [LINKS];
    int unsigned fails_end [LINKS];
    int          training;
    int          shortest;
    int          late_ends;
    bit          late;
    power_up();
    apb_write(REG_LINK_ENABLE, 32'h0000_0001);
    wait_cycles(100);
    read_fails(fails_start);

    phase("training time");
    retrain_counted(32'h1000, late);
    training = int'(train_length[0]);
    $display("link 0 trains in %0d cycles", training);

    // Down from five above that time to three below the shortest training
    // seen, since a training that follows a cut grant is shorter. At least
    // one training must end in one of the last three cycles of its grant.
    shortest  = training;
    late_ends = 0;
    for (int timeout = training + 5; timeout >= shortest - 3; timeout--) begin
      phase($sformatf("TRAIN_TIMEOUT %0d", timeout));
      apb_write(REG_TRAIN_TIMEOUT, 32'(timeout));
      retrain_counted(timeout, late);
      late_ends += int'(late);
      if (int'(train_length[0]) < shortest) begin
        shortest = int'(train_length[0]);
      end
    end
    if (late_ends == 0) begin
      fail("bench", "no training ended in the last three cycles of its grant");
    end

    read_fails(fails_end);
    for (int k = 1; k < LINKS; k++) begin
      if (fails_end[k] != fails_start[k]) begin
        fail("bench", $sformatf("TRAIN_FAILS of disabled link %0d moved from %0d to %0d",
                                k, fails_start[k], fails_end[k]));
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Bench state is set apart from the sequence, so that no value set there
  // is folded into the waits that follow.
  initial begin
    error_count   = 0;
    error_limit   = 20;
    cycle         = 0;
    cycle_limit   = 200000;
    apb_timeout   = 64;
    train_overlap = 0;
    training_only = 0;
    ts1_only      = 0;
    ts1_muted     = 0;
    skew_link     = -1;
    reorder       = 0;
    max_open      = 1000;
    foreach (traffic[k]) begin
      traffic[k]        = 0;
      mute[k]           = 0;
      far_r_depth[k]    = 32;
      far_b_depth[k]    = 32;
      inject_payload[k] = 0;
      inject_rx[k]      = 0;
      training_now[k]   = 0;
      train_starts[k]   = 0;
      train_cycles[k]   = 0;
      train_length[k]   = 0;
      train_ends[k]     = 0;
      train_cuts[k]     = 0;
      drain_hold[k]     = 0;
      ts1_lane[k]       = 0;
      ts1_left[k]       = 0;
      forced_flit[k]    = '0;
      forced_left[k]    = 0;
      bad_fill_lane[k]  = -1;
      drop_marker[k]    = -1;
      inject_bad_run[k] = 0;
      stall_percent[k]  = 0;
      request_hold[k]   = 0;
      early_lane[k]     = -1;
    end
  end

  initial begin
    rst_n       = 0;
    presetn     = 0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    foreach (chiplet_rst_n[k]) chiplet_rst_n[k] = 0;

    if ($value$plusargs("error_limit=%d", error_limit)) begin
      $display("stopping after %0d errors", error_limit);
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end

    case (test)
      "workload":       run_workload();
      "registers":      run_registers();
      "apb_reset":      run_apb_reset();
      "core_reset":     run_core_reset();
      "error_counters": run_error_counters();
      "sequencer":      run_sequencer();
      "link_stress":    run_link_stress();
      "training":       run_training();
      "train_timeout":  run_train_timeout();
      default:          fail("bench", $sformatf("unknown test %s", test));
    endcase
    report();
  end

endmodule
