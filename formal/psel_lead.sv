`ifdef LEAD_ASSUMED
`define LEAD_CHECK_CREDIT(e) assume (e)
`define LEAD_CHECK_CODE(e) assume (e)
`define LEAD_CHECK_SLOT(e) assume (e)
`define LEAD_CHECK_SUFFIX(e) assume (e)
`define LEAD_CHECK_HEAD(e) assume (e)
`define LEAD_CHECK_LEAD(e) assume (e)
`define LEAD_CHECK_FLIGHT(e) assume (e)
`define LEAD_CHECK_FLOW(e) assume (e)
`define LEAD_CHECK_BOUND(e) assume (e)
`elsif LEAD_STEP
`define LEAD_CHECK_CREDIT(e) if (step_first) assume (e); else if (STEP_CREDIT) assert (e)
`define LEAD_CHECK_CODE(e) if (step_first) assume (e); else if (STEP_CODE) assert (e)
`define LEAD_CHECK_SLOT(e) if (step_first) assume (e); else if (STEP_SLOT) assert (e)
`define LEAD_CHECK_SUFFIX(e) if (step_first) assume (e); else if (STEP_SUFFIX) assert (e)
`define LEAD_CHECK_HEAD(e) if (step_first) assume (e); else if (STEP_HEAD) assert (e)
`define LEAD_CHECK_LEAD(e) if (step_first) assume (e); else if (STEP_LEAD) assert (e)
`define LEAD_CHECK_FLIGHT(e) if (step_first) assume (e); else if (STEP_FLIGHT) assert (e)
`define LEAD_CHECK_FLOW(e) if (step_first) assume (e); else if (STEP_FLOW) assert (e)
`define LEAD_CHECK_BOUND(e) if (step_first) assume (e); else if (STEP_BOUND) assert (e)
`elsif LEAD_IMPLY
`define LEAD_CHECK_CREDIT(e) if (STEP_CREDIT) assert (e); else assume (e)
`define LEAD_CHECK_CODE(e) if (STEP_CODE) assert (e); else assume (e)
`define LEAD_CHECK_SLOT(e) if (STEP_SLOT) assert (e); else assume (e)
`define LEAD_CHECK_SUFFIX(e) if (STEP_SUFFIX) assert (e); else assume (e)
`define LEAD_CHECK_HEAD(e) if (STEP_HEAD) assert (e); else assume (e)
`define LEAD_CHECK_LEAD(e) if (STEP_LEAD) assert (e); else assume (e)
`define LEAD_CHECK_FLIGHT(e) if (STEP_FLIGHT) assert (e); else assume (e)
`define LEAD_CHECK_FLOW(e) if (STEP_FLOW) assert (e); else assume (e)
`define LEAD_CHECK_BOUND(e) if (STEP_BOUND) assert (e); else assume (e)
`else
`define LEAD_CHECK_CREDIT(e) assert (e)
`define LEAD_CHECK_CODE(e) assert (e)
`define LEAD_CHECK_SLOT(e) assert (e)
`define LEAD_CHECK_SUFFIX(e) assert (e)
`define LEAD_CHECK_HEAD(e) assert (e)
`define LEAD_CHECK_LEAD(e) assert (e)
`define LEAD_CHECK_FLIGHT(e) assert (e)
`define LEAD_CHECK_FLOW(e) assert (e)
`define LEAD_CHECK_BOUND(e) assert (e)
`endif

module psel_lead_formal
  import psel_pkg::*;
#(
  parameter int ENGINE = 2,
  parameter int LEAD_BOUND = 313,
  parameter int OWED_MAX = 305,
  parameter int STORAGE_BOUND = 600,
  parameter int STEP_CASE = 16,
  parameter bit STEP_CREDIT = 1,
  parameter bit STEP_CODE = 1,
  parameter bit STEP_SLOT = 1,
  parameter bit STEP_SUFFIX = 1,
  parameter bit STEP_HEAD = 1,
  parameter bit STEP_LEAD = 1,
  parameter bit STEP_FLIGHT = 1,
  parameter bit STEP_FLOW = 1,
  parameter bit STEP_BOUND = 1
) (
  input  logic clk,

  // the decision stage
  input  logic move_total,
  input  logic move_decide,
  input  logic new_valid,
  input  logic new_last,
  input  logic choose_copy,
  input  logic choose_literal,
  input  logic [7:0] any_value,
  input  stream_param_t any_param,
  input  logic [DIST_W-1:0] any_dist,
  input  logic [LEN_W-1:0] any_len,
  input  logic [3:0][DIST_W-1:0] any_ring,

  // the other engines' lanes and the coder
  input  logic [ENGINES-1:0] other_cmd_send,
  input  logic [ENGINES-1:0] other_lit_send,
  input  logic coder_credit,
  input  logic [4:0] south_credits
`ifdef LEAD_STORAGE
  ,
  // picks the command whose wait the storage check follows
  input  logic watch
`endif
);

  // the builder and the collector leave reset on the same edge, and the engine's ports open one edge later
`ifdef LEAD_FREE
  logic [2:0] reset_count;

  always_comb begin
    assume (reset_count == 3'd4);
  end
`else
  logic [2:0] reset_count = 3'd0;
`endif
  logic rst_n;
  logic ports_open;
  logic cmd_credit;
  logic lit_credit;
  logic [ENGINES-1:0] cout_cmd_credit;
  logic [ENGINES-1:0] cout_lit_credit;

  always_ff @(posedge clk) begin
    if (reset_count != 3'd4) begin
      reset_count <= reset_count + 3'd1;
    end
  end

  assign rst_n = reset_count >= 3'd3;
  assign ports_open = reset_count == 3'd4;

`ifdef LEAD_STEP
  // one induction step: the invariants are assumed in the first cycle and checked in the second
  logic step_first = 1'b1;

  always_ff @(posedge clk) begin
    step_first <= 1'b0;
  end
`else
  logic step_first;

  assign step_first = 1'b0;
`endif

  // the engine's credit registers
  always_ff @(posedge clk) begin
    if (!rst_n || !ports_open) begin
      cmd_credit <= 1'b0;
      lit_credit <= 1'b0;
    end else begin
      cmd_credit <= cout_cmd_credit[ENGINE];
      lit_credit <= cout_lit_credit[ENGINE];
    end
  end

  logic builder_cmd_valid;
  logic [REC_W-1:0] builder_cmd_data;
  logic builder_lit_valid;
  logic [REC_W-1:0] builder_lit_data;

  psel_build_env #(
    .OWED_MAX(OWED_MAX)
  ) u_env (
    .clk(clk),
    .rst_n(rst_n),
    .move_total(move_total),
    .move_decide(move_decide),
    .new_valid(new_valid),
    .new_last(new_last),
    .choose_copy(choose_copy),
    .choose_literal(choose_literal),
    .any_value(any_value),
    .any_param(any_param),
    .any_dist(any_dist),
    .any_len(any_len),
    .any_ring(any_ring),
    .cmd_credit(cmd_credit),
    .lit_credit(lit_credit),
    .cmd_valid(builder_cmd_valid),
    .cmd_data(builder_cmd_data),
    .lit_valid(builder_lit_valid),
    .lit_data(builder_lit_data)
  );

  // the other engines send within their lane credits, with the same credit registers
  logic [ENGINES-1:0] cmd_valid_in;
  logic [ENGINES-1:0] lit_valid_in;
  logic [ENGINES-1:0][REC_W-1:0] cmd_data_in;
  logic [ENGINES-1:0][REC_W-1:0] lit_data_in;
  logic [ENGINES-1:0][3:0] other_cmd_credits;
  logic [ENGINES-1:0][3:0] other_lit_credits;
  logic [ENGINES-1:0] other_cmd_valid;
  logic [ENGINES-1:0] other_lit_valid;
  logic [ENGINES-1:0] other_cmd_return;
  logic [ENGINES-1:0] other_lit_return;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    if (e == ENGINE) begin : g_builder
      assign cmd_valid_in[e] = builder_cmd_valid;
      assign cmd_data_in[e] = builder_cmd_data;
      assign lit_valid_in[e] = builder_lit_valid;
      assign lit_data_in[e] = builder_lit_data;
    end else begin : g_other
      assign cmd_valid_in[e] = other_cmd_valid[e];
      assign cmd_data_in[e] = '0;
      assign lit_valid_in[e] = other_lit_valid[e];
      assign lit_data_in[e] = '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        other_cmd_credits[e] <= 4'(LANE_CREDITS);
        other_lit_credits[e] <= 4'(LANE_CREDITS);
        other_cmd_valid[e] <= 1'b0;
        other_lit_valid[e] <= 1'b0;
        other_cmd_return[e] <= 1'b0;
        other_lit_return[e] <= 1'b0;
      end else begin
        other_cmd_valid[e] <= other_cmd_send[e] & (other_cmd_credits[e] != '0);
        other_lit_valid[e] <= other_lit_send[e] & (other_lit_credits[e] != '0);
        other_cmd_credits[e] <= other_cmd_credits[e] + 4'(other_cmd_return[e]) - 4'(other_cmd_send[e] & (other_cmd_credits[e] != '0));
        other_lit_credits[e] <= other_lit_credits[e] + 4'(other_lit_return[e]) - 4'(other_lit_send[e] & (other_lit_credits[e] != '0));
        other_cmd_return[e] <= ports_open & cout_cmd_credit[e];
        other_lit_return[e] <= ports_open & cout_lit_credit[e];
      end
    end
  end

  // south credits as the collector took them at reset; the coder returns one only for a beat that it holds
  logic [5:0] south_held;
  logic [4:0] south_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_limit <= south_credits;
    end
  end

  always_comb begin
    if (rst_n && coder_credit) begin
      assume (south_held < {1'b0, south_limit});
    end
  end

  psel_collect u_collect (
    .clk(clk),
    .rst_n(rst_n),
    .south_rst_n(rst_n),
    .cout_cmd_valid(cmd_valid_in),
    .cout_cmd_data(cmd_data_in),
    .cout_lit_valid(lit_valid_in),
    .cout_lit_data(lit_data_in),
    .cout_cmd_credit(cout_cmd_credit),
    .cout_lit_credit(cout_lit_credit),
    .cin_credit('0),
    .stat_idle('0),
    .intake_credit(),
    .engine_idle(),
    .drained(),
    .cmd_valid(),
    .cmd_data(),
    .cmd_credit(coder_credit & rst_n),
    .south_credits(south_credits),
    .south_held(south_held),
    .commands()
  );

  // ceil(bytes / 7) by adds alone: 8a + b = 7a + (a + b), folded until below 8
  function automatic logic [8:0] records_of(input logic [11:0] bytes);
    logic [12:0] rest;
    logic [8:0] count;
    rest = 13'(bytes) + 13'd6;
    count = '0;
    for (int i = 0; i < 5; i++) begin
      count = count + 9'(rest >> 3);
      rest = (rest >> 3) + 13'(rest[2:0]);
    end
    return count + 9'(rest == 13'd7);
  endfunction

  // literal records that a command record calls for
  function automatic logic [8:0] demand(input logic [60:0] record);
    logic [11:0] length;
    length = 12'(insert_base(record[4:0])) + 12'(record[14:5]);
    if (record[60:59] == KIND_COPY || record[60:59] == KIND_END) begin
      return records_of(length);
    end
    return '0;
  endfunction

  // lead at the packer: a loaded beat reaches the coder two edges later, unchanged
  localparam int CMD_LANE = 2 * ENGINE;
  localparam int LIT_LANE = 2 * ENGINE + 1;

  logic signed [13:0] lead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= '0;
    end else begin
      lead <= lead + (u_collect.taken[CMD_LANE] ? 14'(demand(u_collect.lane_data[CMD_LANE])) : 14'd0) - 14'(u_collect.taken[LIT_LANE]);
    end
  end

  // demand of every command record on its way, kept beside it slot by slot
  logic [8:0] queue_demand [4];
  logic [8:0] output_demand;
  logic [8:0] c0_demand;
  logic [8:0] fifo_demand [8];

  always_ff @(posedge clk) begin
    if (u_env.u_build.rec_valid && u_env.u_build.cmd_count < 3'd4) begin
      queue_demand[u_env.u_build.cmd_write_ptr] <= demand(u_env.u_build.cmd_push_first[60:0]);
    end
    if (u_env.u_build.rec_valid && u_env.u_build.cmd_count < 3'd3) begin
      queue_demand[2'(u_env.u_build.cmd_write_ptr + 2'd1)] <= demand(u_env.u_build.main_record[60:0]);
    end
    if (u_env.u_build.cmd_send) begin
      output_demand <= u_env.u_build.cmd_direct ? demand(u_env.u_build.first_record[60:0]) : queue_demand[u_env.u_build.cmd_read_ptr];
    end
    if (builder_cmd_valid) begin
      c0_demand <= output_demand;
    end
    for (int p = 0; p < 8; p++) begin
      if (u_collect.c0_valid[CMD_LANE] && u_collect.g_lane[CMD_LANE].u_fifo.write_ptr == 3'(p)) begin
        fifo_demand[p] <= c0_demand;
      end
    end
  end

  // demand from each slot to the tail, in the command queue and the lane FIFO, so that no sum runs over a ring
  logic [13:0] queue_suffix [4];
  logic [13:0] fifo_suffix [8];
  logic [1:0] queue_push;
  logic [13:0] queue_added;
  logic fifo_push;

  assign queue_push = u_env.u_build.rec_valid ? u_env.u_build.cmd_push : 2'd0;
  assign queue_added = (queue_push != 2'd0 ? 14'(demand(u_env.u_build.cmd_push_first[60:0])) : 14'd0) +
                       (queue_push == 2'd2 ? 14'(demand(u_env.u_build.main_record[60:0])) : 14'd0);
  assign fifo_push = u_collect.fifo_push[CMD_LANE];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (queue_push != 2'd0) begin
        if (2'(p) == u_env.u_build.cmd_write_ptr) begin
          queue_suffix[p] <= queue_added;
        end else if (queue_push == 2'd2 && 2'(p) == 2'(u_env.u_build.cmd_write_ptr + 2'd1)) begin
          queue_suffix[p] <= 14'(demand(u_env.u_build.main_record[60:0]));
        end else begin
          queue_suffix[p] <= queue_suffix[p] + queue_added;
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (fifo_push) begin
        if (3'(p) == u_collect.g_lane[CMD_LANE].u_fifo.write_ptr) begin
          fifo_suffix[p] <= 14'(c0_demand);
        end else begin
          fifo_suffix[p] <= fifo_suffix[p] + 14'(c0_demand);
        end
      end
    end
  end

  // what the commands on their way call for, kept as counts in the builder and in the collector
  logic [13:0] in_builder;
  logic [13:0] in_collector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_builder <= '0;
      in_collector <= '0;
    end else begin
      in_builder <= in_builder + (u_env.u_build.close_run ? 14'(records_of(u_env.u_build.insert_len)) : 14'd0)
                    - (u_env.u_build.cmd_valid ? 14'(output_demand) : 14'd0);
      in_collector <= in_collector + (u_env.u_build.cmd_valid ? 14'(output_demand) : 14'd0)
                      - (u_collect.taken[CMD_LANE] ? 14'(demand(u_collect.lane_data[CMD_LANE])) : 14'd0);
    end
  end

  // commands not yet taken, and literal records sent and not yet taken
  logic [13:0] pending_demand;
  logic [4:0] lit_out;
  logic [8:0] head_demand;

  logic [13:0] builder_demand;
  logic [13:0] collector_demand;

  always_comb begin
    builder_demand = (u_env.u_build.cmd_count != '0 ? queue_suffix[u_env.u_build.cmd_read_ptr] : 14'd0) +
                     (u_env.u_build.cmd_valid ? 14'(output_demand) : 14'd0);
    collector_demand = (u_collect.g_lane[CMD_LANE].u_fifo.count != '0 ? fifo_suffix[u_collect.g_lane[CMD_LANE].u_fifo.read_ptr] : 14'd0) +
                       (u_collect.c0_valid[CMD_LANE] ? 14'(c0_demand) : 14'd0);
    pending_demand = builder_demand + collector_demand;
    head_demand = u_collect.fifo_empty[CMD_LANE] ? c0_demand : fifo_demand[u_collect.g_lane[CMD_LANE].u_fifo.read_ptr];
    lit_out = 5'(u_env.u_build.lit_valid) + 5'(u_collect.c0_valid[LIT_LANE]) + 5'(u_collect.g_lane[LIT_LANE].u_fifo.count);
  end

`ifdef LEAD_STEP
  // the step's first cycle split by how the command records move, for the solver
  always_comb begin
    if (step_first && STEP_CASE < 16) begin
      assume ({u_collect.taken[CMD_LANE], u_env.u_build.close_run, u_env.u_build.cmd_send, u_env.u_build.cmd_valid} == 4'(STEP_CASE));
    end
  end
`endif

  // invariants
  always_comb begin
    assert (reset_count <= 3'd4);
    if (rst_n) begin
      // credits of the builder's lanes
      `LEAD_CHECK_CREDIT(5'(u_env.u_build.cmd_credits) + 5'(u_env.u_build.cmd_valid) + 5'(u_collect.c0_valid[CMD_LANE])
                         + 5'(u_collect.g_lane[CMD_LANE].u_fifo.count) + 5'(u_collect.taken_q[CMD_LANE]) + 5'(cout_cmd_credit[ENGINE])
                         + 5'(cmd_credit) == 5'd8);
      `LEAD_CHECK_CREDIT(5'(u_env.u_build.lit_credits) + lit_out + 5'(u_collect.taken_q[LIT_LANE]) + 5'(cout_lit_credit[ENGINE])
                         + 5'(lit_credit) == 5'd8);
      `LEAD_CHECK_CREDIT(ports_open ? u_collect.c0_live
                                    : (!u_collect.c0_live && u_collect.taken_q == '0 && cout_cmd_credit == '0 && cout_lit_credit == '0));

      // the record stage's commands call for the records that their run owes
      if (u_env.u_build.rec_valid) begin
        if (u_env.u_build.closes) `LEAD_CHECK_CODE(demand(u_env.u_build.main_record[60:0]) == (u_env.u_build.close_run ? records_of(u_env.u_build.insert_len) : 9'd0));
        `LEAD_CHECK_CODE(demand(u_env.u_build.start_record[60:0]) == 9'd0);
      end

      // each command record's demand travels with it
      for (int p = 0; p < 4; p++) begin
        if (3'(2'(2'(p) - u_env.u_build.cmd_read_ptr)) < u_env.u_build.cmd_count) begin
          `LEAD_CHECK_SLOT(queue_demand[p] == demand(u_env.u_build.cmd_queue[p][60:0]));
        end
      end
      if (u_env.u_build.cmd_valid) `LEAD_CHECK_SLOT(output_demand == demand(u_env.u_build.cmd_data[60:0]));
      if (u_collect.c0_valid[CMD_LANE]) `LEAD_CHECK_SLOT(c0_demand == demand(u_collect.c0_data[CMD_LANE]));
      for (int p = 0; p < 8; p++) begin
        if (4'(3'(3'(p) - u_collect.g_lane[CMD_LANE].u_fifo.read_ptr)) < u_collect.g_lane[CMD_LANE].u_fifo.count) begin
          `LEAD_CHECK_SLOT(fifo_demand[p] == demand(u_collect.g_lane[CMD_LANE].u_fifo.entry[p]));
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (3'(2'(2'(p) - u_env.u_build.cmd_read_ptr)) < u_env.u_build.cmd_count) begin
          if (3'(2'(2'(p) - u_env.u_build.cmd_read_ptr)) == u_env.u_build.cmd_count - 3'd1) begin
            `LEAD_CHECK_SUFFIX(queue_suffix[p] == 14'(queue_demand[p]));
          end else begin
            `LEAD_CHECK_SUFFIX(queue_suffix[p] == 14'(queue_demand[p]) + queue_suffix[(p + 1) % 4]);
          end
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (4'(3'(3'(p) - u_collect.g_lane[CMD_LANE].u_fifo.read_ptr)) < u_collect.g_lane[CMD_LANE].u_fifo.count) begin
          if (4'(3'(3'(p) - u_collect.g_lane[CMD_LANE].u_fifo.read_ptr)) == u_collect.g_lane[CMD_LANE].u_fifo.count - 4'd1) begin
            `LEAD_CHECK_SUFFIX(fifo_suffix[p] == 14'(fifo_demand[p]));
          end else begin
            `LEAD_CHECK_SUFFIX(fifo_suffix[p] == 14'(fifo_demand[p]) + fifo_suffix[(p + 1) % 8]);
          end
        end
      end
      if (u_collect.lane_valid[CMD_LANE]) `LEAD_CHECK_HEAD(head_demand == demand(u_collect.lane_data[CMD_LANE]));

      // the lead is what the closed runs owe, less what the commands still on their way call for
      `LEAD_CHECK_FLIGHT(in_builder == builder_demand);
      `LEAD_CHECK_FLOW(in_collector == collector_demand);
      `LEAD_CHECK_LEAD(lead == u_env.owed + 14'(lit_out) - in_builder - in_collector);
      `LEAD_CHECK_BOUND(lead <= 14'(LEAD_BOUND));
    end
  end

`ifdef LEAD_DRY
  // The premise of the coder storage's derivation: no beat takes the engine's command-lane record while a command
  // already taken waits for literal records (lead above 0) and the literal lane is empty at the packer. This check
  // is expected to fail.
  always_comb begin
    if (rst_n) begin
      lead_dry: assert (!(lead > 14'sd0 && u_collect.beat_load && u_collect.taken[CMD_LANE] && !u_collect.lane_valid[LIT_LANE]));
    end
  end
`endif

`ifdef LEAD_STARVED
  // A beat that finds the engine's literal lane empty at the packer while a command already taken waits for
  // literal records (lead above 0) follows a starved cycle of the builder two edges before: the lane had a credit
  // and owed records, but made none. The coder storage's bound counts such beats by the starved cycles.
  logic [1:0] starve_history = 2'd0;
  logic starved_q1;
  logic starved_q2;

  always_ff @(posedge clk) begin
    if (starve_history != 2'd2) begin
      starve_history <= starve_history + 2'd1;
    end
    starved_q1 <= u_env.starved;
    starved_q2 <= starved_q1;
  end

  // LEAD_STARVED_ANY drops the test of the lead and must fail
`ifdef LEAD_STARVED_ANY
  localparam bit STARVED_ANY = 1'b1;
`else
  localparam bit STARVED_ANY = 1'b0;
`endif

  always_comb begin
    if (rst_n && starve_history == 2'd2 && u_collect.beat_load && !u_collect.lane_valid[LIT_LANE] &&
        (STARVED_ANY || lead > 14'sd0)) begin
      dry_starved: assert (starved_q2);
    end
  end
`endif

`ifdef LEAD_STORAGE
  // The coder's storage while one command X waits: X, the engine's command-lane records taken behind it, and X's
  // literal records taken so far, as a coder that decodes in order holds them. X is any command that calls for
  // literal records, picked by watch at the beat that takes it. owed_x counts the literal records of X and of the
  // commands before it that are still to be taken; X is decoded when it reaches 0.
  logic armed;
  logic done;
  logic [11:0] held_x;
  logic signed [13:0] owed_x;
  logic [8:0] need_x;
  logic signed [13:0] lead_after;
  logic signed [13:0] owed_after;
  logic [11:0] held_after;
  logic [11:0] store_after;

  assign lead_after = lead + (u_collect.taken[CMD_LANE] ? 14'(demand(u_collect.lane_data[CMD_LANE])) : 14'd0)
                      - 14'(u_collect.taken[LIT_LANE]);

  always_comb begin
    if (!armed) begin
      held_after = 12'd1;
      owed_after = lead_after;
      store_after = 12'd1 + ((lead_after < 14'(demand(u_collect.lane_data[CMD_LANE]))) ?
                             12'(14'(demand(u_collect.lane_data[CMD_LANE])) - (lead_after > 14'sd0 ? lead_after : 14'sd0)) : 12'd0);
    end else begin
      held_after = held_x + 12'(u_collect.taken[CMD_LANE]);
      owed_after = owed_x - 14'(u_collect.taken[LIT_LANE]);
      store_after = held_after + ((owed_after < 14'(need_x)) ?
                                  12'(14'(need_x) - (owed_after > 14'sd0 ? owed_after : 14'sd0)) : 12'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      done <= 1'b0;
      held_x <= '0;
      owed_x <= '0;
      need_x <= '0;
    end else if (!armed) begin
      if (watch && u_collect.taken[CMD_LANE] && demand(u_collect.lane_data[CMD_LANE]) != '0) begin
        armed <= 1'b1;
        done <= lead_after <= 14'sd0;
        held_x <= held_after;
        owed_x <= owed_after;
        need_x <= demand(u_collect.lane_data[CMD_LANE]);
      end
    end else if (!done && u_collect.beat_load) begin
      held_x <= held_after;
      owed_x <= owed_after;
      done <= owed_after <= 14'sd0;
    end
  end

  always_comb begin
    if (rst_n && u_collect.beat_load) begin
      if (!armed && watch && u_collect.taken[CMD_LANE] && demand(u_collect.lane_data[CMD_LANE]) != '0) begin
        storage: assert (store_after <= 12'(STORAGE_BOUND));
      end
      if (armed && !done) begin
        storage_wait: assert (store_after <= 12'(STORAGE_BOUND));
      end
    end
  end
`endif

  for (genvar k = 0; k < 2 * ENGINES; k++) begin : g_lane_check
    always_comb begin
      if (rst_n) begin
        `LEAD_CHECK_CREDIT(u_collect.g_lane[k].u_fifo.count <= 4'd8);
        `LEAD_CHECK_CREDIT(u_collect.g_lane[k].u_fifo.empty == (u_collect.g_lane[k].u_fifo.count == '0));
        `LEAD_CHECK_CREDIT(u_collect.g_lane[k].u_fifo.write_ptr == 3'(u_collect.g_lane[k].u_fifo.read_ptr + 3'(u_collect.g_lane[k].u_fifo.count)));
        if (k / 2 != ENGINE) begin
          if (k % 2 == 0) begin
            `LEAD_CHECK_CREDIT(5'(other_cmd_credits[k / 2]) + 5'(other_cmd_valid[k / 2]) + 5'(u_collect.c0_valid[k]) + 5'(u_collect.g_lane[k].u_fifo.count)
                               + 5'(u_collect.taken_q[k]) + 5'(cout_cmd_credit[k / 2]) + 5'(other_cmd_return[k / 2]) == 5'd8);
          end else begin
            `LEAD_CHECK_CREDIT(5'(other_lit_credits[k / 2]) + 5'(other_lit_valid[k / 2]) + 5'(u_collect.c0_valid[k]) + 5'(u_collect.g_lane[k].u_fifo.count)
                               + 5'(u_collect.taken_q[k]) + 5'(cout_lit_credit[k / 2]) + 5'(other_lit_return[k / 2]) == 5'd8);
          end
        end
      end
    end
  end

endmodule
