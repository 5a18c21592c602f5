// Transmit checksum-and-segment gather engine, top level.
module txg_top (
  input  logic                            clk,
  input  logic                            rst_n,

  // Descriptors
  input  logic                            desc_valid,
  output logic                            desc_ready,
  input  logic [127:0]                    desc_data,

  // Read return
  input  logic                            rd_valid,
  input  logic [15:0]                     rd_seq,
  input  logic [511:0]                    rd_data,

  // Credits
  output logic                            cr_valid,

  // MAC stream
  output logic                            tx_tvalid,
  input  logic                            tx_tready,
  output logic [511:0]                    tx_tdata,
  output logic [63:0]                     tx_tkeep,
  output logic                            tx_tlast,

  // APB
  input  logic                            pclk,
  input  logic                            presetn,
  input  logic                            apb_sel,
  input  logic                            apb_enable,
  input  logic                            apb_write,
  input  logic [11:0]                     apb_addr,
  input  logic [31:0]                     apb_wdata,
  input  logic [3:0]                      apb_strb,
  output logic [31:0]                     apb_rdata,
  output logic                            apb_ready,
  output logic                            apb_slverr,

  // Scan
  input  logic                            scan_en,
  input  logic [txg_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [txg_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAINS = txg_pkg::TOP_CLK_SCAN_CHAINS + txg_pkg::TOP_PCLK_SCAN_CHAINS;
  localparam int SLICE_CHAINS = txg_pkg::SLICE_SCAN_CHAINS;
  localparam int COMBINE_CHAINS = txg_pkg::COMBINE_SCAN_CHAINS;
  localparam int COMBINE_FIRST_CHAIN = TOP_CHAINS + 4 * SLICE_CHAINS;

  // RESETS
  logic [3:0] slice_reset_n;
  logic       combine_reset_n;
  logic       west_reset_n;
  logic       east_reset_n;
  logic       always_on_reset_n;
  logic       gate_hold_next;

  txg_reset_pipeline u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .slice_reset_n     (slice_reset_n),
    .combine_reset_n   (combine_reset_n),
    .west_reset_n      (west_reset_n),
    .east_reset_n      (east_reset_n),
    .always_on_reset_n (always_on_reset_n),
    .gate_hold_next    (gate_hold_next)
  );

  // ROOT CLOCK GATES
  logic [3:0] slice_enable;
  logic       combine_enable;
  logic       west_enable;
  logic       east_enable;
  logic [3:0] slice_clk;
  logic       combine_clk;
  logic       west_clk;
  logic       east_clk;

  for (genvar i = 0; i < 4; i++) begin : g_slice_gate
    txg_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[i])
    );
  end

  txg_clock_gate u_gate_combine (
    .clk         (clk),
    .enable      (combine_enable),
    .test_enable (scan_en),
    .gated_clk   (combine_clk)
  );

  txg_clock_gate u_gate_west (
    .clk         (clk),
    .enable      (west_enable),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  txg_clock_gate u_gate_east (
    .clk         (clk),
    .enable      (east_enable),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  // DESCRIPTOR PORT
  logic         intake_enable;
  logic         slot_available;
  logic         intake_done;
  logic         descriptor_held;
  logic         descriptor_held_next;
  logic [127:0] descriptor;

  txg_desc_port u_desc_port (
    .clk             (clk),
    .reset_n         (always_on_reset_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .intake_enable   (intake_enable),
    .slot_available  (slot_available),
    .intake_done     (intake_done),
    .held_valid      (descriptor_held),
    .held_valid_next (descriptor_held_next),
    .held_data       (descriptor)
  );

  // INTAKE
  logic        intake_busy;
  logic        intake_busy_next;
  logic [3:0]  alloc_pointer;
  logic        alloc_which;
  logic        job_write;
  logic        job_discard;
  logic [15:0] job_first_seq;
  logic [15:0] job_payload_seq;
  logic [15:0] job_end_seq;
  logic        job_header_wrap;
  logic        job_payload_wrap;
  logic [2:0]  job_header_lines;
  logic [12:0] job_payload_lines;
  logic [12:0] job_line_count;
  logic [6:0]  job_last_end;
  logic [17:0] job_payload_end;
  logic [13:0] job_mss;
  logic [12:0] job_reciprocal;
  logic [15:0] job_base_segment;

  logic        jf_valid;
  logic        jf_valid_next;
  logic [3:0]  jf_tmpl;
  logic [15:0] jf_first_seq;
  logic [7:0]  jf_hdr_len;
  logic [17:0] jf_pay_len;
  logic [13:0] jf_mss;
  logic        jf_ipv6;
  logic [6:0]  jf_l3_off;
  logic [6:0]  jf_l4_off;
  logic [31:0] jf_tcp_seq;
  logic [15:0] jf_ip_id;
  logic [7:0]  jf_flag_mask;
  logic [12:0] jf_seg_count;
  logic [13:0] jf_last_len;

  logic        range_error;
  logic        sequence_error;
  logic        discard_event;
  logic        job_event;

  txg_intake u_intake (
    .clk               (west_clk),
    .reset_n           (west_reset_n),
    .held_valid        (descriptor_held),
    .held_data         (descriptor),
    .intake_done       (intake_done),
    .intake_busy       (intake_busy),
    .intake_busy_next  (intake_busy_next),
    .alloc_slot        (alloc_pointer[2:0]),
    .alloc_which       (alloc_which),
    .job_write         (job_write),
    .job_discard       (job_discard),
    .job_first_seq     (job_first_seq),
    .job_payload_seq   (job_payload_seq),
    .job_end_seq       (job_end_seq),
    .job_header_wrap   (job_header_wrap),
    .job_payload_wrap  (job_payload_wrap),
    .job_header_lines  (job_header_lines),
    .job_payload_lines (job_payload_lines),
    .job_line_count    (job_line_count),
    .job_last_end      (job_last_end),
    .job_payload_end   (job_payload_end),
    .job_mss           (job_mss),
    .job_reciprocal    (job_reciprocal),
    .job_base_segment  (job_base_segment),
    .jf_valid          (jf_valid),
    .jf_valid_next     (jf_valid_next),
    .jf_tmpl           (jf_tmpl),
    .jf_first_seq      (jf_first_seq),
    .jf_hdr_len        (jf_hdr_len),
    .jf_pay_len        (jf_pay_len),
    .jf_mss            (jf_mss),
    .jf_ipv6           (jf_ipv6),
    .jf_l3_off         (jf_l3_off),
    .jf_l4_off         (jf_l4_off),
    .jf_tcp_seq        (jf_tcp_seq),
    .jf_ip_id          (jf_ip_id),
    .jf_flag_mask      (jf_flag_mask),
    .jf_seg_count      (jf_seg_count),
    .jf_last_len       (jf_last_len),
    .range_error       (range_error),
    .sequence_error    (sequence_error),
    .discard_event     (discard_event),
    .job_event         (job_event)
  );

  // JOB TABLE
  logic              line_done;
  logic [2:0]        line_done_slot;
  logic              template_free_valid;
  logic [3:0]        template_free_id;
  logic [7:0]        slot_open;
  logic [7:0]        slot_open_next;
  logic [7:0]        slot_discard;
  logic [7:0]        slot_which;
  logic [7:0][15:0]  slot_first_seq;
  logic [7:0][15:0]  slot_payload_seq;
  logic [7:0][15:0]  slot_end_seq;
  logic [7:0]        slot_header_wrap;
  logic [7:0]        slot_payload_wrap;
  logic [7:0][2:0]   slot_header_lines;
  logic [7:0][12:0]  slot_payload_lines;
  logic [7:0][6:0]   slot_last_end;
  logic [7:0][17:0]  slot_payload_end;
  logic [7:0][13:0]  slot_mss;
  logic [7:0][12:0]  slot_reciprocal;
  logic [7:0][15:0]  slot_base_segment;
  logic [3:0]        open_count;

  txg_job_table u_job_table (
    .clk                 (west_clk),
    .reset_n             (west_reset_n),
    .scan_en             (scan_en),
    .job_write           (job_write),
    .job_discard         (job_discard),
    .job_first_seq       (job_first_seq),
    .job_payload_seq     (job_payload_seq),
    .job_end_seq         (job_end_seq),
    .job_header_wrap     (job_header_wrap),
    .job_payload_wrap    (job_payload_wrap),
    .job_header_lines    (job_header_lines),
    .job_payload_lines   (job_payload_lines),
    .job_line_count      (job_line_count),
    .job_last_end        (job_last_end),
    .job_payload_end     (job_payload_end),
    .job_mss             (job_mss),
    .job_reciprocal      (job_reciprocal),
    .job_base_segment    (job_base_segment),
    .alloc_pointer       (alloc_pointer),
    .alloc_which         (alloc_which),
    .slot_available      (slot_available),
    .line_done           (line_done),
    .line_done_slot      (line_done_slot),
    .template_free_valid (template_free_valid),
    .template_free_id    (template_free_id),
    .slot_open           (slot_open),
    .slot_open_next      (slot_open_next),
    .slot_discard        (slot_discard),
    .slot_which          (slot_which),
    .slot_first_seq      (slot_first_seq),
    .slot_payload_seq    (slot_payload_seq),
    .slot_end_seq        (slot_end_seq),
    .slot_header_wrap    (slot_header_wrap),
    .slot_payload_wrap   (slot_payload_wrap),
    .slot_header_lines   (slot_header_lines),
    .slot_payload_lines  (slot_payload_lines),
    .slot_last_end       (slot_last_end),
    .slot_payload_end    (slot_payload_end),
    .slot_mss            (slot_mss),
    .slot_reciprocal     (slot_reciprocal),
    .slot_base_segment   (slot_base_segment),
    .open_count          (open_count)
  );

  // COMBINE STATUS PORT
  logic       lf_valid;
  logic [8:0] lf_index;
  logic       tf_valid;
  logic [3:0] tf_tmpl;
  logic       seg_retire;
  logic       combine_busy_out;
  logic       line_free_valid;
  logic [8:0] line_free_index;
  logic       segment_retire;
  logic       combine_busy;
  logic       line_free_valid_next;
  logic       template_free_valid_next;
  logic       segment_retire_next;
  logic       combine_busy_next;

  txg_combine_status u_combine_status (
    .clk                      (clk),
    .reset_n                  (always_on_reset_n),
    .lf_valid                 (lf_valid),
    .lf_index                 (lf_index),
    .tf_valid                 (tf_valid),
    .tf_tmpl                  (tf_tmpl),
    .seg_retire               (seg_retire),
    .busy                     (combine_busy_out),
    .line_free_valid          (line_free_valid),
    .line_free_index          (line_free_index),
    .template_free_valid      (template_free_valid),
    .template_free_id         (template_free_id),
    .segment_retire           (segment_retire),
    .combine_busy             (combine_busy),
    .line_free_valid_next     (line_free_valid_next),
    .template_free_valid_next (template_free_valid_next),
    .segment_retire_next      (segment_retire_next),
    .combine_busy_next        (combine_busy_next)
  );

  // SUM-TABLE WINDOW
  logic [15:0] oldest_segment;
  logic [5:0]  oldest_entry;

  txg_sum_window u_sum_window (
    .clk            (west_clk),
    .reset_n        (west_reset_n),
    .segment_retire (segment_retire),
    .oldest_segment (oldest_segment),
    .oldest_entry   (oldest_entry)
  );

  // READ-RETURN PORT
  logic         line_valid;
  logic         line_valid_next;
  logic [15:0]  line_seq;
  logic [511:0] line_data;

  txg_line_port u_line_port (
    .clk             (clk),
    .reset_n         (always_on_reset_n),
    .rd_valid        (rd_valid),
    .rd_seq          (rd_seq),
    .rd_data         (rd_data),
    .line_valid      (line_valid),
    .line_valid_next (line_valid_next),
    .line_seq        (line_seq),
    .line_data       (line_data)
  );

  // RING MAPS
  logic       credit_valid;
  logic       credit_valid_next;
  logic [8:0] credit_index;
  logic [8:0] walker_index;
  logic       walker_busy;
  logic [8:0] walker_successor;
  logic       successor_busy;
  logic [8:0] awaited_index;
  logic [31:0] awaited_word;
  logic        lookup_active;
  logic        lookup_active_next;
  logic       found_valid;
  logic [8:0] found_index;
  logic       header_free_valid;
  logic [8:0] header_free_index;
  logic       plan_discard;
  logic [8:0] plan_index;
  logic [9:0] busy_count;
  logic       ring_busy;
  logic       ring_busy_next;

  txg_ring_map u_ring_map (
    .clk                (west_clk),
    .reset_n            (west_reset_n),
    .credit_valid       (credit_valid),
    .credit_index       (credit_index),
    .walker_index       (walker_index),
    .walker_successor   (walker_successor),
    .walker_busy        (walker_busy),
    .successor_busy     (successor_busy),
    .arrival_valid      (found_valid),
    .arrival_index      (found_index),
    .lookup_index       (awaited_index),
    .lookup_awaited_word (awaited_word),
    .combine_free_valid (line_free_valid),
    .combine_free_index (line_free_index),
    .header_free_valid  (header_free_valid),
    .header_free_index  (header_free_index),
    .discard_free_valid (plan_discard),
    .discard_free_index (plan_index),
    .busy_count         (busy_count),
    .any_busy           (ring_busy),
    .any_busy_next      (ring_busy_next)
  );

  // CREDIT WALKER
  txg_credit_walker u_credit_walker (
    .clk                (clk),
    .always_on_reset_n  (always_on_reset_n),
    .west_clk           (west_clk),
    .reset_n            (west_reset_n),
    .alloc_pointer      (alloc_pointer),
    .slot_discard       (slot_discard),
    .slot_header_lines  (slot_header_lines),
    .slot_payload_lines (slot_payload_lines),
    .slot_payload_end   (slot_payload_end),
    .slot_mss           (slot_mss),
    .slot_base_segment  (slot_base_segment),
    .walker_index       (walker_index),
    .walker_successor   (walker_successor),
    .walker_busy        (walker_busy),
    .successor_busy     (successor_busy),
    .oldest_segment     (oldest_segment),
    .segment_retire     (segment_retire),
    .header_written     (header_free_valid),
    .credit_valid       (credit_valid),
    .credit_valid_next  (credit_valid_next),
    .credit_index       (credit_index),
    .cr_valid           (cr_valid)
  );

  // JOB LOOKUP
  logic         found_drop;
  logic         found_drop_next;
  logic [511:0] found_data;
  logic [7:0]   found_slot;
  logic         found_header;
  logic         found_discard;
  logic [11:0]  found_line;
  logic         found_row;
  logic [6:0]   found_end;
  logic [13:0]  found_mss;
  logic [12:0]  found_reciprocal;
  logic [5:0]   found_base_segment;
  logic [3:0]   found_tmpl;

  txg_lookup u_lookup (
    .clk                (west_clk),
    .reset_n            (west_reset_n),
    .line_valid         (line_valid),
    .line_seq           (line_seq),
    .line_data          (line_data),
    .active             (lookup_active),
    .active_next        (lookup_active_next),
    .awaited_index      (awaited_index),
    .awaited_word       (awaited_word),
    .slot_open          (slot_open),
    .slot_discard       (slot_discard),
    .slot_which         (slot_which),
    .slot_first_seq     (slot_first_seq),
    .slot_payload_seq   (slot_payload_seq),
    .slot_end_seq       (slot_end_seq),
    .slot_header_wrap   (slot_header_wrap),
    .slot_payload_wrap  (slot_payload_wrap),
    .slot_header_lines  (slot_header_lines),
    .slot_last_end      (slot_last_end),
    .slot_mss           (slot_mss),
    .slot_reciprocal    (slot_reciprocal),
    .slot_base_segment  (slot_base_segment),
    .found_valid        (found_valid),
    .found_drop         (found_drop),
    .found_drop_next    (found_drop_next),
    .found_index        (found_index),
    .found_data         (found_data),
    .found_slot         (found_slot),
    .found_header       (found_header),
    .found_discard      (found_discard),
    .found_line         (found_line),
    .found_row          (found_row),
    .found_end          (found_end),
    .found_mss          (found_mss),
    .found_reciprocal   (found_reciprocal),
    .found_base_segment (found_base_segment),
    .found_tmpl         (found_tmpl)
  );

  // SEGMENT PLANNER
  logic         planner_active;
  logic         planner_active_next;
  logic [3:0]   root_valid;
  logic [3:0]   root_valid_next;
  logic [511:0] root_data;
  logic [5:0]   root_cut;
  logic [6:0]   root_end;
  logic         root_head_swap;
  logic         root_tail_swap;
  logic [5:0]   root_head_entry;
  logic [5:0]   root_tail_entry;

  txg_planner u_planner (
    .clk                (west_clk),
    .reset_n            (west_reset_n),
    .found_valid        (found_valid),
    .found_index        (found_index),
    .found_data         (found_data),
    .found_slot         (found_slot),
    .found_header       (found_header),
    .found_discard      (found_discard),
    .found_line         (found_line),
    .found_end          (found_end),
    .found_mss          (found_mss),
    .found_reciprocal   (found_reciprocal),
    .found_base_segment (found_base_segment),
    .oldest_segment     (oldest_segment),
    .oldest_entry       (oldest_entry),
    .active             (planner_active),
    .active_next        (planner_active_next),
    .plan_done          (line_done),
    .plan_slot          (line_done_slot),
    .plan_discard       (plan_discard),
    .plan_index         (plan_index),
    .root_valid         (root_valid),
    .root_valid_next    (root_valid_next),
    .root_data          (root_data),
    .root_cut           (root_cut),
    .root_end           (root_end),
    .root_head_swap     (root_head_swap),
    .root_tail_swap     (root_tail_swap),
    .root_head_entry    (root_head_entry),
    .root_tail_entry    (root_tail_entry)
  );

  // HEADER STAGING
  // Header lines leave the pipeline after the lookup, since the planner has nothing to add.
  logic         header_pending;
  logic         header_pending_next;
  logic         tw_valid;
  logic         tw_valid_next;
  logic         header_free_valid_next;
  logic [3:0]   tw_tmpl;
  logic [1:0]   tw_row;
  logic [255:0] tw_data;

  txg_header_stage u_header_stage (
    .clk             (west_clk),
    .reset_n         (west_reset_n),
    .scan_en         (scan_en),
    .line_valid      (found_valid && found_header && !found_discard),
    .line_tmpl       (found_tmpl),
    .line_row        (found_row),
    .line_index      (found_index),
    .line_data       (found_data),
    .tw_valid        (tw_valid),
    .tw_valid_next   (tw_valid_next),
    .tw_tmpl         (tw_tmpl),
    .tw_row          (tw_row),
    .tw_data         (tw_data),
    .free_valid      (header_free_valid),
    .free_valid_next (header_free_valid_next),
    .free_index      (header_free_index),
    .pending         (header_pending),
    .pending_next    (header_pending_next)
  );

  // BROADCAST BRANCHES
  // The planner's last stage is the broadcast root. The west branch serves u_slice0 and
  // u_slice2, the east branch u_slice1 and u_slice3. Both are one register after the root,
  // so every slice sees a line at the same edge.
  logic [1:0]        west_valid;
  logic [1:0]        west_valid_next;
  logic [1:0]        east_valid;
  logic [1:0]        east_valid_next;
  logic [1:0][6:0]   branch_row;
  logic [1:0][511:0] branch_data;
  logic [1:0][5:0]   branch_cut;
  logic [1:0][6:0]   branch_end;
  logic [1:0]        branch_head_swap;
  logic [1:0]        branch_tail_swap;
  logic [1:0][5:0]   branch_head_entry;
  logic [1:0][5:0]   branch_tail_entry;

  txg_broadcast_branch u_branch_west (
    .clk             (west_clk),
    .reset_n         (west_reset_n),
    .root_valid      ({root_valid[2], root_valid[0]}),
    .root_row        (plan_index[8:2]),
    .root_data       (root_data),
    .root_cut        (root_cut),
    .root_end        (root_end),
    .root_head_swap  (root_head_swap),
    .root_tail_swap  (root_tail_swap),
    .root_head_entry (root_head_entry),
    .root_tail_entry (root_tail_entry),
    .bc_valid        (west_valid),
    .bc_valid_next   (west_valid_next),
    .bc_row          (branch_row[0]),
    .bc_data         (branch_data[0]),
    .bc_cut          (branch_cut[0]),
    .bc_end          (branch_end[0]),
    .bc_head_swap    (branch_head_swap[0]),
    .bc_tail_swap    (branch_tail_swap[0]),
    .bc_head_entry   (branch_head_entry[0]),
    .bc_tail_entry   (branch_tail_entry[0])
  );

  txg_broadcast_branch u_branch_east (
    .clk             (east_clk),
    .reset_n         (east_reset_n),
    .root_valid      ({root_valid[3], root_valid[1]}),
    .root_row        (plan_index[8:2]),
    .root_data       (root_data),
    .root_cut        (root_cut),
    .root_end        (root_end),
    .root_head_swap  (root_head_swap),
    .root_tail_swap  (root_tail_swap),
    .root_head_entry (root_head_entry),
    .root_tail_entry (root_tail_entry),
    .bc_valid        (east_valid),
    .bc_valid_next   (east_valid_next),
    .bc_row          (branch_row[1]),
    .bc_data         (branch_data[1]),
    .bc_cut          (branch_cut[1]),
    .bc_end          (branch_end[1]),
    .bc_head_swap    (branch_head_swap[1]),
    .bc_tail_swap    (branch_tail_swap[1]),
    .bc_head_entry   (branch_head_entry[1]),
    .bc_tail_entry   (branch_tail_entry[1])
  );

  // SLICES
  // Slice i takes the lines with seq[1:0] == i, from branch i[0] (0 west, 1 east).
  logic [3:0]         bc_valid;
  logic [3:0]         pc_valid;
  logic [3:0][5:0]    pc_head_entry;
  logic [3:0][15:0]   pc_head_sum;
  logic [3:0][6:0]    pc_head_count;
  logic [3:0]         pc_tail_valid;
  logic [3:0][5:0]    pc_tail_entry;
  logic [3:0][15:0]   pc_tail_sum;
  logic [3:0][6:0]    pc_tail_count;
  logic [3:0]         rq_valid;
  logic [3:0][6:0]    rq_row;
  logic [3:0][5:0]    rq_rot;
  logic [3:0]         rr_valid;
  logic [3:0][511:0]  rr_data;

  assign bc_valid = {east_valid[1], west_valid[1], east_valid[0], west_valid[0]};

  txg_slice u_slice0 (
    .clk           (slice_clk[0]),
    .rst_n         (slice_reset_n[0]),
    .bc_valid      (bc_valid[0]),
    .bc_row        (branch_row[0]),
    .bc_data       (branch_data[0]),
    .bc_cut        (branch_cut[0]),
    .bc_end        (branch_end[0]),
    .bc_head_swap  (branch_head_swap[0]),
    .bc_tail_swap  (branch_tail_swap[0]),
    .bc_head_entry (branch_head_entry[0]),
    .bc_tail_entry (branch_tail_entry[0]),
    .pc_valid      (pc_valid[0]),
    .pc_head_entry (pc_head_entry[0]),
    .pc_head_sum   (pc_head_sum[0]),
    .pc_head_count (pc_head_count[0]),
    .pc_tail_valid (pc_tail_valid[0]),
    .pc_tail_entry (pc_tail_entry[0]),
    .pc_tail_sum   (pc_tail_sum[0]),
    .pc_tail_count (pc_tail_count[0]),
    .rq_valid      (rq_valid[0]),
    .rq_row        (rq_row[0]),
    .rq_rot        (rq_rot[0]),
    .rr_valid      (rr_valid[0]),
    .rr_data       (rr_data[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS +: SLICE_CHAINS])
  );

  txg_slice u_slice1 (
    .clk           (slice_clk[1]),
    .rst_n         (slice_reset_n[1]),
    .bc_valid      (bc_valid[1]),
    .bc_row        (branch_row[1]),
    .bc_data       (branch_data[1]),
    .bc_cut        (branch_cut[1]),
    .bc_end        (branch_end[1]),
    .bc_head_swap  (branch_head_swap[1]),
    .bc_tail_swap  (branch_tail_swap[1]),
    .bc_head_entry (branch_head_entry[1]),
    .bc_tail_entry (branch_tail_entry[1]),
    .pc_valid      (pc_valid[1]),
    .pc_head_entry (pc_head_entry[1]),
    .pc_head_sum   (pc_head_sum[1]),
    .pc_head_count (pc_head_count[1]),
    .pc_tail_valid (pc_tail_valid[1]),
    .pc_tail_entry (pc_tail_entry[1]),
    .pc_tail_sum   (pc_tail_sum[1]),
    .pc_tail_count (pc_tail_count[1]),
    .rq_valid      (rq_valid[1]),
    .rq_row        (rq_row[1]),
    .rq_rot        (rq_rot[1]),
    .rr_valid      (rr_valid[1]),
    .rr_data       (rr_data[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS + SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + SLICE_CHAINS +: SLICE_CHAINS])
  );

  txg_slice u_slice2 (
    .clk           (slice_clk[2]),
    .rst_n         (slice_reset_n[2]),
    .bc_valid      (bc_valid[2]),
    .bc_row        (branch_row[0]),
    .bc_data       (branch_data[0]),
    .bc_cut        (branch_cut[0]),
    .bc_end        (branch_end[0]),
    .bc_head_swap  (branch_head_swap[0]),
    .bc_tail_swap  (branch_tail_swap[0]),
    .bc_head_entry (branch_head_entry[0]),
    .bc_tail_entry (branch_tail_entry[0]),
    .pc_valid      (pc_valid[2]),
    .pc_head_entry (pc_head_entry[2]),
    .pc_head_sum   (pc_head_sum[2]),
    .pc_head_count (pc_head_count[2]),
    .pc_tail_valid (pc_tail_valid[2]),
    .pc_tail_entry (pc_tail_entry[2]),
    .pc_tail_sum   (pc_tail_sum[2]),
    .pc_tail_count (pc_tail_count[2]),
    .rq_valid      (rq_valid[2]),
    .rq_row        (rq_row[2]),
    .rq_rot        (rq_rot[2]),
    .rr_valid      (rr_valid[2]),
    .rr_data       (rr_data[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  txg_slice u_slice3 (
    .clk           (slice_clk[3]),
    .rst_n         (slice_reset_n[3]),
    .bc_valid      (bc_valid[3]),
    .bc_row        (branch_row[1]),
    .bc_data       (branch_data[1]),
    .bc_cut        (branch_cut[1]),
    .bc_end        (branch_end[1]),
    .bc_head_swap  (branch_head_swap[1]),
    .bc_tail_swap  (branch_tail_swap[1]),
    .bc_head_entry (branch_head_entry[1]),
    .bc_tail_entry (branch_tail_entry[1]),
    .pc_valid      (pc_valid[3]),
    .pc_head_entry (pc_head_entry[3]),
    .pc_head_sum   (pc_head_sum[3]),
    .pc_head_count (pc_head_count[3]),
    .pc_tail_valid (pc_tail_valid[3]),
    .pc_tail_entry (pc_tail_entry[3]),
    .pc_tail_sum   (pc_tail_sum[3]),
    .pc_tail_count (pc_tail_count[3]),
    .rq_valid      (rq_valid[3]),
    .rq_row        (rq_row[3]),
    .rq_rot        (rq_rot[3]),
    .rr_valid      (rr_valid[3]),
    .rr_data       (rr_data[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  // COMBINE
  logic         ob_valid;
  logic [511:0] ob_data;
  logic [63:0]  ob_keep;
  logic         ob_last;
  logic         ob_credit;

  txg_combine u_combine (
    .clk            (combine_clk),
    .rst_n          (combine_reset_n),
    .pc0_valid      (pc_valid[0]),
    .pc0_head_entry (pc_head_entry[0]),
    .pc0_head_sum   (pc_head_sum[0]),
    .pc0_head_count (pc_head_count[0]),
    .pc0_tail_valid (pc_tail_valid[0]),
    .pc0_tail_entry (pc_tail_entry[0]),
    .pc0_tail_sum   (pc_tail_sum[0]),
    .pc0_tail_count (pc_tail_count[0]),
    .pc1_valid      (pc_valid[1]),
    .pc1_head_entry (pc_head_entry[1]),
    .pc1_head_sum   (pc_head_sum[1]),
    .pc1_head_count (pc_head_count[1]),
    .pc1_tail_valid (pc_tail_valid[1]),
    .pc1_tail_entry (pc_tail_entry[1]),
    .pc1_tail_sum   (pc_tail_sum[1]),
    .pc1_tail_count (pc_tail_count[1]),
    .pc2_valid      (pc_valid[2]),
    .pc2_head_entry (pc_head_entry[2]),
    .pc2_head_sum   (pc_head_sum[2]),
    .pc2_head_count (pc_head_count[2]),
    .pc2_tail_valid (pc_tail_valid[2]),
    .pc2_tail_entry (pc_tail_entry[2]),
    .pc2_tail_sum   (pc_tail_sum[2]),
    .pc2_tail_count (pc_tail_count[2]),
    .pc3_valid      (pc_valid[3]),
    .pc3_head_entry (pc_head_entry[3]),
    .pc3_head_sum   (pc_head_sum[3]),
    .pc3_head_count (pc_head_count[3]),
    .pc3_tail_valid (pc_tail_valid[3]),
    .pc3_tail_entry (pc_tail_entry[3]),
    .pc3_tail_sum   (pc_tail_sum[3]),
    .pc3_tail_count (pc_tail_count[3]),
    .rq0_valid      (rq_valid[0]),
    .rq0_row        (rq_row[0]),
    .rq0_rot        (rq_rot[0]),
    .rq1_valid      (rq_valid[1]),
    .rq1_row        (rq_row[1]),
    .rq1_rot        (rq_rot[1]),
    .rq2_valid      (rq_valid[2]),
    .rq2_row        (rq_row[2]),
    .rq2_rot        (rq_rot[2]),
    .rq3_valid      (rq_valid[3]),
    .rq3_row        (rq_row[3]),
    .rq3_rot        (rq_rot[3]),
    .rr0_valid      (rr_valid[0]),
    .rr0_data       (rr_data[0]),
    .rr1_valid      (rr_valid[1]),
    .rr1_data       (rr_data[1]),
    .rr2_valid      (rr_valid[2]),
    .rr2_data       (rr_data[2]),
    .rr3_valid      (rr_valid[3]),
    .rr3_data       (rr_data[3]),
    .jf_valid       (jf_valid),
    .jf_tmpl        (jf_tmpl),
    .jf_first_seq   (jf_first_seq),
    .jf_hdr_len     (jf_hdr_len),
    .jf_pay_len     (jf_pay_len),
    .jf_mss         (jf_mss),
    .jf_ipv6        (jf_ipv6),
    .jf_l3_off      (jf_l3_off),
    .jf_l4_off      (jf_l4_off),
    .jf_tcp_seq     (jf_tcp_seq),
    .jf_ip_id       (jf_ip_id),
    .jf_flag_mask   (jf_flag_mask),
    .jf_seg_count   (jf_seg_count),
    .jf_last_len    (jf_last_len),
    .tw_valid       (tw_valid),
    .tw_tmpl        (tw_tmpl),
    .tw_row         (tw_row),
    .tw_data        (tw_data),
    .ob_valid       (ob_valid),
    .ob_data        (ob_data),
    .ob_keep        (ob_keep),
    .ob_last        (ob_last),
    .ob_credit      (ob_credit),
    .seg_retire     (seg_retire),
    .lf_valid       (lf_valid),
    .lf_index       (lf_index),
    .tf_valid       (tf_valid),
    .tf_tmpl        (tf_tmpl),
    .busy           (combine_busy_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in[COMBINE_FIRST_CHAIN +: COMBINE_CHAINS]),
    .scan_out       (scan_out[COMBINE_FIRST_CHAIN +: COMBINE_CHAINS])
  );

  // OUTPUT STAGE
  logic output_holding;
  logic output_holding_next;
  logic tx_tvalid_next;
  logic ob_credit_next;

  txg_output_stage u_output_stage (
    .clk               (clk),
    .always_on_reset_n (always_on_reset_n),
    .east_clk          (east_clk),
    .reset_n           (east_reset_n),
    .scan_en           (scan_en),
    .ob_valid          (ob_valid),
    .ob_data           (ob_data),
    .ob_keep           (ob_keep),
    .ob_last           (ob_last),
    .ob_credit         (ob_credit),
    .tx_tvalid         (tx_tvalid),
    .tx_tready         (tx_tready),
    .tx_tdata          (tx_tdata),
    .tx_tkeep          (tx_tkeep),
    .tx_tlast          (tx_tlast),
    .holding           (output_holding),
    .holding_next      (output_holding_next),
    .tx_tvalid_next    (tx_tvalid_next),
    .ob_credit_next    (ob_credit_next)
  );

  // APB SLAVE
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  txg_apb_slave u_apb_slave (
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_strb       (apb_strb),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_strb   (request_strb),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  // APB HANDSHAKE, CORE SIDE
  logic        access;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        apb_pending;
  logic        apb_pending_next;

  txg_apb_bridge u_apb_bridge (
    .clk            (clk),
    .reset_n        (always_on_reset_n),
    .request        (request),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .access         (access),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .pending        (apb_pending),
    .pending_next   (apb_pending_next)
  );

  // CORE REGISTERS
  logic clock_force;
  logic clock_force_next;
  logic idle;

  txg_core_regs u_core_regs (
    .clk              (west_clk),
    .reset_n          (west_reset_n),
    .access           (access),
    .access_write     (request_write),
    .access_addr      (request_addr),
    .access_wdata     (request_wdata),
    .access_strb      (request_strb),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .range_error      (range_error),
    .sequence_error   (sequence_error),
    .line_drop        (found_drop),
    .discard_event    (discard_event),
    .job_event        (job_event),
    .segment_retire   (segment_retire),
    .open_count       (open_count),
    .busy_count       (busy_count),
    .idle             (idle),
    .intake_enable    (intake_enable),
    .clock_force      (clock_force),
    .clock_force_next (clock_force_next)
  );

  // CLOCK CONTROLLER
  txg_clock_control u_clock_control (
    .clk                  (clk),
    .reset_n              (always_on_reset_n),
    .clock_force          (clock_force),
    .descriptor_held      (descriptor_held),
    .intake_busy          (intake_busy),
    .jobs_open            (slot_open != 8'd0),
    .ring_busy            (ring_busy),
    .line_valid           (line_valid),
    .found_valid          (lookup_active),
    .found_drop           (found_drop),
    .planner_active       (planner_active),
    .root_valid           (root_valid),
    .west_valid           (west_valid),
    .east_valid           (east_valid),
    .header_pending       (header_pending),
    .header_write         (tw_valid),
    .header_free          (header_free_valid),
    .job_fields           (jf_valid),
    .credit_update        (credit_valid),
    .line_free            (line_free_valid),
    .template_free        (template_free_valid),
    .segment_retire       (segment_retire),
    .combine_busy         (combine_busy),
    .apb_pending          (apb_pending),
    .output_holding       (output_holding),
    .tx_tvalid            (tx_tvalid),
    .ob_credit            (ob_credit),
    .gate_hold_next       (gate_hold_next),
    .descriptor_held_next (descriptor_held_next),
    .line_valid_next      (line_valid_next),
    .line_free_next       (line_free_valid_next),
    .template_free_next   (template_free_valid_next),
    .segment_retire_next  (segment_retire_next),
    .combine_busy_next    (combine_busy_next),
    .apb_pending_next     (apb_pending_next),
    .tx_tvalid_next       (tx_tvalid_next),
    .clock_force_next     (clock_force_next),
    .intake_busy_next     (intake_busy_next),
    .jobs_open_next       (slot_open_next != 8'd0),
    .ring_busy_next       (ring_busy_next),
    .found_valid_next     (lookup_active_next),
    .found_drop_next      (found_drop_next),
    .planner_active_next  (planner_active_next),
    .root_valid_next      (root_valid_next),
    .west_valid_next      (west_valid_next),
    .east_valid_next      (east_valid_next),
    .header_pending_next  (header_pending_next),
    .header_write_next    (tw_valid_next),
    .header_free_next     (header_free_valid_next),
    .job_fields_next      (jf_valid_next),
    .credit_update_next   (credit_valid_next),
    .output_holding_next  (output_holding_next),
    .ob_credit_next       (ob_credit_next),
    .slice_valid          (pc_valid | rr_valid),
    .combine_valid        (ob_valid || lf_valid || tf_valid || seg_retire),
    .ob_valid             (ob_valid),
    .slice_enable         (slice_enable),
    .combine_enable       (combine_enable),
    .west_enable          (west_enable),
    .east_enable          (east_enable),
    .idle                 (idle)
  );

  // SCAN
  // The top's own chains are stitched at insertion.
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
