`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CHECKED = 256;       // bits compared at each scan output
  localparam real CORE_NS = 0.889;    // clk period during reset, as in the functional testbench
  localparam real SHIFT_NS = 10.0;    // clk and pclk period during shift
  localparam int CLK = 0;
  localparam int PCLK = 1;

  // PINS
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              desc_valid = 1'b0;
  logic              desc_ready;
  logic [127:0]      desc_data = '0;
  logic              rd_valid = 1'b0;
  logic [15:0]       rd_seq = '0;
  logic [511:0]      rd_data = '0;
  logic              cr_valid;
  logic              tx_tvalid;
  logic              tx_tready = 1'b1;
  logic [511:0]      tx_tdata;
  logic [63:0]       tx_tkeep;
  logic              tx_tlast;
  logic              pclk = 1'b0;
  logic              presetn = 1'b0;
  logic              apb_sel = 1'b0;
  logic              apb_enable = 1'b0;
  logic              apb_write = 1'b0;
  logic [11:0]       apb_addr = '0;
  logic [31:0]       apb_wdata = '0;
  logic [3:0]        apb_strb = '0;
  logic [31:0]       apb_rdata;
  logic              apb_ready;
  logic              apb_slverr;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  txg_top dut (.*);

  `include "clock_gates.svh"

  // CLOCKS
  // A stopped clock is held low.
  real clk_half_ns = CORE_NS / 2;
  bit  clk_running = 1'b1;
  bit  pclk_running = 1'b1;

  always begin
    #(clk_half_ns);
    clk = clk_running & ~clk;
  end

  initial begin
    #3.1;
    forever begin
      #(SHIFT_NS / 2);
      pclk = pclk_running & ~pclk;
    end
  end

  // CHAINS
  int                length [CHAINS];
  int                domain [CHAINS];
  int                passed;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  function automatic logic bit_of(input logic [CHAINS-1:0] word, input int chain);
    return word[chain];
  endfunction

  // Rise p takes sent[p] into the first flop. Every scan flop has only QN, so a bit
  // leaves a chain of L flops L rises later, inverted L times. The length is also
  // measured as the first delay at which all checked bits come out.
  task automatic shift(input int clock);
    int cycles;
    string name;

    name = (clock == CLK) ? "clk" : "pclk";
    cycles = CHECKED;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] == clock && length[chain] + CHECKED > cycles) cycles = length[chain] + CHECKED;
    end
    sent = new[cycles];
    seen = new[cycles];
    foreach (sent[cycle]) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = 1'($urandom());
      end
      sent[cycle] = bits;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (clock == CLK) @(negedge clk);
      else @(negedge pclk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] == clock) scan_in[chain] = bit_of(sent[cycle], chain);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int measured;
      if (domain[chain] != clock) continue;

      errors = 0;
      for (int first = 0; first < CHECKED; first++) begin
        logic expected;
        expected = bit_of(sent[first], chain) ^ length[chain][0];
        if (bit_of(seen[first + length[chain]], chain) !== expected) begin
          if (errors < 4) begin
            $display("chain %0d: bit %0d read %b, expected %b", chain, first, bit_of(seen[first + length[chain]], chain), expected);
          end
          errors++;
        end
      end

      measured = -1;
      for (int delay = 1; delay + CHECKED <= cycles && measured < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int first = 0; first < CHECKED && match; first++) begin
          match = (bit_of(seen[first + delay], chain) === (bit_of(sent[first], chain) ^ delay[0]));
        end
        if (match) measured = delay;
      end

      if (measured < 0) begin
        $display("chain %0d (%s): %0d flops in the report, no length fits, %0d of %0d bits wrong",
                 chain, name, length[chain], errors, CHECKED);
      end else begin
        $display("chain %0d (%s): %0d flops in the report, %0d measured, %0d of %0d bits wrong",
                 chain, name, length[chain], measured, errors, CHECKED);
      end
      passed += (errors == 0 && measured == length[chain]);
    end
  endtask

  initial begin
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("clock%0d=%%d", chain), value)) begin
        $fatal(1, "no clock for chain %0d", chain);
      end
      domain[chain] = value;
    end

    // POWER-UP RESET
    // Same sequence as the functional testbench, with scan_en low, so the root gates
    // are left in their idle state before shift starts.
    repeat (6) @(posedge pclk);
    #2;
    presetn = 1'b1;
    @(posedge clk);
    #(CORE_NS / 4);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    report_root_gates();

    // SHIFT
    // Every clock gate enable is forced low, so only scan_en can open the gates. The
    // clk chains shift with pclk stopped and the pclk chain with clk stopped, so a
    // flop on the wrong clock breaks its chain.
    @(negedge clk);
    scan_en = 1'b1;
    close_clock_gates();
    pclk_running = 1'b0;
    clk_half_ns = SHIFT_NS / 2;
    shift(CLK);

    clk_running = 1'b0;
    pclk_running = 1'b1;
    shift(PCLK);

    $display("scan shift: %0d passed, %0d failed", passed, CHAINS - passed);
    $finish;
  end

endmodule
