// ============================================================================
// d2d_sram_wqueue.sv : W queue macro wrapper, 128 x 192
// ============================================================================

module d2d_sram_wqueue (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [191:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [191:0] read_data
);

  // Three macros side by side
  for (genvar m = 0; m < 3; m++) begin : g_macro
    fakeregfile_128x64 u_macro (
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data[64*m +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data[64*m +: 64])
    );
  end

endmodule
