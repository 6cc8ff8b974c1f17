package psel_pkg;

  // sizing
  localparam int SLOTS = 6;
  localparam int CANDS = 8;
  localparam int LINKS = 6;
  localparam int ENGINES = 6;

  // link format
  localparam int DIST_W = 22;
  localparam int LEN_W = 10;
  localparam int CAND_W = DIST_W + LEN_W;
  localparam int DATA_W = 8 + CANDS * CAND_W;

  // records
  localparam int REC_W = 64;
  localparam int BEAT_RECS = 4;
  localparam int BEAT_W = REC_W * BEAT_RECS;
  localparam logic [1:0] KIND_LIT = 2'd0;
  localparam logic [1:0] KIND_COPY = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_START = 2'd3;

  // credits
  localparam int INTAKE_CREDITS = 8;
  localparam int LANE_CREDITS = 8;

  // tables
  localparam int TB_ADDR_W = 10;
  localparam int TB_DATA_W = 64;
  localparam int RUN_MAX = 2048;

  // scan
  localparam int ENGINE_CHAINS = 8;
  localparam int TOP_CLK_CHAINS = 8;
  localparam int SCAN_W = ENGINES * ENGINE_CHAINS + TOP_CLK_CHAINS + 1;

endpackage
