// Eight job slots taken in order, their template pair state and the release count.
module txg_job_table (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  // Commit from intake
  input  logic              job_write,
  input  logic              job_discard,
  input  logic [15:0]       job_first_seq,
  input  logic [15:0]       job_payload_seq,
  input  logic [15:0]       job_end_seq,
  input  logic              job_header_wrap,
  input  logic              job_payload_wrap,
  input  logic [2:0]        job_header_lines,
  input  logic [12:0]       job_payload_lines,
  input  logic [12:0]       job_line_count,
  input  logic [6:0]        job_last_end,
  input  logic [17:0]       job_payload_end,
  input  logic [13:0]       job_mss,
  input  logic [12:0]       job_reciprocal,
  input  logic [15:0]       job_base_segment,

  // Allocation
  output logic [3:0]        alloc_pointer,
  output logic              alloc_which,
  output logic              slot_available,

  // Lines leaving the planner and templates freed by the combine
  input  logic              line_done,
  input  logic [2:0]        line_done_slot,
  input  logic              template_free_valid,
  input  logic [3:0]        template_free_id,

  // Slot contents
  output logic [7:0]        slot_open,
  output logic [7:0]        slot_open_next,
  output logic [7:0]        slot_discard,
  output logic [7:0]        slot_which,
  output logic [7:0][15:0]  slot_first_seq,
  output logic [7:0][15:0]  slot_payload_seq,
  output logic [7:0][15:0]  slot_end_seq,
  output logic [7:0]        slot_header_wrap,
  output logic [7:0]        slot_payload_wrap,
  output logic [7:0][2:0]   slot_header_lines,
  output logic [7:0][12:0]  slot_payload_lines,
  output logic [7:0][6:0]   slot_last_end,
  output logic [7:0][17:0]  slot_payload_end,
  output logic [7:0][13:0]  slot_mss,
  output logic [7:0][12:0]  slot_reciprocal,
  output logic [7:0][15:0]  slot_base_segment,

  // Status
  output logic [3:0]        open_count
);

  logic [2:0]        alloc_slot;
  logic [7:0]        which_next;
  logic [15:0]       template_busy;
  logic [7:0][12:0]  remaining;

  assign alloc_slot = alloc_pointer[2:0];
  assign alloc_which = which_next[alloc_slot];

  // A descriptor is taken only into the next slot in order, and only when that slot's next
  // template is free, so a third job in a slot never overwrites a template in use.
  assign slot_available = !slot_open[alloc_slot] && !template_busy[{alloc_slot, alloc_which}];

  // ALLOCATION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_pointer <= 4'd0;
    end else if (job_write) begin
      alloc_pointer <= alloc_pointer + 4'd1;
    end
  end

  // SLOT STATE
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic written;
    logic done;

    assign written = job_write && alloc_slot == 3'(s);
    assign done = line_done && line_done_slot == 3'(s);
    assign slot_open_next[s] = written || (slot_open[s] && !(done && remaining[s] == 13'd1));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_open[s] <= 1'b0;
        which_next[s] <= 1'b0;
      end else begin
        slot_open[s] <= slot_open_next[s];
        if (written && !job_discard) begin
          which_next[s] <= !which_next[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (written) begin
        remaining[s] <= job_line_count;
      end else if (done) begin
        remaining[s] <= remaining[s] - 13'd1;
      end
    end

    // The slot's fields change only at a commit, so they sit behind their own gate.
    logic field_clk;

    txg_clock_gate u_gate (
      .clk         (clk),
      .enable      (written),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    logic        discard;
    logic        which;
    logic [15:0] first_seq;
    logic [15:0] payload_seq;
    logic [15:0] end_seq;
    logic        header_wrap;
    logic        payload_wrap;
    logic [2:0]  header_lines;
    logic [12:0] payload_lines;
    logic [6:0]  last_end;
    logic [17:0] payload_end;
    logic [13:0] mss;
    logic [12:0] reciprocal;
    logic [15:0] base_segment;

    always_ff @(posedge field_clk) begin
      discard <= job_discard;
      which <= which_next[s];
      first_seq <= job_first_seq;
      payload_seq <= job_payload_seq;
      end_seq <= job_end_seq;
      header_wrap <= job_header_wrap;
      payload_wrap <= job_payload_wrap;
      header_lines <= job_header_lines;
      payload_lines <= job_payload_lines;
      last_end <= job_last_end;
      payload_end <= job_payload_end;
      mss <= job_mss;
      reciprocal <= job_reciprocal;
      base_segment <= job_base_segment;
    end

    assign slot_discard[s] = discard;
    assign slot_which[s] = which;
    assign slot_first_seq[s] = first_seq;
    assign slot_payload_seq[s] = payload_seq;
    assign slot_end_seq[s] = end_seq;
    assign slot_header_wrap[s] = header_wrap;
    assign slot_payload_wrap[s] = payload_wrap;
    assign slot_header_lines[s] = header_lines;
    assign slot_payload_lines[s] = payload_lines;
    assign slot_last_end[s] = last_end;
    assign slot_payload_end[s] = payload_end;
    assign slot_mss[s] = mss;
    assign slot_reciprocal[s] = reciprocal;
    assign slot_base_segment[s] = base_segment;
  end

  // TEMPLATES
  for (genvar t = 0; t < 16; t++) begin : g_template
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        template_busy[t] <= 1'b0;
      end else if (job_write && !job_discard && {alloc_slot, alloc_which} == 4'(t)) begin
        template_busy[t] <= 1'b1;
      end else if (template_free_valid && template_free_id == 4'(t)) begin
        template_busy[t] <= 1'b0;
      end
    end
  end

  // STATUS
  always_comb begin
    open_count = 4'd0;
    for (int s = 0; s < 8; s++) begin
      open_count = open_count + 4'(slot_open[s]);
    end
  end

endmodule
