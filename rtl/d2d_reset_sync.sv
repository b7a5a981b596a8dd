// ============================================================================
// d2d_reset_sync.sv : reset synchronizers of both clock domains
// ============================================================================

module d2d_reset_sync (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  output logic core_rst_n,
  output logic apb_rst_n,
  output logic core_in_reset_apb
);

  logic core_reset_seen_n;

  // Core reset
  d2d_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  // APB reset
  d2d_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_apb_reset (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (apb_rst_n)
  );

  // Core reset seen from the APB side
  // The raw reset is taken rather than core_rst_n so that the APB side learns
  // of a core reset no later than any acknowledge that the reset disturbs.
  d2d_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_apb (
    .clk      (pclk),
    .async_in (rst_n),
    .sync_out (core_reset_seen_n)
  );

  assign core_in_reset_apb = ~core_reset_seen_n;

endmodule
