`timescale 1ns/1ps

module scan_check #(
  parameter int CHAINS = 8
) (
  output logic clk,
  output logic scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PATTERN = 64;
  localparam int RANDOM = 128;
  localparam realtime PERIOD = 10.0;

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // length in bits 31:1, inversion in bit 0
  logic [31:0] expected [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][];
  int errors [CHAINS];
  int checked [CHAINS];
  int longest;
  int shortest;
  int cycles;
  int failed;
  int bits;
  int age;
  int seed;
  string expect_file;
  string polarity [2] = '{"not inverted", "inverted"};

  // 0011 repeated, then random bits of each chain's own
  function automatic bit stimulus(int cycle);
    if (cycle < PATTERN) return (cycle % 4) >= 2;
    return 1'($urandom);
  endfunction

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("expect=%s", expect_file)) $fatal(1, "SCAN FAIL: +expect=FILE is missing");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (expected[chain]) expected[chain] = '0;
    $readmemh(expect_file, expected);
    longest = 0;
    shortest = 1 << 30;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[chain]) || expected[chain][31:1] == 0)
        $fatal(1, "SCAN FAIL: %s gives no length for chain %0d", expect_file, chain);
      length[chain] = int'(expected[chain][31:1]);
      inverted[chain] = expected[chain][0];
      if (length[chain] > longest) longest = length[chain];
      if (length[chain] < shortest) shortest = length[chain];
    end
    cycles = longest + PATTERN + RANDOM;
    foreach (sent[chain]) sent[chain] = new[cycles];

    // new bits after each falling edge, the chain ends read before the next rising edge
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        age = cycle - length[chain];
        if (age < 0) continue;
        checked[chain]++;
        if (scan_out[chain] !== (sent[chain][age] ^ inverted[chain])) begin
          if (errors[chain] == 0)
            $display("scan_check: chain %0d, cycle %0d: scan_out is %b, bit %0d of the input gives %b",
                     chain, cycle, scan_out[chain], age, sent[chain][age] ^ inverted[chain]);
          errors[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = stimulus(cycle);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failed = 0;
    bits = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits += checked[chain];
      if (errors[chain] != 0 || checked[chain] < PATTERN + RANDOM) begin
        $display("scan_check: chain %0d (%0d flops, output %0s): %0d of %0d bits wrong", chain, length[chain],
                 polarity[inverted[chain]], errors[chain], checked[chain]);
        failed++;
      end
    end
    if (failed != 0) $fatal(1, "SCAN FAIL shift: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS shift: %0d chains of %0d to %0d flops, %0d bits compared in %0d cycles",
             CHAINS, shortest, longest, bits, cycles);
    $finish;
  end

endmodule
