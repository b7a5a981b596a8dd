// ============================================================================
// d2d_tx_header.sv : transmit header merge and INIT flits
// ============================================================================

module d2d_tx_header
  import d2d_pkg::*;
(
  input  logic                    clk,
  input  logic                    send_init_request,
  input  logic                    send_init_answer,
  input  logic                    replay_valid,
  input  logic [2:0]              replay_type,
  input  logic [7:0]              replay_seq,
  input  logic [PAYLOAD_BITS-1:0] replay_payload,
  input  logic                    pack_valid,
  input  logic [2:0]              pack_type,
  input  logic [7:0]              pack_seq,
  input  logic [PAYLOAD_BITS-1:0] pack_payload,
  input  logic [7:0]              ack,
  input  logic                    nak_epoch,
  input  logic [7:0]              credit0,
  input  logic [7:0]              credit1,
  input  logic [7:0]              credit2,
  output logic [CRC_SPAN-1:0]     merged
);

  // ==========================================================================
  // Replay multiplexer
  // ==========================================================================

  logic [2:0]              source_type;
  logic [7:0]              source_seq;
  logic [PAYLOAD_BITS-1:0] source_payload;

  always_comb begin
    if (replay_valid) begin
      source_type    = replay_type;
      source_seq     = replay_seq;
      source_payload = replay_payload;
    end else if (pack_valid) begin
      source_type    = pack_type;
      source_seq     = pack_seq;
      source_payload = pack_payload;
    end else begin
      source_type    = TYPE_IDLE;
      source_seq     = 8'd0;
      source_payload = '0;
    end
  end

  // ==========================================================================
  // Header merge
  // ==========================================================================

  // INIT flits carry only their type and the answer bit.
  logic [CRC_SPAN-1:0] merged_q;

  always_ff @(posedge clk) begin
    if (send_init_request || send_init_answer) begin
      merged_q <= {{PAYLOAD_BITS{1'b0}}, 3'd0, send_init_answer, 41'd0, TYPE_INIT};
    end else begin
      merged_q <= {source_payload, 3'd0, 1'b0, credit2, credit1, credit0, nak_epoch, ack,
                   source_seq, source_type};
    end
  end

  assign merged = merged_q;

endmodule
