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

  // A grant that runs out is judged at the partition's ports. The partition
  // sees the grant one cycle late through its slice register, and a
  // training that ends in its last granted cycle drops trn_req at the
  // partition's port one cycle later, which reaches this sequencer through
  // the slice one more cycle on. So a grant that runs out is judged three
  // cycles after it: the link failed if its request still stands then. A
  // timeout of 0 can run out every other cycle, so each of the three
  // cycles holds its own link.
  logic [2:0]      judge_q;
  logic [2:0][2:0] judge_link_q;
  logic            failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judge_q      <= 3'b000;
      judge_link_q <= '0;
    end else begin
      judge_q      <= {judge_q[1:0], timed_out};
      judge_link_q <= {judge_link_q[1:0], current};
    end
  end

  assign failed = judge_q[2] & request[judge_link_q[2]];

  for (genvar k = 0; k < 8; k++) begin : g_fails
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        train_fails[k] <= 16'd0;
      end else if (failed && judge_link_q[2] == 3'(k) && train_fails[k] != 16'hFFFF) begin
        train_fails[k] <= train_fails[k] + 16'd1;
      end
    end
  end

endmodule
