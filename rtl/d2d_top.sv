// ============================================================================
// d2d_top.sv : eight link partitions and their common logic
// ============================================================================

module d2d_top (
  // Clocks, resets and test
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pclk,
  input  logic             presetn,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [87:0]      scan_in,
  output logic [87:0]      scan_out,

  // PHY
  input  logic [2047:0]    phy_rx_data,
  output logic [2047:0]    phy_tx_data,

  // AXI4 manager ports
  output logic [7:0]       axi_awvalid,
  input  logic [7:0]       axi_awready,
  output logic [63:0]      axi_awid,
  output logic [383:0]     axi_awaddr,
  output logic [63:0]      axi_awlen,
  output logic [23:0]      axi_awsize,
  output logic [15:0]      axi_awburst,
  output logic [7:0]       axi_awlock,
  output logic [31:0]      axi_awcache,
  output logic [23:0]      axi_awprot,
  output logic [31:0]      axi_awqos,
  output logic [31:0]      axi_awregion,
  output logic [7:0]       axi_wvalid,
  input  logic [7:0]       axi_wready,
  output logic [1023:0]    axi_wdata,
  output logic [127:0]     axi_wstrb,
  output logic [7:0]       axi_wlast,
  input  logic [7:0]       axi_bvalid,
  output logic [7:0]       axi_bready,
  input  logic [63:0]      axi_bid,
  input  logic [15:0]      axi_bresp,
  output logic [7:0]       axi_arvalid,
  input  logic [7:0]       axi_arready,
  output logic [63:0]      axi_arid,
  output logic [383:0]     axi_araddr,
  output logic [63:0]      axi_arlen,
  output logic [23:0]      axi_arsize,
  output logic [15:0]      axi_arburst,
  output logic [7:0]       axi_arlock,
  output logic [31:0]      axi_arcache,
  output logic [23:0]      axi_arprot,
  output logic [31:0]      axi_arqos,
  output logic [31:0]      axi_arregion,
  input  logic [7:0]       axi_rvalid,
  output logic [7:0]       axi_rready,
  input  logic [63:0]      axi_rid,
  input  logic [1023:0]    axi_rdata,
  input  logic [15:0]      axi_rresp,
  input  logic [7:0]       axi_rlast,

  // APB completer
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;
  logic core_in_reset_apb;

  d2d_reset_sync u_reset_sync (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .core_rst_n        (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .core_in_reset_apb (core_in_reset_apb)
  );

  // ==========================================================================
  // APB registers
  // ==========================================================================

  logic        request;
  logic [7:0]  request_addr;
  logic [15:0] request_wdata;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] read_data;

  d2d_apb_regs u_apb_regs (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .core_in_reset (core_in_reset_apb),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .request       (request),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_write (request_write),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Core registers
  // ==========================================================================

  logic [15:0]           train_timeout;
  logic [7:0]            link_enable;
  logic [7:0]            retrain;
  logic [7:0][7:0]       far_r_depth;
  logic [7:0][7:0]       far_b_depth;
  logic [7:0][9:0]       replay_timeout;
  logic [7:0][7:0]       err_clear;
  logic [7:0]            link_select;
  logic [3:0]            read_offset;
  logic [7:0][31:0]      link_read;
  logic [7:0][15:0]      train_fails;
  logic [7:0]            train_request;
  logic [7:0]            train_grant;

  d2d_core_regs u_core_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .train_timeout  (train_timeout),
    .link_enable    (link_enable),
    .retrain        (retrain),
    .far_r_depth    (far_r_depth),
    .far_b_depth    (far_b_depth),
    .replay_timeout (replay_timeout),
    .err_clear      (err_clear),
    .link_select    (link_select),
    .read_offset    (read_offset),
    .link_read      (link_read),
    .train_fails    (train_fails)
  );

  // ==========================================================================
  // Training sequencer
  // ==========================================================================

  d2d_train_seq u_train_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .train_timeout (train_timeout),
    .link_enable   (link_enable),
    .request       (train_request),
    .grant         (train_grant),
    .train_fails   (train_fails)
  );

  // ==========================================================================
  // Link slices and partitions
  // ==========================================================================

  logic [7:0]       cfg_enable;
  logic [7:0]       cfg_retrain;
  logic [7:0][7:0]  cfg_far_r_depth;
  logic [7:0][7:0]  cfg_far_b_depth;
  logic [7:0][9:0]  cfg_replay_timeout;
  logic [7:0]       trn_grant;
  logic [7:0][2:0]  sts_state;
  logic [7:0][15:0] sts_lane_locked;
  logic [7:0]       trn_req;
  logic [7:0][7:0]  err_event;

  for (genvar k = 0; k < 8; k++) begin : g_slice
    d2d_link_slice u_slice (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .enable             (link_enable[k]),
      .retrain            (retrain[k]),
      .far_r_depth        (far_r_depth[k]),
      .far_b_depth        (far_b_depth[k]),
      .replay_timeout     (replay_timeout[k]),
      .grant              (train_grant[k]),
      .err_clear          (err_clear[k]),
      .read_select        (link_select[k]),
      .read_offset        (read_offset),
      .request            (train_request[k]),
      .read_value         (link_read[k]),
      .cfg_enable         (cfg_enable[k]),
      .cfg_retrain        (cfg_retrain[k]),
      .cfg_far_r_depth    (cfg_far_r_depth[k]),
      .cfg_far_b_depth    (cfg_far_b_depth[k]),
      .cfg_replay_timeout (cfg_replay_timeout[k]),
      .trn_grant          (trn_grant[k]),
      .sts_state          (sts_state[k]),
      .sts_lane_locked    (sts_lane_locked[k]),
      .trn_req            (trn_req[k]),
      .err_event          (err_event[k])
    );
  end

  for (genvar k = 0; k < 8; k++) begin : g_link
    d2d_link u_link (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .test_mode          (test_mode),
      .scan_en            (scan_en),
      .scan_in            (scan_in[10*k +: 10]),
      .scan_out           (scan_out[10*k +: 10]),
      .phy_rx_data        (phy_rx_data[256*k +: 256]),
      .phy_tx_data        (phy_tx_data[256*k +: 256]),
      .axi_awvalid        (axi_awvalid[k]),
      .axi_awready        (axi_awready[k]),
      .axi_awid           (axi_awid[8*k +: 8]),
      .axi_awaddr         (axi_awaddr[48*k +: 48]),
      .axi_awlen          (axi_awlen[8*k +: 8]),
      .axi_awsize         (axi_awsize[3*k +: 3]),
      .axi_awburst        (axi_awburst[2*k +: 2]),
      .axi_awlock         (axi_awlock[k]),
      .axi_awcache        (axi_awcache[4*k +: 4]),
      .axi_awprot         (axi_awprot[3*k +: 3]),
      .axi_awqos          (axi_awqos[4*k +: 4]),
      .axi_awregion       (axi_awregion[4*k +: 4]),
      .axi_wvalid         (axi_wvalid[k]),
      .axi_wready         (axi_wready[k]),
      .axi_wdata          (axi_wdata[128*k +: 128]),
      .axi_wstrb          (axi_wstrb[16*k +: 16]),
      .axi_wlast          (axi_wlast[k]),
      .axi_bvalid         (axi_bvalid[k]),
      .axi_bready         (axi_bready[k]),
      .axi_bid            (axi_bid[8*k +: 8]),
      .axi_bresp          (axi_bresp[2*k +: 2]),
      .axi_arvalid        (axi_arvalid[k]),
      .axi_arready        (axi_arready[k]),
      .axi_arid           (axi_arid[8*k +: 8]),
      .axi_araddr         (axi_araddr[48*k +: 48]),
      .axi_arlen          (axi_arlen[8*k +: 8]),
      .axi_arsize         (axi_arsize[3*k +: 3]),
      .axi_arburst        (axi_arburst[2*k +: 2]),
      .axi_arlock         (axi_arlock[k]),
      .axi_arcache        (axi_arcache[4*k +: 4]),
      .axi_arprot         (axi_arprot[3*k +: 3]),
      .axi_arqos          (axi_arqos[4*k +: 4]),
      .axi_arregion       (axi_arregion[4*k +: 4]),
      .axi_rvalid         (axi_rvalid[k]),
      .axi_rready         (axi_rready[k]),
      .axi_rid            (axi_rid[8*k +: 8]),
      .axi_rdata          (axi_rdata[128*k +: 128]),
      .axi_rresp          (axi_rresp[2*k +: 2]),
      .axi_rlast          (axi_rlast[k]),
      .cfg_enable         (cfg_enable[k]),
      .cfg_retrain        (cfg_retrain[k]),
      .cfg_far_r_depth    (cfg_far_r_depth[k]),
      .cfg_far_b_depth    (cfg_far_b_depth[k]),
      .cfg_replay_timeout (cfg_replay_timeout[k]),
      .sts_state          (sts_state[k]),
      .sts_lane_locked    (sts_lane_locked[k]),
      .trn_req            (trn_req[k]),
      .trn_grant          (trn_grant[k]),
      .err_event          (err_event[k])
    );
  end

  // The top's own chains are stitched after synthesis
  assign scan_out[87:80] = 8'd0;

endmodule
