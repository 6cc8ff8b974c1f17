module psel_scorer
  import psel_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic litest_write,
  input  logic [7:0] litest_data,

  input  logic [STAGES:1] advance,
  input  logic [STAGES:1] valid,
  input  logic [STAGES:1] last,
  input  logic [STAGES:1][INDEX_W-1:0] index,

  input  logic [SLOTS-1:0][LEN_W-1:0] context_len,
  input  logic [7:0] literal_cost,
  input  logic [SLOTS-1:0][7:0] dist_cost,
  input  logic [SLOTS-1:0][4:0] distance_bits,
  input  logic [SLOTS-1:0][DCOST_W-1:0] long_cost,
  input  logic [SLOTS-1:0][7:0] row0_cost,
  input  logic [SLOTS-1:0][7:0] row1_cost,
  input  logic [SLOTS-1:0] estimate_slot_valid,
  input  logic [SLOTS-1:0][DIST_W-1:0] estimate_dist,

  output logic row_read,
  output logic [5:0] row_addr,
  input  logic [SLOTS-1:0][7:0] rowc_cost,
  input  logic [15:0][7:0] short_cost,

  input  logic [SLOTS-1:0] total_slot_valid,
  input  logic [SLOTS-1:0][DIST_W-1:0] total_dist,

  input  logic [SLOTS-1:0][DIST_W-1:0] decide_dist,
  input  logic [SLOTS-1:0][LEN_W-1:0] decide_len,
  output logic decide_copy,
  output logic decide_literal,
  output logic [RUN_W-1:0] decide_run,
  output logic [DIST_W-1:0] decide_chosen_dist,
  output logic [LEN_W-1:0] decide_chosen_len,
  output logic [3:0][DIST_W-1:0] decide_ring
);

  typedef logic signed [GAIN_W-1:0] gain_t;

  // outcomes: unchanged ring with run 0, 1 or the assumed run, then one per slot of the
  // position two back (a copy of length 2 there, whose distance is pushed)
  localparam int OUT_RUN0 = 0;
  localparam int OUT_RUN1 = 1;
  localparam int OUT_RUNX = 2;
  localparam int OUT_PUSH = 3;

  logic [7:0] litest;

  always_ff @(posedge clk) begin
    if (litest_write) begin
      litest <= litest_data;
    end
  end

  // decision state
  logic [3:0][DIST_W-1:0] ring;
  logic [RUN_W-1:0] run;
  logic [LEN_W-1:0] covered_count;
  logic covered_nonzero;
  logic back1_copy;
  logic back1_push;
  logic [SLOTS-1:0] back1_slot;
  logic back1_len2;
  logic back2_copy;
  logic back2_len2;

  // decision of the position in the decide stage
  logic first;
  logic covered;
  logic copy;
  logic pushed;
  logic [SLOTS-1:0] slot;
  logic [DIST_W-1:0] chosen_dist;
  logic [LEN_W-1:0] chosen_len;
  logic [3:0][DIST_W-1:0] ring_base;
  logic [RUN_W-1:0] run_base;
  logic fire;

  logic [3:0][DIST_W-1:0] ring_init;

  assign ring_init = {RING_INIT3, RING_INIT2, RING_INIT1, RING_INIT0};

  // literal weight of each copy
  gain_t weight2 [SLOTS];

  always_ff @(posedge clk) begin
    if (advance[ST_CONTEXT]) begin
      for (int s = 0; s < SLOTS; s++) begin
        weight2[s] <= gain_t'(18'(context_len[s]) * 18'(litest)) - gain_t'(litest) - gain_t'({copy_bits(copy_code(context_len[s])), 2'b00});
      end
    end
  end

  // gain before the command and distance costs
  gain_t base3 [SLOTS];

  always_ff @(posedge clk) begin
    if (advance[ST_LITERAL]) begin
      for (int s = 0; s < SLOTS; s++) begin
        base3[s] <= weight2[s] + gain_t'(literal_cost);
      end
    end
  end

  // gains with insert codes 0 and 1
  // the estimate term takes the distance cost last, because its read arrives last
  gain_t term_early [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      term_early[s] = base3[s] - gain_t'(row0_cost[s]) - gain_t'({distance_bits[s], 2'b00});
    end
  end

  gain_t base4 [SLOTS];
  gain_t gain0_4 [SLOTS];
  gain_t gain1_4 [SLOTS];
  gain_t term4 [SLOTS];
  logic [DCOST_W-1:0] long4 [SLOTS];

  always_ff @(posedge clk) begin
    if (advance[ST_DISTANCE]) begin
      for (int s = 0; s < SLOTS; s++) begin
        base4[s] <= base3[s];
        gain0_4[s] <= base3[s] - gain_t'(row0_cost[s]);
        gain1_4[s] <= base3[s] - gain_t'(row1_cost[s]);
        term4[s] <= term_early[s] - gain_t'(dist_cost[s]);
        long4[s] <= long_cost[s];
      end
    end
  end

  // lazy estimate offered to the position before
  logic [SLOTS-1:0] term_best;
  gain_t estimate;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      term_best[s] = estimate_slot_valid[s];
      for (int j = 0; j < SLOTS; j++) begin
        if (j < s) begin
          term_best[s] = term_best[s] & (~estimate_slot_valid[j] | (term4[s] > term4[j]));
        end
        if (j > s) begin
          term_best[s] = term_best[s] & (~estimate_slot_valid[j] | (term4[s] >= term4[j]));
        end
      end
    end
    estimate = '0;
    for (int s = 0; s < SLOTS; s++) begin
      estimate = estimate | (term4[s] & {GAIN_W{term_best[s]}});
    end
  end

  gain_t base5 [SLOTS];
  gain_t gain0_5 [SLOTS];
  gain_t gain1_5 [SLOTS];
  logic [DCOST_W-1:0] long5 [SLOTS];
  gain_t estimate5;
  logic estimate5_valid;

  always_ff @(posedge clk) begin
    if (advance[ST_ESTIMATE]) begin
      for (int s = 0; s < SLOTS; s++) begin
        base5[s] <= base4[s];
        gain0_5[s] <= gain0_4[s];
        gain1_5[s] <= gain1_4[s];
        long5[s] <= long4[s];
      end
      estimate5 <= estimate;
      estimate5_valid <= valid[ST_ESTIMATE] & (|estimate_slot_valid);
    end
  end

  // row read for the assumed run
  // the run takes the undecided positions ahead in the stream as literals, except those
  // already covered. it is formed for the position in the short stage next cycle, which has
  // three undecided positions ahead when the pipeline moves and two when it holds.
  logic [1:0] cover3;
  logic [1:0] cover2;
  logic [3:0][4:0] code_ahead;
  logic [4:0] code_moving;
  logic [4:0] code_holding;
  logic [4:0] row_code;
  logic [3:0] rowc_bits;

  assign cover3 = (covered_count >= LEN_W'(3)) ? 2'd3 : covered_count[1:0];
  assign cover2 = (covered_count >= LEN_W'(2)) ? 2'd2 : covered_count[1:0];
  assign code_ahead[0] = insert_code_ahead(run, 0);
  assign code_ahead[1] = insert_code_ahead(run, 1);
  assign code_ahead[2] = insert_code_ahead(run, 2);
  assign code_ahead[3] = insert_code_ahead(run, 3);
  assign code_moving = (index[ST_ESTIMATE] > 3'd3) ? code_ahead[2'd3 - cover3] : 5'(index[ST_ESTIMATE]);
  assign code_holding = (index[ST_SHORT] > 3'd2) ? code_ahead[2'd2 - cover2] : 5'(index[ST_SHORT]);
  assign row_code = advance[ST_ESTIMATE] ? code_moving : code_holding;
  assign row_addr = {1'b0, row_code};
  assign row_read = advance[ST_ESTIMATE] ? valid[ST_ESTIMATE] : (~advance[ST_SHORT] & valid[ST_SHORT]);

  always_ff @(posedge clk) begin
    rowc_bits <= insert_bits(row_code);
  end

  // ring comparisons
  // made one stage early against the ring that this cycle's decision leaves, which is the
  // ring three back once the position is in the short stage, and against the position that
  // is then two back. the push of this cycle only selects among the results.
  logic [3:0][DIST_W-1:0] ring_after;
  logic use_ring;
  logic shift;
  logic [3:0][DIST_W-1:0] ring_before;
  logic [6:0] near_entry0 [SLOTS];
  logic [6:0] near_entry1 [SLOTS];
  logic [SLOTS-1:0] equal_entry2;
  logic [SLOTS-1:0] equal_entry3;
  logic [6:0] near_chosen [SLOTS];
  logic [6:0] near0_5 [SLOTS];
  logic [6:0] near1_5 [SLOTS];
  logic [SLOTS-1:0] equal2_5;
  logic [SLOTS-1:0] equal3_5;
  logic [6:0] near_back_5 [SLOTS][SLOTS];

  assign ring_after = pushed ? {ring_base[2:0], chosen_dist} : ring_base;
  assign use_ring = index[ST_ESTIMATE] > 3'd3;
  assign shift = use_ring & pushed;
  assign ring_before = use_ring ? ring : ring_init;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      near_entry0[s] = ring_near(estimate_dist[s], ring_before[0]);
      near_entry1[s] = ring_near(estimate_dist[s], ring_before[1]);
      equal_entry2[s] = estimate_dist[s] == ring_before[2];
      equal_entry3[s] = estimate_dist[s] == ring_before[3];
      near_chosen[s] = ring_near(estimate_dist[s], chosen_dist);
    end
  end

  always_ff @(posedge clk) begin
    if (advance[ST_ESTIMATE]) begin
      for (int s = 0; s < SLOTS; s++) begin
        near0_5[s] <= shift ? near_chosen[s] : near_entry0[s];
        near1_5[s] <= shift ? near_entry0[s] : near_entry1[s];
        equal2_5[s] <= shift ? near_entry1[s][0] : equal_entry2[s];
        equal3_5[s] <= shift ? equal_entry2[s] : equal_entry3[s];
        for (int j = 0; j < SLOTS; j++) begin
          near_back_5[j][s] <= ring_near(estimate_dist[s], total_dist[j]);
        end
      end
    end
  end

  // short codes against the committed ring and against each push of the position two back
  logic [15:0] match [RINGS][SLOTS];
  logic [DCOST_W-1:0] dcost [RINGS][SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      match[0][s] = short_match(near0_5[s], near1_5[s], equal2_5[s], equal3_5[s]);
      for (int j = 0; j < SLOTS; j++) begin
        match[1 + j][s] = short_match(near_back_5[j][s], near0_5[s], near1_5[s][0], equal2_5[s]);
      end
      for (int r = 0; r < RINGS; r++) begin
        logic [15:0] lowest;
        for (int k = 0; k < 16; k++) begin
          lowest[k] = match[r][s][k] & ~(|(match[r][s] & ((16'd1 << k) - 16'd1)));
        end
        dcost[r][s] = (|match[r][s]) ? '0 : long5[s];
        for (int k = 0; k < 16; k++) begin
          dcost[r][s] = dcost[r][s] | (DCOST_W'(short_cost[k]) & {DCOST_W{lowest[k]}});
        end
      end
    end
  end

  // gains before the distance cost
  gain_t gain0_6 [SLOTS];
  gain_t gain1_6 [SLOTS];
  gain_t gainx_6 [SLOTS];
  logic [DCOST_W-1:0] dcost6 [RINGS][SLOTS];
  logic [SLOTS-1:0] zero6 [RINGS];

  always_ff @(posedge clk) begin
    if (advance[ST_SHORT]) begin
      for (int s = 0; s < SLOTS; s++) begin
        gain0_6[s] <= gain0_5[s];
        gain1_6[s] <= gain1_5[s];
        gainx_6[s] <= base5[s] - gain_t'(rowc_cost[s]) - gain_t'({rowc_bits, 2'b00});
        for (int r = 0; r < RINGS; r++) begin
          dcost6[r][s] <= dcost[r][s];
          zero6[r][s] <= match[r][s][0];
        end
      end
    end
  end

  // best slot and copy choice of every outcome
  // the distance cost is taken off inside each comparison, so no gain is formed first
  typedef logic signed [GAIN_W+1:0] wide_t;

  logic estimate_ok;
  logic [SLOTS-1:0] best [OUTCOMES];
  logic [SLOTS-1:0] good [OUTCOMES];
  logic [OUTCOMES-1:0] choose;
  logic [OUTCOMES-1:0] push;

  assign estimate_ok = valid[ST_SHORT] & estimate5_valid & ~last[ST_TOTAL];

  always_comb begin
    for (int o = 0; o < OUTCOMES; o++) begin
      logic [2:0] r;
      wide_t start [SLOTS];
      wide_t cost [SLOTS];
      r = (o < OUT_PUSH) ? 3'd0 : 3'(o - OUT_PUSH + 1);
      for (int s = 0; s < SLOTS; s++) begin
        case (o)
          OUT_RUN1: start[s] = wide_t'(gain1_6[s]);
          OUT_RUNX: start[s] = wide_t'(gainx_6[s]);
          default: start[s] = wide_t'(gain0_6[s]);
        endcase
        cost[s] = wide_t'({1'b0, dcost6[r][s]});
      end
      for (int s = 0; s < SLOTS; s++) begin
        best[o][s] = total_slot_valid[s];
        for (int j = 0; j < SLOTS; j++) begin
          if (j < s) begin
            best[o][s] = best[o][s] & (~total_slot_valid[j] | (start[s] - cost[s] - start[j] + cost[j] > wide_t'(0)));
          end
          if (j > s) begin
            best[o][s] = best[o][s] & (~total_slot_valid[j] | (start[s] - cost[s] - start[j] + cost[j] >= wide_t'(0)));
          end
        end
        good[o][s] = (start[s] > cost[s]) & (~estimate_ok | (start[s] - cost[s] - wide_t'(estimate5) >= wide_t'(0)));
      end
      choose[o] = |(best[o] & good[o]);
      push[o] = |(best[o] & good[o] & ~zero6[r]);
    end
  end

  // outcome of the position, from the decisions two and three back
  logic [OUTCOMES-1:0] select;

  always_comb begin
    logic start0;
    logic start1;
    logic later;
    logic after2;
    logic after3;
    start0 = index[ST_TOTAL] == 3'd0;
    start1 = index[ST_TOTAL] == 3'd1;
    later = ~start0 & ~start1;
    after2 = later & back1_copy;
    after3 = later & ~back1_copy & (index[ST_TOTAL] >= 3'd3) & back2_copy;
    select = '0;
    select[OUT_RUN0] = start0 | (after2 & ~back1_push) | (after3 & ~back2_len2);
    select[OUT_RUN1] = start1 | (after3 & back2_len2);
    select[OUT_RUNX] = later & ~after2 & ~after3;
    for (int j = 0; j < SLOTS; j++) begin
      select[OUT_PUSH + j] = after2 & back1_push & back1_slot[j];
    end
  end

  logic [OUTCOMES-1:0] choose7;
  logic [OUTCOMES-1:0] push7;
  logic [SLOTS-1:0] best7 [OUTCOMES];
  logic [OUTCOMES-1:0] select7;

  always_ff @(posedge clk) begin
    if (advance[ST_TOTAL]) begin
      choose7 <= choose;
      push7 <= push;
      select7 <= select;
      for (int o = 0; o < OUTCOMES; o++) begin
        best7[o] <= best[o];
      end
    end
  end

  // decision
  assign first = index[ST_DECIDE] == 3'd0;
  assign covered = ~first & covered_nonzero;
  assign copy = ~covered & (|(select7 & choose7));
  assign pushed = copy & (|(select7 & push7));
  assign ring_base = first ? ring_init : ring;
  assign run_base = first ? '0 : run;
  assign fire = advance[ST_DECIDE] & valid[ST_DECIDE];

  always_comb begin
    slot = '0;
    for (int o = 0; o < OUTCOMES; o++) begin
      slot = slot | (best7[o] & {SLOTS{select7[o]}});
    end
    chosen_dist = '0;
    chosen_len = '0;
    for (int s = 0; s < SLOTS; s++) begin
      chosen_dist = chosen_dist | (decide_dist[s] & {DIST_W{slot[s]}});
      chosen_len = chosen_len | (decide_len[s] & {LEN_W{slot[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      ring <= ring_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= '0;
      covered_count <= '0;
      covered_nonzero <= 1'b0;
    end else if (fire) begin
      if (covered) begin
        run <= run_base;
        covered_count <= covered_count - 1'b1;
        covered_nonzero <= covered_count != LEN_W'(1);
      end else if (copy) begin
        run <= '0;
        covered_count <= chosen_len - 1'b1;
        covered_nonzero <= 1'b1;
      end else begin
        run <= run_base + 1'b1;
        covered_count <= '0;
        covered_nonzero <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back1_copy <= 1'b0;
      back1_push <= 1'b0;
      back1_slot <= '0;
      back1_len2 <= 1'b0;
      back2_copy <= 1'b0;
      back2_len2 <= 1'b0;
    end else if (advance[ST_DECIDE]) begin
      back1_copy <= valid[ST_DECIDE] & copy;
      back1_push <= pushed;
      back1_slot <= slot;
      back1_len2 <= chosen_len == LEN_W'(2);
      back2_copy <= back1_copy;
      back2_len2 <= back1_len2;
    end
  end

  assign decide_copy = copy;
  assign decide_literal = ~covered & ~copy;
  assign decide_run = run_base;
  assign decide_chosen_dist = chosen_dist;
  assign decide_chosen_len = chosen_len;
  assign decide_ring = ring_base;

endmodule
