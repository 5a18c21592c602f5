// Shift test that flushes random bits through every scan chain of a partition netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CHECKED = 256;  // bits compared at each scan output

  logic              clk = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `DUT dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  `include "clock_gates.svh"

  // SHIFT CLOCK
  // 100 MHz, first edge falling, so the first bit is set up before the first rise.
  always #5 clk = ~clk;

  int                length [CHAINS];
  int                longest;
  int                errors [CHAINS];
  logic [CHAINS-1:0] pattern [];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      length[chain] = value;
      longest = (length[chain] > longest) ? length[chain] : longest;
      errors[chain] = 0;
    end
    pattern = new[longest + CHECKED];
    foreach (pattern[cycle]) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = 1'($urandom());
      end
      pattern[cycle] = bits;
    end

    // Every clock gate enable is forced low, so only scan_en can open the gates.
    close_clock_gates();

    // Rise p takes pattern[p] into the first flop. Every scan flop has only QN,
    // so a bit leaves a chain of L flops L rises later, inverted L times.
    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic [CHAINS-1:0] sent;
        logic expected;
        first = cycle - length[chain];
        if (first >= 0 && first < CHECKED) begin
          sent = pattern[first];
          expected = sent[chain] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: bit %0d read %b, expected %b", chain, first, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      scan_in = pattern[cycle];
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], CHECKED);
        failed += (errors[chain] != 0);
      end
      $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    end
    $finish;
  end

endmodule
