// ============================================================================
// d2d_tx_lane.sv : transmit lane output register
// ============================================================================

module d2d_tx_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        send_training,
  input  logic        send_flit,
  input  logic [15:0] training_word,
  input  logic [15:0] flit_word,
  output logic [15:0] tx_pin
);

  logic [15:0] tx_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_word_q <= 16'd0;
    end else if (send_training) begin
      tx_word_q <= training_word;
    end else if (send_flit) begin
      tx_word_q <= flit_word;
    end else begin
      tx_word_q <= 16'd0;
    end
  end

  assign tx_pin = tx_word_q;

endmodule
