// ============================================================================
// d2d_train_seq.sv : round-robin training sequencer for eight links
// ============================================================================

module d2d_train_seq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      train_timeout,
  input  logic [7:0]       link_enable,
  input  logic [7:0]       request,
  output logic [7:0]       grant,
  output logic [7:0][15:0] train_fails
);

  // ==========================================================================
  // Round-robin search
  // ==========================================================================

  logic [7:0]  eligible;
  logic        granting;
  logic [2:0]  current;
  logic [15:0] remaining;
  logic        found;
  logic [2:0]  candidate;
  logic [2:0]  index;

  assign eligible = request & link_enable;

  // Search starts at the link after the one served last
  always_comb begin
    found     = 1'b0;
    candidate = current;
    index     = current;
    for (int step = 1; step <= 8; step++) begin
      index = current + 3'(step);
      if (!found && eligible[index]) begin
        found     = 1'b1;
        candidate = index;
      end
    end
  end

  // ==========================================================================
  // Grant and timeout
  // ==========================================================================

  logic released;
  logic timed_out;

  assign released  = granting & ~request[current];
  assign timed_out = granting & request[current] & (remaining <= 16'd1);

  // Link 7 counts as served last, so link 0 is searched first after reset.
  // A timeout of 0 grants for one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granting  <= 1'b0;
      current   <= 3'd7;
      remaining <= 16'd0;
    end else if (granting) begin
      if (released || timed_out) begin
        granting <= 1'b0;
      end
      remaining <= remaining - 16'd1;
    end else if (found) begin
      granting  <= 1'b1;
      current   <= candidate;
      remaining <= train_timeout;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      grant[k] = granting & (current == 3'(k));
    end
  end

  // ==========================================================================
  // TRAIN_FAILS
  // ==========================================================================

  for (genvar k = 0; k < 8; k++) begin : g_fails
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        train_fails[k] <= 16'd0;
      end else if (timed_out && current == 3'(k) && train_fails[k] != 16'hFFFF) begin
        train_fails[k] <= train_fails[k] + 16'd1;
      end
    end
  end

endmodule
