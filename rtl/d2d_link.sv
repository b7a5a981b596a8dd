// ============================================================================
// d2d_link.sv : die-to-die link partition
// ============================================================================

module d2d_link
  import d2d_pkg::LANES, d2d_pkg::FLIT_BITS, d2d_pkg::CRC_SPAN, d2d_pkg::PAYLOAD_BITS,
         d2d_pkg::ADDR_BITS, d2d_pkg::REQUEST_BITS, d2d_pkg::WBEAT_BITS, d2d_pkg::RBEAT_BITS,
         d2d_pkg::BRESP_BITS;
#(
  parameter int DESKEW_DEPTH = d2d_pkg::DESKEW_DEPTH
) (
  // Clock, reset and test
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [9:0]     scan_in,
  output logic [9:0]     scan_out,

  // PHY
  input  logic [255:0]   phy_rx_data,
  output logic [255:0]   phy_tx_data,

  // AXI4 manager
  output logic           axi_awvalid,
  input  logic           axi_awready,
  output logic [7:0]     axi_awid,
  output logic [47:0]    axi_awaddr,
  output logic [7:0]     axi_awlen,
  output logic [2:0]     axi_awsize,
  output logic [1:0]     axi_awburst,
  output logic           axi_awlock,
  output logic [3:0]     axi_awcache,
  output logic [2:0]     axi_awprot,
  output logic [3:0]     axi_awqos,
  output logic [3:0]     axi_awregion,
  output logic           axi_wvalid,
  input  logic           axi_wready,
  output logic [127:0]   axi_wdata,
  output logic [15:0]    axi_wstrb,
  output logic           axi_wlast,
  input  logic           axi_bvalid,
  output logic           axi_bready,
  input  logic [7:0]     axi_bid,
  input  logic [1:0]     axi_bresp,
  output logic           axi_arvalid,
  input  logic           axi_arready,
  output logic [7:0]     axi_arid,
  output logic [47:0]    axi_araddr,
  output logic [7:0]     axi_arlen,
  output logic [2:0]     axi_arsize,
  output logic [1:0]     axi_arburst,
  output logic           axi_arlock,
  output logic [3:0]     axi_arcache,
  output logic [2:0]     axi_arprot,
  output logic [3:0]     axi_arqos,
  output logic [3:0]     axi_arregion,
  input  logic           axi_rvalid,
  output logic           axi_rready,
  input  logic [7:0]     axi_rid,
  input  logic [127:0]   axi_rdata,
  input  logic [1:0]     axi_rresp,
  input  logic           axi_rlast,

  // Configuration, status, training and errors
  input  logic           cfg_enable,
  input  logic           cfg_retrain,
  input  logic [7:0]     cfg_far_r_depth,
  input  logic [7:0]     cfg_far_b_depth,
  input  logic [9:0]     cfg_replay_timeout,
  output logic [2:0]     sts_state,
  output logic [15:0]    sts_lane_locked,
  output logic           trn_req,
  input  logic           trn_grant,
  output logic [7:0]     err_event
);

  // Chains are stitched after synthesis.
  assign scan_out = 10'd0;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // The cfg_ ports are registered at the pins and reach the logic a cycle
  // later, so that none of them feeds logic directly.
  logic       enable_q;
  logic       retrain_q;
  logic [7:0] far_r_depth_q;
  logic [7:0] far_b_depth_q;
  logic [9:0] replay_timeout_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q  <= 1'b0;
      retrain_q <= 1'b0;
    end else begin
      enable_q  <= cfg_enable;
      retrain_q <= cfg_retrain;
    end
  end

  always_ff @(posedge clk) begin
    far_r_depth_q    <= cfg_far_r_depth;
    far_b_depth_q    <= cfg_far_b_depth;
    replay_timeout_q <= cfg_replay_timeout;
  end

  // ==========================================================================
  // Link control signals
  // ==========================================================================

  logic [2:0]  link_state;
  logic        link_active;
  logic        link_clear;
  logic        retrain_rewind;
  logic        lock_enable_next;
  logic        send_training;
  logic        send_flit;
  logic [15:0] training_word;
  logic        send_init_request;
  logic        send_init_answer;

  // ==========================================================================
  // Receive lanes
  // ==========================================================================

  logic [LANES-1:0]     lane_locked;
  logic [LANES-1:0]     lane_locked_next;
  logic [LANES-1:0]     lane_started;
  logic [LANES-1:0]     lane_fill_limit;
  logic [FLIT_BITS-1:0] lane_words;
  logic                 align_enable;
  logic                 align_restart;
  logic                 reading;

  for (genvar l = 0; l < LANES; l++) begin : g_rx_lane
    d2d_rx_lane #(
      .DESKEW_DEPTH (DESKEW_DEPTH)
    ) u_rx_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .rx_pin           (phy_rx_data[16*l +: 16]),
      .lock_enable_next (lock_enable_next),
      .align_enable     (align_enable),
      .align_restart    (align_restart),
      .read_enable      (reading),
      .locked           (lane_locked[l]),
      .locked_next      (lane_locked_next[l]),
      .write_started    (lane_started[l]),
      .fill_limit       (lane_fill_limit[l]),
      .lane_word        (lane_words[16*l +: 16])
    );
  end

  assign sts_lane_locked = lane_locked;

  // ==========================================================================
  // Deskew
  // ==========================================================================

  logic                 skew_error;
  logic                 flit_valid;
  logic [FLIT_BITS-1:0] flit;
  logic                 flit_training;
  logic                 flit_ts2;

  d2d_rx_deskew u_rx_deskew (
    .clk              (clk),
    .rst_n            (rst_n),
    .lock_enable_next (lock_enable_next),
    .lane_locked_next (lane_locked_next),
    .lane_started     (lane_started),
    .lane_fill_limit  (lane_fill_limit),
    .lane_words       (lane_words),
    .align_enable     (align_enable),
    .align_restart    (align_restart),
    .reading          (reading),
    .skew_error       (skew_error),
    .flit_valid       (flit_valid),
    .flit             (flit),
    .flit_training    (flit_training),
    .flit_ts2         (flit_ts2)
  );

  // ==========================================================================
  // Receive CRC
  // ==========================================================================

  logic                 checked_valid;
  logic                 checked_good;
  logic                 checked_training;
  logic                 checked_ts2;
  logic [35:0]          checked_header;
  logic                 checked_answer;
  logic [ADDR_BITS-1:0] checked_payload;

  d2d_rx_crc u_rx_crc (
    .clk              (clk),
    .rst_n            (rst_n),
    .flit_valid       (flit_valid),
    .flit             (flit),
    .flit_training    (flit_training),
    .flit_ts2         (flit_ts2),
    .checked_valid    (checked_valid),
    .checked_good     (checked_good),
    .checked_training (checked_training),
    .checked_ts2      (checked_ts2),
    .checked_header   (checked_header),
    .checked_answer   (checked_answer),
    .checked_payload  (checked_payload)
  );

  // ==========================================================================
  // Receive link layer
  // ==========================================================================

  logic [7:0] ack;
  logic       nak_epoch;
  logic [7:0] far_ack;
  logic       far_ack_advance;
  logic [7:0] far_r_freed;
  logic [7:0] far_b_freed;
  logic       nak_rewind;
  logic       aw_write;
  logic       ar_write;
  logic       w_write;
  logic       flit_bad;
  logic       flit_good;
  logic       init_request;
  logic       init_answer;
  logic       answer_end;
  logic       crc_error;
  logic       ahead_error;
  logic       type_error;

  d2d_rx_link u_rx_link (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_state       (link_state),
    .link_clear       (link_clear),
    .checked_valid    (checked_valid),
    .checked_good     (checked_good),
    .checked_training (checked_training),
    .checked_header   (checked_header),
    .checked_answer   (checked_answer),
    .aw_slot_valid    (checked_payload[0]),
    .ar_slot_valid    (checked_payload[86]),
    .ack              (ack),
    .nak_epoch        (nak_epoch),
    .far_ack          (far_ack),
    .far_ack_advance  (far_ack_advance),
    .far_r_freed      (far_r_freed),
    .far_b_freed      (far_b_freed),
    .nak_rewind       (nak_rewind),
    .aw_write         (aw_write),
    .ar_write         (ar_write),
    .w_write          (w_write),
    .flit_bad         (flit_bad),
    .flit_good        (flit_good),
    .init_request     (init_request),
    .init_answer      (init_answer),
    .answer_end       (answer_end),
    .crc_error        (crc_error),
    .ahead_error      (ahead_error),
    .type_error       (type_error)
  );

  // ==========================================================================
  // Request queues
  // ==========================================================================

  logic                    aw_read;
  logic                    ar_read;
  logic                    w_read;
  logic                    aw_available;
  logic                    ar_available;
  logic                    w_available;
  logic [REQUEST_BITS-1:0] aw_data;
  logic [REQUEST_BITS-1:0] ar_data;
  logic [WBEAT_BITS-1:0]   w_data;
  logic [7:0]              aw_freed;
  logic [7:0]              ar_freed;
  logic [7:0]              w_freed;
  logic                    queue_overflow;

  d2d_req_queues u_req_queues (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .link_clear    (link_clear),
    .aw_write      (aw_write),
    .ar_write      (ar_write),
    .w_write       (w_write),
    .write_payload (checked_payload),
    .aw_read       (aw_read),
    .ar_read       (ar_read),
    .w_read        (w_read),
    .aw_available  (aw_available),
    .ar_available  (ar_available),
    .w_available   (w_available),
    .aw_data       (aw_data),
    .ar_data       (ar_data),
    .w_data        (w_data),
    .aw_freed      (aw_freed),
    .ar_freed      (ar_freed),
    .w_freed       (w_freed),
    .overflow      (queue_overflow)
  );

  // ==========================================================================
  // AXI manager
  // ==========================================================================

  logic                  r_valid;
  logic [RBEAT_BITS-1:0] r_beat;
  logic                  r_pop;
  logic [1:0]            b_count;
  logic [BRESP_BITS-1:0] b_head;
  logic [BRESP_BITS-1:0] b_second;
  logic [1:0]            b_pop_count;
  logic                  wlast_error;

  d2d_axi_manager u_axi_manager (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .link_clear   (link_clear),
    .aw_available (aw_available),
    .ar_available (ar_available),
    .w_available  (w_available),
    .aw_data      (aw_data),
    .ar_data      (ar_data),
    .w_data       (w_data),
    .aw_read      (aw_read),
    .ar_read      (ar_read),
    .w_read       (w_read),
    .r_valid      (r_valid),
    .r_beat       (r_beat),
    .r_pop        (r_pop),
    .b_count      (b_count),
    .b_head       (b_head),
    .b_second     (b_second),
    .b_pop_count  (b_pop_count),
    .wlast_error  (wlast_error),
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
    .axi_rlast    (axi_rlast)
  );

  // ==========================================================================
  // Packer
  // ==========================================================================

  logic                    payload_allowed;
  logic [7:0]              next_seq;
  logic                    send;
  logic                    pack_valid;
  logic [2:0]              pack_type;
  logic [7:0]              pack_seq;
  logic [PAYLOAD_BITS-1:0] pack_payload;

  d2d_tx_pack u_tx_pack (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .link_clear      (link_clear),
    .payload_allowed (payload_allowed),
    .next_seq        (next_seq),
    .far_r_freed     (far_r_freed),
    .far_b_freed     (far_b_freed),
    .far_r_depth     (far_r_depth_q),
    .far_b_depth     (far_b_depth_q),
    .r_valid         (r_valid),
    .r_beat          (r_beat),
    .r_pop           (r_pop),
    .b_count         (b_count),
    .b_head          (b_head),
    .b_second        (b_second),
    .b_pop_count     (b_pop_count),
    .send            (send),
    .pack_valid      (pack_valid),
    .pack_type       (pack_type),
    .pack_seq        (pack_seq),
    .pack_payload    (pack_payload)
  );

  // ==========================================================================
  // Replay
  // ==========================================================================

  logic                    replay_valid;
  logic [2:0]              replay_type;
  logic [7:0]              replay_seq;
  logic [PAYLOAD_BITS-1:0] replay_payload;
  logic                    timer_rewind;

  d2d_tx_replay u_tx_replay (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .link_clear      (link_clear),
    .link_active     (link_active),
    .replay_timeout  (replay_timeout_q),
    .far_ack         (far_ack),
    .far_ack_advance (far_ack_advance),
    .nak_rewind      (nak_rewind),
    .retrain_rewind  (retrain_rewind),
    .send            (send),
    .pack_valid      (pack_valid),
    .pack_type       (pack_type),
    .pack_seq        (pack_seq),
    .pack_payload    (pack_payload),
    .next_seq        (next_seq),
    .payload_allowed (payload_allowed),
    .replay_valid    (replay_valid),
    .replay_type     (replay_type),
    .replay_seq      (replay_seq),
    .replay_payload  (replay_payload),
    .timer_rewind    (timer_rewind)
  );

  // ==========================================================================
  // Header merge
  // ==========================================================================

  logic [CRC_SPAN-1:0] merged;

  d2d_tx_header u_tx_header (
    .clk               (clk),
    .send_init_request (send_init_request),
    .send_init_answer  (send_init_answer),
    .replay_valid      (replay_valid),
    .replay_type       (replay_type),
    .replay_seq        (replay_seq),
    .replay_payload    (replay_payload),
    .pack_valid        (pack_valid),
    .pack_type         (pack_type),
    .pack_seq          (pack_seq),
    .pack_payload      (pack_payload),
    .ack               (ack),
    .nak_epoch         (nak_epoch),
    .credit0           (aw_freed),
    .credit1           (ar_freed),
    .credit2           (w_freed),
    .merged            (merged)
  );

  // ==========================================================================
  // Transmit CRC
  // ==========================================================================

  logic [FLIT_BITS-1:0] tx_flit;

  d2d_tx_crc u_tx_crc (
    .clk    (clk),
    .merged (merged),
    .flit   (tx_flit)
  );

  // ==========================================================================
  // Transmit lanes
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_tx_lane
    d2d_tx_lane u_tx_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .send_training (send_training),
      .send_flit     (send_flit),
      .training_word (training_word),
      .flit_word     (tx_flit[16*l +: 16]),
      .tx_pin        (phy_tx_data[16*l +: 16])
    );
  end

  // ==========================================================================
  // Link controller
  // ==========================================================================

  d2d_link_ctrl u_link_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (enable_q),
    .retrain           (retrain_q),
    .trn_grant         (trn_grant),
    .trn_req           (trn_req),
    .sts_state         (sts_state),
    .aligned           (reading),
    .skew_error        (skew_error),
    .checked_training  (checked_training),
    .checked_valid     (checked_valid),
    .checked_ts2       (checked_ts2),
    .flit_bad          (flit_bad),
    .flit_good         (flit_good),
    .init_request      (init_request),
    .init_answer       (init_answer),
    .answer_end        (answer_end),
    .crc_error         (crc_error),
    .ahead_error       (ahead_error),
    .nak_rewind        (nak_rewind),
    .timer_rewind      (timer_rewind),
    .type_error        (type_error),
    .queue_overflow    (queue_overflow),
    .wlast_error       (wlast_error),
    .link_state        (link_state),
    .link_active       (link_active),
    .link_clear        (link_clear),
    .retrain_rewind    (retrain_rewind),
    .lock_enable_next  (lock_enable_next),
    .send_training     (send_training),
    .send_flit         (send_flit),
    .training_word     (training_word),
    .send_init_request (send_init_request),
    .send_init_answer  (send_init_answer),
    .err_event         (err_event)
  );

endmodule
