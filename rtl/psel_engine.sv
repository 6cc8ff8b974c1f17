module psel_engine
  import psel_pkg::*;
(
  input  logic clk,
  input  logic clk_en,
  input  logic rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ENGINE_CHAINS-1:0] scan_out,
  input  logic cin_valid,
  input  logic cin_first,
  input  logic cin_last,
  input  logic [DATA_W-1:0] cin_data,
  input  logic [2:0] cin_link,
  input  logic [1:0] cin_npostfix,
  input  logic [3:0] cin_ndirect,
  input  logic [1:0] cin_mode,
  input  logic [4:0] cin_wbits,
  output logic cin_credit,
  input  logic tb_valid,
  input  logic [TB_ADDR_W-1:0] tb_addr,
  input  logic [TB_DATA_W-1:0] tb_data,
  output logic cout_cmd_valid,
  output logic [REC_W-1:0] cout_cmd_data,
  input  logic cout_cmd_credit,
  output logic cout_lit_valid,
  output logic [REC_W-1:0] cout_lit_data,
  input  logic cout_lit_credit,
  output logic stat_idle,
  output logic stat_stall
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset and root clock gate
  // the reset registers run on the free clock and the gate is open while the reset is
  // asserted, so the engine is cleared even with clk_en low. the ports open one edge after
  // the logic leaves reset.
  logic rst_nq;
  logic ports_open;
  logic gclk;

  always_ff @(posedge clk) begin
    rst_nq <= rst_n;
    ports_open <= rst_nq;
  end

  psel_clkgate u_clkgate (
    .clk(clk),
    .enable(clk_en | ~rst_nq),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // port registers
  logic in_valid;
  logic in_first;
  logic in_last;
  logic [DATA_W-1:0] in_data;
  stream_param_t in_param;
  logic table_valid;
  logic [TB_ADDR_W-1:0] table_addr;
  logic [TB_DATA_W-1:0] table_data;
  logic cmd_credit;
  logic lit_credit;

  always_ff @(posedge gclk) begin
    if (!rst_nq || !ports_open) begin
      in_valid <= 1'b0;
      table_valid <= 1'b0;
      cmd_credit <= 1'b0;
      lit_credit <= 1'b0;
    end else begin
      in_valid <= cin_valid;
      table_valid <= tb_valid;
      cmd_credit <= cout_cmd_credit;
      lit_credit <= cout_lit_credit;
    end
  end

  // data registers load every cycle, so a port drives one register pin and no enable
  always_ff @(posedge gclk) begin
    in_first <= cin_first;
    in_last <= cin_last;
    in_data <= cin_data;
    in_param <= '{link: cin_link, npostfix: cin_npostfix, ndirect: cin_ndirect, mode: cin_mode, wbits: cin_wbits};
    table_addr <= tb_addr;
    table_data <= tb_data;
  end

  // table write decode
  // a row is written with its last word, together with the latest words held for its
  // other addresses
  logic lit_write;
  logic lit_low;
  logic [63:0] lit_hold;
  logic cmd_write;
  logic cmd_low;
  logic [2:0][63:0] cmd_hold;
  logic dist_write;
  logic map_write;
  logic litest_write;

  assign lit_low = table_valid & (table_addr[9] == 1'b0) & ~table_addr[0];
  assign lit_write = table_valid & (table_addr[9] == 1'b0) & table_addr[0];
  assign cmd_low = table_valid & (table_addr[9:8] == 2'b10) & (table_addr[1:0] != 2'd3);
  assign cmd_write = table_valid & (table_addr[9:8] == 2'b10) & (table_addr[1:0] == 2'd3);
  assign dist_write = table_valid & (table_addr[9:7] == 3'b110);
  assign map_write = table_valid & (table_addr[9:2] == 8'hE0);
  assign litest_write = table_valid & (table_addr == 10'h388);

  always_ff @(posedge gclk) begin
    if (lit_low) begin
      lit_hold <= table_data;
    end
    if (cmd_low) begin
      cmd_hold[table_addr[1:0]] <= table_data;
    end
  end

  // units
  logic stall;
  logic [STAGES:1] advance;
  logic [STAGES:1] valid;
  logic [STAGES:1] last;
  logic [STAGES:1][INDEX_W-1:0] index;
  logic intake_empty;
  logic [7:0] context_value;
  logic [7:0] context_prev1;
  logic [7:0] context_prev2;
  logic [1:0] context_mode;
  logic [SLOTS-1:0][LEN_W-1:0] context_len;
  logic [7:0] literal_value;
  logic [7:0] literal_cost;
  logic [SLOTS-1:0] dist_read;
  logic [SLOTS-1:0][6:0] dist_addr;
  logic [SLOTS-1:0][2:0] distance_code_low;
  logic [SLOTS-1:0][4:0] distance_bits;
  logic [SLOTS-1:0][LEN_W-1:0] distance_len;
  logic [SLOTS-1:0][7:0] dist_cost;
  logic [SLOTS-1:0][DCOST_W-1:0] long_cost;
  logic [SLOTS-1:0][7:0] row0_cost;
  logic [SLOTS-1:0][7:0] row1_cost;
  logic [SLOTS-1:0] estimate_slot_valid;
  logic row_read;
  logic [5:0] row_addr;
  logic [SLOTS-1:0][7:0] rowc_cost;
  logic [15:0][7:0] short_cost;
  logic [SLOTS-1:0][DIST_W-1:0] estimate_dist;
  logic [SLOTS-1:0][DIST_W-1:0] total_dist;
  logic [SLOTS-1:0] total_slot_valid;
  logic [SLOTS-1:0][DIST_W-1:0] decide_dist;
  logic [SLOTS-1:0][LEN_W-1:0] decide_len;
  logic [7:0] decide_value;
  stream_param_t decide_param;
  logic decide_copy;
  logic decide_literal;
  logic [RUN_W-1:0] decide_run;
  logic [DIST_W-1:0] decide_chosen_dist;
  logic [LEN_W-1:0] decide_chosen_len;
  logic [3:0][DIST_W-1:0] decide_ring;

  psel_intake u_intake (
    .clk(gclk),
    .rst_n(rst_nq),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_data(in_data),
    .in_param(in_param),
    .credit(cin_credit),
    .stall(stall),
    .advance(advance),
    .valid(valid),
    .last(last),
    .index(index),
    .empty(intake_empty),
    .context_value(context_value),
    .context_prev1(context_prev1),
    .context_prev2(context_prev2),
    .context_mode(context_mode),
    .context_len(context_len),
    .literal_value(literal_value),
    .dist_read(dist_read),
    .dist_addr(dist_addr),
    .distance_code_low(distance_code_low),
    .distance_bits(distance_bits),
    .distance_len(distance_len),
    .estimate_slot_valid(estimate_slot_valid),
    .estimate_dist(estimate_dist),
    .total_slot_valid(total_slot_valid),
    .total_dist(total_dist),
    .decide_dist(decide_dist),
    .decide_len(decide_len),
    .decide_value(decide_value),
    .decide_param(decide_param)
  );

  psel_litcost u_litcost (
    .clk(gclk),
    .cost_write(lit_write),
    .cost_row(table_addr[8:1]),
    .cost_data({table_data, lit_hold}),
    .map_write(map_write),
    .map_word(table_addr[1:0]),
    .map_data(table_data),
    .advance(advance[ST_LITERAL:ST_CONTEXT]),
    .valid(valid[ST_LITERAL:ST_CONTEXT]),
    .context_value(context_value),
    .context_prev1(context_prev1),
    .context_prev2(context_prev2),
    .context_mode(context_mode),
    .literal_value(literal_value),
    .cost(literal_cost)
  );

  psel_cmdcost u_cmdcost (
    .clk(gclk),
    .row_write(cmd_write),
    .row_index(table_addr[7:2]),
    .row_data({table_data, cmd_hold[2], cmd_hold[1], cmd_hold[0]}),
    .dist_write(dist_write),
    .dist_index(table_addr[6:0]),
    .dist_data(table_data),
    .advance(advance[ST_ESTIMATE:ST_DISTANCE]),
    .dist_read(dist_read),
    .dist_addr(dist_addr),
    .distance_code_low(distance_code_low),
    .distance_bits(distance_bits),
    .distance_len(distance_len),
    .dist_cost(dist_cost),
    .long_cost(long_cost),
    .row0_cost(row0_cost),
    .row1_cost(row1_cost),
    .row_read(row_read),
    .row_addr(row_addr),
    .rowc_cost(rowc_cost),
    .short_cost(short_cost)
  );

  psel_scorer u_scorer (
    .clk(gclk),
    .rst_n(rst_nq),
    .litest_write(litest_write),
    .litest_data(table_data[7:0]),
    .advance(advance),
    .valid(valid),
    .last(last),
    .index(index),
    .context_len(context_len),
    .literal_cost(literal_cost),
    .dist_cost(dist_cost),
    .distance_bits(distance_bits),
    .long_cost(long_cost),
    .row0_cost(row0_cost),
    .row1_cost(row1_cost),
    .estimate_slot_valid(estimate_slot_valid),
    .row_read(row_read),
    .row_addr(row_addr),
    .rowc_cost(rowc_cost),
    .short_cost(short_cost),
    .estimate_dist(estimate_dist),
    .total_slot_valid(total_slot_valid),
    .total_dist(total_dist),
    .decide_dist(decide_dist),
    .decide_len(decide_len),
    .decide_copy(decide_copy),
    .decide_literal(decide_literal),
    .decide_run(decide_run),
    .decide_chosen_dist(decide_chosen_dist),
    .decide_chosen_len(decide_chosen_len),
    .decide_ring(decide_ring)
  );

  psel_cmdbuild u_cmdbuild (
    .clk(gclk),
    .rst_n(rst_nq),
    .fire(advance[ST_DECIDE] & valid[ST_DECIDE]),
    .fire_first(index[ST_DECIDE] == 3'd0),
    .fire_last(last[ST_DECIDE]),
    .fire_value(decide_value),
    .fire_param(decide_param),
    .fire_copy(decide_copy),
    .fire_literal(decide_literal),
    .fire_run(decide_run),
    .fire_dist(decide_chosen_dist),
    .fire_len(decide_chosen_len),
    .fire_ring(decide_ring),
    .next_last(last[ST_TOTAL]),
    .intake_empty(intake_empty),
    .cmd_credit(cmd_credit),
    .lit_credit(lit_credit),
    .stall(stall),
    .cmd_valid(cout_cmd_valid),
    .cmd_data(cout_cmd_data),
    .lit_valid(cout_lit_valid),
    .lit_data(cout_lit_data),
    .idle(stat_idle),
    .waiting(stat_stall)
  );

endmodule
