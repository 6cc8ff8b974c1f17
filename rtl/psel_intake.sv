module psel_intake
  import psel_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic [DATA_W-1:0] in_data,
  input  stream_param_t in_param,
  output logic credit,

  input  logic stall,
  output logic [STAGES:1] advance,
  output logic [STAGES:1] valid,
  output logic [STAGES:1] last,
  output logic [STAGES:1][INDEX_W-1:0] index,
  output logic empty,

  output logic [7:0] context_value,
  output logic [7:0] context_prev1,
  output logic [7:0] context_prev2,
  output logic [1:0] context_mode,
  output logic [SLOTS-1:0][LEN_W-1:0] context_len,

  output logic [7:0] literal_value,

  output logic [SLOTS-1:0] dist_read,
  output logic [SLOTS-1:0][6:0] dist_addr,
  output logic [SLOTS-1:0][2:0] distance_code_low,
  output logic [SLOTS-1:0][4:0] distance_bits,
  output logic [SLOTS-1:0][LEN_W-1:0] distance_len,

  output logic [SLOTS-1:0] estimate_slot_valid,
  output logic [SLOTS-1:0][DIST_W-1:0] estimate_dist,


  output logic [SLOTS-1:0] total_slot_valid,
  output logic [SLOTS-1:0][DIST_W-1:0] total_dist,

  output logic [SLOTS-1:0][DIST_W-1:0] decide_dist,
  output logic [SLOTS-1:0][LEN_W-1:0] decide_len,
  output logic [7:0] decide_value,
  output stream_param_t decide_param
);

  typedef struct packed {
    logic last;
    logic [INDEX_W-1:0] index;
    logic [7:0] value;
    logic [7:0] prev1;
    logic [7:0] prev2;
    stream_param_t param;
    logic [SLOTS-1:0] slot_valid;
    logic [SLOTS-1:0][DIST_W-1:0] distance;
    logic [SLOTS-1:0][LEN_W-1:0] len;
  } position_t;

  localparam int PTR_W = 3;

  // stream state in arrival order
  stream_param_t param_latched;
  stream_param_t param_now;
  logic [DIST_W-1:0] pos_count;
  logic [DIST_W-1:0] pos;
  logic [7:0] history1;
  logic [7:0] history2;
  logic [DIST_W:0] window_mask;

  assign param_now = in_first ? in_param : param_latched;
  assign pos = in_first ? '0 : pos_count;

  // the first position of a stream has no valid candidate, so the window mask is latched
  // with it. link and window bits are used only with the first position.
  always_ff @(posedge clk) begin
    if (in_valid & in_first) begin
      param_latched <= in_param;
      window_mask <= (DIST_W+1)'((25'd1 << in_param.wbits) - 25'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_count <= '0;
    end else if (in_valid) begin
      pos_count <= (pos == '1) ? pos : pos + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      history1 <= in_data[7:0];
      history2 <= in_first ? 8'd0 : history1;
    end
  end

  // window check and slot choice
  logic [CANDS-1:0] cand_ok;
  logic [CANDS-1:0][DIST_W-1:0] cand_dist;
  logic [CANDS-1:0][LEN_W-1:0] cand_len;
  position_t arrival;

  // a distance is in the window when no bit lies above it and the bits above the lowest
  // four are not all set while one of those four is. the mask has one bit more than a
  // distance, so windows of 23 and 24 bits take every distance.
  logic [CANDS-1:0] in_window;
  logic [CANDS-1:0][DIST_W:0] cand_wide;

  for (genvar k = 0; k < CANDS; k++) begin : g_cand
    assign cand_dist[k] = in_data[8 + CAND_W * k +: DIST_W];
    assign cand_len[k] = in_data[8 + CAND_W * k + DIST_W +: LEN_W];
    assign cand_wide[k] = {1'b0, cand_dist[k]};
    assign in_window[k] = ((cand_wide[k] & ~window_mask) == '0) & ~((&(cand_wide[k][DIST_W:4] | ~window_mask[DIST_W:4])) & (|cand_wide[k][3:0]));
    assign cand_ok[k] = (cand_len[k] >= LEN_W'(2)) & (cand_dist[k] != '0) & (cand_dist[k] <= pos_count) & in_window[k] & ~in_first & ~in_last;
  end

  always_comb begin
    arrival.last = in_last;
    arrival.index = (pos >= DIST_W'(4)) ? INDEX_W'(4) : pos[INDEX_W-1:0];
    arrival.value = in_data[7:0];
    arrival.prev1 = in_first ? 8'd0 : history1;
    arrival.prev2 = in_first ? 8'd0 : history2;
    arrival.param = param_now;
    arrival.param.link = in_param.link;
    arrival.param.wbits = in_param.wbits;
    arrival.slot_valid = '0;
    arrival.distance = '0;
    arrival.len = '0;
    for (int k = 0; k < CANDS; k++) begin
      logic [3:0] rank;
      rank = 4'd0;
      for (int i = 0; i < k; i++) begin
        rank = rank + 4'(cand_ok[i]);
      end
      for (int j = 0; j < SLOTS; j++) begin
        if (cand_ok[k] && rank == 4'(j)) begin
          arrival.slot_valid[j] = 1'b1;
          arrival.distance[j] = arrival.distance[j] | cand_dist[k];
          arrival.len[j] = arrival.len[j] | cand_len[k];
        end
      end
    end
  end

  // intake buffer
  position_t buffer [INTAKE_CREDITS];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0] count;
  logic pop_ready;
  logic pop;
  logic bypass;
  logic buffer_write;
  logic buffer_read;
  position_t entry;

  assign pop_ready = in_valid | (count != '0);
  assign pop = ~stall & pop_ready;
  assign bypass = (count == '0);
  assign buffer_write = in_valid & ~(pop & bypass);
  assign buffer_read = pop & ~bypass;
  assign entry = bypass ? arrival : buffer[read_ptr];

  always_ff @(posedge clk) begin
    if (buffer_write) begin
      buffer[write_ptr] <= arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (buffer_read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W + 1)'(buffer_write) - (PTR_W + 1)'(buffer_read);
      credit <= pop;
    end
  end

  // stage moves
  // a stage moves when a position enters, or when a last position at it or behind it must
  // reach the decision. positions of an unfinished stream hold, so they stay adjacent and
  // bubbles lie only between streams.
  logic [STAGES:1] flush;
  position_t stage [STAGES:1];

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 1; k <= STAGES; k++) begin
      seen = seen | (valid[k] & stage[k].last);
      flush[k] = seen;
    end
  end

  assign advance = {STAGES{~stall}} & ({STAGES{pop_ready}} | flush);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      if (advance[1]) begin
        valid[1] <= pop;
      end
      for (int k = 2; k <= STAGES; k++) begin
        if (advance[k]) begin
          valid[k] <= advance[k-1] & valid[k-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      stage[1] <= entry;
    end
    for (int k = 2; k <= STAGES; k++) begin
      if (advance[k-1]) begin
        stage[k] <= stage[k-1];
      end
    end
  end

  for (genvar k = 1; k <= STAGES; k++) begin : g_flags
    assign last[k] = stage[k].last;
    assign index[k] = stage[k].index;
  end

  assign empty = ~in_valid & (count == '0) & (valid == '0);

  // distance offset
  logic [SLOTS-1:0][OFFSET_W-1:0] offset2;
  logic [SLOTS-1:0] direct2;
  logic [SLOTS-1:0][4:0] top2;

  always_ff @(posedge clk) begin
    if (advance[ST_CONTEXT]) begin
      for (int s = 0; s < SLOTS; s++) begin
        offset2[s] <= dist_offset(stage[ST_CONTEXT].distance[s], stage[ST_CONTEXT].param.npostfix, stage[ST_CONTEXT].param.ndirect);
        direct2[s] <= is_direct(stage[ST_CONTEXT].distance[s], stage[ST_CONTEXT].param.npostfix, stage[ST_CONTEXT].param.ndirect);
        top2[s] <= offset_top(dist_offset(stage[ST_CONTEXT].distance[s], stage[ST_CONTEXT].param.npostfix, stage[ST_CONTEXT].param.ndirect));
      end
    end
  end

  // long distance code and its cost read
  // the read is repeated while the distance stage holds, because the macro output is valid
  // only in the cycle after a read
  dist_code_t [SLOTS-1:0] long2;
  logic [SLOTS-1:0][8:0] code3;
  logic [SLOTS-1:0][4:0] bits3;

  for (genvar s = 0; s < SLOTS; s++) begin : g_long
    assign long2[s] = dist_long(stage[ST_LITERAL].distance[s][6:0], offset2[s], top2[s], direct2[s], stage[ST_LITERAL].param.npostfix, stage[ST_LITERAL].param.ndirect);
    assign dist_addr[s] = advance[ST_LITERAL] ? {1'b0, long2[s].code[8:3]} : {1'b0, code3[s][8:3]};
    assign dist_read[s] = advance[ST_LITERAL] ? (valid[ST_LITERAL] & stage[ST_LITERAL].slot_valid[s]) : (~advance[ST_DISTANCE] & valid[ST_DISTANCE] & stage[ST_DISTANCE].slot_valid[s]);
  end

  always_ff @(posedge clk) begin
    if (advance[ST_LITERAL]) begin
      for (int s = 0; s < SLOTS; s++) begin
        code3[s] <= long2[s].code;
        bits3[s] <= long2[s].bits;
      end
    end
  end

  // stage outputs
  assign context_value = stage[ST_CONTEXT].value;
  assign context_prev1 = stage[ST_CONTEXT].prev1;
  assign context_prev2 = stage[ST_CONTEXT].prev2;
  assign context_mode = stage[ST_CONTEXT].param.mode;
  assign context_len = stage[ST_CONTEXT].len;

  assign literal_value = stage[ST_LITERAL].value;

  for (genvar s = 0; s < SLOTS; s++) begin : g_distance
    assign distance_code_low[s] = code3[s][2:0];
  end
  assign distance_bits = bits3;
  assign distance_len = stage[ST_DISTANCE].len;

  assign estimate_slot_valid = stage[ST_ESTIMATE].slot_valid;
  assign estimate_dist = stage[ST_ESTIMATE].distance;


  assign total_slot_valid = stage[ST_TOTAL].slot_valid;
  assign total_dist = stage[ST_TOTAL].distance;

  assign decide_dist = stage[ST_DECIDE].distance;
  assign decide_len = stage[ST_DECIDE].len;
  assign decide_value = stage[ST_DECIDE].value;
  assign decide_param = stage[ST_DECIDE].param;

endmodule
