// ============================================================================
// d2d_tx_pack.sv : R and B packer under far-side credits
// ============================================================================

module d2d_tx_pack
  import d2d_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    link_clear,
  input  logic                    payload_allowed,
  input  logic [7:0]              next_seq,
  input  logic [7:0]              far_r_freed,
  input  logic [7:0]              far_b_freed,
  input  logic [7:0]              far_r_depth,
  input  logic [7:0]              far_b_depth,
  input  logic                    r_valid,
  input  logic [RBEAT_BITS-1:0]   r_beat,
  output logic                    r_pop,
  input  logic [1:0]              b_count,
  input  logic [BRESP_BITS-1:0]   b_head,
  input  logic [BRESP_BITS-1:0]   b_second,
  output logic [1:0]              b_pop_count,
  output logic                    send,
  output logic                    pack_valid,
  output logic [2:0]              pack_type,
  output logic [7:0]              pack_seq,
  output logic [PAYLOAD_BITS-1:0] pack_payload
);

  // ==========================================================================
  // Far-side credits
  // ==========================================================================

  // Each limit is the far side's freed count plus its depth, registered, so
  // a returned credit is used a cycle after it arrives. The consumed count
  // never passes the limit, so a compare for equality tells whether a slot
  // is left. The limits need no reset because the freed counts are cleared
  // with the consumed counts and nothing is sent in the cycle after.
  logic [7:0] r_consumed_q;
  logic [7:0] b_consumed_q;
  logic [7:0] r_limit_q;
  logic [7:0] b_limit_q;
  logic       r_ready;
  logic       b_one_ready;
  logic       b_two_ready;

  always_ff @(posedge clk) begin
    r_limit_q <= far_r_freed + far_r_depth;
    b_limit_q <= far_b_freed + far_b_depth;
  end

  assign r_ready     = payload_allowed && r_valid && (r_consumed_q != r_limit_q);
  assign b_one_ready = payload_allowed && (b_count != 2'd0) && (b_consumed_q != b_limit_q);
  assign b_two_ready = b_one_ready && (b_count == 2'd2) && ((b_consumed_q + 8'd1) != b_limit_q);

  // ==========================================================================
  // Choice
  // ==========================================================================

  // R and B alternate when both can go. A single B leaves at once rather
  // than waiting for a partner.
  logic last_was_r_q;
  logic choose_r;
  logic choose_b;

  assign choose_r    = r_ready && !(b_one_ready && last_was_r_q);
  assign choose_b    = b_one_ready && !choose_r;
  assign send        = choose_r || choose_b;
  assign r_pop       = choose_r;
  assign b_pop_count = !choose_b ? 2'd0 : b_two_ready ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      r_consumed_q <= 8'd0;
      b_consumed_q <= 8'd0;
      last_was_r_q <= 1'b0;
    end else begin
      if (choose_r) begin
        r_consumed_q <= r_consumed_q + 8'd1;
      end
      b_consumed_q <= b_consumed_q + {6'd0, b_pop_count};
      if (send) begin
        last_was_r_q <= choose_r;
      end
    end
  end

  // ==========================================================================
  // Pack register
  // ==========================================================================

  logic [PAYLOAD_BITS-1:0] payload;
  logic                    valid_q;
  logic                    pack_clk;
  logic [2:0]              type_q;
  logic [7:0]              seq_q;
  logic [PAYLOAD_BITS-1:0] payload_q;

  always_comb begin
    payload = '0;
    if (choose_r) begin
      payload[RBEAT_BITS-1:0] = r_beat;
    end else begin
      payload[10:0]  = {b_head, 1'b1};
      payload[21:11] = b_two_ready ? {b_second, 1'b1} : 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= send;
    end
  end

  d2d_clock_gate u_gate (
    .clk          (clk),
    .enable       (send),
    .test_enable  (scan_en),
    .reset_active (!rst_n),
    .gated_clk    (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    type_q    <= choose_r ? TYPE_RBEAT : TYPE_BPAIR;
    seq_q     <= next_seq;
    payload_q <= payload;
  end

  assign pack_valid   = valid_q;
  assign pack_type    = type_q;
  assign pack_seq     = seq_q;
  assign pack_payload = payload_q;

endmodule
