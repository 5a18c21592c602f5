// Job lookup of an arriving line by eight parallel sequence-range compares, over two stages.
module txg_lookup (
  input  logic              clk,
  input  logic              reset_n,

  // Line from the input register
  input  logic              line_valid,
  input  logic [15:0]       line_seq,
  input  logic [511:0]      line_data,

  // Awaited map
  output logic [8:0]        awaited_index,
  input  logic [31:0]       awaited_word,

  // Slot ranges
  input  logic [7:0]        slot_open,
  input  logic [7:0]        slot_discard,
  input  logic [7:0]        slot_which,
  input  logic [7:0][15:0]  slot_first_seq,
  input  logic [7:0][15:0]  slot_payload_seq,
  input  logic [7:0][15:0]  slot_end_seq,
  input  logic [7:0]        slot_header_wrap,
  input  logic [7:0]        slot_payload_wrap,
  input  logic [7:0][2:0]   slot_header_lines,
  input  logic [7:0][6:0]   slot_last_end,
  input  logic [7:0][13:0]  slot_mss,
  input  logic [7:0][12:0]  slot_reciprocal,
  input  logic [7:0][15:0]  slot_base_segment,

  // Looked-up line
  output logic              active,
  output logic              active_next,
  output logic              found_valid,
  output logic              found_drop,
  output logic              found_drop_next,
  output logic [8:0]        found_index,
  output logic [511:0]      found_data,
  output logic [7:0]        found_slot,
  output logic              found_header,
  output logic              found_discard,
  output logic [11:0]       found_line,
  output logic              found_row,
  output logic [6:0]        found_end,
  output logic [13:0]       found_mss,
  output logic [12:0]       found_reciprocal,
  output logic [5:0]        found_base_segment,
  output logic [3:0]        found_tmpl
);

  assign awaited_index = line_seq[8:0];

  // STAGE 1, RANGE COMPARES
  // A job holds header lines [first, payload) and payload lines [payload, end), modulo 2^16.
  // The three compares run in parallel with the offset subtraction. A range that wraps past
  // zero takes either compare instead of both.
  logic              matched_valid;
  logic [8:0]        matched_index;
  logic [511:0]      matched_data;
  logic [31:0]       matched_awaited;
  logic [7:0]        matched_payload;
  logic [7:0]        matched_header;
  logic [7:0]        matched_last;
  logic [7:0][11:0]  matched_offset;
  logic              matched_row_parity;

  logic [7:0]        payload_hit;
  logic [7:0]        header_hit;
  logic [7:0]        last_hit;
  logic [7:0][11:0]  offset;
  logic [11:0]       following_seq;

  // A line is its job's last when the sequence number after it is the job's end.
  assign following_seq = line_seq[11:0] + 12'd1;

  for (genvar s = 0; s < 8; s++) begin : g_compare
    logic        after_first;
    logic        after_payload;
    logic        before_end;

    assign after_first = line_seq >= slot_first_seq[s];
    assign after_payload = line_seq >= slot_payload_seq[s];
    assign before_end = line_seq < slot_end_seq[s];
    assign offset[s] = line_seq[11:0] - slot_payload_seq[s][11:0];

    assign header_hit[s] = slot_open[s] && (slot_header_wrap[s] ? after_first || !after_payload : after_first && !after_payload);
    assign payload_hit[s] = slot_open[s] && (slot_payload_wrap[s] ? after_payload || before_end : after_payload && before_end);
    assign last_hit[s] = following_seq == slot_end_seq[s][11:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      matched_valid <= 1'b0;
    end else begin
      matched_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    matched_index <= line_seq[8:0];
    matched_data <= line_data;
    matched_awaited <= awaited_word;
    matched_payload <= payload_hit;
    matched_header <= header_hit;
    matched_last <= last_hit;
    matched_offset <= offset;
    matched_row_parity <= line_seq[0];
  end

  // STAGE 2, ACCEPT AND SELECT
  // The job fields the planner needs are selected here as well, so that the planner's
  // first stage starts from registers.
  logic [7:0] hit;
  logic       accept;
  logic       repeated;
  logic       previous_valid;
  logic [8:0] previous_index;

  assign hit = matched_payload | matched_header;

  // The awaited word was read a cycle before this stage, and an arrival clears its bit one
  // cycle after it leaves this stage, so the two lines ahead are compared here.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= found_valid;
    end
  end

  always_ff @(posedge clk) begin
    previous_index <= found_index;
  end

  assign repeated = found_valid && found_index == matched_index
                 || previous_valid && previous_index == matched_index;
  assign accept = matched_valid && matched_awaited[matched_index[4:0]] && !repeated && hit != 8'd0;

  logic [2:0]  slot;
  logic        which;
  logic        header;
  logic        discard;
  logic [11:0] line;
  logic        row;
  logic        last;
  logic [6:0]  last_end;
  logic [13:0] mss;
  logic [12:0] reciprocal;
  logic [5:0]  base_segment;
  logic [15:0] slot_seq;
  logic [2:0]  slot_headers;
  logic [15:0] slot_base;

  always_comb begin
    slot_seq = 16'd0;
    slot_headers = 3'd0;
    slot_base = 16'd0;
    slot = 3'd0;
    which = 1'b0;
    header = 1'b0;
    discard = 1'b0;
    line = 12'd0;
    row = 1'b0;
    last = 1'b0;
    last_end = 7'd0;
    mss = 14'd0;
    reciprocal = 13'd0;
    base_segment = 6'd0;
    for (int s = 0; s < 8; s++) begin
      if (hit[s]) begin
        slot_seq = slot_payload_seq[s];
        slot_headers = slot_header_lines[s];
        slot_base = slot_base_segment[s];
        slot = slot | 3'(s);
        which = which | slot_which[s];
        header = header | matched_header[s];
        discard = discard | slot_discard[s];
        line = line | matched_offset[s];
        row = row | (matched_row_parity ^ slot_seq[0] ^ slot_headers[0]);
        last = last | matched_last[s];
        last_end = last_end | slot_last_end[s];
        mss = mss | slot_mss[s];
        reciprocal = reciprocal | slot_reciprocal[s];
        base_segment = base_segment | slot_base[5:0];
      end
    end
  end

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      found_valid <= 1'b0;
      found_drop <= 1'b0;
    end else begin
      found_valid <= accept;
      found_drop <= matched_valid && !accept;
    end
  end

  always_ff @(posedge clk) begin
    found_index <= matched_index;
    found_data <= matched_data;
    found_slot <= hit;
    found_header <= header;
    found_discard <= discard;
    found_line <= line;
    found_row <= row;
    found_end <= last ? last_end : 7'd64;
    found_mss <= mss;
    found_reciprocal <= reciprocal;
    found_base_segment <= base_segment;
    found_tmpl <= {slot, which};
  end

  assign active = matched_valid || found_valid;

  // Next values for the clock controller. An accepted or dropped line needs matched_valid,
  // which stands in for accept here to keep the awaited-bit path off these outputs.
  assign active_next = line_valid || matched_valid;
  assign found_drop_next = matched_valid;

endmodule
