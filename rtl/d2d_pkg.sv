// ============================================================================
// d2d_pkg.sv : link-wide constants of Borba-D2D
// ============================================================================

package d2d_pkg;

  // Sizing
  localparam int DESKEW_DEPTH = 6;

  // Flit types
  localparam logic [2:0] TYPE_IDLE  = 3'd0;
  localparam logic [2:0] TYPE_INIT  = 3'd1;
  localparam logic [2:0] TYPE_WBEAT = 3'd2;
  localparam logic [2:0] TYPE_ADDR  = 3'd3;
  localparam logic [2:0] TYPE_RBEAT = 3'd4;
  localparam logic [2:0] TYPE_BPAIR = 3'd5;

  // Training words
  localparam logic [15:0] TS1_MARK = 16'hBC1E;
  localparam logic [15:0] TS1_FILL = 16'h4A1E;
  localparam logic [15:0] TS2_MARK = 16'hBC2D;
  localparam logic [15:0] TS2_FILL = 16'h4A2D;

  // Training cycle
  localparam int TRAIN_CYCLE      = 16;
  localparam int TRAIN_INDEX_BITS = $clog2(TRAIN_CYCLE);

  // Link states
  localparam logic [2:0] STATE_DISABLED    = 3'd0;
  localparam logic [2:0] STATE_WAIT_TRAIN  = 3'd1;
  localparam logic [2:0] STATE_TRAINING    = 3'd2;
  localparam logic [2:0] STATE_INIT_WAIT   = 3'd3;
  localparam logic [2:0] STATE_INIT_ANSWER = 3'd4;
  localparam logic [2:0] STATE_ACTIVE      = 3'd5;

  // Flit geometry
  localparam int LANES        = 16;
  localparam int FLIT_BITS    = 256;
  localparam int CRC_SPAN     = 240;
  localparam int PAYLOAD_LSB  = 48;
  localparam int PAYLOAD_BITS = 192;

  // Payload widths
  localparam int REQUEST_BITS = 85;
  localparam int WBEAT_BITS   = 145;
  localparam int RBEAT_BITS   = 139;
  localparam int BRESP_BITS   = 10;
  localparam int ADDR_BITS    = 172;

  // Replay window
  localparam int REPLAY_DEPTH = 64;

  // Error codes
  localparam int ERR_CRC          = 0;
  localparam int ERR_AHEAD        = 1;
  localparam int ERR_NAK_REWIND   = 2;
  localparam int ERR_TIMER_REWIND = 3;
  localparam int ERR_LANE         = 4;
  localparam int ERR_PROTOCOL     = 5;

  // CRC-16
  localparam logic [15:0] CRC_POLY     = 16'h1021;
  localparam logic [15:0] CRC_OF_ZEROS = 16'h2A45;

  // Row b of CRC_MASKS selects the flit bits whose parity is bit b of the CRC.
  // The preset is left out of the rows and added as CRC_OF_ZEROS, because the
  // CRC is linear.
  typedef logic [15:0][CRC_SPAN-1:0] crc_masks_t;

  function automatic crc_masks_t crc16_masks();
    crc_masks_t          rows;
    logic [CRC_SPAN-1:0] feedback;
    rows = '0;
    for (int i = CRC_SPAN - 1; i >= 0; i--) begin
      feedback    = rows[15];
      feedback[i] = !feedback[i];
      for (int b = 15; b > 0; b--) begin
        rows[b] = rows[b-1] ^ (CRC_POLY[b] ? feedback : '0);
      end
      rows[0] = CRC_POLY[0] ? feedback : '0;
    end
    return rows;
  endfunction

  localparam crc_masks_t CRC_MASKS = crc16_masks();

endpackage
