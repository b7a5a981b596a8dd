// ============================================================================
// d2d_tx_replay.sv : replay buffer, go-back-N rewind and replay timer
// ============================================================================

module d2d_tx_replay
  import d2d_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    link_clear,
  input  logic                    link_active,
  input  logic [9:0]              replay_timeout,
  input  logic [7:0]              far_ack,
  input  logic                    far_ack_advance,
  input  logic                    nak_rewind,
  input  logic                    retrain_rewind,
  input  logic                    send,
  input  logic                    pack_valid,
  input  logic [2:0]              pack_type,
  input  logic [7:0]              pack_seq,
  input  logic [PAYLOAD_BITS-1:0] pack_payload,
  output logic [7:0]              next_seq,
  output logic                    payload_allowed,
  output logic                    replay_valid,
  output logic [2:0]              replay_type,
  output logic [7:0]              replay_seq,
  output logic [PAYLOAD_BITS-1:0] replay_payload,
  output logic                    timer_rewind
);

  localparam int ENTRY_BITS = PAYLOAD_BITS + 11;

  // ==========================================================================
  // Sequence and window
  // ==========================================================================

  // The window end is registered from the acknowledge, so an acknowledge
  // opens the window a cycle after it arrives. No more than REPLAY_DEPTH
  // flits are ever in flight, so a compare for equality tells a full window.
  logic [7:0] next_seq_q;
  logic [7:0] window_end_q;
  logic [7:0] oldest_seq;
  logic       unacked;
  logic       window_full;

  assign oldest_seq  = far_ack + 8'd1;
  assign unacked     = next_seq_q != oldest_seq;
  assign window_full = next_seq_q == window_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      next_seq_q   <= 8'd0;
      window_end_q <= 8'(REPLAY_DEPTH);
    end else begin
      if (send) begin
        next_seq_q <= next_seq_q + 8'd1;
      end
      window_end_q <= oldest_seq + 8'(REPLAY_DEPTH);
    end
  end

  assign next_seq = next_seq_q;

  // ==========================================================================
  // Replay timer
  // ==========================================================================

  logic [9:0] timer_q;
  logic       rewind_start;

  assign timer_rewind = link_active && unacked && (timer_q == 10'd0) && !far_ack_advance;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear || !link_active || !unacked || rewind_start || far_ack_advance ||
        timer_rewind) begin
      timer_q <= replay_timeout;
    end else begin
      timer_q <= timer_q - 10'd1;
    end
  end

  // ==========================================================================
  // Rewind
  // ==========================================================================

  // A rewind waits for a cycle in which no new flit is written, since the
  // buffer has one port.
  logic       rewind_pending_q;
  logic       replaying_q;
  logic [7:0] replay_pointer_q;
  logic       pointer_behind;
  logic       replay_read;
  logic       read_pending_q;

  // An acknowledge that arrives during a replay can release the entry at the
  // pointer. The pointer then moves up to the oldest entry, and the read of
  // that cycle is dropped. While a replay runs, far_ack lies within the window
  // on either side of the pointer, so the sign of the difference is enough.
  assign pointer_behind = replaying_q && (8'(far_ack - replay_pointer_q) < 8'd128);

  assign rewind_start = rewind_pending_q && !pack_valid;
  assign replay_read  = replaying_q && !rewind_pending_q && !pointer_behind;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      rewind_pending_q <= 1'b0;
      replaying_q      <= 1'b0;
      replay_pointer_q <= 8'd0;
      read_pending_q   <= 1'b0;
    end else begin
      rewind_pending_q <= nak_rewind || timer_rewind || retrain_rewind ||
                          (rewind_pending_q && !rewind_start);
      if (rewind_start || pointer_behind) begin
        replay_pointer_q <= oldest_seq;
        replaying_q      <= unacked;
      end else if (replay_read) begin
        replay_pointer_q <= replay_pointer_q + 8'd1;
        replaying_q      <= (replay_pointer_q + 8'd1) != next_seq_q;
      end
      read_pending_q <= replay_read;
    end
  end

  assign payload_allowed = link_active && !window_full && !rewind_pending_q &&
                           !replaying_q && !read_pending_q;

  // ==========================================================================
  // Replay buffer
  // ==========================================================================

  logic [255:0] read_data;

  d2d_sram_replay u_sram (
    .clk          (clk),
    .enable       (pack_valid || replay_read),
    .write_enable (pack_valid),
    .address      (pack_valid ? pack_seq[5:0] : replay_pointer_q[5:0]),
    .write_data   ({53'd0, pack_payload, pack_seq, pack_type}),
    .read_data    (read_data)
  );

  // ==========================================================================
  // Read register
  // ==========================================================================

  logic                  replay_valid_q;
  logic                  read_clk;
  logic [ENTRY_BITS-1:0] entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      replay_valid_q <= 1'b0;
    end else begin
      replay_valid_q <= read_pending_q;
    end
  end

  d2d_clock_gate u_gate (
    .clk          (clk),
    .enable       (read_pending_q),
    .test_enable  (scan_en),
    .reset_active (!rst_n),
    .gated_clk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    entry_q <= read_data[ENTRY_BITS-1:0];
  end

  assign replay_valid   = replay_valid_q;
  assign replay_type    = entry_q[2:0];
  assign replay_seq     = entry_q[10:3];
  assign replay_payload = entry_q[ENTRY_BITS-1:11];

endmodule
