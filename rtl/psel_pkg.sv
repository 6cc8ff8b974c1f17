package psel_pkg;

  // sizing
  localparam int SLOTS = 5;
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

  // pipeline
  localparam int STAGES = 7;
  localparam int ST_CONTEXT = 1;
  localparam int ST_LITERAL = 2;
  localparam int ST_DISTANCE = 3;
  localparam int ST_ESTIMATE = 4;
  localparam int ST_SHORT = 5;
  localparam int ST_TOTAL = 6;
  localparam int ST_DECIDE = 7;
  localparam int OUTCOMES = SLOTS + 3;
  localparam int RINGS = SLOTS + 1;
  localparam int RUN_W = 11;
  localparam int GAIN_W = 19;
  localparam int DCOST_W = 9;
  localparam int OFFSET_W = DIST_W + 1;
  localparam int INDEX_W = 3;

  // ring at the start of a stream
  localparam logic [DIST_W-1:0] RING_INIT0 = 22'd4;
  localparam logic [DIST_W-1:0] RING_INIT1 = 22'd11;
  localparam logic [DIST_W-1:0] RING_INIT2 = 22'd15;
  localparam logic [DIST_W-1:0] RING_INIT3 = 22'd16;

  typedef struct packed {
    logic [2:0] link;
    logic [1:0] npostfix;
    logic [3:0] ndirect;
    logic [1:0] mode;
    logic [4:0] wbits;
  } stream_param_t;

  typedef struct packed {
    logic [8:0] code;
    logic [4:0] bits;
    logic [20:0] extra;
  } dist_code_t;

  // insert length codes
  function automatic logic [4:0] insert_code(input logic [11:0] len);
    if (len < 12'd6) return len[4:0];
    if (len < 12'd8) return 5'd6;
    if (len < 12'd10) return 5'd7;
    if (len < 12'd14) return 5'd8;
    if (len < 12'd18) return 5'd9;
    if (len < 12'd26) return 5'd10;
    if (len < 12'd34) return 5'd11;
    if (len < 12'd50) return 5'd12;
    if (len < 12'd66) return 5'd13;
    if (len < 12'd98) return 5'd14;
    if (len < 12'd130) return 5'd15;
    if (len < 12'd194) return 5'd16;
    if (len < 12'd322) return 5'd17;
    if (len < 12'd578) return 5'd18;
    if (len < 12'd1090) return 5'd19;
    return 5'd20;
  endfunction

  // insert code of run + ahead, with the thresholds moved instead of an adder
  function automatic logic [4:0] insert_code_ahead(input logic [RUN_W-1:0] run, input int ahead);
    if (run < RUN_W'(6 - ahead)) return 5'(run) + 5'(ahead);
    if (run < RUN_W'(8 - ahead)) return 5'd6;
    if (run < RUN_W'(10 - ahead)) return 5'd7;
    if (run < RUN_W'(14 - ahead)) return 5'd8;
    if (run < RUN_W'(18 - ahead)) return 5'd9;
    if (run < RUN_W'(26 - ahead)) return 5'd10;
    if (run < RUN_W'(34 - ahead)) return 5'd11;
    if (run < RUN_W'(50 - ahead)) return 5'd12;
    if (run < RUN_W'(66 - ahead)) return 5'd13;
    if (run < RUN_W'(98 - ahead)) return 5'd14;
    if (run < RUN_W'(130 - ahead)) return 5'd15;
    if (run < RUN_W'(194 - ahead)) return 5'd16;
    if (run < RUN_W'(322 - ahead)) return 5'd17;
    if (run < RUN_W'(578 - ahead)) return 5'd18;
    if (run < RUN_W'(1090 - ahead)) return 5'd19;
    if (run <= RUN_W'(2047 - ahead)) return 5'd20;
    return {2'd0, run[2:0] + 3'(ahead)};
  endfunction

  function automatic logic [10:0] insert_base(input logic [4:0] code);
    case (code)
      5'd6: return 11'd6;
      5'd7: return 11'd8;
      5'd8: return 11'd10;
      5'd9: return 11'd14;
      5'd10: return 11'd18;
      5'd11: return 11'd26;
      5'd12: return 11'd34;
      5'd13: return 11'd50;
      5'd14: return 11'd66;
      5'd15: return 11'd98;
      5'd16: return 11'd130;
      5'd17: return 11'd194;
      5'd18: return 11'd322;
      5'd19: return 11'd578;
      5'd20: return 11'd1090;
      default: return {6'd0, code};
    endcase
  endfunction

  function automatic logic [3:0] insert_bits(input logic [4:0] code);
    case (code)
      5'd6, 5'd7: return 4'd1;
      5'd8, 5'd9: return 4'd2;
      5'd10, 5'd11: return 4'd3;
      5'd12, 5'd13: return 4'd4;
      5'd14, 5'd15: return 4'd5;
      5'd16: return 4'd6;
      5'd17: return 4'd7;
      5'd18: return 4'd8;
      5'd19: return 4'd9;
      5'd20: return 4'd10;
      default: return 4'd0;
    endcase
  endfunction

  // copy length codes
  function automatic logic [4:0] copy_code(input logic [LEN_W-1:0] len);
    if (len < 10'd2) return 5'd0;
    if (len < 10'd10) return len[4:0] - 5'd2;
    if (len < 10'd12) return 5'd8;
    if (len < 10'd14) return 5'd9;
    if (len < 10'd18) return 5'd10;
    if (len < 10'd22) return 5'd11;
    if (len < 10'd30) return 5'd12;
    if (len < 10'd38) return 5'd13;
    if (len < 10'd54) return 5'd14;
    if (len < 10'd70) return 5'd15;
    if (len < 10'd102) return 5'd16;
    if (len < 10'd134) return 5'd17;
    if (len < 10'd198) return 5'd18;
    if (len < 10'd326) return 5'd19;
    if (len < 10'd582) return 5'd20;
    return 5'd21;
  endfunction

  function automatic logic [LEN_W-1:0] copy_base(input logic [4:0] code);
    case (code)
      5'd8: return 10'd10;
      5'd9: return 10'd12;
      5'd10: return 10'd14;
      5'd11: return 10'd18;
      5'd12: return 10'd22;
      5'd13: return 10'd30;
      5'd14: return 10'd38;
      5'd15: return 10'd54;
      5'd16: return 10'd70;
      5'd17: return 10'd102;
      5'd18: return 10'd134;
      5'd19: return 10'd198;
      5'd20: return 10'd326;
      5'd21: return 10'd582;
      default: return {5'd0, code} + 10'd2;
    endcase
  endfunction

  function automatic logic [3:0] copy_bits(input logic [4:0] code);
    case (code)
      5'd8, 5'd9: return 4'd1;
      5'd10, 5'd11: return 4'd2;
      5'd12, 5'd13: return 4'd3;
      5'd14, 5'd15: return 4'd4;
      5'd16, 5'd17: return 4'd5;
      5'd18: return 4'd6;
      5'd19: return 4'd7;
      5'd20: return 4'd8;
      5'd21: return 4'd9;
      default: return 4'd0;
    endcase
  endfunction

  // distance codes, RFC 7932 section 4
  function automatic logic [6:0] direct_count(input logic [1:0] npostfix, input logic [3:0] ndirect);
    return {3'd0, ndirect} << npostfix;
  endfunction

  function automatic logic [OFFSET_W-1:0] dist_offset(input logic [DIST_W-1:0] distance, input logic [1:0] npostfix, input logic [3:0] ndirect);
    logic [OFFSET_W-1:0] bias;
    bias = (OFFSET_W'(4) << npostfix) - OFFSET_W'(direct_count(npostfix, ndirect)) - OFFSET_W'(1);
    return OFFSET_W'(distance) + bias;
  endfunction

  function automatic logic is_direct(input logic [DIST_W-1:0] distance, input logic [1:0] npostfix, input logic [3:0] ndirect);
    return distance <= DIST_W'(direct_count(npostfix, ndirect));
  endfunction

  function automatic logic [4:0] offset_top(input logic [OFFSET_W-1:0] offset);
    logic [4:0] top;
    top = 5'd0;
    for (int i = 1; i < OFFSET_W; i++) begin
      if (offset[i]) top = 5'(i);
    end
    return top;
  endfunction

  function automatic dist_code_t dist_long(input logic [6:0] near_value, input logic [OFFSET_W-1:0] offset, input logic [4:0] top, input logic direct, input logic [1:0] npostfix, input logic [3:0] ndirect);
    dist_code_t result;
    logic [4:0] low;
    logic [4:0] bits;
    logic high;
    logic [OFFSET_W-1:0] below;
    logic [8:0] prefix;
    low = top - 5'd1;
    high = |(offset & (OFFSET_W'(1) << low));
    bits = low - {3'd0, npostfix};
    below = offset & ((OFFSET_W'(1) << low) - OFFSET_W'(1));
    prefix = ((9'({bits, 1'b0}) - 9'd2 + 9'(high)) << npostfix) | 9'(offset & ((OFFSET_W'(1) << npostfix) - OFFSET_W'(1)));
    if (direct) begin
      result.code = 9'(near_value) + 9'd15;
      result.bits = 5'd0;
      result.extra = 21'd0;
    end else begin
      result.code = 9'd16 + 9'(direct_count(npostfix, ndirect)) + prefix;
      result.bits = bits;
      result.extra = 21'(below >> npostfix);
    end
    return result;
  endfunction

  // a equals b + 1, without a carry chain
  function automatic logic one_above(input logic [DIST_W-3:0] a, input logic [DIST_W-3:0] b);
    logic [DIST_W-3:0] flip;
    logic low_ones;
    flip = a ^ b;
    low_ones = flip[0];
    for (int i = 1; i < DIST_W - 2; i++) begin
      low_ones = low_ones & (~flip[i] | flip[i-1]);
    end
    return low_ones & ((b & flip) == (flip >> 1));
  endfunction

  // short distance codes: bit 0 equal, then -1, +1, -2, +2, -3, +3
  // the difference follows from blocks of four being equal or adjacent and from the two low
  // bits, without a subtraction
  function automatic logic [6:0] ring_near(input logic [DIST_W-1:0] distance, input logic [DIST_W-1:0] entry);
    logic same;
    logic above;
    logic below;
    logic [2:0] low;
    logic [6:0] near;
    same = distance[DIST_W-1:2] == entry[DIST_W-1:2];
    above = one_above(distance[DIST_W-1:2], entry[DIST_W-1:2]);
    below = one_above(entry[DIST_W-1:2], distance[DIST_W-1:2]);
    low = {1'b0, distance[1:0]} - {1'b0, entry[1:0]};
    near[0] = same & (low == 3'd0);
    near[1] = (same & (low == 3'd7)) | (below & (low == 3'd3));
    near[2] = (same & (low == 3'd1)) | (above & (low == 3'd5));
    near[3] = (same & (low == 3'd6)) | (below & (low == 3'd2));
    near[4] = (same & (low == 3'd2)) | (above & (low == 3'd6));
    near[5] = (same & (low == 3'd5)) | (below & (low == 3'd1));
    near[6] = (same & (low == 3'd3)) | (above & (low == 3'd7));
    return near;
  endfunction

  function automatic logic [15:0] short_match(input logic [6:0] near0, input logic [6:0] near1, input logic equal2, input logic equal3);
    return {near1[6:1], near0[6:1], equal3, equal2, near1[0], near0[0]};
  endfunction

  function automatic logic [3:0] lowest_code(input logic [15:0] match);
    logic [3:0] code;
    code = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (match[i]) code = 4'(i);
    end
    return code;
  endfunction

endpackage
