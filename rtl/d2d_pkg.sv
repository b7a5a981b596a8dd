// ============================================================================
// d2d_pkg.sv : link-wide constants of Borba-D2D
// ============================================================================

package d2d_pkg;

  // Sizing
  localparam int DESKEW_DEPTH = 4;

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

  // Link states
  localparam logic [2:0] STATE_DISABLED    = 3'd0;
  localparam logic [2:0] STATE_WAIT_TRAIN  = 3'd1;
  localparam logic [2:0] STATE_TRAINING    = 3'd2;
  localparam logic [2:0] STATE_INIT_WAIT   = 3'd3;
  localparam logic [2:0] STATE_INIT_ANSWER = 3'd4;
  localparam logic [2:0] STATE_ACTIVE      = 3'd5;

endpackage
