`timescale 1ns/1ps
// Scan shift through every chain of a level's netlist
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;

  logic        clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Chain lengths and inversions as traced, the level, its SRAM write enables
  `include "scan_level.svh"

  always #2.5 clk = ~clk;

  // Patterns
  // The head gives runs of four, two and one of each value, rotated so that
  // no two chains carry the same bits, and a 16-bit LFSR fills the rest.
  localparam logic [15:0] HEAD = 16'b1111_0000_1100_1010;

  int shift_cycles;
  bit pattern [CHAINS][];

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (SCAN_LENGTH[chain] > length)
        length = SCAN_LENGTH[chain];
    return length;
  endfunction

  initial begin
    shift_cycles = longest() + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ (16'(chain) * 16'h0b51);
      pattern[chain] = new[shift_cycles];
      for (int position = 0; position < shift_cycles; position++) begin
        if (position < 16) begin
          pattern[chain][position] = HEAD[15 - (position + chain) % 16];
        end else begin
          pattern[chain][position] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // Shift and compare
  // scan_out is sampled and scan_in driven at the falling edge, so that the
  // bit seen at cycle n left scan_in at cycle n - length.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int sram_writes = 0;
  int failures = 0;

  initial begin
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= SCAN_LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - SCAN_LENGTH[chain]] ^ SCAN_INVERTS[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
          end
        end
        scan_in[chain] <= pattern[chain][cycle];
      end
    end
    @(negedge clk);
    report();
    $finish;
  end

  // SRAM writes
  // Every SRAM write enable must stay low, not unknown, for the whole shift.
  always @(clk) begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (scan_en && sram_write[sram] !== 1'b0) begin
        sram_writes++;
        if (sram_writes <= 3)
          $display("SRAM %0d: write enable %b during shift at %0t", sram, sram_write[sram], $time);
      end
    end
  end

  task automatic report();
    int flops = 0;
    $display("chain  length  inverted  compared  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass = mismatches[chain] == 0 && compared[chain] >= MARGIN;
      flops += SCAN_LENGTH[chain];
      if (!pass)
        failures++;
      $display("%5d  %6d  %8s  %8d  %10d  %7d  %s", chain, SCAN_LENGTH[chain],
               SCAN_INVERTS[chain] ? "yes" : "no", compared[chain], mismatches[chain],
               unknown[chain], pass ? "pass" : "FAIL");
    end
    $display("SRAM write enables watched: %0d, active during shift: %0d", SRAMS, sram_writes);
    if (sram_writes != 0)
      failures++;
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, shift_cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d checks", failures, CHAINS + 1);
      $error("scan shift failed");
    end
  endtask

endmodule
