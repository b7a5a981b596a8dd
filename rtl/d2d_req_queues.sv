// ============================================================================
// d2d_req_queues.sv : AW, AR and W request queues
// ============================================================================

module d2d_req_queues
  import d2d_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    link_clear,
  input  logic                    aw_write,
  input  logic                    ar_write,
  input  logic                    w_write,
  input  logic [ADDR_BITS-1:0]    write_payload,
  input  logic                    aw_read,
  input  logic                    ar_read,
  input  logic                    w_read,
  output logic                    aw_available,
  output logic                    ar_available,
  output logic                    w_available,
  output logic [REQUEST_BITS-1:0] aw_data,
  output logic [REQUEST_BITS-1:0] ar_data,
  output logic [WBEAT_BITS-1:0]   w_data,
  output logic [7:0]              aw_freed,
  output logic [7:0]              ar_freed,
  output logic [7:0]              w_freed,
  output logic                    overflow
);

  // ==========================================================================
  // AW queue
  // ==========================================================================

  logic [5:0]  aw_write_pointer_q;
  logic [5:0]  aw_read_pointer_q;
  logic [7:0]  aw_freed_q;
  logic        aw_full;
  logic        aw_accept;
  logic [91:0] aw_read_data;

  assign aw_full      = (aw_write_pointer_q[4:0] == aw_read_pointer_q[4:0]) &&
                        (aw_write_pointer_q[5] != aw_read_pointer_q[5]);
  assign aw_accept    = aw_write && !aw_full;
  assign aw_available = aw_write_pointer_q != aw_read_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      aw_write_pointer_q <= 6'd0;
      aw_read_pointer_q  <= 6'd0;
      aw_freed_q         <= 8'd0;
    end else begin
      if (aw_accept) begin
        aw_write_pointer_q <= aw_write_pointer_q + 6'd1;
      end
      if (aw_read) begin
        aw_read_pointer_q <= aw_read_pointer_q + 6'd1;
        aw_freed_q        <= aw_freed_q + 8'd1;
      end
    end
  end

  d2d_sram_req u_aw_sram (
    .clk           (clk),
    .write_enable  (aw_accept),
    .write_address (aw_write_pointer_q[4:0]),
    .write_data    ({7'd0, write_payload[85:1]}),
    .read_enable   (aw_read),
    .read_address  (aw_read_pointer_q[4:0]),
    .read_data     (aw_read_data)
  );

  assign aw_data  = aw_read_data[REQUEST_BITS-1:0];
  assign aw_freed = aw_freed_q;

  // ==========================================================================
  // AR queue
  // ==========================================================================

  logic [5:0]  ar_write_pointer_q;
  logic [5:0]  ar_read_pointer_q;
  logic [7:0]  ar_freed_q;
  logic        ar_full;
  logic        ar_accept;
  logic [91:0] ar_read_data;

  assign ar_full      = (ar_write_pointer_q[4:0] == ar_read_pointer_q[4:0]) &&
                        (ar_write_pointer_q[5] != ar_read_pointer_q[5]);
  assign ar_accept    = ar_write && !ar_full;
  assign ar_available = ar_write_pointer_q != ar_read_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      ar_write_pointer_q <= 6'd0;
      ar_read_pointer_q  <= 6'd0;
      ar_freed_q         <= 8'd0;
    end else begin
      if (ar_accept) begin
        ar_write_pointer_q <= ar_write_pointer_q + 6'd1;
      end
      if (ar_read) begin
        ar_read_pointer_q <= ar_read_pointer_q + 6'd1;
        ar_freed_q        <= ar_freed_q + 8'd1;
      end
    end
  end

  d2d_sram_req u_ar_sram (
    .clk           (clk),
    .write_enable  (ar_accept),
    .write_address (ar_write_pointer_q[4:0]),
    .write_data    ({7'd0, write_payload[171:87]}),
    .read_enable   (ar_read),
    .read_address  (ar_read_pointer_q[4:0]),
    .read_data     (ar_read_data)
  );

  assign ar_data  = ar_read_data[REQUEST_BITS-1:0];
  assign ar_freed = ar_freed_q;

  // ==========================================================================
  // W queue
  // ==========================================================================

  logic [7:0]   w_write_pointer_q;
  logic [7:0]   w_read_pointer_q;
  logic [7:0]   w_freed_q;
  logic         w_full;
  logic         w_accept;
  logic [191:0] w_read_data;

  assign w_full      = (w_write_pointer_q[6:0] == w_read_pointer_q[6:0]) &&
                       (w_write_pointer_q[7] != w_read_pointer_q[7]);
  assign w_accept    = w_write && !w_full;
  assign w_available = w_write_pointer_q != w_read_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      w_write_pointer_q <= 8'd0;
      w_read_pointer_q  <= 8'd0;
      w_freed_q         <= 8'd0;
    end else begin
      if (w_accept) begin
        w_write_pointer_q <= w_write_pointer_q + 8'd1;
      end
      if (w_read) begin
        w_read_pointer_q <= w_read_pointer_q + 8'd1;
        w_freed_q        <= w_freed_q + 8'd1;
      end
    end
  end

  // The 47 spare columns are written low.
  d2d_sram_wqueue u_w_sram (
    .clk           (clk),
    .write_enable  (w_accept),
    .write_address (w_write_pointer_q[6:0]),
    .write_data    ({47'd0, write_payload[WBEAT_BITS-1:0]}),
    .read_enable   (w_read),
    .read_address  (w_read_pointer_q[6:0]),
    .read_data     (w_read_data)
  );

  assign w_freed = w_freed_q;

  // ==========================================================================
  // W read register
  // ==========================================================================

  // The read data is registered beside the macros, ahead of the long route
  // to the AXI port.
  logic                  w_read_pending_q;
  logic                  w_read_clk;
  logic [WBEAT_BITS-1:0] w_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_read_pending_q <= 1'b0;
    end else begin
      w_read_pending_q <= w_read;
    end
  end

  d2d_clock_gate u_w_gate (
    .clk          (clk),
    .enable       (w_read_pending_q),
    .test_enable  (scan_en),
    .reset_active (!rst_n),
    .gated_clk    (w_read_clk)
  );

  always_ff @(posedge w_read_clk) begin
    w_data_q <= w_read_data[WBEAT_BITS-1:0];
  end

  assign w_data = w_data_q;

  // ==========================================================================
  // Writes beyond the credits
  // ==========================================================================

  assign overflow = (aw_write && aw_full) || (ar_write && ar_full) || (w_write && w_full);

endmodule
