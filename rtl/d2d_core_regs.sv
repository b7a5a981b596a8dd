// ============================================================================
// d2d_core_regs.sv : core-domain registers and read snapshot
// ============================================================================

module d2d_core_regs (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Access from the APB domain
  input  logic                  request,
  input  logic [7:0]            request_addr,
  input  logic [15:0]           request_wdata,
  input  logic                  request_write,
  output logic                  acknowledge,
  output logic [31:0]           read_data,

  // Global configuration
  output logic [15:0]           train_timeout,
  output logic [7:0]            link_enable,
  output logic [7:0]            retrain,

  // Link configuration
  output logic [7:0][7:0]       far_r_depth,
  output logic [7:0][7:0]       far_b_depth,
  output logic [7:0][9:0]       replay_timeout,
  output logic [7:0][7:0]       err_clear,

  // Status read
  output logic [7:0]            link_select,
  output logic [3:0]            read_offset,
  input  logic [7:0][31:0]      link_read,
  input  logic [7:0][15:0]      train_fails
);

  // ==========================================================================
  // Handshake and capture
  // ==========================================================================

  logic        request_sync;
  logic        start;
  logic        decode_valid;
  logic [2:0]  read_valid;
  logic        capture_clk;
  logic [7:0]  capture_addr;
  logic [15:0] capture_wdata;
  logic        capture_write;

  d2d_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign start = request_sync & ~acknowledge & ~decode_valid & ~(|read_valid);

  // The APB side holds address and data from before the request rises until
  // the acknowledge returns, so they are taken once, on the start. The gate
  // stays shut in reset because these flops have no reset value to load.
  d2d_clock_gate u_capture_gate (
    .clk          (clk),
    .enable       (start),
    .test_enable  (scan_en),
    .reset_active (1'b0),
    .gated_clk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_addr  <= request_addr;
    capture_wdata <= request_wdata;
    capture_write <= request_write;
  end

  // Every access, a write too, passes the three read stages before the
  // acknowledge, so that one sequence serves both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      read_valid   <= 3'd0;
      acknowledge  <= 1'b0;
    end else begin
      decode_valid <= start;
      read_valid   <= {read_valid[1:0], decode_valid};
      if (read_valid[2]) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  // capture_addr holds byte address bits 9:2. Links start at 0x100, so link k
  // has {bit 9, bits 7:6} equal to k.
  logic       select_global;
  logic [2:0] select_link;
  logic [3:0] offset;
  logic       write_strobe;
  logic [7:0] link_write;

  assign select_global = (capture_addr[7:6] == 2'b00);
  assign select_link   = {capture_addr[7], capture_addr[5:4]};
  assign offset        = capture_addr[3:0];
  assign write_strobe  = decode_valid & capture_write;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      link_select[k] = ~select_global & (select_link == 3'(k));
      link_write[k]  = write_strobe & link_select[k];
    end
  end

  // ==========================================================================
  // Global registers
  // ==========================================================================

  logic timeout_write;
  logic enable_write;
  logic retrain_write;
  logic timeout_clk;
  logic enable_clk;

  assign timeout_write = write_strobe & select_global & (offset == 4'd4);
  assign enable_write  = write_strobe & select_global & (offset == 4'd5);
  assign retrain_write = write_strobe & select_global & (offset == 4'd6);

  d2d_clock_gate u_timeout_gate (
    .clk          (clk),
    .enable       (timeout_write),
    .test_enable  (scan_en),
    .reset_active (~rst_n),
    .gated_clk    (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!rst_n) begin
      train_timeout <= 16'h1000;
    end else begin
      train_timeout <= capture_wdata;
    end
  end

  d2d_clock_gate u_enable_gate (
    .clk          (clk),
    .enable       (enable_write),
    .test_enable  (scan_en),
    .reset_active (~rst_n),
    .gated_clk    (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!rst_n) begin
      link_enable <= 8'hFF;
    end else begin
      link_enable <= capture_wdata[7:0];
    end
  end

  // RETRAIN and ERR_CLEAR bits are single-cycle pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retrain   <= 8'd0;
      err_clear <= '0;
    end else begin
      retrain <= retrain_write ? capture_wdata[7:0] : 8'd0;
      for (int k = 0; k < 8; k++) begin
        err_clear[k] <= (link_write[k] && offset == 4'h4) ? capture_wdata[7:0] : 8'd0;
      end
    end
  end

  // ==========================================================================
  // Link registers
  // ==========================================================================

  for (genvar k = 0; k < 8; k++) begin : g_link_regs
    logic       depth_write;
    logic       replay_write;
    logic       depth_clk;
    logic       replay_clk;
    logic [7:0] r_depth;
    logic [7:0] b_depth;
    logic [9:0] replay;

    assign depth_write  = link_write[k] & (offset == 4'h0);
    assign replay_write = link_write[k] & (offset == 4'h1);

    // FAR_DEPTH
    d2d_clock_gate u_depth_gate (
      .clk          (clk),
      .enable       (depth_write),
      .test_enable  (scan_en),
      .reset_active (~rst_n),
      .gated_clk    (depth_clk)
    );

    always_ff @(posedge depth_clk) begin
      if (!rst_n) begin
        r_depth <= 8'h20;
        b_depth <= 8'h20;
      end else begin
        r_depth <= capture_wdata[7:0];
        b_depth <= capture_wdata[15:8];
      end
    end

    assign far_r_depth[k] = r_depth;
    assign far_b_depth[k] = b_depth;

    // REPLAY_TIMEOUT
    d2d_clock_gate u_replay_gate (
      .clk          (clk),
      .enable       (replay_write),
      .test_enable  (scan_en),
      .reset_active (~rst_n),
      .gated_clk    (replay_clk)
    );

    always_ff @(posedge replay_clk) begin
      if (!rst_n) begin
        replay <= 10'h100;
      end else begin
        replay <= capture_wdata[9:0];
      end
    end

    assign replay_timeout[k] = replay;
  end

  // ==========================================================================
  // Read select
  // ==========================================================================

  // The link slices spread along the strip, so the select runs in three
  // registered stages: within each slice from its copy of the offset, then
  // among the links and global registers, then into the snapshot.
  logic [31:0] select_read;
  logic        snapshot_clk;

  assign read_offset = offset;

  always_ff @(posedge clk) begin
    if (select_global) begin
      case (offset)
        4'h4:    select_read <= {16'd0, train_timeout};
        4'h5:    select_read <= {24'd0, link_enable};
        default: select_read <= 32'd0;
      endcase
    end else if (offset == 4'h3) begin
      select_read <= {16'd0, train_fails[select_link]};
    end else begin
      select_read <= link_read[select_link];
    end
  end

  d2d_clock_gate u_snapshot_gate (
    .clk          (clk),
    .enable       (read_valid[2]),
    .test_enable  (scan_en),
    .reset_active (1'b0),
    .gated_clk    (snapshot_clk)
  );

  // The snapshot is loaded on every access and holds while the acknowledge
  // is high, when the APB side samples it. It has no reset on purpose: the
  // APB side learns of a core reset a few pclk cycles late and may still
  // sample it then, so it must not change under that sample.
  always_ff @(posedge snapshot_clk) begin
    read_data <= select_read;
  end

endmodule
