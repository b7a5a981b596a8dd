// ============================================================================
// d2d_apb_regs.sv : APB3 completer and APB-domain registers
// ============================================================================

module d2d_apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_in_reset,
  input  logic        scan_en,

  // APB completer
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core-domain access
  output logic        request,
  output logic [7:0]  request_addr,
  output logic [15:0] request_wdata,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4432_4401;

  logic [9:0]  word;
  logic [3:0]  offset;
  logic        hit_id;
  logic        hit_scratch;
  logic        hit_core_status;
  logic        hit_apb;
  logic        hit_core_global;
  logic        in_link_window;
  logic        offset_mapped;
  logic        hit_core;
  logic [31:0] scratch;
  logic [31:0] apb_read_value;

  assign word   = apb_paddr[11:2];
  assign offset = apb_paddr[5:2];

  assign hit_id          = (word == 10'd0);
  assign hit_scratch     = (word == 10'd1);
  assign hit_core_status = (word == 10'd2);
  assign hit_apb         = hit_id | hit_scratch | hit_core_status;

  // TRAIN_TIMEOUT, LINK_ENABLE and RETRAIN
  assign hit_core_global = (word == 10'd4) | (word == 10'd5) | (word == 10'd6);

  // Links 0 to 7 occupy 0x100 to 0x2FF, and offsets 0x14 to 0x1C are holes
  assign in_link_window = (apb_paddr[11:10] == 2'b00) & (apb_paddr[9] ^ apb_paddr[8]);
  assign offset_mapped  = (offset < 4'd5) | offset[3];
  assign hit_core       = hit_core_global | (in_link_window & offset_mapped);

  always_comb begin
    apb_read_value = 32'd0;
    if (hit_id) begin
      apb_read_value = ID_VALUE;
    end
    if (hit_scratch) begin
      apb_read_value = scratch;
    end
    if (hit_core_status) begin
      apb_read_value = {31'd0, core_in_reset};
    end
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  // An access may begin in its access phase when the setup phase fell within
  // the reset, so penable is not required to start.
  logic start;
  logic start_apb;
  logic start_core;
  logic start_error;
  logic pending;
  logic acknowledge_sync;
  logic raise_request;
  logic finish_core;
  logic abort_core;
  logic load_read_data;

  assign start       = apb_psel & ~pending & ~apb_pready;
  assign start_apb   = start & hit_apb;
  assign start_core  = start & hit_core & ~core_in_reset;
  assign start_error = start & ~hit_apb & (~hit_core | core_in_reset);

  d2d_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // The handshake returns to zero. A new request waits for the previous
  // acknowledge to fall, so a reset of either domain alone leaves both sides
  // in step.
  assign raise_request  = pending & ~request & ~acknowledge_sync & ~core_in_reset;
  assign finish_core    = pending & request & acknowledge_sync & ~core_in_reset;
  assign abort_core     = pending & core_in_reset;
  assign load_read_data = start_apb | (finish_core & ~request_write);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      pending     <= 1'b0;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= start_apb | start_error | finish_core | abort_core;
      apb_pslverr <= start_error | abort_core;

      if (start_core) begin
        pending <= 1'b1;
      end else if (finish_core | abort_core) begin
        pending <= 1'b0;
      end

      if (raise_request) begin
        request <= 1'b1;
      end else if (finish_core | abort_core) begin
        request <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Held request
  // ==========================================================================

  // No core-domain register has a field above bit 15.
  // Address and data are taken from the bus, which holds them through the
  // access, in the cycle that raises the request. They stay stable until the
  // acknowledge returns, and through an APB reset, since the core side may
  // still be taking them then.
  logic request_clk;

  d2d_clock_gate u_request_gate (
    .clk          (pclk),
    .enable       (raise_request),
    .test_enable  (scan_en),
    .reset_active (1'b0),
    .gated_clk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr  <= apb_paddr[9:2];
    request_wdata <= apb_pwdata[15:0];
    request_write <= apb_pwrite;
  end

  // ==========================================================================
  // SCRATCH
  // ==========================================================================

  logic scratch_write;
  logic scratch_clk;

  assign scratch_write = apb_psel & apb_penable & apb_pready & apb_pwrite & hit_scratch;

  d2d_clock_gate u_scratch_gate (
    .clk          (pclk),
    .enable       (scratch_write),
    .test_enable  (scan_en),
    .reset_active (~apb_rst_n),
    .gated_clk    (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!apb_rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= apb_pwdata;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // read_data comes from the core snapshot, which holds while the
  // acknowledge is high.
  logic read_clk;

  d2d_clock_gate u_read_gate (
    .clk          (pclk),
    .enable       (load_read_data),
    .test_enable  (scan_en),
    .reset_active (~apb_rst_n),
    .gated_clk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!apb_rst_n) begin
      apb_prdata <= 32'd0;
    end else if (start_apb) begin
      apb_prdata <= apb_read_value;
    end else begin
      apb_prdata <= read_data;
    end
  end

endmodule
