// Scan shift test of the layout netlist

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int EXTRA = 64;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  baroda_cei dut (
    .clk      (clk),
    .aclk     (aclk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift at 100 MHz on both clocks, edges aligned
  always #5 begin
    clk = ~clk;
    aclk = ~aclk;
  end

  bit sent [CHAINS][$];
  int errors [CHAINS];
  int unknown [CHAINS];
  int longest;
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
      errors[chain] = 0;
      unknown[chain] = 0;
    end
    $display("scan: %0d chains, longest %0d flops, %0d cycles", CHAINS, longest, longest + EXTRA);

    // drive a random pattern and compare each output with the bit sent LENGTH cycles before
    // Every scan flop has only QN, so a chain of odd length inverts.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length = CHAIN_LENGTH[chain];
        if (cycle >= length) begin
          logic expected = sent[chain][cycle - length] ^ (length % 2);
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
            unknown[chain]++;
          else if (scan_out[chain] !== expected)
            errors[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value = $urandom_range(0, 1);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      if (cycle % 200 == 0)
        $display("scan: cycle %0d", cycle);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared = longest + EXTRA - CHAIN_LENGTH[chain];
      if (errors[chain] == 0 && unknown[chain] == 0) begin
        $display("scan: chain %0d, %0d flops, %0d bits compared, PASS", chain, CHAIN_LENGTH[chain], compared);
      end else begin
        $display("scan: chain %0d, %0d flops, %0d of %0d bits wrong, %0d unknown, FAIL",
                 chain, CHAIN_LENGTH[chain], errors[chain], compared, unknown[chain]);
        failed++;
      end
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d chains", failed);
    $finish;
  end

endmodule
