// ============================================================================
// reset_d2d_axi_manager.sv : AXI4 manager with unqualified codes 6 and 7
// ============================================================================

module d2d_axi_manager
  import d2d_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    link_clear,

  // Request queues
  input  logic                    aw_available,
  input  logic                    ar_available,
  input  logic                    w_available,
  input  logic [REQUEST_BITS-1:0] aw_data,
  input  logic [REQUEST_BITS-1:0] ar_data,
  input  logic [WBEAT_BITS-1:0]   w_data,
  input  logic                    w_correctable,
  input  logic                    w_uncorrectable,
  output logic                    aw_read,
  output logic                    ar_read,
  output logic                    w_read,

  // Responses to the packer
  output logic                    r_valid,
  output logic [RBEAT_BITS-1:0]   r_beat,
  input  logic                    r_pop,
  output logic [1:0]              b_count,
  output logic [BRESP_BITS-1:0]   b_head,
  output logic [BRESP_BITS-1:0]   b_second,
  input  logic [1:0]              b_pop_count,
  output logic                    wlast_error,
  output logic                    corrected_error,
  output logic                    uncorrected_error,

  // AXI4 manager port
  output logic                    axi_awvalid,
  input  logic                    axi_awready,
  output logic [7:0]              axi_awid,
  output logic [47:0]             axi_awaddr,
  output logic [7:0]              axi_awlen,
  output logic [2:0]              axi_awsize,
  output logic [1:0]              axi_awburst,
  output logic                    axi_awlock,
  output logic [3:0]              axi_awcache,
  output logic [2:0]              axi_awprot,
  output logic [3:0]              axi_awqos,
  output logic [3:0]              axi_awregion,
  output logic                    axi_wvalid,
  input  logic                    axi_wready,
  output logic [127:0]            axi_wdata,
  output logic [15:0]             axi_wstrb,
  output logic                    axi_wlast,
  input  logic                    axi_bvalid,
  output logic                    axi_bready,
  input  logic [7:0]              axi_bid,
  input  logic [1:0]              axi_bresp,
  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  output logic [7:0]              axi_arid,
  output logic [47:0]             axi_araddr,
  output logic [7:0]              axi_arlen,
  output logic [2:0]              axi_arsize,
  output logic [1:0]              axi_arburst,
  output logic                    axi_arlock,
  output logic [3:0]              axi_arcache,
  output logic [2:0]              axi_arprot,
  output logic [3:0]              axi_arqos,
  output logic [3:0]              axi_arregion,
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  input  logic [7:0]              axi_rid,
  input  logic [127:0]            axi_rdata,
  input  logic [1:0]              axi_rresp,
  input  logic                    axi_rlast
);

  localparam int BURST_DEPTH = 4;

  logic aw_handshake;
  logic ar_handshake;
  logic w_handshake;

  assign aw_handshake = axi_awvalid && axi_awready;
  assign ar_handshake = axi_arvalid && axi_arready;
  assign w_handshake  = axi_wvalid && axi_wready;

  // ==========================================================================
  // Drain after a far-side INIT
  // ==========================================================================

  // After the clear, bursts already begun finish with strobe-less beats,
  // responses still owed are dropped, and new requests wait until none is
  // owed.
  logic       drain_q;
  logic [7:0] b_owed_q;
  logic [7:0] r_owed_q;
  logic [1:0] b_taken;
  logic       r_taken;
  logic       r_last_taken;
  logic [1:0] b_slice_count;
  logic [1:0] r_slice_count;
  logic [BRESP_BITS-1:0] b_slice_head;
  logic [BRESP_BITS-1:0] b_slice_second;
  logic [RBEAT_BITS-1:0] r_slice_head;

  assign b_taken      = drain_q ? b_slice_count : b_pop_count;
  assign r_taken      = drain_q ? (r_slice_count != 2'd0) : r_pop;
  assign r_last_taken = r_taken && r_slice_head[RBEAT_BITS-1];

  // The sums are formed for every count taken and the late pop count only
  // selects one, to keep the packer's choice off the adders.
  logic [7:0] b_owed_issued;
  logic [7:0] r_owed_issued;
  logic [7:0] b_owed_next;
  logic [7:0] r_owed_next;

  assign b_owed_issued = b_owed_q + {7'd0, aw_read};
  assign r_owed_issued = r_owed_q + {7'd0, ar_read};

  always_comb begin
    case (b_taken)
      2'd1:    b_owed_next = b_owed_issued - 8'd1;
      2'd2:    b_owed_next = b_owed_issued - 8'd2;
      default: b_owed_next = b_owed_issued;
    endcase
    r_owed_next = r_last_taken ? r_owed_issued - 8'd1 : r_owed_issued;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q  <= 1'b0;
      b_owed_q <= 8'd0;
      r_owed_q <= 8'd0;
    end else begin
      if (link_clear) begin
        drain_q <= 1'b1;
      end else if (b_owed_q == 8'd0 && r_owed_q == 8'd0) begin
        drain_q <= 1'b0;
      end
      b_owed_q <= b_owed_next;
      r_owed_q <= r_owed_next;
    end
  end

  // ==========================================================================
  // AW issue
  // ==========================================================================

  logic [1:0] aw_claims_q;
  logic       aw_pending_q;
  logic [2:0] burst_count_q;

  assign aw_read = aw_available && !drain_q && (aw_claims_q != 2'd3) && (b_owed_q != 8'd255) &&
                   ((burst_count_q + {2'd0, aw_pending_q}) < 3'(BURST_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_claims_q  <= 2'd0;
      aw_pending_q <= 1'b0;
    end else begin
      aw_claims_q  <= aw_claims_q + {1'b0, aw_read} - {1'b0, aw_handshake};
      aw_pending_q <= aw_read;
    end
  end

  logic [REQUEST_BITS-1:0] aw_request;

  d2d_axi_out_slice #(
    .WIDTH (REQUEST_BITS)
  ) u_aw_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (aw_pending_q),
    .push_data (aw_data),
    .valid     (axi_awvalid),
    .data      (aw_request),
    .ready     (axi_awready)
  );

  assign axi_awaddr   = aw_request[47:0];
  assign axi_awid     = aw_request[55:48];
  assign axi_awlen    = aw_request[63:56];
  assign axi_awsize   = aw_request[66:64];
  assign axi_awburst  = aw_request[68:67];
  assign axi_awlock   = aw_request[69];
  assign axi_awcache  = aw_request[73:70];
  assign axi_awprot   = aw_request[76:74];
  assign axi_awqos    = aw_request[80:77];
  assign axi_awregion = aw_request[84:81];

  // ==========================================================================
  // Burst lengths
  // ==========================================================================

  logic [7:0] burst_length_q [BURST_DEPTH];
  logic [1:0] burst_write_q;
  logic [1:0] burst_read_q;
  logic [2:0] bursts_accepted_q;
  logic [7:0] beat_q;
  logic       w_go;
  logic       beat_last;
  logic       burst_done;

  assign beat_last  = beat_q == burst_length_q[burst_read_q];
  assign burst_done = w_go && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_write_q     <= 2'd0;
      burst_read_q      <= 2'd0;
      burst_count_q     <= 3'd0;
      bursts_accepted_q <= 3'd0;
      beat_q            <= 8'd0;
    end else begin
      if (aw_pending_q) begin
        burst_write_q <= burst_write_q + 2'd1;
      end
      if (burst_done) begin
        burst_read_q <= burst_read_q + 2'd1;
      end
      burst_count_q     <= burst_count_q + {2'd0, aw_pending_q} - {2'd0, burst_done};
      bursts_accepted_q <= bursts_accepted_q + {2'd0, aw_handshake} - {2'd0, burst_done};
      if (burst_done) begin
        beat_q <= 8'd0;
      end else if (w_go) begin
        beat_q <= beat_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_pending_q) begin
      burst_length_q[burst_write_q] <= aw_data[63:56];
    end
  end

  // ==========================================================================
  // W issue
  // ==========================================================================

  // A beat is fetched only for a burst whose AW has been accepted. During
  // the drain the beat is made here with no strobes and the queue is not
  // read.
  //
  // A beat reaches the slice three cycles after it is claimed, and the claim
  // count sees a handshake a cycle late, so a full rate needs five claims.
  // The slice holds four beats and the check stage the fifth.
  localparam int W_CLAIMS = 5;

  logic [2:0] w_claims_q;
  logic       w_stage1_valid_q;
  logic       w_stage1_zero_q;
  logic       w_stage1_last_q;
  logic       w_stage1_read_q;
  logic       w_stage2_valid_q;
  logic       w_stage2_zero_q;
  logic       w_stage2_last_q;
  logic       w_stage2_read_q;

  assign w_go   = (burst_count_q != 3'd0) && (bursts_accepted_q != 3'd0) &&
                  (w_claims_q != 3'(W_CLAIMS)) && (drain_q || w_available);
  assign w_read = w_go && !drain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_claims_q       <= 3'd0;
      w_stage1_valid_q <= 1'b0;
      w_stage2_valid_q <= 1'b0;
    end else begin
      w_claims_q       <= w_claims_q + {2'd0, w_go} - {2'd0, w_handshake};
      w_stage1_valid_q <= w_go;
      w_stage2_valid_q <= w_stage1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    w_stage1_zero_q <= drain_q || link_clear;
    w_stage1_last_q <= beat_last;
    w_stage1_read_q <= w_read;
    w_stage2_zero_q <= w_stage1_zero_q || link_clear;
    w_stage2_last_q <= w_stage1_last_q;
    w_stage2_read_q <= w_stage1_read_q;
  end

  // ==========================================================================
  // W check stage
  // ==========================================================================

  // The stage takes the corrected beat and holds it while the slice is
  // full. Every claimed beat is in a stage or in the slice, so the slice is
  // full when all five claims are taken and the two stages before this one
  // are empty. That test uses registers alone, which keeps the port's ready
  // off this stage's valid and clock gate.
  logic                  w_slice_full;
  logic                  w_stage3_push;
  logic                  w_stage3_valid_q;
  logic                  w_stage3_zero_q;
  logic                  w_stage3_read_q;
  logic                  w_stage3_corrected_q;
  logic                  w_stage3_uncorrectable_q;
  logic                  w_stage3_clk;
  logic                  w_stage3_last_q;
  logic [WBEAT_BITS-1:0] w_stage3_data_q;

  assign w_slice_full  = (w_claims_q == 3'(W_CLAIMS)) && !w_stage1_valid_q && !w_stage2_valid_q;
  assign w_stage3_push = w_stage3_valid_q && !w_slice_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_stage3_valid_q <= 1'b0;
      w_stage3_zero_q  <= 1'b0;
      w_stage3_read_q  <= 1'b0;
    end else begin
      w_stage3_valid_q <= w_stage2_valid_q || (w_stage3_valid_q && w_slice_full);
      if (w_stage2_valid_q) begin
        w_stage3_zero_q <= w_stage2_zero_q || link_clear;
        w_stage3_read_q <= w_stage2_read_q;
      end else if (link_clear) begin
        w_stage3_zero_q <= 1'b1;
      end
    end
  end

  d2d_clock_gate u_w_stage3_gate (
    .clk          (clk),
    .enable       (w_stage2_valid_q),
    .test_enable  (scan_en),
    .reset_active (!rst_n),
    .gated_clk    (w_stage3_clk)
  );

  // The error flags take no reset, because they are read only while the
  // stage is valid. rst_n then does not reach them, which keeps them out of
  // the port registers and takes the enable off the decoder's paths.
  always_ff @(posedge w_stage3_clk) begin
    w_stage3_last_q          <= w_stage2_last_q;
    w_stage3_corrected_q     <= w_correctable;
    w_stage3_uncorrectable_q <= w_uncorrectable;
    w_stage3_data_q          <= w_data;
  end

  // Codes 6 and 7 straight from the decoder. Code 5 compares the corrected
  // last bit and skips a beat that cannot be corrected.
  assign corrected_error   = w_correctable;
  assign uncorrected_error = w_uncorrectable;
  assign wlast_error       = w_stage3_push && !w_stage3_zero_q && !w_stage3_uncorrectable_q &&
                             (w_stage3_data_q[144] != w_stage3_last_q);

  // A beat that cannot be corrected goes out with no strobes and no data.
  logic                  w_beat_zero;
  logic [WBEAT_BITS-1:0] w_beat;
  logic [WBEAT_BITS-1:0] w_slice_data;

  assign w_beat_zero = w_stage3_zero_q || w_stage3_uncorrectable_q;
  assign w_beat      = w_beat_zero ? {w_stage3_last_q, 144'd0}
                                   : {w_stage3_last_q, w_stage3_data_q[143:0]};

  // Beats not yet on the port when the link is cleared lose their strobes.
  localparam logic [WBEAT_BITS-1:0] STROBE_MASK = {1'b0, 16'hFFFF, 128'd0};

  // WLAST is known from reset on, like the valids.
  localparam logic [WBEAT_BITS-1:0] LAST_MASK = {1'b1, 144'd0};

  d2d_axi_out_slice #(
    .WIDTH      (WBEAT_BITS),
    .SPARES     (W_CLAIMS - 2),
    .CLEAR_MASK (STROBE_MASK),
    .RESET_MASK (LAST_MASK)
  ) u_w_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (link_clear),
    .push      (w_stage3_push),
    .push_data (w_beat),
    .valid     (axi_wvalid),
    .data      (w_slice_data),
    .ready     (axi_wready)
  );

  assign axi_wdata = w_slice_data[127:0];
  assign axi_wstrb = w_slice_data[143:128];
  assign axi_wlast = w_slice_data[144];

  // ==========================================================================
  // AR issue
  // ==========================================================================

  logic [1:0] ar_claims_q;
  logic       ar_pending_q;

  assign ar_read = ar_available && !drain_q && (ar_claims_q != 2'd3) && (r_owed_q != 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_claims_q  <= 2'd0;
      ar_pending_q <= 1'b0;
    end else begin
      ar_claims_q  <= ar_claims_q + {1'b0, ar_read} - {1'b0, ar_handshake};
      ar_pending_q <= ar_read;
    end
  end

  logic [REQUEST_BITS-1:0] ar_request;

  d2d_axi_out_slice #(
    .WIDTH (REQUEST_BITS)
  ) u_ar_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (ar_pending_q),
    .push_data (ar_data),
    .valid     (axi_arvalid),
    .data      (ar_request),
    .ready     (axi_arready)
  );

  assign axi_araddr   = ar_request[47:0];
  assign axi_arid     = ar_request[55:48];
  assign axi_arlen    = ar_request[63:56];
  assign axi_arsize   = ar_request[66:64];
  assign axi_arburst  = ar_request[68:67];
  assign axi_arlock   = ar_request[69];
  assign axi_arcache  = ar_request[73:70];
  assign axi_arprot   = ar_request[76:74];
  assign axi_arqos    = ar_request[80:77];
  assign axi_arregion = ar_request[84:81];

  // ==========================================================================
  // B accept
  // ==========================================================================

  d2d_axi_in_slice #(
    .WIDTH (BRESP_BITS)
  ) u_b_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (axi_bvalid),
    .in_data   ({axi_bresp, axi_bid}),
    .in_ready  (axi_bready),
    .count     (b_slice_count),
    .head      (b_slice_head),
    .second    (b_slice_second),
    .pop_count (b_taken)
  );

  assign b_count  = drain_q ? 2'd0 : b_slice_count;
  assign b_head   = b_slice_head;
  assign b_second = b_slice_second;

  // ==========================================================================
  // R accept
  // ==========================================================================

  d2d_axi_in_slice #(
    .WIDTH (RBEAT_BITS)
  ) u_r_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (axi_rvalid),
    .in_data   ({axi_rlast, axi_rresp, axi_rid, axi_rdata}),
    .in_ready  (axi_rready),
    .count     (r_slice_count),
    .head      (r_slice_head),
    .second    (),
    .pop_count ({1'b0, r_taken})
  );

  assign r_valid = (r_slice_count != 2'd0) && !drain_q;
  assign r_beat  = r_slice_head;

endmodule
