// ============================================================================
// d2d_rx_lane.sv : receive lane, pattern lock and deskew FIFO
// ============================================================================

module d2d_rx_lane
  import d2d_pkg::TS1_MARK, d2d_pkg::TS1_FILL, d2d_pkg::TS2_MARK, d2d_pkg::TS2_FILL;
  import d2d_pkg::TRAIN_CYCLE;
#(
  parameter int DESKEW_DEPTH = d2d_pkg::DESKEW_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] rx_pin,
  input  logic        lock_enable_next,
  input  logic        align_enable,
  input  logic        align_restart,
  input  logic        read_enable,
  output logic        locked,
  output logic        locked_next,
  output logic        write_started,
  output logic        fill_limit,
  output logic [15:0] lane_word
);

  localparam int POINTER_BITS = (DESKEW_DEPTH > 1) ? $clog2(DESKEW_DEPTH) : 1;
  localparam int HELD_BITS    = $clog2(DESKEW_DEPTH + 1);
  localparam int PATTERN_BITS = $clog2(TRAIN_CYCLE + 1);

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY   = POINTER_BITS'(DESKEW_DEPTH - 1);
  localparam logic [HELD_BITS-1:0]    HELD_LIMIT   = HELD_BITS'(DESKEW_DEPTH - 1);
  localparam logic [PATTERN_BITS-1:0] PATTERN_FULL = PATTERN_BITS'(TRAIN_CYCLE);
  localparam logic [PATTERN_BITS-1:0] PATTERN_ONE  = PATTERN_BITS'(1);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [15:0] rx_word_q;

  always_ff @(posedge clk) begin
    rx_word_q <= rx_pin;
  end

  // ==========================================================================
  // Word classes
  // ==========================================================================

  logic is_marker;
  logic is_fill;

  assign is_marker = (rx_word_q == TS1_MARK) | (rx_word_q == TS2_MARK);
  assign is_fill   = (rx_word_q == TS1_FILL) | (rx_word_q == TS2_FILL);

  // ==========================================================================
  // Lock enable copy
  // ==========================================================================

  logic lock_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_enable_q <= 1'b0;
    end else begin
      lock_enable_q <= lock_enable_next;
    end
  end

  // ==========================================================================
  // Pattern lock
  // ==========================================================================

  logic [PATTERN_BITS-1:0] pattern_count_q;
  logic                    locked_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !lock_enable_q) begin
      pattern_count_q <= '0;
      locked_q        <= 1'b0;
    end else if (!locked_q) begin
      if (pattern_count_q == PATTERN_FULL) begin
        locked_q        <= is_marker;
        pattern_count_q <= is_marker ? PATTERN_ONE : '0;
      end else if (pattern_count_q != '0 && is_fill) begin
        pattern_count_q <= pattern_count_q + PATTERN_ONE;
      end else begin
        pattern_count_q <= is_marker ? PATTERN_ONE : '0;
      end
    end
  end

  assign locked      = locked_q;
  assign locked_next = lock_enable_q && (locked_q || ((pattern_count_q == PATTERN_FULL) && is_marker));

  // ==========================================================================
  // Alignment and FIFO pointers
  // ==========================================================================

  logic                    writing_q;
  logic                    start_write;
  logic                    write_now;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [HELD_BITS-1:0]    held_q;

  // The fill limit ignores reading, which the deskew unit masks, so the
  // global read enable stays out of the restart loop.
  assign start_write   = align_enable && !writing_q && is_marker;
  assign write_now     = writing_q || start_write;
  assign write_started = write_now;
  assign fill_limit    = write_now && (held_q == HELD_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n || !lock_enable_q || align_restart) begin
      writing_q       <= 1'b0;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      held_q          <= '0;
    end else begin
      writing_q <= write_now;
      if (write_now) begin
        write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? '0 : write_pointer_q + 1'b1;
      end
      if (read_enable) begin
        read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? '0 : read_pointer_q + 1'b1;
      end else if (write_now) begin
        held_q <= held_q + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Deskew FIFO
  // ==========================================================================

  logic [15:0] entry_word [DESKEW_DEPTH];

  for (genvar e = 0; e < DESKEW_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [15:0] word_q;

    d2d_clock_gate u_gate (
      .clk          (clk),
      .enable       (write_now && (write_pointer_q == POINTER_BITS'(e))),
      .test_enable  (scan_en),
      .reset_active (!rst_n),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= rx_word_q;
    end

    assign entry_word[e] = word_q;
  end

  assign lane_word = entry_word[read_pointer_q];

endmodule
