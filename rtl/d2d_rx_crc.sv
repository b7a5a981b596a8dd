// ============================================================================
// d2d_rx_crc.sv : receive CRC-16 check in two stages
// ============================================================================

module d2d_rx_crc
  import d2d_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flit_valid,
  input  logic [FLIT_BITS-1:0] flit,
  input  logic                 flit_training,
  input  logic                 flit_ts2,
  output logic                 checked_valid,
  output logic                 checked_good,
  output logic                 checked_training,
  output logic                 checked_ts2,
  output logic [35:0]          checked_header,
  output logic                 checked_answer,
  output logic [ADDR_BITS-1:0] checked_payload
);

  localparam int GROUP_BITS = 48;
  localparam int GROUPS     = CRC_SPAN / GROUP_BITS;

  // ==========================================================================
  // Stage 1: partial parities of each group
  // ==========================================================================

  // Each CRC bit is split into five parities over three lanes each, so that
  // every stage holds about five XOR levels.
  logic                    stage1_valid_q;
  logic                    stage1_training_q;
  logic                    stage1_ts2_q;
  logic [15:0][GROUPS-1:0] stage1_partial_q;
  logic [15:0]             stage1_received_q;
  logic [35:0]             stage1_header_q;
  logic                    stage1_answer_q;
  logic [ADDR_BITS-1:0]    stage1_payload_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        stage1_partial_q[b][g] <= ^(flit[g*GROUP_BITS +: GROUP_BITS] &
                                    CRC_MASKS[b][g*GROUP_BITS +: GROUP_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage1_training_q <= flit_training;
    stage1_ts2_q      <= flit_ts2;
    stage1_received_q <= flit[FLIT_BITS-1:CRC_SPAN];
    stage1_header_q   <= flit[35:0];
    stage1_answer_q   <= flit[44];
    stage1_payload_q  <= flit[PAYLOAD_LSB +: ADDR_BITS];
  end

  // ==========================================================================
  // Stage 2: compare
  // ==========================================================================

  logic                 stage2_valid_q;
  logic                 stage2_good_q;
  logic                 stage2_training_q;
  logic                 stage2_ts2_q;
  logic [35:0]          stage2_header_q;
  logic                 stage2_answer_q;
  logic [ADDR_BITS-1:0] stage2_payload_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  logic [15:0] remainder;

  for (genvar b = 0; b < 16; b++) begin : g_remainder
    assign remainder[b] = (^stage1_partial_q[b]) ^ CRC_OF_ZEROS[b];
  end

  always_ff @(posedge clk) begin
    stage2_good_q     <= remainder == stage1_received_q;
    stage2_training_q <= stage1_training_q;
    stage2_ts2_q      <= stage1_ts2_q;
    stage2_header_q   <= stage1_header_q;
    stage2_answer_q   <= stage1_answer_q;
    stage2_payload_q  <= stage1_payload_q;
  end

  assign checked_valid    = stage2_valid_q;
  assign checked_good     = stage2_good_q;
  assign checked_training = stage2_training_q;
  assign checked_ts2      = stage2_ts2_q;
  assign checked_header   = stage2_header_q;
  assign checked_answer   = stage2_answer_q;
  assign checked_payload  = stage2_payload_q;

endmodule
