// ============================================================================
// d2d_rx_deskew.sv : lane alignment and flit register
// ============================================================================

module d2d_rx_deskew
  import d2d_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 lock_enable_next,
  input  logic [LANES-1:0]     lane_locked_next,
  input  logic [LANES-1:0]     lane_started,
  input  logic [LANES-1:0]     lane_fill_limit,
  input  logic [FLIT_BITS-1:0] lane_words,
  output logic                 align_enable,
  output logic                 align_restart,
  output logic                 reading,
  output logic                 skew_error,
  output logic                 flit_valid,
  output logic [FLIT_BITS-1:0] flit,
  output logic                 flit_training,
  output logic                 flit_ts2
);

  // ==========================================================================
  // Alignment
  // ==========================================================================

  // The enables are registered from their next values, which keeps the lock
  // decode and the 16-lane lock tree off the alignment loop.
  logic lock_enable_q;
  logic align_enable_q;
  logic all_started;
  logic reading_q;
  logic fill_overrun;
  logic retry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_enable_q  <= 1'b0;
      align_enable_q <= 1'b0;
    end else begin
      lock_enable_q  <= lock_enable_next;
      align_enable_q <= lock_enable_next && (&lane_locked_next);
    end
  end

  // An attempt that starts at a late lane's marker fails even at a legal
  // skew, because the early lanes' next marker is a training cycle away. It
  // restarts without a report and the retry starts at an early lane, so only
  // a second failure in a row is a lane error. When the lock enable falls,
  // alignment stops a cycle before the lanes stop writing: in that cycle a
  // late lane can no longer start while the early ones reach their fill
  // limit, so an overrun is a lane error only while alignment is enabled.
  assign align_enable  = align_enable_q;
  assign all_started   = &lane_started;
  assign fill_overrun  = !reading_q && !all_started && (|lane_fill_limit);
  assign skew_error    = fill_overrun && retry_q && align_enable_q;
  assign align_restart = fill_overrun;

  always_ff @(posedge clk) begin
    if (!rst_n || !lock_enable_q) begin
      retry_q <= 1'b0;
    end else if (fill_overrun) begin
      retry_q <= 1'b1;
    end
  end

  // Reading starts the cycle after the last lane has written its marker.
  always_ff @(posedge clk) begin
    if (!rst_n || !lock_enable_q || fill_overrun) begin
      reading_q <= 1'b0;
    end else if (all_started) begin
      reading_q <= 1'b1;
    end
  end

  assign reading = reading_q;

  // ==========================================================================
  // Flit register
  // ==========================================================================

  logic                 flit_valid_q;
  logic [FLIT_BITS-1:0] flit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid_q <= 1'b0;
    end else begin
      flit_valid_q <= reading_q;
    end
  end

  always_ff @(posedge clk) begin
    flit_q <= lane_words;
  end

  assign flit_valid = flit_valid_q;
  assign flit       = flit_q;

  // ==========================================================================
  // Training flit detection
  // ==========================================================================

  logic [LANES-1:0] word_training;
  logic [LANES-1:0] word_ts2;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [15:0] word;

    assign word             = flit_q[16*l +: 16];
    assign word_ts2[l]      = (word == TS2_MARK) || (word == TS2_FILL);
    assign word_training[l] = word_ts2[l] || (word == TS1_MARK) || (word == TS1_FILL);
  end

  assign flit_training = &word_training;
  assign flit_ts2      = &word_ts2;

endmodule
