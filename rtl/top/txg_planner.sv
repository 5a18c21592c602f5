// Segment planner giving the cut, end, swap bits and sum-table entries of each payload line.
module txg_planner (
  input  logic         clk,
  input  logic         reset_n,

  // Looked-up line
  input  logic         found_valid,
  input  logic [8:0]   found_index,
  input  logic [511:0] found_data,
  input  logic [7:0]   found_slot,
  input  logic         found_header,
  input  logic         found_discard,
  input  logic [11:0]  found_line,
  input  logic [6:0]   found_end,
  input  logic [13:0]  found_mss,
  input  logic [12:0]  found_reciprocal,
  input  logic [5:0]   found_base_segment,

  // Sum-table window
  input  logic [15:0]  oldest_segment,
  input  logic [5:0]   oldest_entry,

  // Planned line and broadcast root
  output logic         active,
  output logic         active_next,
  output logic         plan_done,
  output logic [2:0]   plan_slot,
  output logic         plan_discard,
  output logic [8:0]   plan_index,
  output logic [3:0]   root_valid,
  output logic [3:0]   root_valid_next,
  output logic [511:0] root_data,
  output logic [5:0]   root_cut,
  output logic [6:0]   root_end,
  output logic         root_head_swap,
  output logic         root_tail_swap,
  output logic [5:0]   root_head_entry,
  output logic [5:0]   root_tail_entry
);

  localparam int ENTRIES = txg_pkg::SUM_ENTRIES;

  // STAGE 1, RECIPROCAL PRODUCT IN CARRY-SAVE FORM
  // The reciprocal is floor(2^18 / mss), so line * reciprocal / 2^12 is the segment of the
  // line's first byte or one less. The partial products are reduced to two rows here and
  // added in stage 2, so that no stage holds a whole multiplier.
  logic         first_valid;
  logic [2:0]   first_slot;
  logic         first_header;
  logic         first_discard;
  logic [8:0]   first_index;
  logic [511:0] first_data;
  logic [6:0]   first_end;
  logic [13:0]  first_mss;
  logic [24:0]  first_product_sum;
  logic [24:0]  first_product_carry;
  logic [15:0]  first_room_base;
  logic [5:0]   first_distance;
  logic [5:0]   first_oldest_entry;

  logic [2:0] slot;

  always_comb begin
    slot = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (found_slot[s]) begin
        slot = slot | 3'(s);
      end
    end
  end

  logic [12:0][24:0] product_rows;
  logic [24:0]       product_sum;
  logic [24:0]       product_carry;

  for (genvar i = 0; i < 13; i++) begin : g_product_row
    assign product_rows[i] = found_reciprocal[i] ? 25'(found_line) << i : 25'd0;
  end

  txg_carry_save #(
    .ROWS  (13),
    .WIDTH (25)
  ) u_product (
    .rows  (product_rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= found_valid;
    end
  end

  // Room_base is mss minus the line's byte offset, modulo 2^16, for the end of segment s + 1.
  // The oldest segment and its entry are taken together here, so the entries stay right
  // while the combine retires segments.
  always_ff @(posedge clk) begin
    first_slot <= slot;
    first_header <= found_header;
    first_discard <= found_discard;
    first_index <= found_index;
    first_data <= found_data;
    first_end <= found_end;
    first_mss <= found_mss;
    first_product_sum <= product_sum;
    first_product_carry <= product_carry;
    first_room_base <= 16'(found_mss) - {found_line[9:0], 6'd0};
    first_distance <= found_base_segment - oldest_segment[5:0];
    first_oldest_entry <= oldest_entry;
  end

  // STAGE 2, SEGMENT ESTIMATE
  logic         second_valid;
  logic [2:0]   second_slot;
  logic         second_header;
  logic         second_discard;
  logic [8:0]   second_index;
  logic [511:0] second_data;
  logic [6:0]   second_end;
  logic [13:0]  second_mss;
  logic [11:0]  second_segment;
  logic [15:0]  second_room_base;
  logic [5:0]   second_distance;
  logic [5:0]   second_oldest_entry;

  logic [24:0] product;

  assign product = first_product_sum + first_product_carry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_slot <= first_slot;
    second_header <= first_header;
    second_discard <= first_discard;
    second_index <= first_index;
    second_data <= first_data;
    second_end <= first_end;
    second_mss <= first_mss;
    second_segment <= product[23:12];
    second_room_base <= first_room_base;
    second_distance <= first_distance;
    second_oldest_entry <= first_oldest_entry;
  end

  // STAGE 3, ROOM IN CARRY-SAVE FORM AND ENTRY CANDIDATES
  // Room = (segment + 1) * mss - offset is kept as two rows. Sixteen bits are enough because
  // the room lies within one mss of zero.
  logic         third_valid;
  logic [2:0]   third_slot;
  logic         third_header;
  logic         third_discard;
  logic [8:0]   third_index;
  logic [511:0] third_data;
  logic [6:0]   third_end;
  logic [13:0]  third_mss;
  logic         third_segment_odd;
  logic [15:0]  third_room_sum;
  logic [15:0]  third_room_carry;
  logic [5:0]   third_entry [3];

  logic [14:0][15:0] room_rows;
  logic [15:0]       room_sum;
  logic [15:0]       room_carry;
  logic [5:0]        distance;

  for (genvar i = 0; i < 14; i++) begin : g_room_row
    assign room_rows[i] = second_mss[i] ? 16'(16'(second_segment) << i) : 16'd0;
  end

  assign room_rows[14] = second_room_base;

  txg_carry_save #(
    .ROWS  (15),
    .WIDTH (16)
  ) u_room (
    .rows  (room_rows),
    .sum   (room_sum),
    .carry (room_carry)
  );

  assign distance = second_distance + second_segment[5:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      third_valid <= 1'b0;
    end else begin
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    third_slot <= second_slot;
    third_header <= second_header;
    third_discard <= second_discard;
    third_index <= second_index;
    third_data <= second_data;
    third_end <= second_end;
    third_mss <= second_mss;
    third_segment_odd <= second_segment[0];
    third_room_sum <= room_sum;
    third_room_carry <= room_carry;
  end

  // Entry k is for the estimated segment plus k, wrapped into the table.
  for (genvar k = 0; k < 3; k++) begin : g_entry
    logic [5:0] step;
    logic [6:0] sum;

    assign step = distance + 6'(k);
    assign sum = 7'(second_oldest_entry) + 7'(step);

    always_ff @(posedge clk) begin
      third_entry[k] <= sum >= 7'(ENTRIES) ? 6'(sum - 7'(ENTRIES)) : sum[5:0];
    end
  end

  // STAGE 4, CORRECTION, CUT AND BROADCAST ROOT
  // Room zero or less means the estimate was one short. The line then starts in the next
  // segment and the room grows by one mss. This stage's register is the broadcast root.
  logic [15:0] room_estimated;
  logic [15:0] room_corrected;
  logic [15:0] room_less_one;
  logic        short;
  logic        cut_estimated;
  logic        cut_corrected;
  logic [5:0]  cut;
  logic        room_odd;

  assign room_estimated = third_room_sum + third_room_carry;
  assign room_corrected = third_room_sum + third_room_carry + 16'(third_mss);
  assign room_less_one = third_room_sum + third_room_carry - 16'd1;
  assign short = room_less_one[15];

  // Both candidates are compared with the end byte in parallel and the estimate picks one.
  assign cut_estimated = room_estimated[15:7] == 9'd0 && room_estimated[6:0] < third_end;
  assign cut_corrected = room_corrected[15:7] == 9'd0 && room_corrected[6:0] < third_end;
  assign cut = short ? (cut_corrected ? room_corrected[5:0] : 6'd0) : (cut_estimated ? room_estimated[5:0] : 6'd0);
  assign room_odd = short ? room_corrected[0] : room_estimated[0];

  // The root valid picks the slice by the sequence number's low bits.
  assign root_valid_next = third_valid && !third_discard && !third_header ? 4'(1) << third_index[1:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_done <= 1'b0;
      plan_discard <= 1'b0;
      root_valid <= 4'd0;
    end else begin
      plan_done <= third_valid;
      plan_discard <= third_valid && third_discard;
      root_valid <= root_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    plan_slot <= third_slot;
    plan_index <= third_index;
    root_data <= third_data;
    root_cut <= cut;
    root_end <= third_end;
    root_head_swap <= (third_segment_odd ^ short) && third_mss[0];
    root_tail_swap <= room_odd;
    root_head_entry <= short ? third_entry[1] : third_entry[0];
    root_tail_entry <= short ? third_entry[2] : third_entry[1];
  end

  assign active = first_valid || second_valid || third_valid || plan_done;
  assign active_next = found_valid || first_valid || second_valid || third_valid;

endmodule
