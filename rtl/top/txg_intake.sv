// Descriptor checks, job sizing and commit into the job table and the combine's job fields.
module txg_intake (
  input  logic         clk,
  input  logic         reset_n,

  // Held descriptor
  input  logic         held_valid,
  input  logic [127:0] held_data,
  output logic         intake_done,
  output logic         intake_busy,
  output logic         intake_busy_next,

  // Job table
  input  logic [2:0]   alloc_slot,
  input  logic         alloc_which,
  output logic         job_write,
  output logic         job_discard,
  output logic [15:0]  job_first_seq,
  output logic [15:0]  job_payload_seq,
  output logic [15:0]  job_end_seq,
  output logic         job_header_wrap,
  output logic         job_payload_wrap,
  output logic [2:0]   job_header_lines,
  output logic [12:0]  job_payload_lines,
  output logic [12:0]  job_line_count,
  output logic [6:0]   job_last_end,
  output logic [17:0]  job_payload_end,
  output logic [13:0]  job_mss,
  output logic [12:0]  job_reciprocal,
  output logic [15:0]  job_base_segment,

  // Job fields to the combine
  output logic         jf_valid,
  output logic         jf_valid_next,
  output logic [3:0]   jf_tmpl,
  output logic [15:0]  jf_first_seq,
  output logic [7:0]   jf_hdr_len,
  output logic [17:0]  jf_pay_len,
  output logic [13:0]  jf_mss,
  output logic         jf_ipv6,
  output logic [6:0]   jf_l3_off,
  output logic [6:0]   jf_l4_off,
  output logic [31:0]  jf_tcp_seq,
  output logic [15:0]  jf_ip_id,
  output logic [7:0]   jf_flag_mask,
  output logic [12:0]  jf_seg_count,
  output logic [13:0]  jf_last_len,

  // Events for the registers
  output logic         range_error,
  output logic         sequence_error,
  output logic         discard_event,
  output logic         job_event
);

  // DESCRIPTOR FIELDS
  logic [15:0] first_seq;
  logic [7:0]  hdr_len;
  logic [17:0] pay_len;
  logic [13:0] mss;
  logic        ipv6;
  logic [6:0]  l3_off;
  logic [6:0]  l4_off;

  assign first_seq = held_data[15:0];
  assign hdr_len = held_data[23:16];
  assign pay_len = held_data[41:24];
  assign mss = held_data[55:42];
  assign ipv6 = held_data[56];
  assign l3_off = held_data[63:57];
  assign l4_off = held_data[70:64];

  // RANGE CHECKS
  logic [7:0] l3_header_end;
  logic [7:0] l4_header_end;
  logic       header_ok;
  logic       payload_ok;
  logic       mss_ok;
  logic       offsets_ok;
  logic       range_ok;

  assign l3_header_end = 8'(l3_off) + (ipv6 ? 8'd40 : 8'd20);
  assign l4_header_end = 8'(l4_off) + 8'd20;
  assign header_ok = hdr_len != 8'd0 && hdr_len <= 8'd128 && !hdr_len[0];
  assign payload_ok = pay_len != 18'd0;
  assign mss_ok = mss >= 14'd64 && mss <= 14'd9216;
  assign offsets_ok = !l3_off[0] && !l4_off[0] && l3_header_end <= 8'(l4_off) && l4_header_end <= hdr_len;
  assign range_ok = header_ok && payload_ok && mss_ok && offsets_ok;

  // LINE COUNTS
  // Counted from the raw fields, also for a discard job, so the sequence space stays aligned
  // with the requester.
  logic [2:0]  header_lines;
  logic [12:0] payload_lines;

  assign header_lines = 3'(hdr_len[7:6]) + 3'(hdr_len[5:0] != 6'd0);
  assign payload_lines = 13'(pay_len[17:6]) + 13'(pay_len[5:0] != 6'd0);

  // STATE
  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    COMMIT
  } state_t;

  state_t state;
  state_t state_next;
  logic   divider_done;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (held_valid && range_ok) begin
          state_next = DIVIDE;
        end else if (held_valid) begin
          state_next = COMMIT;
        end
      end
      DIVIDE: begin
        if (divider_done) begin
          state_next = COMMIT;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign intake_done = state == COMMIT;
  assign intake_busy = state != IDLE;
  assign intake_busy_next = state_next != IDLE;

  // CHECKED JOB
  logic        checked_range_error;
  logic        checked_sequence_error;
  logic [2:0]  checked_header_lines;
  logic [12:0] checked_payload_lines;
  logic [12:0] checked_line_count;

  logic [15:0] next_seq;
  logic        start;

  assign start = state == IDLE && held_valid;

  always_ff @(posedge clk) begin
    if (start) begin
      checked_range_error <= !range_ok;
      checked_sequence_error <= first_seq != next_seq;
      checked_header_lines <= header_lines;
      checked_payload_lines <= payload_lines;
      checked_line_count <= 13'(header_lines) + payload_lines;
    end
  end

  // SEGMENT COUNT AND RECIPROCAL
  logic [12:0] quotient;
  logic [13:0] remainder;
  logic [12:0] reciprocal;

  txg_divider u_divider (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (start && range_ok),
    .divisor    (mss),
    .dividend   (pay_len - 18'd1),
    .done       (divider_done),
    .quotient   (quotient),
    .remainder  (remainder),
    .reciprocal (reciprocal)
  );

  // COMMIT
  // A job with no lines at all takes no slot.
  logic        discard;
  logic [12:0] segment_count;
  logic [15:0] base_segment;

  assign discard = checked_range_error || checked_sequence_error;
  assign segment_count = quotient + 13'd1;
  assign job_write = intake_done && checked_line_count != 13'd0;
  assign job_discard = discard;

  // A range wraps past zero when its end carries out of 16 bits and its start does not.
  logic [16:0] payload_start;
  logic [16:0] job_end;

  assign payload_start = 17'(next_seq) + 17'(checked_header_lines);
  assign job_end = 17'(next_seq) + 17'(checked_line_count);
  assign job_first_seq = next_seq;
  assign job_payload_seq = payload_start[15:0];
  assign job_end_seq = job_end[15:0];
  assign job_header_wrap = payload_start[16];
  assign job_payload_wrap = job_end[16] && !payload_start[16];

  assign job_header_lines = checked_header_lines;
  assign job_payload_lines = checked_payload_lines;
  assign job_line_count = checked_line_count;
  assign job_last_end = pay_len[5:0] == 6'd0 ? 7'd64 : 7'(pay_len[5:0]);
  assign job_payload_end = pay_len - 18'd1;
  assign job_mss = mss;
  assign job_reciprocal = reciprocal;
  assign job_base_segment = base_segment;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_seq <= 16'd0;
      base_segment <= 16'd0;
    end else if (intake_done) begin
      next_seq <= job_end_seq;
      if (!discard) begin
        base_segment <= base_segment + 16'(segment_count);
      end
    end
  end

  // JOB FIELDS
  assign jf_valid_next = intake_done && !discard;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      jf_valid <= 1'b0;
    end else begin
      jf_valid <= jf_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (intake_done && !discard) begin
      jf_tmpl <= {alloc_slot, alloc_which};
      jf_first_seq <= job_payload_seq;
      jf_hdr_len <= hdr_len;
      jf_pay_len <= pay_len;
      jf_mss <= mss;
      jf_ipv6 <= ipv6;
      jf_l3_off <= l3_off;
      jf_l4_off <= l4_off;
      jf_tcp_seq <= held_data[103:72];
      jf_ip_id <= held_data[119:104];
      jf_flag_mask <= held_data[127:120];
      jf_seg_count <= segment_count;
      jf_last_len <= remainder + 14'd1;
    end
  end

  // EVENTS
  assign range_error = intake_done && checked_range_error;
  assign sequence_error = intake_done && checked_sequence_error;
  assign discard_event = intake_done && discard;
  assign job_event = intake_done && !discard;

endmodule
