// Four-line staging buffer that writes header lines into the combine's template store.
module txg_header_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Header line from the lookup
  input  logic         line_valid,
  input  logic [3:0]   line_tmpl,
  input  logic         line_row,
  input  logic [8:0]   line_index,
  input  logic [511:0] line_data,

  // Template write port
  output logic         tw_valid,
  output logic         tw_valid_next,
  output logic [3:0]   tw_tmpl,
  output logic [1:0]   tw_row,
  output logic [255:0] tw_data,

  // Ring line free after the second half is written
  output logic         free_valid,
  output logic         free_valid_next,
  output logic [8:0]   free_index,
  output logic         pending,
  output logic         pending_next
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 512 + 4 + 1 + 9;

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             full;
  logic             half;
  logic             pop;

  assign full = count == 3'(DEPTH);
  assign pop = pending && half;
  assign pending = count != 3'd0;
  assign count_next = count + 3'(line_valid) - 3'(pop);
  assign pending_next = count_next != 3'd0;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= 3'd0;
      half <= 1'b0;
    end else begin
      if (line_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      if (pending) begin
        half <= !half;
      end
    end
  end

  // ENTRIES
  // Each entry has its own clock gate. The entry under the write pointer is free unless the
  // buffer is full, so it is loaded every cycle and only the pointer waits for a valid line.
  // The credit walker keeps at most four header lines outstanding, so a line never arrives
  // at a full buffer.
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    txg_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[e] && !full),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {line_index, line_row, line_tmpl, line_data};
    end

    assign entry[e] = stored;
  end

  // READ SELECT
  logic [ENTRY_BITS-1:0] head;
  logic [255:0]          head_half;

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entry[e] & {ENTRY_BITS{read_select[e]}});
    end
  end

  assign head_half = half ? head[511:256] : head[255:0];

  // TEMPLATE WRITE REGISTERS
  assign tw_valid_next = pending;
  assign free_valid_next = pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tw_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      tw_valid <= tw_valid_next;
      free_valid <= free_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    tw_tmpl <= head[515:512];
    tw_row <= {head[516], half};
    tw_data <= head_half;
    free_index <= head[525:517];
  end

  // A full buffer would mean the walker's header limit was broken.
  always_ff @(posedge clk) begin
    if (reset_n && line_valid) begin
      assert (!full);
    end
  end

endmodule
