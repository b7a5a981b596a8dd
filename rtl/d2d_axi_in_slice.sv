// ============================================================================
// d2d_axi_in_slice.sv : AXI input register slice, two entries
// ============================================================================

module d2d_axi_in_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic [1:0]       count,
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] second,
  input  logic [1:0]       pop_count
);

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic       ready_q;
  logic [1:0] count_q;
  logic       read_q;
  logic       write_slot;
  logic       push;
  logic [1:0] count_next;

  assign push       = in_valid && ready_q;
  assign write_slot = read_q ^ count_q[0];
  assign count_next = count_q + {1'b0, push} - pop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      count_q <= 2'd0;
      read_q  <= 1'b0;
    end else begin
      ready_q <= count_next != 2'd2;
      count_q <= count_next;
      read_q  <= read_q ^ pop_count[0];
    end
  end

  assign in_ready = ready_q;
  assign count    = count_q;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // An entry loads the port whenever the slice is ready, valid or not, so
  // the valid input stays out of the clock gate's enable path.
  logic [WIDTH-1:0] entry_data [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] entry_q;

    assign load = ready_q && (write_slot == 1'(e));

    // Narrow entries use a plain enable.
    if (WIDTH >= 16) begin : g_gated
      logic entry_clk;

      d2d_clock_gate u_gate (
        .clk          (clk),
        .enable       (load),
        .test_enable  (scan_en),
        .reset_active (!rst_n),
        .gated_clk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= in_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load) begin
          entry_q <= in_data;
        end
      end
    end

    assign entry_data[e] = entry_q;
  end

  assign head   = entry_data[read_q];
  assign second = entry_data[!read_q];

endmodule
