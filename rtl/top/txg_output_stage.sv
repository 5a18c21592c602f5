// Output buffer and the last register before the MAC stream pins.
module txg_output_stage (
  input  logic         clk,
  input  logic         always_on_reset_n,
  input  logic         east_clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Beats from the combine
  input  logic         ob_valid,
  input  logic [511:0] ob_data,
  input  logic [63:0]  ob_keep,
  input  logic         ob_last,
  output logic         ob_credit,

  // MAC stream
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [511:0] tx_tdata,
  output logic [63:0]  tx_tkeep,
  output logic         tx_tlast,

  // Status
  output logic         holding,

  // Next values for the clock controller
  output logic         holding_next,
  output logic         tx_tvalid_next,
  output logic         ob_credit_next
);

  // The buffer and the transmit register hold OB_CREDITS beats together, one for each
  // credit the combine starts with.
  localparam int DEPTH = txg_pkg::OB_CREDITS - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int BEAT_BITS = 512 + 64 + 1;

  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [COUNT_BITS-1:0] count;

  logic stall;
  logic empty;
  logic full;
  logic push;
  logic pop;

  assign stall = tx_tvalid && !tx_tready;
  assign empty = count == COUNT_BITS'(0);
  assign full = count == COUNT_BITS'(DEPTH);
  assign push = ob_valid && (stall || !empty);
  assign pop = !stall && !empty;
  assign holding = !empty;

  // The next values leave tx_tready out. A beat enters only with ob_valid, a stalled beat
  // keeps tx_tvalid, and a credit needs tx_tvalid, so these bound each register's D.
  assign holding_next = !empty || ob_valid;
  assign tx_tvalid_next = tx_tvalid || !empty || ob_valid;
  assign ob_credit_next = tx_tvalid;

  // POINTERS
  always_ff @(posedge east_clk) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= COUNT_BITS'(0);
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // BUFFER
  // Each entry has its own clock gate in place of 577 enable multiplexers. The entry under
  // the write pointer is free unless the buffer is full, so it takes the combine's beat every
  // cycle and only the pointer waits for a valid beat.
  logic [BEAT_BITS-1:0]            beat;
  logic [DEPTH-1:0][BEAT_BITS-1:0] entry;
  logic [BEAT_BITS-1:0]            head;

  assign beat = {ob_last, ob_keep, ob_data};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    txg_clock_gate u_gate (
      .clk         (east_clk),
      .enable      (write_select[e] && !full),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [BEAT_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= beat;
    end

    assign entry[e] = stored;
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entry[e] & {BEAT_BITS{read_select[e]}});
    end
  end

  // TRANSMIT REGISTER
  // An empty buffer lets the combine's beat straight into the transmit register. The
  // register's gate closes while the MAC holds it, and opens during reset so that tx_tlast
  // and tx_tkeep clear at the same edge as tx_tvalid.
  logic transmit_clk;

  txg_clock_gate u_transmit_gate (
    .clk         (east_clk),
    .enable      (!stall || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (transmit_clk)
  );

  logic [BEAT_BITS-1:0] next_beat;

  assign next_beat = empty ? beat : head;

  always_ff @(posedge transmit_clk) begin
    if (!reset_n) begin
      tx_tlast <= 1'b0;
      tx_tkeep <= 64'd0;
    end else begin
      tx_tlast <= next_beat[BEAT_BITS-1] && (ob_valid || !empty);
      tx_tkeep <= next_beat[575:512];
    end
  end

  always_ff @(posedge transmit_clk) begin
    tx_tdata <= next_beat[511:0];
  end

  always_ff @(posedge clk) begin
    if (!always_on_reset_n) begin
      tx_tvalid <= 1'b0;
    end else begin
      tx_tvalid <= stall || !empty || ob_valid;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge east_clk) begin
    if (!reset_n) begin
      ob_credit <= 1'b0;
    end else begin
      ob_credit <= tx_tvalid && tx_tready;
    end
  end

  // Credits bound the beats in flight, so a beat never arrives with every place taken.
  always_ff @(posedge east_clk) begin
    if (reset_n && ob_valid) begin
      assert (!(tx_tvalid && full));
    end
  end

endmodule
