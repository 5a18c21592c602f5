`timescale 1ns/1ps
module txg_slice_tb;
  localparam int ROWS = 128;
  localparam int RESET_CYCLES = 8;    // shortest core reset the interface allows
  localparam int HISTORY = 16;        // edges of captured inputs kept for the checks
  localparam int EDGE_LIMIT = 20000;

  // CLOCK AND RESET
  real    period_ns;
  real    clk_high_ns;
  logic   clk;
  logic   rst_n;
  string  test_name;
  int     seed;
  longint edge_count;
  bit     armed;
  bit     failed;

  // PINS
  logic         bc_valid;
  logic [6:0]   bc_row;
  logic [511:0] bc_data;
  logic [5:0]   bc_cut;
  logic [6:0]   bc_end;
  logic         bc_head_swap;
  logic         bc_tail_swap;
  logic [5:0]   bc_head_entry;
  logic [5:0]   bc_tail_entry;
  logic         pc_valid;
  logic [5:0]   pc_head_entry;
  logic [15:0]  pc_head_sum;
  logic [6:0]   pc_head_count;
  logic         pc_tail_valid;
  logic [5:0]   pc_tail_entry;
  logic [15:0]  pc_tail_sum;
  logic [6:0]   pc_tail_count;
  logic         rq_valid;
  logic [6:0]   rq_row;
  logic [5:0]   rq_rot;
  logic         rr_valid;
  logic [511:0] rr_data;

  logic                                  scan_en;
  logic [txg_pkg::SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [txg_pkg::SLICE_SCAN_CHAINS-1:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  txg_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bc_valid      (bc_valid),
    .bc_row        (bc_row),
    .bc_data       (bc_data),
    .bc_cut        (bc_cut),
    .bc_end        (bc_end),
    .bc_head_swap  (bc_head_swap),
    .bc_tail_swap  (bc_tail_swap),
    .bc_head_entry (bc_head_entry),
    .bc_tail_entry (bc_tail_entry),
    .pc_valid      (pc_valid),
    .pc_head_entry (pc_head_entry),
    .pc_head_sum   (pc_head_sum),
    .pc_head_count (pc_head_count),
    .pc_tail_valid (pc_tail_valid),
    .pc_tail_entry (pc_tail_entry),
    .pc_tail_sum   (pc_tail_sum),
    .pc_tail_count (pc_tail_count),
    .rq_valid      (rq_valid),
    .rq_row        (rq_row),
    .rq_rot        (rq_rot),
    .rr_valid      (rr_valid),
    .rr_data       (rr_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RANDOM NUMBERS
  int unsigned rng_state;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(string text);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (edge %0d, %0t)", text, edge_count, $realtime);
      $finish;
    end
  endfunction

  // REFERENCE
  function automatic logic [15:0] piece_sum(logic [511:0] data, int first, int last, bit swap);
    int unsigned total;
    logic [7:0]  high;
    logic [7:0]  low;
    logic [15:0] folded;
    total = 0;
    for (int w = 0; w < 32; w++) begin
      high = (2 * w >= first && 2 * w < last) ? data[16*w +: 8] : 8'd0;
      low = (2 * w + 1 >= first && 2 * w + 1 < last) ? data[16*w+8 +: 8] : 8'd0;
      total += {16'd0, high, low};
    end
    while (total > 32'hFFFF) total = (total & 32'hFFFF) + (total >> 16);
    folded = 16'(total);
    return swap ? {folded[7:0], folded[15:8]} : folded;
  endfunction

  // Byte j of the response is line byte (j - r) mod 64.
  function automatic logic [511:0] rotated(logic [511:0] line, int rotation);
    logic [511:0] result;
    for (int j = 0; j < 64; j++) result[8*j +: 8] = line[8*((j + 64 - rotation) % 64) +: 8];
    return result;
  endfunction

  // CAPTURED INPUTS
  bit           reset_seen [HISTORY];   // rst_n as sampled at each edge
  bit           read_seen [HISTORY];
  logic [6:0]   read_row_seen [HISTORY];
  logic [5:0]   read_rotation_seen [HISTORY];
  logic [511:0] read_line [HISTORY];    // what the macros return at each edge
  bit           line_seen [HISTORY];
  logic [6:0]   line_row_seen [HISTORY];
  logic [511:0] line_data_seen [HISTORY];
  logic [5:0]   line_cut_seen [HISTORY];
  logic [6:0]   line_end_seen [HISTORY];
  bit           head_swap_seen [HISTORY];
  bit           tail_swap_seen [HISTORY];
  logic [5:0]   head_entry_seen [HISTORY];
  logic [5:0]   tail_entry_seen [HISTORY];
  logic [511:0] memory [ROWS];
  bit           written [ROWS];
  int           requests;
  int           responses;
  int           lines;
  int           pieces;

  function automatic int slot(longint back);
    return int'((edge_count - back + HISTORY) % HISTORY);
  endfunction

  // The slice registers rst_n once more, so an input captured at edge n is taken only when
  // rst_n was sampled high at edge n-1, and each later stage needs it high at the edge before.
  function automatic bit running(longint first, longint last);
    for (longint back = first; back <= last; back++) begin
      if (!reset_seen[slot(back)]) return 0;
    end
    return 1;
  endfunction

  always @(posedge clk) begin
    int now;
    int previous;
    edge_count++;
    if (edge_count > EDGE_LIMIT) fail($sformatf("watchdog: run longer than %0d edges", EDGE_LIMIT));
    now = slot(0);
    previous = slot(1);
    reset_seen[now] = rst_n;
    read_seen[now] = rq_valid;
    read_row_seen[now] = rq_row;
    read_rotation_seen[now] = rq_rot;
    line_seen[now] = bc_valid;
    line_row_seen[now] = bc_row;
    line_data_seen[now] = bc_data;
    line_cut_seen[now] = bc_cut;
    line_end_seen[now] = bc_end;
    head_swap_seen[now] = bc_head_swap;
    tail_swap_seen[now] = bc_tail_swap;
    head_entry_seen[now] = bc_head_entry;
    tail_entry_seen[now] = bc_tail_entry;

    // macros are read and written one edge after capture
    if (read_seen[previous] && running(2, 2)) read_line[now] = memory[read_row_seen[previous]];
    if (line_seen[previous] && running(2, 2)) begin
      memory[line_row_seen[previous]] = line_data_seen[previous];
      written[line_row_seen[previous]] = 1;
    end
  end

  // READ PORT CHECK
  // rq_ captured at edge R is answered when rr_ changes at R+4, and never otherwise.
  always @(negedge clk) begin
    bit           expected;
    int           asked;
    logic [511:0] line;
    if (armed) begin
      asked = slot(4);
      expected = read_seen[asked] && running(1, 5);
      if (rr_valid !== expected) begin
        fail(expected ? "no read response four edges after the request" : "read response without a request");
      end else if (expected) begin
        line = rotated(read_line[slot(3)], int'(read_rotation_seen[asked]));
        if (rr_data !== line) fail($sformatf("row %0d rotated by %0d read back wrong", read_row_seen[asked], read_rotation_seen[asked]));
        responses++;
      end
    end
  end

  // PIECE PORT CHECK
  // bc_ captured at edge E loads pc_ at E+3. The tail fields pass through with no cut.
  always @(negedge clk) begin
    bit          expected;
    int          taken;
    int          cut;
    int          last;
    int          head_count;
    logic [15:0] head_sum;
    logic [15:0] tail_sum;
    if (armed) begin
      taken = slot(3);
      expected = line_seen[taken] && running(1, 4);
      cut = int'(line_cut_seen[taken]);
      last = int'(line_end_seen[taken]);
      head_count = cut != 0 ? cut : last;
      head_sum = piece_sum(line_data_seen[taken], 0, head_count, head_swap_seen[taken]);
      tail_sum = cut != 0 ? piece_sum(line_data_seen[taken], cut, last, tail_swap_seen[taken]) : 16'd0;
      if (pc_valid !== expected) begin
        fail(expected ? "no pieces three edges after the line" : "pieces without a line");
      end else if (pc_tail_valid !== (expected && cut != 0)) begin
        fail($sformatf("pc_tail_valid %0d, expected %0d", pc_tail_valid, expected && cut != 0));
      end else if (expected) begin
        if (pc_head_entry !== head_entry_seen[taken] || pc_tail_entry !== tail_entry_seen[taken])
          fail($sformatf("entries %0d and %0d for a line with %0d and %0d", pc_head_entry, pc_tail_entry,
                         head_entry_seen[taken], tail_entry_seen[taken]));
        if (pc_head_count !== 7'(head_count) || pc_tail_count !== 7'(last - cut))
          fail($sformatf("counts %0d and %0d for cut %0d and end %0d", pc_head_count, pc_tail_count, cut, last));
        if (pc_head_sum !== head_sum || pc_tail_sum !== tail_sum)
          fail($sformatf("sums %h and %h, expected %h and %h (cut %0d, end %0d)", pc_head_sum, pc_tail_sum, head_sum,
                         tail_sum, cut, last));
        pieces++;
      end
    end
  end

  // STIMULUS
  // Inputs change only after a falling edge. Data and row fields are random while their
  // valid is low, because only the valids qualify them.
  task automatic drive(input int write_pct, input int read_pct);
    int write_row;
    int read_row;
    @(negedge clk);
    write_row = pick(0, ROWS - 1);
    bc_valid = pick(0, 99) < write_pct;
    bc_row = 7'(write_row);
    for (int w = 0; w < 16; w++) bc_data[32*w +: 32] = random32();
    bc_end = 7'(pick(1, 64));
    bc_cut = (bc_end > 1 && pick(0, 2) != 0) ? 6'(pick(1, int'(bc_end) - 1)) : 6'd0;
    bc_head_swap = 1'(random32());
    bc_tail_swap = 1'(random32());
    bc_head_entry = 6'(random32());
    bc_tail_entry = 6'(random32());
    if (bc_valid) lines++;

    // a read never meets a write of its row at the macros
    read_row = pick(0, ROWS - 1);
    rq_valid = pick(0, 99) < read_pct && written[read_row] && !(bc_valid && read_row == write_row);
    rq_row = 7'(read_row);
    rq_rot = 6'(random32());
    if (rq_valid) requests++;
  endtask

  task automatic traffic(input int count, input int write_pct, input int read_pct);
    repeat (count) drive(write_pct, read_pct);
  endtask

  // TESTS
  task automatic test_traffic();
    traffic(400, 90, 0);
    traffic(500, 60, 60);
    traffic(500, 10, 100);
    traffic(500, 100, 20);
    traffic(300, 0, 0);
    traffic(500, 30, 30);
  endtask

  // Reads and lines in flight when rst_n falls are lost, and the slice takes its first
  // transfer at the second edge after rst_n rises.
  task automatic test_reset();
    int length;
    traffic(300, 90, 20);
    for (int n = 0; n < 12; n++) begin
      traffic(pick(0, 40), 70, 70);
      length = RESET_CYCLES + (n % 3 == 0 ? pick(0, 20) : 0);
      @(negedge clk);
      rst_n = 0;
      traffic(length - 1, 50, 50);
      @(negedge clk);
      rst_n = 1;
      traffic(pick(1, 6), 100, 100);
    end
    traffic(200, 50, 50);
  endtask

  // RUN
  // The valids that drive the macros power up in a random state, so the macro models'
  // assertions stay off until the reset has acted.
  initial begin
    $assertoff;
    clk = 0;
    rst_n = 0;
    edge_count = 0;
    armed = 0;
    failed = 0;
    requests = 0;
    responses = 0;
    lines = 0;
    pieces = 0;
    bc_valid = 0;
    rq_valid = 0;
    for (int row = 0; row < ROWS; row++) written[row] = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    rng_state = 32'(seed) * 32'h2545_F491 + 32'h9E37_79B9;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    fork
      forever begin
        #(period_ns - clk_high_ns);
        clk = 1;
        #(clk_high_ns);
        clk = 0;
      end
    join_none

    // outputs are judged once the power-up reset has reached every valid
    repeat (RESET_CYCLES) @(negedge clk);
    $asserton;
    armed = 1;
    rst_n = 1;
    if (test_name == "traffic") test_traffic();
    else if (test_name == "reset") test_reset();
    else fail({"unknown test ", test_name});
    traffic(10, 0, 0);
    if (responses == 0 || pieces == 0) fail("the run checked no response or no piece");
    $display("slice %s: %0d lines, %0d pieces, %0d requests, %0d responses, %0d edges", test_name, lines, pieces,
             requests, responses, edge_count);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
