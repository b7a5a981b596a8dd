// ============================================================================
// d2d_sram_req.sv : AW or AR queue macro wrapper, 32 x 92
// ============================================================================

module d2d_sram_req (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [91:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [91:0] read_data
);

  // Two macros side by side
  for (genvar m = 0; m < 2; m++) begin : g_macro
    fakeregfile_32x46 u_macro (
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data[46*m +: 46]),
      .wmask_in  ({46{1'b1}}),
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data[46*m +: 46])
    );
  end

endmodule
