`timescale 1ns/1ps
module txg_tb;
  import txg_tb_pkg::*;

  localparam int SCAN_WIDTH = txg_pkg::SCAN_CHAINS;
  localparam int RESET_GRACE = 5;   // rst_n edges after which desc_ready, cr_valid and tx_tvalid are low
  localparam int APB_GRACE = 4;     // pclk edges of the power-up reset before apb_ready counts
  localparam int RELEASE_LIMIT = 9; // edges after release by which desc_ready is high again
  localparam real PCLK_NS = 10.0;

  // CLOCKS AND RESETS
  real    period_ns;
  real    clk_high_ns;
  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  string  test_name;
  int     seed;
  longint max_cycles;
  int     reset_low_edges;
  int     preset_low_edges;
  bit     powered;

  // PINS
  logic                  desc_valid;
  logic                  desc_ready;
  logic [127:0]          desc_data;
  logic                  rd_valid;
  logic [15:0]           rd_seq;
  logic [511:0]          rd_data;
  logic                  cr_valid;
  logic                  tx_tvalid;
  logic                  tx_tready;
  logic [511:0]          tx_tdata;
  logic [63:0]           tx_tkeep;
  logic                  tx_tlast;
  logic                  apb_sel;
  logic                  apb_enable;
  logic                  apb_write;
  logic [11:0]           apb_addr;
  logic [31:0]           apb_wdata;
  logic [3:0]            apb_strb;
  logic [31:0]           apb_rdata;
  logic                  apb_ready;
  logic                  apb_slverr;
  logic                  scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  txg_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .rd_valid   (rd_valid),
    .rd_seq     (rd_seq),
    .rd_data    (rd_data),
    .cr_valid   (cr_valid),
    .tx_tvalid  (tx_tvalid),
    .tx_tready  (tx_tready),
    .tx_tdata   (tx_tdata),
    .tx_tkeep   (tx_tkeep),
    .tx_tlast   (tx_tlast),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_strb   (apb_strb),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  txg_tb_desc u_desc (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  txg_tb_fabric u_fabric (
    .clk      (clk),
    .rst_n    (rst_n),
    .cr_valid (cr_valid),
    .rd_valid (rd_valid),
    .rd_seq   (rd_seq),
    .rd_data  (rd_data)
  );

  txg_tb_mac u_mac (
    .clk       (clk),
    .rst_n     (rst_n),
    .tx_tvalid (tx_tvalid),
    .tx_tready (tx_tready),
    .tx_tdata  (tx_tdata),
    .tx_tkeep  (tx_tkeep),
    .tx_tlast  (tx_tlast)
  );

  txg_tb_apb u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_strb   (apb_strb),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  // CLOCK GENERATION
  // The partition resets come out of a register pipeline that powers up in a random state, so
  // the assertions stay off until the core reset has reached every partition.
  initial begin
    $assertoff;
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    reset_low_edges = 0;
    preset_low_edges = 0;
    powered = 0;
    max_cycles = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    init_state(32'(seed) * 32'h2545_F491 + 32'h9E37_79B9);
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    fork
      forever begin
        #(period_ns - clk_high_ns);
        clk = 1;
        #(clk_high_ns);
        clk = 0;
      end
      begin
        #3.1;
        forever begin
          pclk = 1;
          #(PCLK_NS / 2);
          pclk = 0;
          #(PCLK_NS / 2);
        end
      end
    join_none
    run_test();
  end

  always @(posedge clk) cycle <= cycle + 1;

  // PORTS IN RESET
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges > RESET_GRACE) begin
        if (desc_ready) fail("desc_ready high while the core is in reset");
        if (cr_valid) fail("cr_valid high while the core is in reset");
        if (tx_tvalid) fail("tx_tvalid high while the core is in reset");
      end
    end else begin
      reset_low_edges = 0;
    end
  end

  // Only the power-up reset gets a grace, because the outputs start from an unknown state.
  always @(posedge pclk) begin
    if (!presetn) begin
      preset_low_edges++;
      if ((powered || preset_low_edges > APB_GRACE) && apb_ready) fail("apb_ready high while presetn is asserted");
    end else begin
      preset_low_edges = 0;
    end
  end

  // STREAM RULES
  always @(posedge clk) begin
    if (powered && tx_tvalid === 1'b0 && tx_tlast !== 1'b0) fail("tx_tlast high while tx_tvalid is low");
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (quiet() || mac_mode == MAC_STALL || !rst_n) last_progress = cycle;
    if (cycle - last_progress > 6000)
      fail($sformatf("no descriptor, credit, line or beat for 6000 cycles (queue %0d, credits %0d of %0d lines, in flight %0d, frames %0d, jobs left %0d)",
                     desc_queue.size() + desc_busy, credits_seen, lines_accepted, fabric_pending, frames_total, expected.size()));
    if (max_cycles > 0 && cycle > max_cycles) fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
  end

  // HELPERS
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(input int limit, input string what);
    int waited = 0;
    while (!quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: work still pending after %0d cycles (queue %0d, in flight %0d, frames left %0d)", what, limit,
                       desc_queue.size() + desc_busy, fabric_pending, expected.size()));
        return;
      end
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value, output bit error);
    bit abandoned;
    u_apb.access(0, addr, 32'h0, 4'h0, 0, value, error, abandoned);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb, output bit error);
    logic [31:0] unused;
    bit abandoned;
    u_apb.access(1, addr, value, strb, 0, unused, error, abandoned);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] got;
    bit error;
    reg_read(addr, got, error);
    if (error) fail($sformatf("%s: read of %h completed with apb_slverr", what, addr));
    else if (got != value) fail($sformatf("%s: read %h from %h, expected %h", what, got, addr, value));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb, input string what);
    bit error;
    reg_write(addr, value, strb, error);
    if (error) fail($sformatf("%s: write of %h completed with apb_slverr", what, addr));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input string what);
    logic [31:0] got;
    bit error;
    bit abandoned;
    u_apb.access(write, addr, 32'h0, 4'hF, 0, got, error, abandoned);
    if (!error) fail($sformatf("%s: access to %h completed without apb_slverr", what, addr));
    else if (!write && got != 0) fail($sformatf("%s: errored read of %h returned %h, not 0", what, addr, got));
  endtask

  // Waits for STATUS.idle and then checks every counter against the bench's own count.
  task automatic check_registers(input logic [31:0] error_bits, input int drops, input string what);
    logic [31:0] status;
    bit error;
    int polls = 0;
    do begin
      reg_read(ADDR_STATUS, status, error);
      polls++;
    end while (!failed && !error && status[16] == 0 && polls < 40);
    if (error) fail($sformatf("%s: STATUS read completed with apb_slverr", what));
    if (status != 32'h0001_0000) fail($sformatf("%s: STATUS %h when idle, expected 00010000", what, status));
    expect_read(ADDR_JOB_COUNT, jobs_kept, {what, " JOB_COUNT"});
    expect_read(ADDR_SEG_COUNT, segments_total, {what, " SEG_COUNT"});
    expect_read(ADDR_DISCARD_COUNT, jobs_discarded, {what, " DISCARD_COUNT"});
    expect_read(ADDR_DROP_COUNT, drops, {what, " DROP_COUNT"});
    expect_read(ADDR_ERROR, error_bits, {what, " ERROR"});
  endtask

  // STATUS while work is open: busy_lines of -1 accepts any count from 1 to 512.
  task automatic expect_busy_status(input int busy_lines, input string what);
    logic [31:0] status;
    bit error;
    reg_read(ADDR_STATUS, status, error);
    $display("%s: STATUS %h", what, status);
    if (error) fail($sformatf("%s: STATUS read completed with apb_slverr", what));
    else if (status[16] || status[3:0] > 8 || status[31:17] != 0 || status[15:14] != 0)
      fail($sformatf("%s: STATUS %h with work open", what, status));
    else if (busy_lines < 0 ? status[13:4] == 0 || status[13:4] > RING_LINES : status[13:4] != busy_lines)
      fail($sformatf("%s: STATUS %h shows %0d busy lines", what, status, status[13:4]));
  endtask

  task automatic until_frames(input int frames, input int limit, input string what);
    int waited = 0;
    while (frames_total < frames) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: only %0d of %0d frames after %0d cycles", what, frames_total, frames, limit));
        return;
      end
    end
  endtask

  // Waits until the requester has nothing in flight and no credit came for a while.
  task automatic until_settled(input int limit, input string what);
    int waited = 0;
    while (desc_queue.size() != 0 || desc_busy != 0 || fabric_pending != 0 || cycle - last_credit_cycle < 100
           || cycle - last_accept_cycle < 100) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: reads still in flight after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns / 4);
    rst_n = 0;
  endtask

  // Releases rst_n just after a falling edge of pclk, so an APB access can start in the same pclk cycle.
  task automatic release_core_reset();
    @(negedge pclk);
    @(posedge clk);
    #(period_ns / 4);
    rst_n = 1;
  endtask

  // Both resets are held long enough to pass their synchronisers from any starting state.
  task automatic power_on();
    max_cycles = 80000;
    repeat (6) @(posedge pclk);
    #2;
    presetn = 1;
    @(posedge clk);
    #(period_ns / 4);
    $asserton;
    rst_n = 1;
    cycles(40);
    powered = 1;
  endtask

  function automatic void pass_run();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endfunction

  // TEST: WORKLOAD
  // Sustained large sends with the MAC always ready and lines out of order.
  task automatic test_workload();
    int first;
    int last;
    int total;
    longint start_cycle;
    real rate;
    latency_min = 8;
    latency_max = 160;
    mac_mode = MAC_READY;
    first = job_total;
    submit(new_job(65000, 1448, 0));
    submit(new_job(60000, 1448, 1));
    submit(new_job(48000, 1024, 0));
    submit(new_job(65535, 1460, 0));
    submit(new_job(40000, 9000, 1));
    submit(new_job(50000, 2048, 0));
    submit(new_job(32000, 1448, 1));
    submit(new_job(45000, 1024, 1));
    last = job_total - 1;
    total = 0;
    for (int j = first; j <= last; j++) total += job_beats(j);
    window_first_beat = total / 5;
    window_last_beat = total * 9 / 10;
    start_cycle = cycle;
    wait_quiet(60000, "workload");
    rate = 100.0 * (window_last_beat - window_first_beat) / real'(window_last_cycle - window_first_cycle);
    $display("workload: %0d beats in %0d cycles, %0d frames", beats_total, last_beat_cycle - start_cycle, frames_total);
    $display("FIGURE stream_rate_pct %0.2f", rate);
    $display("FIGURE cycles %0d", last_beat_cycle - start_cycle);
    $display("FIGURE latency_cycles %0d", latency_bound_worst);
    $display("FIGURE latency_queued_cycles %0d", latency_worst);
    $display("FIGURE full_start_ns %0.3f", window_first_time);
    $display("FIGURE full_end_ns %0.3f", window_last_time);

    // idle window, with no APB traffic
    cycles(200);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    cycles(1500);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (tx_tvalid || cr_valid) fail("outputs active in the idle window");
    check_registers(0, 0, "workload");
  endtask

  // TEST: IPV6
  // Lines in order at full rate and at slower paces, odd MSS for both IP versions, forced zero checksums,
  // and the latency of isolated jobs whose header line returns last or first.
  task automatic test_ipv6();
    int j;
    longint start_beats;
    longint start_cycle;
    // a fixed latency returns every line in sequence order, one a cycle, through all four slices
    latency_min = 6;
    latency_max = 6;
    mac_mode = MAC_READY;
    submit(new_job(24000, 1025, 1));
    while (beats_total == 0 && !failed) @(posedge clk);
    start_beats = beats_total;
    start_cycle = cycle;
    wait_quiet(5000, "lines in order");
    $display("in order: %0d beats in %0d cycles", beats_total - start_beats, last_beat_cycle - start_cycle);

    // With a 40-byte header and an MSS of 65, segments 41 to 63 begin past the header in their first line.
    // Lines in order at each pace from 2 to 16 cycles move the writes of the lines after such a segment
    // across the cycles of its first reads, and the macro models reject a read of a row being written.
    latency_min = 2;
    latency_max = 2;
    for (int step = 2; step <= 16 && !failed; step++) begin
      pace = step;
      submit(new_job(4160, 65, 0, 40));
      wait_quiet(5000, $sformatf("lines in order every %0d cycles", step));
    end
    pace = 0;
    if (order_breaks != 0) fail("lines of the in-order jobs returned out of order");

    latency_min = 4;
    latency_max = 100;
    mac_mode = MAC_READY;
    submit(new_job(20500, 1025, 1));
    submit(new_job(10251, 1025, 0));
    submit(new_job(14480, 1448, 1));
    j = new_job(5000, 1025, 0);
    jobs[j].fix_seg = 2;
    submit(j);
    j = new_job(3100, 1025, 1);
    jobs[j].fix_seg = 1;
    submit(j);

    // short headers with an MSS just off a multiple of 64, so runs of segments start past the header's
    // length in their first line
    submit(new_job(9030, 129, 0, 40));
    submit(new_job(4550, 65, 0, 40));
    submit(new_job(3810, 127, 0, 52));
    wait_quiet(30000, "odd MSS");

    // isolated jobs, one at a time
    latency_min = 1;
    latency_max = 3;
    check_latency = 1;
    j = new_job(1025, 1025, 1, 2 * pick(33, 64));
    jobs[j].order = ORDER_HEADER_LAST;
    submit(j);
    wait_quiet(3000, "IPv6 header last");
    j = new_job(1025, 1025, 1, 2 * pick(33, 64));
    jobs[j].order = ORDER_HEADER_FIRST;
    submit(j);
    wait_quiet(3000, "IPv6 header first");
    j = new_job(3075, 1025, 0);
    jobs[j].order = ORDER_HEADER_LAST;
    submit(j);
    wait_quiet(3000, "IPv4 header last");
    j = new_job(1448, 1448, 0, 128);
    jobs[j].order = ORDER_HEADER_FIRST;
    submit(j);
    wait_quiet(3000, "IPv4 128-byte header first");
    j = new_job(2051, 1025, 1);
    jobs[j].order = ORDER_HEADER_LAST;
    submit(j);
    wait_quiet(3000, "IPv6 three segments header last");
    check_latency = 0;
    if (latency_checked != 5) fail($sformatf("%0d isolated segments measured, not 5", latency_checked));
    $display("FIGURE latency_cycles %0d", latency_bound_worst);
    check_registers(0, 0, "ipv6");
  endtask

  // TEST: SMALL MSS
  // Segments of one or two lines with long fabric latency, so the sum-table window limits credits.
  task automatic test_small_mss();
    latency_min = 20;
    latency_max = 200;
    mac_mode = MAC_READY;
    submit(new_job(4000, 64, 0));
    submit(new_job(6400, 100, 1));
    submit(new_job(3000, 65, 1));
    submit(new_job(12000, 200, 0));
    submit(new_job(9000, 128, 0));
    submit(new_job(20000, 500, 1));
    wait_quiet(60000, "small MSS");
    $display("small MSS: widest window seen at a credit %0d of %0d segments", window_peak, txg_pkg::SUM_ENTRIES);
    if (window_peak < txg_pkg::SUM_ENTRIES / 2) fail("the sum-table window never filled, so the run did not throttle");
    check_registers(0, 0, "small_mss");
  endtask

  // TEST: BACKPRESSURE
  // tx_tready at 70% with two long stalls in mid-frame.
  task automatic test_backpressure();
    latency_min = 8;
    latency_max = 120;
    mac_mode = MAC_RANDOM;
    mac_ready_pct = 70;
    submit(new_job(65180, 1448, 0));
    submit(new_job(20000, 1500, 1));
    submit(new_job(30000, 9000, 0));
    submit(new_job(8000, 1024, 1));
    submit(new_job(5000, 64, 0));
    until_frames(10, 20000, "backpressure");
    while (frame_open == 0) @(posedge clk);
    mac_mode = MAC_STALL;
    cycles(2500);
    expect_busy_status(-1, "backpressure stall");
    mac_mode = MAC_RANDOM;
    until_frames(40, 20000, "backpressure");
    while (frame_open == 0) @(posedge clk);
    mac_mode = MAC_STALL;
    cycles(1200);
    mac_mode = MAC_RANDOM;
    wait_quiet(60000, "backpressure");
    check_registers(0, 0, "backpressure");
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    bit abandoned;
    int j;
    int drops;
    longint first_edge;
    latency_min = 20;
    latency_max = 150;
    mac_mode = MAC_RANDOM;
    mac_ready_pct = 80;
    submit(new_job(30000, 1448, 0));
    submit(new_job(40000, 1024, 1));
    submit(new_job(25000, 1500, 0));

    // reset in mid-traffic, mid-frame, with reads in flight
    until_frames(3, 20000, "before the first reset");
    while (!(frame_open != 0 && fabric_pending >= 16) && !failed) @(posedge clk);
    stale_in_reset = 3;
    stale_early = 3;
    stale_late_start = 8;
    assert_core_reset();
    desc_queue.delete();
    cycles(RESET_GRACE + 2);
    u_apb.access(0, ADDR_ID, 0, 0, 0, value, error, abandoned);
    if (!error || value != 0) fail($sformatf("ID read during core reset gave %h, slverr %0d", value, error));
    cycles(20);
    release_core_reset();
    first_edge = cycle;
    u_apb.access(0, ADDR_ID, 0, 0, 1, value, error, abandoned);
    if (error ? value != 0 : value != ID_VALUE)
      fail($sformatf("ID read in the first cycle after core reset gave %h, slverr %0d", value, error));

    // stale lines return in the first cycles, then from the eighth cycle on, when they must be counted
    while (stale_pending != 0 && !failed) @(posedge clk);
    cycles(40);
    if (first_ready_edge < 0 || first_ready_edge - first_edge > RELEASE_LIMIT)
      fail($sformatf("desc_ready high at edge %0d, released at %0d", first_ready_edge, first_edge));
    if (discarded_frames != 1) fail("the first reset did not catch the MAC in mid-frame");
    if (stale_late_count < 1) fail("no stale line returned after the reset had settled");
    reg_read(ADDR_DROP_COUNT, value, error);
    drops = int'(value);
    $display("core reset: %0d stale lines after release, %0d of them late, DROP_COUNT %0d", stale_after_release,
             stale_late_count, drops);
    if (error || drops < stale_late_count || drops > stale_after_release)
      fail($sformatf("DROP_COUNT %0d after %0d stale lines (%0d late)", drops, stale_after_release, stale_late_count));
    expect_read(ADDR_ERROR, ERROR_LINE_DROP, "stale lines");
    expect_write(ADDR_ERROR, ERROR_LINE_DROP, 4'h1, "clear LINE_DROP");
    expect_read(ADDR_ERROR, 0, "after clearing LINE_DROP");

    // traffic again, then a reset with nothing in flight, the MAC stalled mid-frame and an APB read under way
    stale_in_reset = 0;
    stale_early = 0;
    stale_late_start = 0;
    expect_write(ADDR_CTRL, 32'h3, 4'h1, "CLOCK_FORCE on before the second reset");
    submit(new_job(20000, 1448, 0));
    submit(new_job(60000, 1448, 1));
    until_frames(frames_total + 2, 20000, "before the second reset");
    while (frame_open == 0 && !failed) @(posedge clk);
    mac_mode = MAC_STALL;
    until_settled(20000, "second reset");
    fork
      begin
        u_apb.access(0, ADDR_ID, 0, 0, 0, value, error, abandoned);
        if (error ? value != 0 : value != ID_VALUE)
          fail($sformatf("ID read across the core reset gave %h, slverr %0d", value, error));
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        assert_core_reset();
      end
    join
    desc_queue.delete();
    cycles(30);
    j = new_job(5000, 1448, 0);
    submit(j);
    release_core_reset();
    first_edge = cycle;
    u_apb.access(0, ADDR_CTRL, 0, 0, 1, value, error, abandoned);
    if (error ? value != 0 : value != 32'h1)
      fail($sformatf("CTRL read in the first cycle after core reset gave %h, slverr %0d", value, error));
    if (desc_present_edge != first_edge)
      fail($sformatf("descriptor offered at edge %0d, not in the first cycle after reset (%0d)", desc_present_edge, first_edge));
    if (first_ready_edge < 0 || first_ready_edge - first_edge > RELEASE_LIMIT)
      fail($sformatf("desc_ready high at edge %0d, released at %0d", first_ready_edge, first_edge));
    mac_mode = MAC_RANDOM;
    wait_quiet(20000, "after the second reset");
    if (discarded_frames != 2) fail("the second reset did not catch the MAC in mid-frame");
    check_registers(0, 0, "core_reset");

    // a third reset with the engine idle and CLOCK_FORCE off, so that only the reset opens the gates
    cycles(100);
    assert_core_reset();
    cycles(12);
    release_core_reset();
    u_apb.access(0, ADDR_JOB_COUNT, 0, 0, 1, value, error, abandoned);
    if (value != 0)
      fail($sformatf("JOB_COUNT read in the first cycle after an idle core reset gave %h, slverr %0d", value, error));
    expect_read(ADDR_JOB_COUNT, 0, "JOB_COUNT after an idle core reset");
    expect_read(ADDR_SEG_COUNT, 0, "SEG_COUNT after an idle core reset");
    submit(new_job(3000, 1448, 0));
    wait_quiet(5000, "after the idle core reset");
    check_registers(0, 0, "idle core reset");
  endtask

  // TEST: APB RESET
  task automatic test_apb_reset();
    logic [31:0] value;
    bit error;
    bit abandoned;
    int beats_before;
    expect_write(ADDR_CTRL, 32'h3, 4'hF, "CLOCK_FORCE on");
    expect_read(ADDR_CTRL, 32'h3, "CTRL before the APB reset");
    latency_min = 8;
    latency_max = 120;
    mac_mode = MAC_RANDOM;
    mac_ready_pct = 90;
    submit(new_job(30000, 1448, 0));
    submit(new_job(20000, 1024, 1));
    submit(new_job(10000, 600, 0));
    submit(new_job(15000, 1448, 1));
    until_frames(4, 20000, "before the APB reset");
    beats_before = beats_total;

    // presetn falls during a write of the value CTRL already holds, so either outcome leaves it
    fork
      begin
        u_apb.access(1, ADDR_CTRL, 32'h3, 4'hF, 0, value, error, abandoned);
        if (!abandoned) fail("the write across the APB reset was not abandoned");
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2;
        presetn = 0;
      end
    join
    repeat (2) @(posedge pclk);
    u_apb.hold_access(ADDR_CTRL, 32'h0, 12);
    repeat (4) @(posedge pclk);
    #2;
    presetn = 1;
    u_apb.access(0, ADDR_CTRL, 0, 0, 1, value, error, abandoned);
    if (error || value != 32'h3)
      fail($sformatf("CTRL read in the first cycle after the APB reset gave %h, slverr %0d", value, error));
    if (beats_total - beats_before < 100)
      fail($sformatf("only %0d beats while presetn was asserted", beats_total - beats_before));
    expect_read(ADDR_ID, ID_VALUE, "after the APB reset");
    wait_quiet(60000, "APB reset");
    expect_read(ADDR_CTRL, 32'h3, "CTRL after the traffic");
    expect_write(ADDR_CTRL, 32'h1, 4'hF, "CLOCK_FORCE off");
    check_registers(0, 0, "apb_reset");
  endtask

  // TEST: DESCRIPTOR ERRORS
  task automatic test_desc_errors();
    int j;
    int seq;
    latency_min = 4;
    latency_max = 60;
    mac_mode = MAC_READY;

    // register map
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_write(ADDR_ID, 32'h0, 4'hF, "write to ID");
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_CTRL, 32'h1, "CTRL at reset");
    expect_read(ADDR_STATUS, 32'h0001_0000, "STATUS at reset");
    expect_read(ADDR_ERROR, 32'h0, "ERROR at reset");
    expect_error(0, 12'h020, "read of an unused address");
    expect_error(1, 12'hFFC, "write of an unused address");
    expect_write(ADDR_CTRL, 32'h0, 4'h0, "CTRL with no strobe");
    expect_read(ADDR_CTRL, 32'h1, "CTRL after a write with no strobe");
    expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, "CTRL with every bit");
    expect_read(ADDR_CTRL, 32'h3, "CTRL unused bits");
    expect_error(1, 12'h005, "write of an unaligned address");
    expect_error(0, 12'h006, "read of an unaligned address");
    expect_read(ADDR_CTRL, 32'h3, "CTRL after an unaligned write");
    expect_write(ADDR_DROP_COUNT, 32'h1234, 4'hF, "write to DROP_COUNT");
    expect_write(ADDR_STATUS, 32'h0, 4'hF, "write to STATUS");
    expect_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    expect_write(ADDR_CTRL, 32'h2, 4'h1, "INTAKE_EN off");
    expect_read(ADDR_CTRL, 32'h2, "CTRL with intake off");

    // intake disabled, then the offered descriptor is withdrawn for another
    submit(new_job(5000, 1448, 1));
    cycles(400);
    if (desc_busy == 0 || lines_accepted != 0) fail("descriptor accepted with CTRL.INTAKE_EN clear");
    desc_withdraw = 1;
    cycles(2);
    submit(new_job(2000, 64, 0));
    cycles(100);
    expect_write(ADDR_CTRL, 32'h1, 4'h1, "INTAKE_EN on");
    wait_quiet(10000, "MSS 64");
    if (jobs_kept != 1) fail("the withdrawn descriptor was taken");

    // range errors between good jobs
    j = new_job(1000, 63, 0);
    submit(j);
    submit(new_job(20000, 9216, 1));
    submit(new_job(1000, 9217, 0));
    j = new_job(1000, 1448, 0);
    jobs[j].hdr_len = 55;
    submit(j);
    j = new_job(1000, 1448, 1);
    jobs[j].hdr_len = 130;
    submit(j);
    j = new_job(700, 1448, 0);
    jobs[j].hdr_len = 255;
    submit(j);
    j = new_job(1000, 1448, 0);
    jobs[j].l3_off = 14;
    jobs[j].l4_off = 34;
    jobs[j].hdr_len = 52;
    submit(j);
    j = new_job(1000, 1448, 1);
    jobs[j].l3_off = 14;
    jobs[j].l4_off = 50;
    jobs[j].hdr_len = 80;
    submit(j);
    j = new_job(0, 1448, 0);
    submit(j);
    j = new_job(300, 1448, 0);
    jobs[j].hdr_len = 0;
    submit(j);
    j = new_job(1000, 1448, 0);
    jobs[j].l3_off = 15;
    jobs[j].l4_off = 35;
    jobs[j].hdr_len = 60;
    submit(j);
    submit(new_job(9216, 9216, 0));
    wait_quiet(20000, "range errors");
    if (jobs_discarded != 10) fail($sformatf("bench classed %0d jobs as range errors, not 10", jobs_discarded));
    expect_read(ADDR_DISCARD_COUNT, 10, "DISCARD_COUNT after range errors");
    expect_read(ADDR_ERROR, ERROR_DESC_RANGE, "ERROR after range errors");
    expect_write(ADDR_ERROR, 32'h7, 4'h0, "ERROR write with no strobe");
    expect_read(ADDR_ERROR, ERROR_DESC_RANGE, "ERROR after a write with no strobe");
    expect_write(ADDR_ERROR, ERROR_DESC_RANGE, 4'h1, "clear DESC_RANGE");
    expect_read(ADDR_ERROR, 32'h0, "ERROR after clearing DESC_RANGE");

    // sequence error
    j = new_job(2000, 1448, 0);
    jobs[j].seq_skew = 5;
    submit(j);
    submit(new_job(3000, 1000, 1));
    wait_quiet(20000, "sequence error");
    expect_read(ADDR_ERROR, ERROR_DESC_SEQ, "ERROR after a sequence error");
    expect_read(ADDR_DISCARD_COUNT, 11, "DISCARD_COUNT after a sequence error");
    expect_write(ADDR_ERROR, ERROR_DESC_SEQ, 4'h1, "clear DESC_SEQ");

    // both faults in one descriptor
    j = new_job(1000, 63, 1);
    jobs[j].seq_skew = 9;
    submit(j);
    submit(new_job(1500, 700, 0));
    wait_quiet(20000, "range and sequence error");
    expect_read(ADDR_ERROR, ERROR_DESC_RANGE | ERROR_DESC_SEQ, "ERROR after a range and sequence error");
    expect_read(ADDR_DISCARD_COUNT, 12, "DISCARD_COUNT after a double fault");
    expect_read(ADDR_DROP_COUNT, 0, "DROP_COUNT after discard jobs");
    expect_write(ADDR_ERROR, ERROR_DESC_RANGE | ERROR_DESC_SEQ, 4'h1, "clear both descriptor errors");

    // a line beyond the credits and a duplicate
    submit(new_job(30000, 1448, 0));
    while (credits_seen < 200 && !failed) @(posedge clk);
    // every credit since reset is consecutive from sequence number 0
    inject_seq = (credits_seen + 64) & 16'hFFFF;
    while (inject_seq >= 0 && !failed) @(posedge clk);
    cycles(50);
    seq = -1;
    for (int back = 1; back <= credits_seen && seq < 0; back++) begin
      if (arrive_cycle[(credits_seen - back) & 16'hFFFF] >= 0) seq = (credits_seen - back) & 16'hFFFF;
    end
    if (seq < 0) fail("no returned line to duplicate");
    inject_seq = seq;
    while (inject_seq >= 0 && !failed) @(posedge clk);
    wait_quiet(20000, "injected lines");
    check_registers(ERROR_LINE_DROP, 2, "desc_errors");
    expect_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'hF, "clear every error");
    expect_read(ADDR_ERROR, 32'h0, "ERROR after clearing");
  endtask

  // TEST: SHORT JOBS
  task automatic test_short_jobs();
    int j;
    int mss;
    int accepted_before;
    int waited;
    // two-line headers returned back to back
    latency_min = 2;
    latency_max = 6;
    mac_mode = MAC_READY;
    for (int n = 0; n < 12; n++) begin
      j = new_job(pick(1, 300), pick(64, 1448), pick(0, 1), 2 * pick(33, 64));
      jobs[j].order = ORDER_HEADER_BURST;
      submit(j);
    end
    wait_quiet(20000, "header bursts");
    $display("short jobs: longest run of header lines %0d", header_run_max);
    if (header_run_max < HEADER_CREDITS) fail("header lines never came back to back up to the staging limit");

    // every slot and template reused while earlier jobs wait for the MAC
    latency_min = 4;
    latency_max = 40;
    mac_mode = MAC_STALL;
    accepted_before = accepted.size();
    // one or two segments each, so sixteen stalled jobs stay inside the sum-table window
    for (int n = 0; n < 24; n++) begin
      mss = pick(64, 700);
      j = new_job(n % 2 == 0 ? mss + pick(1, mss) : pick(1, mss), mss, pick(0, 1));
      submit(j);
    end
    waited = 0;
    while (waited < 3000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    $display("short jobs: %0d jobs accepted while the MAC was stalled", accepted.size() - accepted_before);
    if (accepted.size() - accepted_before < 9) fail("fewer than nine jobs accepted while earlier ones drained");
    mac_mode = MAC_RANDOM;
    mac_ready_pct = 70;
    wait_quiet(40000, "slot reuse");
    check_registers(0, 0, "short_jobs");
  endtask

  // TEST: IDLE TO BUSY
  task automatic test_idle_busy();
    int j;
    int credits_before;
    // a descriptor and a stray line in the same cycle after a long idle
    latency_min = 1;
    latency_max = 1;
    mac_mode = MAC_READY;
    cycles(400);
    @(posedge clk);
    inject_seq = 16'h1234;
    submit(new_job(3000, 1448, 0));
    wait_quiet(5000, "first cycle after idle");
    expect_read(ADDR_DROP_COUNT, 1, "stray line after idle");

    // a descriptor alone after idle
    cycles(400);
    submit(new_job(700, 1448, 1));
    wait_quiet(5000, "descriptor after idle");

    // a stray line alone after idle, with no job, credit or access to open the gates
    cycles(400);
    inject_seq = 16'h2345;
    while (inject_seq >= 0 && !failed) @(posedge clk);
    cycles(20);
    expect_read(ADDR_DROP_COUNT, 2, "lone stray line after idle");

    // one large job fills the ring while the MAC is stalled, then resumes
    cycles(400);
    latency_min = 8;
    latency_max = 100;
    mac_mode = MAC_STALL;
    credits_before = credits_seen;
    j = new_job(100000, 1448, 0);
    submit(j);
    until_settled(20000, "ring fill");
    if (credits_seen - credits_before < RING_LINES)
      fail($sformatf("only %0d credits before the ring stopped", credits_seen - credits_before));
    cycles(3000);
    expect_busy_status(RING_LINES, "ring full");
    mac_mode = MAC_READY;
    wait_quiet(20000, "large job after a long stall");
    check_registers(ERROR_LINE_DROP, 2, "idle_busy");
  endtask

  // TEST: WRAP
  // Sequence numbers pass 2^16 three times: in the header lines of a job whose global segment numbers
  // also pass 2^16 (lines 65534 and 65535), in the header lines of a job with a 128-byte header (lines
  // 65535 and 0), and in a job's payload. Slots are taken in order, so small jobs place the three in
  // slots 3, 5 and 6, and discard jobs carry the sequence between the crossings at one line a cycle.
  int plan_seq;
  int plan_slots;

  function automatic void submit_planned(int j);
    submit(j);
    plan_seq += jobs[j].lines;
    if (jobs[j].lines > 0) plan_slots++;
  endfunction

  // Discard jobs (MSS 63) up to sequence number seq, so that the next job takes the given slot.
  function automatic void carry_to(int seq, int slot);
    int distance = (seq - plan_seq) & 16'hFFFF;
    int count = (distance + 4095) / 4096;
    int lines;
    while ((plan_slots + count) % 8 != slot) count++;
    for (int n = 0; n < count; n++) begin
      lines = distance / (count - n);
      distance -= lines;
      submit_planned(new_job(64 * (lines - 1), 63, 0, 64));
    end
  endfunction

  task automatic test_wrap();
    int first;
    int second;
    int third;
    max_cycles = 400000;
    latency_min = 2;
    latency_max = 30;
    mac_mode = MAC_READY;
    plan_seq = 0;
    plan_slots = 0;

    // 65,515 segments in 65,534 lines, then the first crossing
    for (int n = 0; n < 15; n++) submit_planned(new_job(262143, 64, n % 2, 60));
    submit_planned(new_job(260608, 64, 1, 60));
    for (int n = 0; n < 3; n++) submit_planned(new_job(64, 64, n % 2, 60));
    first = new_job(3000, 64, 0, 2 * pick(33, 64));
    submit_planned(first);

    // header lines 65535 and 0
    carry_to(65535, 5);
    second = new_job(5000, 1448, 1, 128);
    submit_planned(second);

    // payload lines across the wrap
    carry_to(65530, 6);
    third = new_job(9000, 1000, 0, 2 * pick(20, 32));
    submit_planned(third);
    submit_planned(new_job(20000, 1448, 1));
    wait_quiet(300000, "wrap");
    if (jobs[first].first_seq != 65534 || jobs[first].base_g != 65515)
      fail($sformatf("first wrap job placed at sequence %0d, segment %0d", jobs[first].first_seq, jobs[first].base_g));
    if (jobs[second].first_seq != 65535) fail($sformatf("second wrap job placed at sequence %0d", jobs[second].first_seq));
    if (jobs[third].first_seq != 65530) fail($sformatf("third wrap job placed at sequence %0d", jobs[third].first_seq));
    check_registers(ERROR_DESC_RANGE, 0, "wrap");
  endtask

  // TEST: CASES
  // The reference model's directed jobs from the case files, checked frame by frame against its
  // lengths, TCP checksums and hashes as well as by the scoreboard.
  task automatic test_cases();
    int count;
    int frames;
    int next_seq;
    int j;
    int first;
    logic [31:0] error_bits;
    $readmemh("tests/cases/jobs.hex", case_job_words);
    $readmemh("tests/cases/expect.hex", case_expect_words);
    count = int'(case_job_words[0]);
    if (count < 1 || count > CASE_JOBS) fail($sformatf("jobs.hex holds %0d jobs, outside 1 to %0d", count, CASE_JOBS));
    if (case_expect_words[0] > CASE_FRAMES) fail($sformatf("expect.hex holds %0d frames, over %0d", case_expect_words[0], CASE_FRAMES));

    // bench jobs, with the scoreboard checked against the case file
    first = job_total;
    frames = 0;
    next_seq = eng_next_seq;
    error_bits = 0;
    for (int n = 0; n < count && !failed; n++) begin
      j = load_case(n, next_seq, frames);
      if (jobs[j].discard == 0) frames += jobs[j].nseg;
      if (jobs[j].discard == 1) error_bits |= ERROR_DESC_RANGE;
      if (jobs[j].seq_skew != 0) error_bits |= ERROR_DESC_SEQ;
      next_seq = (next_seq + jobs[j].lines) & 16'hFFFF;
    end
    if (frames != int'(case_expect_words[0]))
      fail($sformatf("the case jobs give %0d frames, expect.hex holds %0d", frames, case_expect_words[0]));
    $display("cases: %0d jobs, %0d frames", count, frames);

    // out of order under backpressure, the first job's header last
    latency_min = 4;
    latency_max = 80;
    mac_mode = MAC_RANDOM;
    mac_ready_pct = 85;
    jobs[first].order = ORDER_HEADER_LAST;
    for (int n = 0; n < count; n++) desc_queue.push_back(first + n);
    wait_quiet(40000, "cases");
    if (case_frames_checked != frames) fail($sformatf("%0d of %0d case frames checked", case_frames_checked, frames));
    check_registers(error_bits, 0, "cases");
  endtask

  // TEST: HELD RESET
  // Core resets that meet a handshake held open: a last beat that the MAC is stalling, and an
  // APB read whose acknowledge is high in the core.
  task automatic test_stall_reset();
    logic [31:0] value;
    bit error;
    bit abandoned;
    int j;
    latency_min = 2;
    latency_max = 6;
    mac_mode = MAC_STALL;
    j = new_job(1, 64, 0, 40);
    submit(j);
    while (tx_tvalid !== 1'b1 && !failed) @(posedge clk);
    cycles(4);
    if (tx_tvalid !== 1'b1 || tx_tlast !== 1'b1 || fabric_pending != 0)
      fail($sformatf("one-beat frame not held on tx_ before the reset (tx_tvalid %b, tx_tlast %b, %0d lines in flight)",
                     tx_tvalid, tx_tlast, fabric_pending));

    // edge 0 is the first that samples rst_n low, and the port registers reset at edge 4
    assert_core_reset();
    for (int n = 0; n < 12 && !failed; n++) begin
      @(posedge clk);
      #(period_ns / 4);
      if (n == RESET_GRACE - 2 && tx_tvalid !== 1'b1) fail("tx_tvalid fell before the fifth edge of the core reset");
      if (n >= RESET_GRACE - 1 && (tx_tvalid !== 1'b0 || tx_tlast !== 1'b0))
        fail($sformatf("edge %0d of the core reset with tx_tready low: tx_tvalid %b, tx_tlast %b", n, tx_tvalid, tx_tlast));
    end
    desc_queue.delete();
    release_core_reset();
    u_apb.access(0, ADDR_JOB_COUNT, 0, 0, 1, value, error, abandoned);
    if (value != 0)
      fail($sformatf("JOB_COUNT read in the first cycle after the stall reset gave %h, slverr %0d", value, error));
    cycles(4);
    mac_mode = MAC_READY;

    // The MAC never took the held beat, so no frame was open for it to discard.
    submit(new_job(3000, 1448, 1));
    wait_quiet(5000, "after the stall reset");
    if (discarded_frames != 0) fail($sformatf("%0d frames discarded at the stall reset", discarded_frames));
    check_registers(0, 0, "stall reset");
  endtask

  // The bridge raises the acknowledge within 3.6 ns of the pclk edge that starts the read, and the
  // pclk side takes the response three pclk edges after that edge. rst_n falls a quarter clk period
  // after the first clk edge past the next pclk edge, so the bridge's reset edge comes 14.4 to 15.3 ns
  // after the start at any phase of the two clocks.
  task automatic test_acknowledge_reset();
    logic [31:0] value;
    bit error;
    bit abandoned;
    bit read_done;
    longint start_edge;
    longint reset_edge;
    mac_mode = MAC_READY;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    read_done = 0;
    fork
      begin
        u_apb.access(0, ADDR_ID, 0, 0, 1, value, error, abandoned);
        read_done = 1;
      end
      begin
        @(posedge pclk);
        start_edge = cycle;
        @(posedge pclk);
        assert_core_reset();
        repeat (RESET_GRACE) @(posedge clk);
        reset_edge = cycle;
        if (read_done || apb_ready) fail("the ID read completed before the core reset reached the bridge");
      end
    join
    $display("acknowledge reset: start at edge %0d, core reset at edge %0d, ID read gave %h, slverr %0d", start_edge,
             reset_edge, value, error);
    if (reset_edge - start_edge < 8) fail("the core reset reached the bridge within 8 clk edges of the read's start");

    // The acknowledge was already high, so the read keeps its normal result.
    if (error || value != ID_VALUE)
      fail($sformatf("ID read under a held acknowledge at a core reset gave %h, slverr %0d", value, error));

    cycles(12);
    release_core_reset();
    u_apb.access(0, ADDR_ID, 0, 0, 1, value, error, abandoned);
    if (error ? value != 0 : value != ID_VALUE)
      fail($sformatf("ID read in the first cycle after the acknowledge reset gave %h, slverr %0d", value, error));
    submit(new_job(5000, 1024, 0));
    wait_quiet(5000, "after the acknowledge reset");
    check_registers(0, 0, "acknowledge reset");
  endtask

  // RUN
  task automatic run_test();
    power_on();
    case (test_name)
      "workload": test_workload();
      "ipv6": test_ipv6();
      "small_mss": test_small_mss();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "desc_errors": test_desc_errors();
      "short_jobs": test_short_jobs();
      "idle_busy": test_idle_busy();
      "wrap": test_wrap();
      "cases": test_cases();
      "held_reset": begin
        test_stall_reset();
        test_acknowledge_reset();
      end
      default: fail({"unknown test ", test_name});
    endcase
    cycles(20);
    $display("%s: %0d jobs, %0d frames, %0d beats, %0d cycles", test_name, job_total, frames_total, beats_total, cycle);
    pass_run();
  endtask

endmodule
