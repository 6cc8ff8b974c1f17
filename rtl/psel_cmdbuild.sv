module psel_cmdbuild
  import psel_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fire,
  input  logic fire_first,
  input  logic fire_last,
  input  logic [7:0] fire_value,
  input  stream_param_t fire_param,
  input  logic fire_copy,
  input  logic fire_literal,
  input  logic [RUN_W-1:0] fire_run,
  input  logic [DIST_W-1:0] fire_dist,
  input  logic [LEN_W-1:0] fire_len,
  input  logic [3:0][DIST_W-1:0] fire_ring,
  input  logic next_last,

  input  logic intake_empty,
  input  logic cmd_credit,
  input  logic lit_credit,
  output logic stall,

  output logic cmd_valid,
  output logic [REC_W-1:0] cmd_data,
  output logic lit_valid,
  output logic [REC_W-1:0] lit_data,
  output logic idle,
  output logic waiting
);

  localparam int CMD_DEPTH = 4;
  localparam int RUN_DEPTH = 8;
  localparam int WORDS = 256;
  localparam int HOLD = 3;

  // counts of the next cycle
  logic [2:0] cmd_count_next;
  logic [3:0] run_count_next;
  logic [8:0] fetch_left_next;
  logic [8:0] used_next;

  // record stage
  logic rec_valid;
  logic rec_first;
  logic rec_last;
  logic rec_copy;
  logic rec_literal;
  logic [7:0] rec_value;
  stream_param_t rec_param;
  logic [RUN_W-1:0] rec_run;
  logic [DIST_W-1:0] rec_dist;
  logic [LEN_W-1:0] rec_len;
  logic [3:0][DIST_W-1:0] rec_ring;
  logic [OFFSET_W-1:0] rec_offset;
  logic rec_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      rec_first <= fire_first;
      rec_last <= fire_last;
      rec_copy <= fire_copy;
      rec_literal <= fire_literal;
      rec_value <= fire_value;
      rec_param <= fire_param;
      rec_run <= fire_run;
      rec_dist <= fire_dist;
      rec_len <= fire_len;
      rec_ring <= fire_ring;
      rec_offset <= dist_offset(fire_dist, fire_param.npostfix, fire_param.ndirect);
      rec_direct <= is_direct(fire_dist, fire_param.npostfix, fire_param.ndirect);
    end
  end

  // insert length and the end of a run
  logic full_run;
  logic ends;
  logic closes;
  logic [11:0] insert_len;
  logic [4:0] insert_id;
  logic [9:0] insert_extra;

  assign full_run = rec_literal & (rec_run == '1);
  assign ends = rec_last | full_run;
  assign closes = rec_copy | ends;
  assign insert_len = rec_literal ? {1'b0, rec_run} + 12'd1 : {1'b0, rec_run};
  assign insert_id = insert_code(insert_len);
  assign insert_extra = 10'(insert_len - 12'(insert_base(insert_id)));

  // copy length and distance codes
  logic [4:0] copy_id;
  logic [8:0] copy_extra;
  logic [15:0] match;
  /* verilator lint_off UNUSEDSIGNAL */
  dist_code_t long_code;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] dist_id;
  logic [20:0] dist_extra;

  assign copy_id = copy_code(rec_len);
  assign copy_extra = 9'(rec_len - copy_base(copy_id));
  assign match = short_match(ring_near(rec_dist, rec_ring[0]), ring_near(rec_dist, rec_ring[1]), rec_dist == rec_ring[2], rec_dist == rec_ring[3]);
  assign long_code = dist_long(rec_dist[6:0], rec_offset, offset_top(rec_offset), rec_direct, rec_param.npostfix, rec_param.ndirect);
  assign dist_id = (|match) ? {5'd0, lowest_code(match)} : long_code.code;
  assign dist_extra = (|match) ? '0 : long_code.extra;

  // records
  logic [REC_W-1:0] start_record;
  logic [REC_W-1:0] main_record;
  logic [REC_W-1:0] first_record;
  logic [1:0] new_count;

  assign start_record = {3'd0, KIND_START, 43'd0, rec_param.wbits, rec_param.mode, rec_param.ndirect, rec_param.npostfix, rec_param.link};
  assign main_record = rec_copy ? {3'd0, KIND_COPY, dist_extra, dist_id, copy_extra, copy_id, insert_extra, insert_id} : {3'd0, KIND_END, rec_last, 43'd0, insert_extra, insert_id};
  assign first_record = rec_first ? start_record : main_record;
  assign new_count = rec_valid ? 2'(rec_first) + 2'(closes) : 2'd0;

  // command lane
  logic [REC_W-1:0] cmd_queue [CMD_DEPTH];
  logic [1:0] cmd_write_ptr;
  logic [1:0] cmd_read_ptr;
  logic [2:0] cmd_count;
  logic [3:0] cmd_credits;
  logic cmd_send;
  logic cmd_pop;
  logic cmd_direct;
  logic [1:0] cmd_push;
  logic [REC_W-1:0] cmd_push_first;

  assign cmd_send = (cmd_credits != '0) & ((cmd_count != '0) | (new_count != '0));
  assign cmd_direct = (cmd_credits != '0) & (cmd_count == '0);
  assign cmd_pop = cmd_send & (cmd_count != '0);
  assign cmd_push = new_count - 2'(cmd_direct & (new_count != '0));
  assign cmd_push_first = cmd_direct ? main_record : first_record;

  always_ff @(posedge clk) begin
    if (rec_valid & (cmd_count < 3'(CMD_DEPTH))) begin
      cmd_queue[cmd_write_ptr] <= cmd_push_first;
    end
    if (rec_valid & (cmd_count < 3'(CMD_DEPTH - 1))) begin
      cmd_queue[cmd_write_ptr + 1'b1] <= main_record;
    end
    if (cmd_send) begin
      cmd_data <= cmd_direct ? first_record : cmd_queue[cmd_read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_write_ptr <= '0;
      cmd_read_ptr <= '0;
      cmd_count <= '0;
      cmd_credits <= 4'(LANE_CREDITS);
      cmd_valid <= 1'b0;
    end else begin
      cmd_write_ptr <= cmd_write_ptr + 2'(cmd_push);
      if (cmd_pop) begin
        cmd_read_ptr <= cmd_read_ptr + 1'b1;
      end
      cmd_count <= cmd_count_next;
      cmd_credits <= cmd_credits + 4'(cmd_credit) - 4'(cmd_send);
      cmd_valid <= cmd_send;
    end
  end

  // insert buffer writes
  // every run starts on a fresh word, so a run of 2048 bytes fits the 256 words
  logic append;
  logic [2:0] lane;
  logic close_run;
  logic word_write;
  logic [7:0][7:0] word;
  logic [7:0][7:0] word_next;
  logic [7:0] write_ptr;
  logic [8:0] used;

  assign append = rec_valid & rec_literal;
  assign lane = rec_run[2:0];
  assign close_run = rec_valid & closes & (rec_literal | (rec_run != '0));
  assign word_write = (append & (lane == 3'd7)) | (close_run & (rec_literal ? (lane != 3'd7) : (lane != 3'd0)));

  always_comb begin
    word_next = word;
    if (append) begin
      word_next[lane] = rec_value;
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      word[lane] <= rec_value;
    end
  end

  // closed runs
  logic [12:0] run_queue [RUN_DEPTH];
  logic [2:0] run_write_ptr;
  logic [2:0] run_read_ptr;
  logic [3:0] run_count;
  logic [8:0] head_words;
  logic [3:0] head_tail;

  assign head_words = run_queue[run_read_ptr][12:4];
  assign head_tail = run_queue[run_read_ptr][3:0];

  always_ff @(posedge clk) begin
    if (close_run) begin
      run_queue[run_write_ptr] <= {9'((insert_len + 12'd7) >> 3), {1'b0, 3'(insert_len - 12'd1)} + 4'd1};
    end
  end

  // word reads, on cycles without a write
  logic [8:0] fetch_left;
  logic [3:0] fetch_tail;
  logic [7:0] fetch_ptr;
  logic starting;
  logic issue;
  logic issue_last;
  logic [3:0] issue_bytes;
  logic pending;
  logic pending_last;
  logic [3:0] pending_bytes;
  logic [1:0] hold_count;
  logic [63:0] read_word;

  assign starting = (fetch_left == '0) & (run_count != '0);
  assign issue = ((fetch_left != '0) | (run_count != '0)) & ~word_write & (3'(hold_count) + 3'(pending) < 3'(HOLD));
  assign issue_last = starting ? (head_words == 9'd1) : (fetch_left == 9'd1);
  assign issue_bytes = ~issue_last ? 4'd8 : (starting ? head_tail : fetch_tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_write_ptr <= '0;
      run_read_ptr <= '0;
      run_count <= '0;
      fetch_left <= '0;
      fetch_ptr <= '0;
      write_ptr <= '0;
      used <= '0;
      pending <= 1'b0;
    end else begin
      if (close_run) begin
        run_write_ptr <= run_write_ptr + 1'b1;
      end
      if (issue & starting) begin
        run_read_ptr <= run_read_ptr + 1'b1;
      end
      run_count <= run_count_next;
      fetch_left <= fetch_left_next;
      if (issue) begin
        fetch_ptr <= fetch_ptr + 1'b1;
      end
      if (word_write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      used <= used_next;
      pending <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue & starting) begin
      fetch_tail <= head_tail;
    end
    if (issue) begin
      pending_last <= issue_last;
      pending_bytes <= issue_bytes;
    end
  end

  psel_sram_256x64 u_buffer (
    .clk(clk),
    .enable(word_write | issue),
    .write(word_write),
    .addr(word_write ? write_ptr : fetch_ptr),
    .wdata(word_next),
    .rdata(read_word)
  );

  // words on hand for the literal records
  logic [63:0] hold_data [HOLD];
  logic [HOLD-1:0] hold_last;
  logic [3:0] hold_bytes [HOLD];
  logic [2:0] offset;
  logic ready;
  logic [2:0] size;
  logic emit;
  logic [1:0] pops;
  logic [2:0] offset_next;
  logic [55:0] bytes;
  logic [55:0] keep;
  logic [3:0] lit_credits;

  always_comb begin
    if (hold_last[0] & ~((offset == 3'd0) & (hold_bytes[0] == 4'd8))) begin
      pops = 2'd1;
      size = 3'(hold_bytes[0] - 4'(offset));
      offset_next = 3'd0;
    end else if (hold_last[0] | (offset == 3'd0)) begin
      pops = 2'd0;
      size = 3'd7;
      offset_next = 3'd7;
    end else if (hold_last[1] & (hold_bytes[1] < 4'(offset))) begin
      pops = 2'd2;
      size = 3'(4'd8 - 4'(offset) + hold_bytes[1]);
      offset_next = 3'd0;
    end else begin
      pops = 2'd1;
      size = 3'd7;
      offset_next = offset - 3'd1;
    end
    ready = (hold_count != 2'd0) & (hold_last[0] | (offset == 3'd0) | (hold_count >= 2'd2));
    emit = ready & (lit_credits != '0);
    keep = ~(56'hFF_FFFF_FFFF_FFFF << {size, 3'b000});
    bytes = 56'({hold_data[1], hold_data[0]} >> {offset, 3'b000}) & keep;
  end

  // shift out what was emitted and take the word read last cycle
  logic [1:0] taken;
  logic [1:0] remain;

  assign taken = emit ? pops : 2'd0;
  assign remain = hold_count - taken;

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD; i++) begin
      if (pending && 2'(i) == remain) begin
        hold_data[i] <= read_word;
        hold_last[i] <= pending_last;
        hold_bytes[i] <= pending_bytes;
      end else if (i + 1 < HOLD && taken == 2'd1) begin
        hold_data[i] <= hold_data[i + 1];
        hold_last[i] <= hold_last[i + 1];
        hold_bytes[i] <= hold_bytes[i + 1];
      end else if (i + 2 < HOLD && taken == 2'd2) begin
        hold_data[i] <= hold_data[i + 2];
        hold_last[i] <= hold_last[i + 2];
        hold_bytes[i] <= hold_bytes[i + 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      lit_data <= {3'd0, KIND_LIT, size, bytes};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      offset <= '0;
      lit_credits <= 4'(LANE_CREDITS);
      lit_valid <= 1'b0;
    end else begin
      hold_count <= remain + 2'(pending);
      if (emit) begin
        offset <= offset_next;
      end
      lit_credits <= lit_credits + 4'(lit_credit) - 4'(emit);
      lit_valid <= emit;
    end
  end

  // stalls of the decision
  // the stall is registered. it counts what the deciding position adds as it is, and the
  // next one at its largest, except that it writes a word only when its run is not on a
  // fresh word or it ends its stream. the open run alone never stalls, because it ends by
  // itself at 256 words.
  logic fire_full;
  logic fire_closes;
  logic fire_close;
  logic fire_write;
  logic [1:0] fire_records;
  logic issue_next;
  logic [2:0] lane_after;
  logic next_write;

  assign cmd_count_next = cmd_count + 3'(cmd_push) - 3'(cmd_pop);
  assign run_count_next = run_count + 4'(close_run) - 4'(issue & starting);
  assign fetch_left_next = issue ? (starting ? head_words : fetch_left) - 1'b1 : fetch_left;
  assign used_next = used + 9'(word_write) - 9'(issue);
  assign fire_full = fire_literal & (fire_run == '1);
  assign fire_closes = fire_copy | fire_last | fire_full;
  assign fire_close = fire & fire_closes & (fire_literal | (fire_run != '0));
  assign fire_write = fire & ((fire_literal & (fire_run[2:0] == 3'd7)) | (fire_close & (fire_literal ? (fire_run[2:0] != 3'd7) : (fire_run[2:0] != 3'd0))));
  assign fire_records = fire ? 2'(fire_first) + 2'(fire_closes) : 2'd0;
  assign lane_after = fire_copy ? 3'd0 : (fire_literal ? fire_run[2:0] + 3'd1 : fire_run[2:0]);
  assign next_write = ~fire | (lane_after != 3'd0) | next_last;
  assign issue_next = ((fetch_left_next != '0) | (run_count_next != '0)) & ~fire_write & (3'(remain) + 3'(pending) + 3'(issue) < 3'(HOLD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= ((5'(cmd_count_next) + 5'(fire_records) + 5'd2) > 5'(CMD_DEPTH)) | ((5'(run_count_next) + 5'(fire_close) + 5'd1) > 5'(RUN_DEPTH)) | (((run_count_next != '0) | (fetch_left_next != '0) | fire_close) & ((10'(used_next) + 10'(fire_write) + 10'(next_write)) > (10'(WORDS) + 10'(issue_next))));
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      waiting <= 1'b0;
    end else begin
      idle <= intake_empty & ~rec_valid & (cmd_count == '0) & (run_count == '0) & (fetch_left == '0) & ~pending & (hold_count == '0) & (cmd_credits == 4'(LANE_CREDITS)) & (lit_credits == 4'(LANE_CREDITS));
      waiting <= (((cmd_count != '0) | (new_count != '0)) & (cmd_credits == '0)) | (ready & (lit_credits == '0));
    end
  end

endmodule
