// ============================================================================
// d2d_link_slice.sv : register slice and error counters of one link
// ============================================================================

module d2d_link_slice (
  input  logic             clk,
  input  logic             rst_n,

  // From registers and sequencer
  input  logic             enable,
  input  logic             retrain,
  input  logic [7:0]       far_r_depth,
  input  logic [7:0]       far_b_depth,
  input  logic [9:0]       replay_timeout,
  input  logic             grant,
  input  logic [7:0]       err_clear,
  input  logic             read_select,
  input  logic [3:0]       read_offset,

  // To registers and sequencer
  output logic             request,
  output logic [31:0]      read_value,

  // Partition side
  output logic             cfg_enable,
  output logic             cfg_retrain,
  output logic [7:0]       cfg_far_r_depth,
  output logic [7:0]       cfg_far_b_depth,
  output logic [9:0]       cfg_replay_timeout,
  output logic             trn_grant,
  input  logic [2:0]       sts_state,
  input  logic [15:0]      sts_lane_locked,
  input  logic             trn_req,
  input  logic [7:0]       err_event
);

  // ==========================================================================
  // Slice registers
  // ==========================================================================

  logic [2:0]  state;
  logic [15:0] lane_locked;
  logic [7:0]  event_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable         <= 1'b1;
      cfg_retrain        <= 1'b0;
      cfg_far_r_depth    <= 8'h20;
      cfg_far_b_depth    <= 8'h20;
      cfg_replay_timeout <= 10'h100;
      trn_grant          <= 1'b0;
      state              <= 3'd0;
      lane_locked        <= 16'd0;
      request            <= 1'b0;
      event_seen         <= 8'd0;
    end else begin
      cfg_enable         <= enable;
      cfg_retrain        <= retrain;
      cfg_far_r_depth    <= far_r_depth;
      cfg_far_b_depth    <= far_b_depth;
      cfg_replay_timeout <= replay_timeout;
      trn_grant          <= grant;
      state              <= sts_state;
      lane_locked        <= sts_lane_locked;
      request            <= trn_req;
      event_seen         <= err_event;
    end
  end

  // ==========================================================================
  // Error counters
  // ==========================================================================

  logic [7:0][15:0] err_count;

  // A clear wins over an event in the same cycle
  for (genvar code = 0; code < 8; code++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n || err_clear[code]) begin
        err_count[code] <= 16'd0;
      end else if (event_seen[code] && err_count[code] != 16'hFFFF) begin
        err_count[code] <= err_count[code] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Read select
  // ==========================================================================

  // Only the addressed slice loads its copy of the offset, so the eight
  // copies differ and synthesis cannot merge them into one far-reaching set.
  // The copy and the read value have no reset, since nothing samples them
  // before an access has passed through.
  logic [3:0] offset;

  always_ff @(posedge clk) begin
    if (read_select) begin
      offset <= read_offset;
    end
  end

  // FAR_DEPTH and REPLAY_TIMEOUT read back from the cfg flops, which lag the
  // core registers by one cycle, far less than a handshake.
  always_ff @(posedge clk) begin
    if (offset[3]) begin
      read_value <= {16'd0, err_count[offset[2:0]]};
    end else begin
      case (offset[2:0])
        3'd0:    read_value <= {16'd0, cfg_far_b_depth, cfg_far_r_depth};
        3'd1:    read_value <= {22'd0, cfg_replay_timeout};
        3'd2:    read_value <= {lane_locked, 13'd0, state};
        default: read_value <= 32'd0;
      endcase
    end
  end

endmodule
