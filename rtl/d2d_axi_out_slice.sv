// ============================================================================
// d2d_axi_out_slice.sv : AXI output register slice with spare entries
// ============================================================================

module d2d_axi_out_slice #(
  parameter int               WIDTH      = 8,
  parameter int               SPARES     = 2,
  parameter logic [WIDTH-1:0] CLEAR_MASK = '0,
  parameter logic [WIDTH-1:0] RESET_MASK = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             ready
);

  // The sender pushes only into free space, so push has no ready. The
  // output register drives the port, and the spare entries catch what is
  // in flight while the port stalls. The sender keeps at most SPARES + 1
  // entries claimed, counting those still in its own pipeline.
  localparam int INDEX_BITS = (SPARES > 1) ? $clog2(SPARES) : 1;
  localparam int COUNT_BITS = $clog2(SPARES + 1);

  localparam logic [INDEX_BITS-1:0] LAST_SPARE = INDEX_BITS'(SPARES - 1);

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic                  valid_q;
  logic [COUNT_BITS-1:0] spare_count_q;
  logic [INDEX_BITS-1:0] spare_read_q;
  logic [INDEX_BITS-1:0] spare_write_q;
  logic                  output_free;
  logic                  take_spare;
  logic                  take_push;
  logic                  spare_push;

  assign output_free = !valid_q || ready;
  assign take_spare  = output_free && (spare_count_q != '0);
  assign take_push   = output_free && (spare_count_q == '0) && push;
  assign spare_push  = push && !take_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q       <= 1'b0;
      spare_count_q <= '0;
      spare_read_q  <= '0;
      spare_write_q <= '0;
    end else begin
      if (output_free) begin
        valid_q <= take_spare || take_push;
      end
      if (take_spare) begin
        spare_read_q <= (spare_read_q == LAST_SPARE) ? '0 : spare_read_q + 1'b1;
      end
      if (spare_push) begin
        spare_write_q <= (spare_write_q == LAST_SPARE) ? '0 : spare_write_q + 1'b1;
      end
      spare_count_q <= spare_count_q + COUNT_BITS'(spare_push) - COUNT_BITS'(take_spare);
    end
  end

  assign valid = valid_q;

  // ==========================================================================
  // Spare entries
  // ==========================================================================

  logic [WIDTH-1:0] spare_data [SPARES];

  for (genvar e = 0; e < SPARES; e++) begin : g_spare
    logic             spare_clk;
    logic [WIDTH-1:0] spare_q;

    d2d_clock_gate u_gate (
      .clk          (clk),
      .enable       (spare_push && (spare_write_q == INDEX_BITS'(e))),
      .test_enable  (scan_en),
      .reset_active (!rst_n),
      .gated_clk    (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_q <= push_data;
    end

    assign spare_data[e] = spare_q;
  end

  // ==========================================================================
  // Cleared entries
  // ==========================================================================

  // A clear marks every spare entry, one pushed in the same cycle included,
  // and a marked entry loses its CLEAR_MASK bits on its way to the output.
  // The mask is applied there so that the port's ready stays off the spare
  // clock gates.
  logic [SPARES-1:0] cleared_q;
  logic [WIDTH-1:0]  spare_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared_q <= '0;
    end else begin
      for (int e = 0; e < SPARES; e++) begin
        if (clear) begin
          cleared_q[e] <= 1'b1;
        end else if (spare_push && (spare_write_q == INDEX_BITS'(e))) begin
          cleared_q[e] <= 1'b0;
        end
      end
    end
  end

  assign spare_keep = cleared_q[spare_read_q] ? ~CLEAR_MASK : '1;

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic             output_clk;
  logic [WIDTH-1:0] data_q;

  d2d_clock_gate u_output_gate (
    .clk          (clk),
    .enable       (take_spare || take_push),
    .test_enable  (scan_en),
    .reset_active (!rst_n),
    .gated_clk    (output_clk)
  );

  logic [WIDTH-1:0] next_data;

  assign next_data = take_spare ? (spare_data[spare_read_q] & spare_keep) : push_data;

  // Only the RESET_MASK bits are cleared in reset, through the gate that
  // reset holds open. The other bits are data and stay unreset.
  always_ff @(posedge output_clk) begin
    data_q <= rst_n ? next_data : (next_data & ~RESET_MASK);
  end

  assign data = data_q;

endmodule
