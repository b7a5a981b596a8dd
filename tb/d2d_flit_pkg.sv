// ============================================================================
// d2d_flit_pkg.sv : flit fields, CRC and bench error count
// ============================================================================

package d2d_flit_pkg;

  import d2d_pkg::*;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int unsigned error_count;
  int unsigned error_limit = 20;

  function automatic void fail(string where, string text);
    error_count++;
    if (error_count > error_limit) begin
      return;
    end
    $display("ERROR %0t %s: %s", $time, where, text);
    if (error_count == error_limit) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Flit layout
  // ==========================================================================

  localparam logic [2:0] TYPE_RESERVED = 3'd6;

  typedef struct packed {
    logic [3:0]  region;
    logic [3:0]  qos;
    logic [2:0]  prot;
    logic [3:0]  cache;
    logic        lock;
    logic [1:0]  burst;
    logic [2:0]  size;
    logic [7:0]  len;
    logic [7:0]  id;
    logic [47:0] addr;
  } request_t;

  typedef struct packed {
    logic [2:0]  zero;
    logic        answer;
    logic [7:0]  credit2;
    logic [7:0]  credit1;
    logic [7:0]  credit0;
    logic        epoch;
    logic [7:0]  ack;
    logic [7:0]  seq;
    logic [2:0]  kind;
  } header_t;

  typedef struct packed {
    logic [15:0]  crc;
    logic [191:0] payload;
    header_t      header;
  } flit_t;

  function automatic logic [15:0] crc16(logic [239:0] body);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 239; i >= 0; i--) begin
      feedback = crc[15] ^ body[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic flit_t seal(flit_t flit);
    flit.crc = crc16(flit[239:0]);
    return flit;
  endfunction

  function automatic bit crc_good(flit_t flit);
    return crc16(flit[239:0]) == flit.crc;
  endfunction

  function automatic bit is_payload(logic [2:0] kind);
    return kind inside {TYPE_WBEAT, TYPE_ADDR, TYPE_RBEAT, TYPE_BPAIR};
  endfunction

  // Used payload bits per type; the rest must be sent as 0
  function automatic int used_payload_bits(logic [2:0] kind);
    case (kind)
      TYPE_WBEAT: return 145;
      TYPE_ADDR:  return 172;
      TYPE_RBEAT: return 139;
      TYPE_BPAIR: return 22;
      default:    return 0;
    endcase
  endfunction

  // ==========================================================================
  // Training words
  // ==========================================================================

  function automatic bit is_ts1(logic [15:0] word);
    return word == TS1_MARK || word == TS1_FILL;
  endfunction

  function automatic bit is_ts2(logic [15:0] word);
    return word == TS2_MARK || word == TS2_FILL;
  endfunction

  function automatic bit is_marker(logic [15:0] word);
    return word == TS1_MARK || word == TS2_MARK;
  endfunction

  function automatic bit is_fill(logic [15:0] word);
    return word == TS1_FILL || word == TS2_FILL;
  endfunction

  function automatic bit all_training(logic [255:0] flit);
    for (int lane = 0; lane < 16; lane++) begin
      if (!is_ts1(flit[16*lane +: 16]) && !is_ts2(flit[16*lane +: 16])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit any_ts1(logic [255:0] flit);
    for (int lane = 0; lane < 16; lane++) begin
      if (is_ts1(flit[16*lane +: 16])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit all_ts2(logic [255:0] flit);
    for (int lane = 0; lane < 16; lane++) begin
      if (!is_ts2(flit[16*lane +: 16])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // ==========================================================================
  // Data patterns
  // ==========================================================================

  // Same word throughout W and R data
  bit          fixed_data = 0;
  logic [15:0] fixed_word = 16'h0000;

  // Read data of an address that was never written
  function automatic logic [127:0] read_pattern(logic [47:0] addr);
    logic [63:0] word;
    if (fixed_data) begin
      return {8{fixed_word}};
    end
    word = {16'h0, addr[47:4], 4'h0};
    return {word * 64'h9E37_79B9_7F4A_7C15, (word ^ 64'hD2D2_5A5A_0F0F_3C3C) * 64'hC2B2_AE3D_27D4_EB4F};
  endfunction

  function automatic logic [127:0] write_pattern(int unsigned index, int unsigned beat);
    logic [63:0] word;
    if (fixed_data) begin
      return {8{fixed_word}};
    end
    word = {index, beat};
    return {word * 64'hFF51_AFD7_ED55_8CCD, ~word * 64'hC4CE_B9FE_1A85_EC53};
  endfunction

  // Every code appears, EXOKAY included, so that both response bits toggle on
  // each path. The link carries the code without looking at it.
  function automatic logic [1:0] response_pattern(logic [47:0] addr, logic [7:0] id);
    logic [7:0] mix;
    mix = addr[11:4] ^ addr[27:20] ^ id;
    case (mix[2:0])
      3'd5:    return 2'b10;
      3'd6:    return 2'b11;
      3'd7:    return 2'b01;
      default: return 2'b00;
    endcase
  endfunction

  function automatic logic [15:0] strobe_pattern(int unsigned index, int unsigned beat, bit random_strobes);
    logic [31:0] word;
    if (!random_strobes) begin
      return 16'hFFFF;
    end
    word = (index * 32'h9E37_79B1) ^ (beat * 32'h85EB_CA6B);
    word = word ^ (word >> 13);
    return (word[15:0] == '0) ? 16'h0001 : word[15:0];
  endfunction

  // ==========================================================================
  // Transactions of the chiplet
  // ==========================================================================

  localparam int TXN_OPEN      = 0;
  localparam int TXN_DONE      = 1;
  localparam int TXN_ABANDONED = 2;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  class transaction;
    int unsigned index;
    bit          is_write;
    int unsigned generation;
    request_t    request;
    bit          random_strobes;
    int          state;
    longint      deadline;
    bit          issued;
    int unsigned fabric_beats;
    int unsigned received_beats;
    bit          lenient;
    int          bad_beat;

    function new(int unsigned index, bit is_write, int unsigned generation);
      this.index          = index;
      this.is_write       = is_write;
      this.generation     = generation;
      this.request        = '0;
      this.random_strobes = 0;
      this.state          = TXN_OPEN;
      this.deadline       = NEVER;
      this.issued         = 0;
      this.fabric_beats   = 0;
      this.received_beats = 0;
      this.lenient        = 0;
      this.bad_beat       = -1;
    endfunction
  endclass

endpackage
