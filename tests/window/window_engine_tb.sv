`timescale 1ns/1ps

module window_engine_tb;
  import psel_tb_pkg::*;

  localparam int INTAKE_CREDITS = 8;
  localparam int LANE_CREDITS = 8;
  localparam int RESET_CYCLES = 20;
  localparam int TABLE_WORDS = 905;
  localparam int COMMANDS_MAX = 8192;
  localparam int CANDIDATES_MAX = 64;
  localparam int DRAIN_LIMIT = 20000;
  localparam int ERROR_LIMIT = 10;
  localparam int COPY_BASE [22] = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14, 18, 22, 30, 38, 54, 70, 102, 134, 198, 326, 582};

  // stream and expected records, given by the driver
  int wbits = 0;
  int positions = 0;
  string candidates_file = "";
  int candidate_count = 0;
  logic [63:0] candidate_list [CANDIDATES_MAX];
  string commands_file = "";
  int commands = 0;
  int literals = 0;
  logic [63:0] expected [COMMANDS_MAX];

  // clock
  logic clk = 1'b0;

  always #0.4 clk = ~clk;

  // design under test
  logic rst_n = 1'b0;
  logic cin_valid = 1'b0;
  logic cin_first = 1'b0;
  logic cin_last = 1'b0;
  logic [263:0] cin_data = '0;
  logic [4:0] cin_wbits = '0;
  logic cin_credit;
  logic tb_valid = 1'b0;
  logic [9:0] tb_addr = '0;
  logic [63:0] tb_data = '0;
  logic cout_cmd_valid;
  logic [63:0] cout_cmd_data;
  logic cout_cmd_credit = 1'b0;
  logic cout_lit_valid;
  logic [63:0] cout_lit_data;
  logic cout_lit_credit = 1'b0;
  logic stat_idle;
  logic stat_stall;

  psel_engine dut (
    .clk(clk),
    .clk_en(1'b1),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .cin_valid(cin_valid),
    .cin_first(cin_first),
    .cin_last(cin_last),
    .cin_data(cin_data),
    .cin_link(3'd0),
    .cin_npostfix(2'd0),
    .cin_ndirect(4'd0),
    .cin_mode(2'd0),
    .cin_wbits(cin_wbits),
    .cin_credit(cin_credit),
    .tb_valid(tb_valid),
    .tb_addr(tb_addr),
    .tb_data(tb_data),
    .cout_cmd_valid(cout_cmd_valid),
    .cout_cmd_data(cout_cmd_data),
    .cout_cmd_credit(cout_cmd_credit),
    .cout_lit_valid(cout_lit_valid),
    .cout_lit_data(cout_lit_data),
    .cout_lit_credit(cout_lit_credit),
    .stat_idle(stat_idle),
    .stat_stall(stat_stall)
  );

  // errors
  int errors = 0;
  int edge_count = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR at edge %0d: %s", edge_count, text);
    if (errors == ERROR_LIMIT) $display("further errors are not printed");
  endtask

  // stream content
  // each line of the candidate list is candidate 0 of one position, {position[31:0], length[9:0], distance[21:0]},
  // in position order
  int candidate_next = 0;

  function automatic logic [7:0] byte_at(input int index);
    return 8'(index ^ (index >> 8) ^ (index >> 16));
  endfunction

  function automatic logic [263:0] position_data(input int index);
    logic [263:0] data;
    data = '0;
    data[7:0] = byte_at(index);
    if (candidate_next < candidate_count && int'(candidate_list[candidate_next][63:32]) == index) begin
      data[8 +: 32] = candidate_list[candidate_next][31:0];
      candidate_next++;
    end
    return data;
  endfunction

  // LITCOST 200, CMD and DIST 20, context map 0, LITEST 80
  function automatic logic [63:0] table_word(input int address);
    if (address < 'h200) return {8{8'd200}};
    if (address < 'h380) return {8{8'd20}};
    if (address == 'h388) return 64'd80;
    return '0;
  endfunction

  function automatic int copy_length(input logic [63:0] record);
    int code;
    code = int'(record[19:15]);
    if (code >= 22) return -1;
    return COPY_BASE[code] + int'(record[28:20]);
  endfunction

  // cycle state
  bit checking = 1'b0;
  bit sending = 1'b0;
  int table_next = TABLE_WORDS;
  int pos_next = 0;
  int credits = INTAKE_CREDITS;
  int cmd_held = 0;
  int lit_held = 0;
  int cmd_next = 0;
  int lit_next = 0;
  int copies = 0;
  int cmd_position = 0;
  int cycle_limit = 0;

  // literal runs, followed through the expected commands
  int run_command = 0;
  int run_position = 0;
  int run_left = 0;
  int cursor = 0;

  function automatic bit next_run();
    logic [63:0] record;
    while (run_command < commands) begin
      record = expected[run_command];
      run_command++;
      if (record_kind(record) == KIND_START) continue;
      run_position = cursor;
      run_left = insert_length(record);
      cursor += run_left;
      if (record_kind(record) == KIND_COPY) cursor += copy_length(record);
      if (run_left > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_command(input logic [63:0] record);
    if (record_kind(record) != KIND_START) cmd_position += insert_length(record);
    if (record_kind(record) == KIND_COPY) begin
      copies++;
      $display("copy command %0d at position %0d: insert code %0d extra %0d, copy code %0d extra %0d, distance code %0d extra %0d",
               cmd_next, cmd_position, record[4:0], record[14:5], record[19:15], record[28:20], record[37:29], record[58:38]);
      cmd_position += copy_length(record);
    end
    if (cmd_next >= commands) fail($sformatf("command record %h beyond the %0d expected", record, commands));
    else if (record !== expected[cmd_next])
      fail($sformatf("command record %0d: got %h, expected %h", cmd_next, record, expected[cmd_next]));
    cmd_next++;
  endtask

  task automatic check_literal(input logic [63:0] record);
    logic [63:0] want;
    int count;
    if (run_left == 0 && !next_run()) begin
      fail($sformatf("literal record %h beyond the runs of the expected commands", record));
      lit_next++;
      return;
    end
    count = (run_left < 7) ? run_left : 7;
    want = '0;
    want[58:56] = 3'(count);
    for (int j = 0; j < count; j++) want[8*j +: 8] = byte_at(run_position + j);
    if (record !== want) fail($sformatf("literal record %0d: got %h, expected %h (run from position %0d)", lit_next, record, want, run_position));
    run_position += count;
    run_left -= count;
    lit_next++;
  endtask

  // driver and monitor
  always @(posedge clk) begin
    edge_count++;
    if (cycle_limit > 0 && edge_count > cycle_limit) begin
      fail($sformatf("time-out after %0d cycles", cycle_limit));
      finish_run();
    end

    if (checking) begin
      if (cin_credit) credits++;
      if (credits > INTAKE_CREDITS) begin
        fail("cin_credit returned a credit for no position");
        credits = INTAKE_CREDITS;
      end

      // lane credits go back one edge after their record
      if (cout_cmd_credit) cmd_held--;
      if (cout_lit_credit) lit_held--;
      if (cout_cmd_valid) begin
        if (cmd_held >= LANE_CREDITS) fail("command record sent without a credit");
        cmd_held++;
        check_command(cout_cmd_data);
      end
      if (cout_lit_valid) begin
        if (lit_held >= LANE_CREDITS) fail("literal record sent without a credit");
        lit_held++;
        check_literal(cout_lit_data);
      end
      cout_cmd_credit <= cout_cmd_valid;
      cout_lit_credit <= cout_lit_valid;
    end

    tb_valid <= 1'b0;
    cin_valid <= 1'b0;
    if (table_next < TABLE_WORDS) begin
      tb_valid <= 1'b1;
      tb_addr <= 10'(table_next);
      tb_data <= table_word(table_next);
      table_next++;
    end else if (sending && pos_next < positions && credits > 0) begin
      cin_valid <= 1'b1;
      cin_first <= (pos_next == 0);
      cin_last <= (pos_next == positions - 1);
      cin_data <= position_data(pos_next);
      credits--;
      pos_next++;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic finish_run();
    string noun;
    noun = (copies == 1) ? "copy" : "copies";
    $display("window: %0d of %0d positions, %0d of %0d command records (%0d %s), %0d of %0d literal records, %0d cycles",
             pos_next, positions, cmd_next, commands, copies, noun, lit_next, literals, edge_count);
    if (errors == 0) $display("WINDOW PASS");
    else $fatal(1, "WINDOW FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    int owed;
    int waited;

    if (!$value$plusargs("wbits=%d", wbits) || !$value$plusargs("positions=%d", positions) ||
        !$value$plusargs("candidates=%s", candidates_file) || !$value$plusargs("candidate_count=%d", candidate_count) ||
        !$value$plusargs("commands=%s", commands_file) || !$value$plusargs("command_count=%d", commands) ||
        !$value$plusargs("literal_count=%d", literals)) begin
      fail("plusargs wbits, positions, candidates, candidate_count, commands, command_count and literal_count are all needed");
      finish_run();
    end

    // candidates
    if (candidate_count <= 0 || candidate_count >= CANDIDATES_MAX) begin
      fail($sformatf("%0d candidates, the testbench holds 1 to %0d", candidate_count, CANDIDATES_MAX - 1));
      finish_run();
    end
    for (int i = 0; i < CANDIDATES_MAX; i++) candidate_list[i] = '1;
    $readmemh(candidates_file, candidate_list);
    if (candidate_list[candidate_count-1] === '1 || candidate_list[candidate_count] !== '1) begin
      fail($sformatf("%s does not hold exactly %0d candidates", candidates_file, candidate_count));
      finish_run();
    end
    for (int i = 0; i < candidate_count; i++)
      if (int'(candidate_list[i][63:32]) >= positions || (i > 0 && candidate_list[i][63:32] <= candidate_list[i-1][63:32])) begin
        fail($sformatf("candidate %0d lies at position %0d, out of order or beyond the stream", i, candidate_list[i][63:32]));
        finish_run();
      end

    // expected commands
    if (commands <= 0 || commands >= COMMANDS_MAX) begin
      fail($sformatf("%0d expected command records, the testbench holds 1 to %0d", commands, COMMANDS_MAX - 1));
      finish_run();
    end
    for (int i = 0; i < COMMANDS_MAX; i++) expected[i] = '1;
    $readmemh(commands_file, expected);
    if (expected[commands-1] === '1 || expected[commands] !== '1) begin
      fail($sformatf("%s does not hold exactly %0d records", commands_file, commands));
      finish_run();
    end

    // the literal count must agree with the runs of the commands
    owed = 0;
    for (int i = 0; i < commands; i++)
      if (record_kind(expected[i]) != KIND_START) owed += literal_records(insert_length(expected[i]));
    if (owed != literals) begin
      fail($sformatf("the expected commands call for %0d literal records, not %0d", owed, literals));
      finish_run();
    end

    cin_wbits = 5'(wbits);
    cycle_limit = positions + positions / 8 + TABLE_WORDS + DRAIN_LIMIT;
    $display("window_engine_tb: wbits %0d, %0d positions, %0d candidates", wbits, positions, candidate_count);

    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    cycles(4);
    if (stat_idle !== 1'b1) fail($sformatf("stat_idle reads %b after reset", stat_idle));
    checking = 1'b1;

    table_next = 0;
    while (table_next < TABLE_WORDS) cycles(1);
    cycles(4);
    sending = 1'b1;

    while (pos_next < positions) cycles(1);
    waited = 0;
    while (!(cmd_next >= commands && lit_next >= literals && stat_idle === 1'b1 && credits == INTAKE_CREDITS)) begin
      cycles(1);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("no end %0d cycles after the last position: commands %0d/%0d, literals %0d/%0d, idle %b, intake credits %0d",
                       DRAIN_LIMIT, cmd_next, commands, lit_next, literals, stat_idle, credits));
        finish_run();
      end
    end

    // nothing more may follow
    cycles(64);
    if (run_left != 0 || next_run()) fail("expected literal records are missing");
    if (candidate_next != candidate_count) fail($sformatf("%0d of %0d candidates offered", candidate_next, candidate_count));
    finish_run();
  end

endmodule
