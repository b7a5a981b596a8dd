// ============================================================================
// d2d_rx_link.sv : header decode, sequence check and far-side state
// ============================================================================

module d2d_rx_link
  import d2d_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           link_state,
  input  logic                 link_clear,
  input  logic                 checked_valid,
  input  logic                 checked_good,
  input  logic                 checked_training,
  input  logic [35:0]          checked_header,
  input  logic                 checked_answer,
  input  logic                 aw_slot_valid,
  input  logic                 ar_slot_valid,
  output logic [7:0]           ack,
  output logic                 nak_epoch,
  output logic [7:0]           far_ack,
  output logic                 far_ack_advance,
  output logic [7:0]           far_r_freed,
  output logic [7:0]           far_b_freed,
  output logic                 nak_rewind,
  output logic                 aw_write,
  output logic                 ar_write,
  output logic                 w_write,
  output logic                 flit_bad,
  output logic                 flit_good,
  output logic                 init_request,
  output logic                 init_answer,
  output logic                 answer_end,
  output logic                 crc_error,
  output logic                 ahead_error,
  output logic                 type_error
);

  // ==========================================================================
  // Header decode
  // ==========================================================================

  logic [2:0] flit_type;
  logic [7:0] flit_seq;
  logic [7:0] flit_ack;
  logic       flit_epoch;
  logic [7:0] flit_credit0;
  logic [7:0] flit_credit1;
  logic       flit_answer;

  assign flit_type    = checked_header[2:0];
  assign flit_seq     = checked_header[10:3];
  assign flit_ack     = checked_header[18:11];
  assign flit_epoch   = checked_header[19];
  assign flit_credit0 = checked_header[27:20];
  assign flit_credit1 = checked_header[35:28];
  assign flit_answer  = checked_answer;

  logic receiving;
  logic processing;
  logic type_init;
  logic type_payload;
  logic type_known;

  assign receiving    = (link_state == STATE_INIT_WAIT) || (link_state == STATE_INIT_ANSWER) ||
                        (link_state == STATE_ACTIVE);
  assign processing   = (link_state == STATE_INIT_ANSWER) || (link_state == STATE_ACTIVE);
  assign type_init    = flit_type == TYPE_INIT;
  assign type_payload = (flit_type == TYPE_WBEAT) || (flit_type == TYPE_ADDR);
  assign type_known   = type_payload || type_init || (flit_type == TYPE_IDLE);

  // ==========================================================================
  // Flit classes
  // ==========================================================================

  logic flit_in;
  logic good;
  logic normal;
  logic payload;

  // Flits made only of training words are dropped without a report.
  assign flit_in = checked_valid && receiving && !checked_training;
  assign good    = flit_in && checked_good;
  assign normal  = good && processing && type_known && !type_init;
  assign payload = normal && type_payload;

  assign flit_bad     = flit_in && !checked_good;
  assign flit_good    = good;
  assign init_request = good && type_init && !flit_answer;
  assign init_answer  = good && type_init && flit_answer;
  assign answer_end   = good && type_known && !(type_init && !flit_answer);
  assign crc_error    = flit_bad;
  assign type_error   = good && processing && !type_known;

  // ==========================================================================
  // Sequence check
  // ==========================================================================

  logic [7:0] expected_q;
  logic [7:0] ack_q;
  logic       nak_open_q;
  logic       nak_epoch_q;
  logic [7:0] distance;
  logic       accept;
  logic       duplicate;
  logic       nak_start;

  assign distance    = flit_seq - expected_q;
  assign duplicate   = distance >= 8'd192;
  assign accept      = payload && (distance == 8'd0);
  assign ahead_error = payload && (distance != 8'd0) && !duplicate;
  assign nak_start   = !nak_open_q && (ahead_error ||
                                       ((type_error || flit_bad) && (link_state == STATE_ACTIVE)));

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      expected_q  <= 8'd0;
      ack_q       <= 8'd255;
      nak_open_q  <= 1'b0;
      nak_epoch_q <= 1'b0;
    end else if (accept) begin
      expected_q <= expected_q + 8'd1;
      ack_q      <= flit_seq;
      nak_open_q <= 1'b0;
    end else if (nak_start) begin
      nak_open_q  <= 1'b1;
      nak_epoch_q <= !nak_epoch_q;
    end
  end

  assign ack       = ack_q;
  assign nak_epoch = nak_epoch_q;

  // ==========================================================================
  // Queue writes
  // ==========================================================================

  assign w_write  = accept && (flit_type == TYPE_WBEAT);
  assign aw_write = accept && (flit_type == TYPE_ADDR) && aw_slot_valid;
  assign ar_write = accept && (flit_type == TYPE_ADDR) && ar_slot_valid;

  // ==========================================================================
  // Far-side acknowledge, epoch and credits
  // ==========================================================================

  logic [7:0] far_ack_q;
  logic       far_epoch_q;
  logic [7:0] far_r_freed_q;
  logic [7:0] far_b_freed_q;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      far_ack_q     <= 8'd255;
      far_epoch_q   <= 1'b0;
      far_r_freed_q <= 8'd0;
      far_b_freed_q <= 8'd0;
    end else if (normal) begin
      far_ack_q     <= flit_ack;
      far_epoch_q   <= flit_epoch;
      far_r_freed_q <= flit_credit0;
      far_b_freed_q <= flit_credit1;
    end
  end

  assign far_ack         = far_ack_q;
  assign far_ack_advance = normal && (flit_ack != far_ack_q);
  assign far_r_freed     = far_r_freed_q;
  assign far_b_freed     = far_b_freed_q;
  assign nak_rewind      = normal && (flit_epoch != far_epoch_q);

endmodule
