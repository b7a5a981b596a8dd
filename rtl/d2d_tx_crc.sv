// ============================================================================
// d2d_tx_crc.sv : transmit CRC-16 generation in two stages
// ============================================================================

module d2d_tx_crc
  import d2d_pkg::*;
(
  input  logic                 clk,
  input  logic [CRC_SPAN-1:0]  merged,
  output logic [FLIT_BITS-1:0] flit
);

  localparam int GROUP_BITS = 48;
  localparam int GROUPS     = CRC_SPAN / GROUP_BITS;

  // ==========================================================================
  // Stage 1: partial parities of each group
  // ==========================================================================

  logic [CRC_SPAN-1:0]     stage1_data_q;
  logic [15:0][GROUPS-1:0] stage1_partial_q;

  always_ff @(posedge clk) begin
    stage1_data_q <= merged;
    for (int b = 0; b < 16; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        stage1_partial_q[b][g] <= ^(merged[g*GROUP_BITS +: GROUP_BITS] &
                                    CRC_MASKS[b][g*GROUP_BITS +: GROUP_BITS]);
      end
    end
  end

  // ==========================================================================
  // Stage 2: remainder and flit
  // ==========================================================================

  logic [15:0]          remainder;
  logic [FLIT_BITS-1:0] flit_q;

  for (genvar b = 0; b < 16; b++) begin : g_remainder
    assign remainder[b] = (^stage1_partial_q[b]) ^ CRC_OF_ZEROS[b];
  end

  always_ff @(posedge clk) begin
    flit_q <= {remainder, stage1_data_q};
  end

  assign flit = flit_q;

endmodule
