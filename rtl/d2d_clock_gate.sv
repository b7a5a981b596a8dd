// ============================================================================
// d2d_clock_gate.sv : clock gate wrapper around the ASAP7 ICG cell
// ============================================================================

module d2d_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_active,
  output logic gated_clk
);

  // The gate is forced open during reset so that synchronous resets reach
  // every flop behind it, also those whose enable is low.
  logic open_request;

  assign open_request = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
