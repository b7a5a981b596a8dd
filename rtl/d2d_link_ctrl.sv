// ============================================================================
// d2d_link_ctrl.sv : link state machine, training and error events
// ============================================================================

module d2d_link_ctrl
  import d2d_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Configuration and training handshake
  input  logic        enable,
  input  logic        retrain,
  input  logic        trn_grant,
  output logic        trn_req,
  output logic [2:0]  sts_state,

  // Receiver status
  input  logic        aligned,
  input  logic        skew_error,
  input  logic        checked_valid,
  input  logic        checked_training,
  input  logic        checked_ts2,
  input  logic        flit_bad,
  input  logic        flit_good,
  input  logic        init_request,
  input  logic        init_answer,
  input  logic        answer_end,

  // Error sources
  input  logic        crc_error,
  input  logic        ahead_error,
  input  logic        nak_rewind,
  input  logic        timer_rewind,
  input  logic        type_error,
  input  logic        queue_overflow,
  input  logic        wlast_error,

  // Link control
  output logic [2:0]  link_state,
  output logic        link_active,
  output logic        link_clear,
  output logic        retrain_rewind,
  output logic        lock_enable_next,
  output logic        send_training,
  output logic        send_flit,
  output logic [15:0] training_word,
  output logic        send_init_request,
  output logic        send_init_answer,
  output logic [7:0]  err_event
);

  logic [2:0] state_q;
  logic       receiving;

  assign receiving = (state_q == STATE_INIT_WAIT) || (state_q == STATE_INIT_ANSWER) ||
                     (state_q == STATE_ACTIVE);

  // ==========================================================================
  // Training pattern
  // ==========================================================================

  localparam logic [TRAIN_INDEX_BITS-1:0] LAST_WORD = TRAIN_INDEX_BITS'(TRAIN_CYCLE - 1);

  logic [TRAIN_INDEX_BITS-1:0] word_index_q;
  logic                        at_marker;
  logic                        ts2_mode_q;
  logic                        send_ts2;
  logic [4:0]                  ts2_sent_q;
  logic [3:0]                  ts2_received_q;
  logic                        training;
  logic                        training_done;

  // The pattern kind changes only at a marker.
  assign training      = state_q == STATE_TRAINING;
  assign at_marker     = word_index_q == '0;
  assign send_ts2      = at_marker ? aligned : ts2_mode_q;
  assign training_word = at_marker ? (send_ts2 ? TS2_MARK : TS1_MARK)
                                   : (send_ts2 ? TS2_FILL : TS1_FILL);
  assign training_done = aligned && (ts2_received_q == 4'd8) && (ts2_sent_q == 5'd16);

  always_ff @(posedge clk) begin
    if (!rst_n || !training) begin
      word_index_q   <= '0;
      ts2_mode_q     <= 1'b0;
      ts2_sent_q     <= 5'd0;
      ts2_received_q <= 4'd0;
    end else begin
      word_index_q <= (word_index_q == LAST_WORD) ? '0 : word_index_q + 1'b1;
      ts2_mode_q   <= send_ts2;
      if (send_ts2 && ts2_sent_q != 5'd16) begin
        ts2_sent_q <= ts2_sent_q + 5'd1;
      end
      if (skew_error) begin
        ts2_received_q <= 4'd0;
      end else if (checked_valid && checked_ts2 && ts2_received_q != 4'd8) begin
        ts2_received_q <= ts2_received_q + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Link loss
  // ==========================================================================

  // A far side that was reset sends TS1 on every lane. A flit counts towards
  // link loss when it is made of training words only, at least one of them a
  // TS1 word; the fourth such flit in a row is link loss. A flit with a
  // legal header is never made of training words only (header bits 47:45
  // are 0, and no training word starts with three zeros), so no legal flit
  // counts, whatever its data. TS2 flits do not count: the far side may
  // still be finishing its training when this side leaves its own.
  logic [4:0] bad_count_q;
  logic [1:0] ts1_flits_q;
  logic       ts1_flit;
  logic       ts1_run;
  logic       link_loss;
  logic       leave;

  assign ts1_flit = checked_valid && checked_training && !checked_ts2;
  assign ts1_run  = ts1_flit && (ts1_flits_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || !receiving) begin
      ts1_flits_q <= 2'd0;
    end else if (checked_valid) begin
      if (!ts1_flit) begin
        ts1_flits_q <= 2'd0;
      end else if (ts1_flits_q != 2'd3) begin
        ts1_flits_q <= ts1_flits_q + 2'd1;
      end
    end
  end

  assign link_loss = receiving && (ts1_run || (flit_bad && bad_count_q == 5'd31));
  assign leave     = receiving && (retrain || link_loss);

  always_ff @(posedge clk) begin
    if (!rst_n || !receiving || flit_good) begin
      bad_count_q <= 5'd0;
    end else if (flit_bad) begin
      bad_count_q <= bad_count_q + 5'd1;
    end
  end

  // ==========================================================================
  // Link state
  // ==========================================================================

  logic       init_needed_q;
  logic [2:0] state_next;

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_DISABLED: begin
        state_next = STATE_WAIT_TRAIN;
      end
      STATE_WAIT_TRAIN: begin
        if (trn_grant) begin
          state_next = STATE_TRAINING;
        end
      end
      STATE_TRAINING: begin
        if (!trn_grant) begin
          state_next = STATE_WAIT_TRAIN;
        end else if (training_done) begin
          state_next = init_needed_q ? STATE_INIT_WAIT : STATE_ACTIVE;
        end
      end
      STATE_INIT_WAIT: begin
        if (leave) begin
          state_next = STATE_WAIT_TRAIN;
        end else if (init_request) begin
          state_next = STATE_INIT_ANSWER;
        end else if (init_answer) begin
          state_next = STATE_ACTIVE;
        end
      end
      STATE_INIT_ANSWER: begin
        if (leave) begin
          state_next = STATE_WAIT_TRAIN;
        end else if (answer_end) begin
          state_next = STATE_ACTIVE;
        end
      end
      STATE_ACTIVE: begin
        if (leave) begin
          state_next = STATE_WAIT_TRAIN;
        end else if (init_request) begin
          state_next = STATE_INIT_ANSWER;
        end
      end
      default: begin
        state_next = STATE_DISABLED;
      end
    endcase
    if (!enable) begin
      state_next = STATE_DISABLED;
    end
  end

  logic trn_req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= STATE_DISABLED;
      init_needed_q <= 1'b1;
      trn_req_q     <= 1'b0;
    end else begin
      state_q   <= state_next;
      trn_req_q <= (state_next == STATE_WAIT_TRAIN) || (state_next == STATE_TRAINING);
      if (state_next == STATE_INIT_ANSWER || state_next == STATE_ACTIVE) begin
        init_needed_q <= 1'b0;
      end
    end
  end

  // The receive lanes hold their own copy of the lock enable, which is
  // training or receiving. Its next value is formed here from the state
  // rules, without the full next-state decode.
  assign lock_enable_next = enable &&
                            ((trn_grant && (state_q == STATE_WAIT_TRAIN || training)) ||
                             (receiving && !leave));

  assign trn_req           = trn_req_q;
  assign sts_state         = state_q;
  assign link_state        = state_q;
  assign link_active       = state_q == STATE_ACTIVE;
  assign link_clear        = (state_q == STATE_ACTIVE) && init_request;
  assign retrain_rewind    = training && (state_next == STATE_ACTIVE);
  assign send_training     = training;
  assign send_flit         = receiving;
  assign send_init_answer  = state_q == STATE_INIT_ANSWER;

  // Requests are merged in every state while an INIT is owed, training
  // included, so the flits still in the transmit pipeline when training ends
  // are requests as well. The lanes send none of them before INIT_WAIT.
  assign send_init_request = init_needed_q;

  // ==========================================================================
  // Error events
  // ==========================================================================

  logic [5:0] err_event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_event_q <= 6'd0;
    end else begin
      err_event_q[ERR_CRC]          <= crc_error;
      err_event_q[ERR_AHEAD]        <= ahead_error;
      err_event_q[ERR_NAK_REWIND]   <= nak_rewind;
      err_event_q[ERR_TIMER_REWIND] <= timer_rewind;
      err_event_q[ERR_LANE]         <= skew_error || link_loss;
      err_event_q[ERR_PROTOCOL]     <= type_error || queue_overflow || wlast_error;
    end
  end

  // Codes 6 and 7 are held for the W queue check bits.
  assign err_event = {2'b00, err_event_q};

endmodule
