`ifdef BUILD_ASSUMED
`define BUILD_CHECK_PIPE(e) assume (e)
`define BUILD_CHECK_REC(e) assume (e)
`define BUILD_CHECK_QUEUE(e) assume (e)
`define BUILD_CHECK_STALL(e) assume (e)
`define BUILD_CHECK_BUF(e) assume (e)
`define BUILD_CHECK_HOLD(e) assume (e)
`define BUILD_CHECK_OWED(e) assume (e)
`define BUILD_CHECK_SUM(e) assume (e)
`define BUILD_CHECK_USED(e) assume (e)
`define BUILD_CHECK_CAP(e) assume (e)
`define BUILD_CHECK_CAPB(e) assume (e)
`define BUILD_CHECK_CAPQ(e) assume (e)
`elsif BUILD_STEP
`define BUILD_CHECK_PIPE(e) if (step_first) assume (e); else if (STEP_PIPE) assert (e)
`define BUILD_CHECK_REC(e) if (step_first) assume (e); else if (STEP_REC) assert (e)
`define BUILD_CHECK_QUEUE(e) if (step_first) assume (e); else if (STEP_QUEUE) assert (e)
`define BUILD_CHECK_STALL(e) if (step_first) assume (e); else if (STEP_STALL) assert (e)
`define BUILD_CHECK_BUF(e) if (step_first) assume (e); else if (STEP_BUF) assert (e)
`define BUILD_CHECK_HOLD(e) if (step_first) assume (e); else if (STEP_HOLD) assert (e)
`define BUILD_CHECK_OWED(e) if (step_first) assume (e); else if (STEP_OWED) assert (e)
`define BUILD_CHECK_SUM(e) if (step_first) assume (e); else if (STEP_SUM) assert (e)
`define BUILD_CHECK_USED(e) if (step_first) assume (e); else if (STEP_USED) assert (e)
`define BUILD_CHECK_CAP(e) if (step_first) assume (e); else if (STEP_CAP) assert (e)
`define BUILD_CHECK_CAPB(e) if (step_first) assume (e); else if (STEP_CAPB) assert (e)
`define BUILD_CHECK_CAPQ(e) if (step_first) assume (e); else if (STEP_CAPQ) assert (e)
`elsif BUILD_IMPLY
`define BUILD_CHECK_PIPE(e) if (STEP_PIPE) assert (e); else assume (e)
`define BUILD_CHECK_REC(e) if (STEP_REC) assert (e); else assume (e)
`define BUILD_CHECK_QUEUE(e) if (STEP_QUEUE) assert (e); else assume (e)
`define BUILD_CHECK_STALL(e) if (STEP_STALL) assert (e); else assume (e)
`define BUILD_CHECK_BUF(e) if (STEP_BUF) assert (e); else assume (e)
`define BUILD_CHECK_HOLD(e) if (STEP_HOLD) assert (e); else assume (e)
`define BUILD_CHECK_OWED(e) if (STEP_OWED) assert (e); else assume (e)
`define BUILD_CHECK_SUM(e) if (STEP_SUM) assert (e); else assume (e)
`define BUILD_CHECK_USED(e) if (STEP_USED) assert (e); else assume (e)
`define BUILD_CHECK_CAP(e) if (STEP_CAP) assert (e); else assume (e)
`define BUILD_CHECK_CAPB(e) if (STEP_CAPB) assert (e); else assume (e)
`define BUILD_CHECK_CAPQ(e) if (STEP_CAPQ) assert (e); else assume (e)
`else
`define BUILD_CHECK_PIPE(e) assert (e)
`define BUILD_CHECK_REC(e) assert (e)
`define BUILD_CHECK_QUEUE(e) assert (e)
`define BUILD_CHECK_STALL(e) assert (e)
`define BUILD_CHECK_BUF(e) assert (e)
`define BUILD_CHECK_HOLD(e) assert (e)
`define BUILD_CHECK_OWED(e) assert (e)
`define BUILD_CHECK_SUM(e) assert (e)
`define BUILD_CHECK_USED(e) assert (e)
`define BUILD_CHECK_CAP(e) assert (e)
`define BUILD_CHECK_CAPB(e) assert (e)
`define BUILD_CHECK_CAPQ(e) assert (e)
`endif

module psel_build_env
  import psel_pkg::*;
#(
  parameter int OWED_MAX = 400,
  parameter int STEP_CASE = 8,
  parameter int STEP_SLOT = 8,
  parameter bit STEP_PIPE = 1,
  parameter bit STEP_REC = 1,
  parameter bit STEP_QUEUE = 1,
  parameter bit STEP_STALL = 1,
  parameter bit STEP_BUF = 1,
  parameter bit STEP_HOLD = 1,
  parameter bit STEP_OWED = 1,
  parameter bit STEP_SUM = 1,
  parameter bit STEP_USED = 1,
  parameter bit STEP_CAP = 1,
  parameter bit STEP_CAPB = 1,
  parameter bit STEP_CAPQ = 1
) (
  input  logic clk,
  input  logic rst_n,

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

  // credit returns, as the engine's credit registers give them
  input  logic cmd_credit,
  input  logic lit_credit,

  output logic cmd_valid,
  output logic [REC_W-1:0] cmd_data,
  output logic lit_valid,
  output logic [REC_W-1:0] lit_data
);

  logic rst_nq;

  assign rst_nq = rst_n;

`ifdef BUILD_STEP
  // one induction step: the invariants are assumed in the first cycle and checked in the second
  logic step_first = 1'b1;

  always_ff @(posedge clk) begin
    step_first <= 1'b0;
  end
`else
  logic step_first;

  assign step_first = 1'b0;
`endif

  // decision pipeline, the total and decide stages
  logic stall;
  logic total_valid;
  logic total_last;
  logic total_first;
  logic decide_valid;
  logic decide_last;
  logic decide_first;
  logic after_last;
  logic fire;
  logic fire_copy;
  logic fire_literal;
  logic [RUN_W-1:0] run;
  logic [RUN_W-1:0] fire_run;

  assign fire = move_decide & ~stall & decide_valid;
  assign fire_copy = choose_copy;
  assign fire_literal = ~choose_copy & choose_literal;
  assign fire_run = decide_first ? '0 : run;

  always_ff @(posedge clk) begin
    if (!rst_nq) begin
      total_valid <= 1'b0;
      decide_valid <= 1'b0;
      after_last <= 1'b1;
      run <= '0;
    end else begin
      if (move_total & ~stall) begin
        total_valid <= new_valid;
        if (new_valid) begin
          after_last <= new_last;
        end
      end
      if (move_decide & ~stall) begin
        decide_valid <= move_total & total_valid;
      end
      if (fire) begin
        run <= fire_copy ? '0 : (fire_literal ? fire_run + 1'b1 : fire_run);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_total & ~stall) begin
      total_last <= new_last;
      total_first <= after_last;
      decide_last <= total_last;
      decide_first <= total_first;
    end
  end

  // the stage behind moves only with the stage ahead
  always_comb begin
    assume (!move_total || move_decide);
  end

`ifdef BUILD_RULES
  // the scorer's rules, for the coder storage's checks only: a stream's first decision is a literal (a copy's
  // distance is at most the position in the stream, which is 0 there), a copy is never the last decision of its
  // stream, and the decision after a copy is covered, neither a copy nor a literal (copies are at least 2 long)
  logic after_copy;

  always_ff @(posedge clk) begin
    if (!rst_nq) begin
      after_copy <= 1'b0;
    end else if (fire) begin
      after_copy <= fire_copy;
    end
  end

  always_comb begin
    if (rst_nq && fire) begin
      if (decide_first) assume (fire_literal);
      if (fire_copy) assume (!decide_last);
      if (after_copy) assume (!fire_copy && !fire_literal);
    end
  end
`endif

  psel_cmdbuild u_build (
    .clk(clk),
    .rst_n(rst_nq),
    .fire(fire),
    .fire_first(decide_first),
    .fire_last(decide_last),
    .fire_value(any_value),
    .fire_param(any_param),
    .fire_copy(fire_copy),
    .fire_literal(fire_literal),
    .fire_run(fire_run),
    .fire_dist(any_dist),
    .fire_len(any_len),
    .fire_ring(any_ring),
    .next_last(total_last),
    .intake_empty(1'b0),
    .cmd_credit(cmd_credit),
    .lit_credit(lit_credit),
    .stall(stall),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .lit_valid(lit_valid),
    .lit_data(lit_data),
    .idle(),
    .waiting()
  );

  // ghost state of the open run and the decision order
  logic [11:0] appended;
  logic fired_last;
  logic signed [13:0] owed;

  always_ff @(posedge clk) begin
    if (!rst_nq) begin
      appended <= '0;
      fired_last <= 1'b1;
      owed <= '0;
    end else begin
      if (u_build.rec_valid) begin
        appended <= u_build.closes ? 12'd0 : appended + 12'(u_build.rec_literal);
      end
      if (fire) begin
        fired_last <= decide_last;
      end
      owed <= owed + (u_build.close_run ? 14'(records_of(u_build.insert_len)) : 14'd0) - 14'(u_build.emit);
    end
  end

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


  // words from each queued run to the tail of the run queue, so that no sum runs over the ring
  logic [12:0] suffix_words [8];
  logic [8:0] new_words;

  assign new_words = 9'((u_build.insert_len + 12'd7) >> 3);

  logic [11:0] suffix_records [8];
  logic [3:0] suffix_runs [8];
  logic [8:0] new_records;

  assign new_records = records_of(u_build.insert_len);

  // queued slots hold the sums from themselves to the tail, and every other slot holds zero
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_nq) begin
        suffix_words[p] <= '0;
        suffix_records[p] <= '0;
        suffix_runs[p] <= '0;
      end else if (u_build.close_run && 3'(p) == u_build.run_write_ptr) begin
        suffix_words[p] <= 13'(new_words);
        suffix_records[p] <= 12'(new_records);
        suffix_runs[p] <= 4'd1;
      end else if (u_build.issue && u_build.starting && 3'(p) == u_build.run_read_ptr) begin
        suffix_words[p] <= '0;
        suffix_records[p] <= '0;
        suffix_runs[p] <= '0;
      end else if (u_build.close_run && 4'(3'(3'(p) - u_build.run_read_ptr)) < u_build.run_count) begin
        suffix_words[p] <= suffix_words[p] + 13'(new_words);
        suffix_records[p] <= suffix_records[p] + 12'(new_records);
        suffix_runs[p] <= suffix_runs[p] + 4'd1;
      end
    end
  end

  // records still owed by the builder, from its state: the runs on hand (hold registers, the word being read
  // and the rest of the run being read) with their bytes, and the queued runs
  logic [11:0] owed_state;
  logic [11:0] open_bytes;
  logic [11:0] hand_records;
  logic [11:0] hand_bytes;
  logic [3:0] hand_runs;

  always_comb begin
    logic [11:0] bytes;
    hand_records = '0;
    hand_bytes = '0;
    hand_runs = '0;
    bytes = '0;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < u_build.hold_count) begin
        bytes = bytes + 12'(u_build.hold_bytes[i]) - ((i == 0) ? 12'(u_build.offset) : 12'd0);
        if (u_build.hold_last[i]) begin
          hand_records = hand_records + 12'(records_of(bytes));
          hand_bytes = hand_bytes + bytes;
          hand_runs = hand_runs + 4'd1;
          bytes = '0;
        end
      end
    end
    if (u_build.pending) begin
      bytes = bytes + 12'(u_build.pending_bytes);
      if (u_build.pending_last) begin
        hand_records = hand_records + 12'(records_of(bytes));
        hand_bytes = hand_bytes + bytes;
        hand_runs = hand_runs + 4'd1;
        bytes = '0;
      end
    end
    if (u_build.fetch_left != '0) begin
      bytes = bytes + 12'({u_build.fetch_left - 9'd1, 3'd0}) + 12'(u_build.fetch_tail);
      hand_records = hand_records + 12'(records_of(bytes));
      hand_bytes = hand_bytes + bytes;
      hand_runs = hand_runs + 4'd1;
      bytes = '0;
    end
    open_bytes = bytes;
    owed_state = hand_records + (u_build.run_count != '0 ? suffix_records[u_build.run_read_ptr] : 12'd0);
  end

  // the word that a decision in this cycle can write, as the stall predicted it
  logic [2:0] lane_after_record;
  logic predicted_write;

  assign lane_after_record = u_build.rec_copy ? 3'd0 : (u_build.rec_literal ? u_build.rec_run[2:0] + 3'd1 : u_build.rec_run[2:0]);
  assign predicted_write = decide_valid && (!u_build.rec_valid || lane_after_record != 3'd0 || decide_last);

  // Starved cycles of the literal lane, for the coder storage's bound: the lane has a credit and owes records, but
  // the words on hand make no record.
  logic starved;

  assign starved = (u_build.lit_credits != '0) && !u_build.ready &&
                   (u_build.hold_count != '0 || u_build.pending || u_build.fetch_left != '0 || u_build.run_count != '0);

`ifdef BUILD_STARVE
  // Each step from any state that keeps the proved invariants obeys
  //   4 starved - 3 made - 4 closed - 8 started <= phi(before) - phi(after),
  // made a literal record, closed a run, started the first word read of a run, with phi from 0 to 14 from the
  // generated table, so over any interval four times the starved cycles are at most three times the records made,
  // four times the runs closed, eight times the runs started, and 14. Literal words written are not charged:
  // phi counts the seventh literal of the open run's current word. STARVE_WEAK charges a record made 2 and must
  // fail.
`include "psel_starve_phi.svh"

`ifdef STARVE_WEAK
  localparam int STARVE_MADE = 2;
`else
  localparam int STARVE_MADE = 3;
`endif
  logic starve_seen = 1'b0;
  logic [4:0] starve_phi;
  int starve_weight;
  int last_weight;
  logic [4:0] last_phi;
  logic [2:0] hold_last_used;

  // the flags of the words on hand that hold no word, and of the word being read when there is none, are stale
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      hold_last_used[i] = (2'(i) < u_build.hold_count) && u_build.hold_last[i];
    end
    starve_phi = starve_phi_of(u_build.hold_count, u_build.pending, u_build.offset, hold_last_used,
                               u_build.pending && u_build.pending_last,
                               (u_build.fetch_left == '0) ? 2'd0 : ((u_build.fetch_left == 9'd1) ? 2'd1 : 2'd2),
                               u_build.run_count != '0, appended[2:0] == 3'd7);
  end

  assign starve_weight = 4 * int'(starved) - STARVE_MADE * int'(u_build.emit) - 4 * int'(u_build.close_run)
                         - 8 * int'(u_build.issue & u_build.starting);

  always_ff @(posedge clk) begin
    starve_seen <= rst_nq;
    last_weight <= starve_weight;
    last_phi <= starve_phi;
  end

  always_comb begin
    if (rst_nq && starve_seen) begin
      starve_step: assert (last_weight <= int'(last_phi) - int'(starve_phi));
    end
  end
`endif

`ifdef BUILD_STEP
  // the step's first cycle split by what it does to the records owed, for the solver
  always_comb begin
    if (step_first && STEP_CASE < 8) begin
      assume ({u_build.close_run, u_build.issue & u_build.starting, u_build.emit} == 3'(STEP_CASE));
    end
  end
`endif

  // invariants of the builder
  always_comb begin
    if (rst_n) begin
      // decision order
      if (decide_valid) `BUILD_CHECK_PIPE(decide_first == fired_last);
      if (decide_valid && total_valid) `BUILD_CHECK_PIPE(total_first == decide_last);
      if (!decide_valid && total_valid) `BUILD_CHECK_PIPE(total_first == fired_last);
      `BUILD_CHECK_PIPE(after_last == (total_valid ? total_last : (decide_valid ? decide_last : fired_last)));

      // record stage against the open run
      if (u_build.rec_valid) begin
        `BUILD_CHECK_REC(12'(u_build.rec_run) == appended);
        `BUILD_CHECK_REC(fired_last == u_build.rec_last);
        `BUILD_CHECK_REC(run == (u_build.rec_copy ? 11'd0 : (u_build.rec_literal ? u_build.rec_run + 11'd1 : u_build.rec_run)));
        if (u_build.rec_first) `BUILD_CHECK_REC(appended == '0);
        `BUILD_CHECK_REC(!(u_build.rec_copy && u_build.rec_literal));
      end else begin
        `BUILD_CHECK_REC(!fired_last || appended == '0);
        `BUILD_CHECK_REC(fired_last || appended == 12'(run));
      end
      `BUILD_CHECK_REC(appended <= 12'd2047);

      // queues
      `BUILD_CHECK_QUEUE(u_build.cmd_count <= 3'd4);
      `BUILD_CHECK_QUEUE(u_build.cmd_write_ptr == 2'(u_build.cmd_read_ptr + 2'(u_build.cmd_count)));
      `BUILD_CHECK_QUEUE(u_build.run_count <= 4'd8);
      `BUILD_CHECK_QUEUE(u_build.run_write_ptr == 3'(u_build.run_read_ptr + 3'(u_build.run_count)));
      for (int i = 0; i < 8; i++) begin
        if (4'(i) < u_build.run_count) begin
          `BUILD_CHECK_QUEUE(u_build.run_queue[3'(u_build.run_read_ptr + 3'(i))][12:4] >= 9'd1);
          `BUILD_CHECK_QUEUE(u_build.run_queue[3'(u_build.run_read_ptr + 3'(i))][12:4] <= 9'd256);
          `BUILD_CHECK_QUEUE(u_build.run_queue[3'(u_build.run_read_ptr + 3'(i))][3:0] >= 4'd1);
          `BUILD_CHECK_QUEUE(u_build.run_queue[3'(u_build.run_read_ptr + 3'(i))][3:0] <= 4'd8);
        end
      end

      // the registered stall leaves room for the record stage and for a decision in this cycle
      `BUILD_CHECK_STALL(5'(u_build.cmd_count) + 5'(u_build.cmd_push) - 5'(u_build.cmd_pop) <= 5'd4);
      `BUILD_CHECK_STALL(5'(u_build.run_count) + 5'(u_build.close_run) - 5'(u_build.issue & u_build.starting) <= 5'd8);
      `BUILD_CHECK_STALL(10'(u_build.used) + 10'(u_build.word_write) - 10'(u_build.issue) <= 10'd256);
      if (u_build.rec_valid) begin
        `BUILD_CHECK_STALL(u_build.cmd_count <= 3'd2);
        `BUILD_CHECK_STALL(u_build.run_count <= 4'd7);
      end
      if (!u_build.stall) begin
        `BUILD_CHECK_STALL(5'(u_build.cmd_count) + 5'(u_build.new_count) + 5'd2 <= 5'd4 + 5'(u_build.cmd_pop) + 5'(u_build.cmd_direct & (u_build.new_count != '0)));
        `BUILD_CHECK_STALL(5'(u_build.run_count) + 5'(u_build.close_run) + 5'd1 <= 5'd8 + 5'(u_build.issue & u_build.starting));
        if (u_build.run_count != '0 || u_build.fetch_left != '0 || u_build.close_run) begin
          `BUILD_CHECK_STALL(10'(u_build.used) + 10'(u_build.word_write) + 10'(predicted_write) <= 10'd256 + 10'(u_build.issue));
        end
      end

      // insert buffer
      for (int p = 0; p < 8; p++) begin
        if (4'(3'(3'(p) - u_build.run_read_ptr)) < u_build.run_count) begin
          if (4'(3'(3'(p) - u_build.run_read_ptr)) == u_build.run_count - 4'd1) begin
            `BUILD_CHECK_SUM(suffix_words[p] == 13'(u_build.run_queue[p][12:4]));
            `BUILD_CHECK_SUM(suffix_records[p] == 12'(records_of({u_build.run_queue[p][12:4] - 9'd1, 3'd0} + 12'(u_build.run_queue[p][3:0]))));
            `BUILD_CHECK_SUM(suffix_runs[p] == 4'd1);
          end else begin
            `BUILD_CHECK_SUM(suffix_words[p] == 13'(u_build.run_queue[p][12:4]) + suffix_words[(p + 1) % 8]);
            `BUILD_CHECK_SUM(suffix_records[p] == 12'(records_of({u_build.run_queue[p][12:4] - 9'd1, 3'd0} + 12'(u_build.run_queue[p][3:0]))) + suffix_records[(p + 1) % 8]);
            `BUILD_CHECK_SUM(suffix_runs[p] == 4'd1 + suffix_runs[(p + 1) % 8]);
          end
        end
      end
      if (u_build.run_count != '0) `BUILD_CHECK_SUM(suffix_runs[u_build.run_read_ptr] == u_build.run_count);
      for (int p = 0; p < 8; p++) begin
        if (step_first || STEP_SLOT == 8 || STEP_SLOT == p) begin
          `BUILD_CHECK_CAPQ(18'(suffix_records[p]) * 18'd7 <= 18'({suffix_words[p], 3'd0}) + 18'(suffix_runs[p]) * 18'd6);
        end
      end
      `BUILD_CHECK_USED(13'(u_build.used) == (u_build.run_count != '0 ? suffix_words[u_build.run_read_ptr] : 13'd0) + 13'(u_build.fetch_left) + 13'(appended[11:3]));
      `BUILD_CHECK_BUF(u_build.used <= 9'd256);
      if (u_build.fetch_left != '0) begin
        `BUILD_CHECK_BUF(u_build.fetch_tail >= 4'd1 && u_build.fetch_tail <= 4'd8);
        `BUILD_CHECK_BUF(u_build.fetch_left <= 9'd255);
      end

      // words on hand
      `BUILD_CHECK_HOLD(3'(u_build.hold_count) + 3'(u_build.pending) <= 3'd3);
      for (int i = 0; i < 3; i++) begin
        if (2'(i) < u_build.hold_count) begin
          `BUILD_CHECK_HOLD(u_build.hold_bytes[i] >= 4'd1 && u_build.hold_bytes[i] <= 4'd8);
          if (!u_build.hold_last[i]) `BUILD_CHECK_HOLD(u_build.hold_bytes[i] == 4'd8);
        end
      end
      if (u_build.pending) begin
        `BUILD_CHECK_HOLD(u_build.pending_bytes >= 4'd1 && u_build.pending_bytes <= 4'd8);
        if (!u_build.pending_last) `BUILD_CHECK_HOLD(u_build.pending_bytes == 4'd8);
      end
      if (u_build.offset != '0) `BUILD_CHECK_HOLD(u_build.hold_count != '0);
      if (u_build.hold_count != '0 && u_build.hold_last[0]) `BUILD_CHECK_HOLD(4'(u_build.offset) < u_build.hold_bytes[0]);
      if (u_build.pending) begin
        `BUILD_CHECK_HOLD(u_build.fetch_left == '0 ? u_build.pending_last : !u_build.pending_last);
      end else if (u_build.hold_count != '0) begin
        `BUILD_CHECK_HOLD(u_build.fetch_left == '0 ? u_build.hold_last[u_build.hold_count - 2'd1] : !u_build.hold_last[u_build.hold_count - 2'd1]);
      end else begin
        `BUILD_CHECK_HOLD(u_build.fetch_left == '0);
      end
      `BUILD_CHECK_HOLD(open_bytes == '0);

`ifdef CHECK_OWED
      `BUILD_CHECK_OWED(owed == 14'(owed_state));

`ifndef SKIP_CAP
      // each run owes ceil(bytes / 7) records, so seven times the records exceed the bytes by at most six a run
      `BUILD_CHECK_CAP(15'(hand_records) * 15'd7 <= 15'(hand_bytes) + 15'(hand_runs) * 15'd6);
      `BUILD_CHECK_CAP(hand_bytes <= {u_build.hold_count + 2'(u_build.pending), 3'd0} + {u_build.fetch_left, 3'd0});
      `BUILD_CHECK_CAP(hand_runs <= 4'(u_build.hold_count) + 4'(u_build.pending));
`endif
`ifndef SKIP_CAPB
      `BUILD_CHECK_CAPB(owed_state <= 12'(OWED_MAX));
`endif
`endif
    end
  end

endmodule
