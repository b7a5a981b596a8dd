// ============================================================================
// d2d_sync.sv : multi-stage synchronizer for single-bit signals
// ============================================================================

module d2d_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage [STAGES];

  // Stages carry no reset, so the chain also serves as a reset synchronizer.
  always_ff @(posedge clk) begin
    stage[0] <= async_in;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign sync_out = stage[STAGES-1];

endmodule
