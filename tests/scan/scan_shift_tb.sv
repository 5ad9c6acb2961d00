`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // a place of its own for every chain in each half of the walk
  localparam int WALK_CYCLES = 64 * ((CHAINS + 32) / 32);

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[c]) length = CHAIN_LENGTH[c] > length ? CHAIN_LENGTH[c] : length;
    return length;
  endfunction

  localparam int CYCLES = 2 * longest() + WALK_CYCLES;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // the level's own wrapper holds its functional inputs quiet
  scan_dut dut (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit sent [CHAINS][CYCLES];
  logic [15:0] lfsr [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // a lone one, then a lone zero, at an offset of its own in each chain so
  // that crossed chains show, then a 16-bit LFSR seeded a chain apart
  function automatic bit pattern(int chain, int cycle);
    if (cycle < WALK_CYCLES / 2) return cycle == chain + 1;
    if (cycle < WALK_CYCLES) return cycle != WALK_CYCLES / 2 + chain + 1;
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  initial begin
    logic expected;
    int failed;

    foreach (lfsr[c]) lfsr[c] = 16'hace1 + 16'(c) * 16'h1357;
    $display("shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    // sample, then drive, between falling and rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #2;
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= CHAIN_LENGTH[c]) begin
          expected = sent[c][cycle - CHAIN_LENGTH[c]] ^ CHAIN_INVERTS[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 5)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
          end
        end
        sent[c][cycle] = pattern(c, cycle);
        scan_in[c] = sent[c][cycle];
      end
      #3 clk = 1'b1;
      #5 clk = 1'b0;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", c, CHAIN_LENGTH[c],
               CHAIN_INVERTS[c] ? "inverting" : "not inverting", compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] == 0) failed++;
    end
    if (failed != 0) begin
      $display("BENCH FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
