// Credit walker that grants ring lines to the requester in sequence order.
module txg_credit_walker (
  input  logic              clk,
  input  logic              always_on_reset_n,
  input  logic              west_clk,
  input  logic              reset_n,

  // Jobs in the table
  input  logic [3:0]        alloc_pointer,
  input  logic [7:0]        slot_discard,
  input  logic [7:0][2:0]   slot_header_lines,
  input  logic [7:0][12:0]  slot_payload_lines,
  input  logic [7:0][17:0]  slot_payload_end,
  input  logic [7:0][13:0]  slot_mss,
  input  logic [7:0][15:0]  slot_base_segment,

  // Ring and sum-table state
  output logic [8:0]        walker_index,
  output logic [8:0]        walker_successor,
  input  logic              walker_busy,
  input  logic              successor_busy,
  input  logic [15:0]       oldest_segment,
  input  logic              segment_retire,
  input  logic              header_written,

  // Credit
  output logic              credit_valid,
  output logic              credit_valid_next,
  output logic [8:0]        credit_index,
  output logic              cr_valid
);

  localparam int ENTRIES = txg_pkg::SUM_ENTRIES;

  // WALKER STATE
  logic [3:0]  following_pointer;
  logic        active;
  logic [8:0]  credit_line;
  logic [8:0]  successor_line;
  logic        line_busy;
  logic        discard;
  logic [2:0]  header_left;
  logic        payload_none;
  logic [12:0] payload_left;
  logic        payload_final;
  logic [14:0] distance;
  logic [14:0] final_distance;
  logic [14:0] cross_step;
  logic [7:0]  span;
  logic [2:0]  headers_pending;

  assign walker_index = credit_line;
  assign walker_successor = successor_line;

  // GRANT CONDITION
  // Distance is the last byte of the segment holding the previous line's last byte, minus
  // the candidate line's last byte, so a negative distance marks a crossing. The job's
  // final line ends short of a full line, and final_distance carries that shortfall. Both
  // step by -64, or by mss - 64 after a crossing, so the grant path holds no adder or wide
  // compare.
  logic header;
  logic crossing;
  logic window_open;
  logic allowed;
  logic grant;
  logic last_line;

  assign header = header_left != 3'd0;
  assign crossing = payload_final ? final_distance[14] : distance[14];
  assign window_open = crossing ? span < 8'(ENTRIES - 1) : span < 8'(ENTRIES);
  assign allowed = discard || (header ? headers_pending < 3'd4 : window_open);
  assign grant = active && !line_busy && allowed;
  assign last_line = header ? header_left == 3'd1 && payload_none : payload_final;

  // NEXT JOB STAGING
  // The next job's fields are registered one cycle ahead of its load, so the slot select
  // stays off the grant and load paths. While a job is walked the staging follows the slot
  // after it, which is the one loaded when the walker falls idle.
  logic [3:0]  staged_pointer;
  logic [2:0]  staged_slot;
  logic        staged_ready;
  logic        staged_discard;
  logic [2:0]  staged_header_lines;
  logic        staged_payload_none;
  logic [12:0] staged_payload_lines;
  logic        staged_payload_final;
  logic [13:0] staged_mss;
  logic [5:0]  staged_shortfall;
  logic [7:0]  staged_base;

  assign staged_slot = staged_pointer[2:0];

  always_ff @(posedge west_clk) begin
    if (!reset_n) begin
      staged_ready <= 1'b0;
    end else begin
      staged_ready <= staged_pointer != alloc_pointer;
    end
  end

  logic [17:0] staged_slot_end;
  logic [15:0] staged_slot_base;

  assign staged_slot_end = slot_payload_end[staged_slot];
  assign staged_slot_base = slot_base_segment[staged_slot];

  always_ff @(posedge west_clk) begin
    staged_discard <= slot_discard[staged_slot];
    staged_header_lines <= slot_header_lines[staged_slot];
    staged_payload_none <= slot_payload_lines[staged_slot] == 13'd0;
    staged_payload_lines <= slot_payload_lines[staged_slot];
    staged_payload_final <= slot_payload_lines[staged_slot] == 13'd1;
    staged_mss <= slot_mss[staged_slot];
    staged_shortfall <= ~staged_slot_end[5:0];
    staged_base <= staged_slot_base[7:0];
  end

  // JOB LOAD
  logic load;

  assign load = !active && staged_ready;

  always_ff @(posedge west_clk) begin
    if (!reset_n) begin
      following_pointer <= 4'd1;
      staged_pointer <= 4'd0;
      active <= 1'b0;
      credit_line <= 9'd0;
      successor_line <= 9'd1;
      line_busy <= 1'b0;
    end else begin
      if (load) begin
        active <= 1'b1;
        staged_pointer <= following_pointer;
      end else if (grant && last_line) begin
        active <= 1'b0;
        following_pointer <= following_pointer + 4'd1;
        staged_pointer <= following_pointer;
      end
      if (grant) begin
        credit_line <= successor_line;
        successor_line <= successor_line + 9'd1;
        line_busy <= successor_busy;
      end else begin
        line_busy <= walker_busy;
      end
    end
  end

  // LINE STEP
  // The first line's distance is mss - 64, and the final-line distance adds the shortfall
  // of the last line. The carry out of the low six bits picks the upper bits, so no long
  // add sits on the load.
  logic [14:0] first_distance;
  logic [6:0]  shortfall_sum;
  logic [7:0]  mss_upper_less;
  logic [14:0] first_final_distance;
  logic [14:0] distance_plain;
  logic [14:0] distance_crossed;
  logic [14:0] final_plain;
  logic [14:0] final_crossed;

  assign mss_upper_less = staged_mss[13:6] - 8'd1;
  assign first_distance = {1'b0, mss_upper_less, staged_mss[5:0]};
  assign shortfall_sum = 7'(staged_mss[5:0]) + 7'(staged_shortfall);
  assign first_final_distance = {1'b0, shortfall_sum[6] ? staged_mss[13:6] : mss_upper_less, shortfall_sum[5:0]};

  assign distance_plain = distance - 15'd64;
  assign distance_crossed = distance + cross_step;
  assign final_plain = final_distance - 15'd64;
  assign final_crossed = final_distance + cross_step;

  always_ff @(posedge west_clk) begin
    if (load) begin
      discard <= staged_discard;
      header_left <= staged_header_lines;
      payload_none <= staged_payload_none;
      payload_left <= staged_payload_lines;
      payload_final <= staged_payload_final;
      distance <= first_distance;
      final_distance <= first_final_distance;
      cross_step <= first_distance;
    end else if (grant) begin
      if (header) begin
        header_left <= header_left - 3'd1;
      end else begin
        payload_left <= payload_left - 13'd1;
        payload_final <= payload_left == 13'd2;
        distance <= distance[14] ? distance_crossed : distance_plain;
        final_distance <= distance[14] ? final_crossed : final_plain;
      end
    end
  end

  // WINDOW SPAN
  // Span is the distance from the oldest open segment to the segment of the previous
  // line's last byte. It never exceeds SUM_ENTRIES, because a job is loaded only after
  // every line before it passed the window, so eight bits hold it exactly.
  logic        span_step;
  logic [7:0]  span_up;
  logic [7:0]  span_down;

  assign span_step = grant && !header && !discard && crossing;
  assign span_up = span + 8'd1;
  assign span_down = span - 8'd1;

  always_ff @(posedge west_clk) begin
    if (load) begin
      span <= staged_base - oldest_segment[7:0] - 8'(segment_retire);
    end else if (span_step && !segment_retire) begin
      span <= span_up;
    end else if (!span_step && segment_retire) begin
      span <= span_down;
    end
  end

  // HEADER LINES OUTSTANDING
  // Header lines credited and not yet written to the template store, held to the four
  // lines of the staging buffer.
  logic header_credit;

  assign header_credit = grant && header && !discard;

  always_ff @(posedge west_clk) begin
    if (!reset_n) begin
      headers_pending <= 3'd0;
    end else begin
      headers_pending <= headers_pending + 3'(header_credit) - 3'(header_written);
    end
  end

  // MAP UPDATE
  // A grant needs an active walker, so active bounds the next credit_valid and keeps the
  // grant path's load as it is.
  assign credit_valid_next = active;

  always_ff @(posedge west_clk) begin
    if (!reset_n) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= grant;
    end
  end

  always_ff @(posedge west_clk) begin
    credit_index <= credit_line;
  end

  // CREDIT PORT REGISTER
  // This register is on the ungated branch. A grant needs a loaded job, whose slot stays
  // open until its last line has arrived, so the west gate is open whenever grant is high.
  always_ff @(posedge clk) begin
    if (!always_on_reset_n) begin
      cr_valid <= 1'b0;
    end else begin
      cr_valid <= grant;
    end
  end

endmodule
