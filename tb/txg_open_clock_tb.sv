// Top bench in lockstep with a second copy of the top whose root clock gates never close.
`timescale 1ns/1ps
module txg_open_clock_tb;
  import txg_tb_pkg::*;

  localparam int SCAN_WIDTH = txg_pkg::SCAN_CHAINS;

  txg_tb tb ();

  // OPEN COPY
  logic                  desc_ready;
  logic                  cr_valid;
  logic                  tx_tvalid;
  logic [511:0]          tx_tdata;
  logic [63:0]           tx_tkeep;
  logic                  tx_tlast;
  logic [31:0]           apb_rdata;
  logic                  apb_ready;
  logic                  apb_slverr;
  logic [SCAN_WIDTH-1:0] scan_out;

  txg_top open_copy (
    .clk        (tb.clk),
    .rst_n      (tb.rst_n),
    .desc_valid (tb.desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (tb.desc_data),
    .rd_valid   (tb.rd_valid),
    .rd_seq     (tb.rd_seq),
    .rd_data    (tb.rd_data),
    .cr_valid   (cr_valid),
    .tx_tvalid  (tx_tvalid),
    .tx_tready  (tb.tx_tready),
    .tx_tdata   (tx_tdata),
    .tx_tkeep   (tx_tkeep),
    .tx_tlast   (tx_tlast),
    .pclk       (tb.pclk),
    .presetn    (tb.presetn),
    .apb_sel    (tb.apb_sel),
    .apb_enable (tb.apb_enable),
    .apb_write  (tb.apb_write),
    .apb_addr   (tb.apb_addr),
    .apb_wdata  (tb.apb_wdata),
    .apb_strb   (tb.apb_strb),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (tb.scan_en),
    .scan_in    (tb.scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    force open_copy.slice_enable = 4'hF;
    force open_copy.combine_enable = 1'b1;
    force open_copy.west_enable = 1'b1;
    force open_copy.east_enable = 1'b1;
  end

  // ENABLES OF THE BENCH COPY
  // Sampled in the middle of each cycle, so that a difference after an edge can name the
  // gates that were closed for it.
  logic [3:0] slice_enable;
  logic       combine_enable;
  logic       west_enable;
  logic       east_enable;
  int         differences;

  initial differences = 0;

  function automatic void differ(string name, string gated, string open);
    differences++;
    $display("OPEN-CLOCK %s is %s with the root gates and %s with them open (enables before the edge: W %b E %b S %b C %b)",
             name, gated, open, west_enable, east_enable, slice_enable, combine_enable);
    fail($sformatf("%s differs from the copy with open root gates", name));
  endfunction

  `define TXG_SAME(path) \
    if (tb.dut.path != open_copy.path) differ(`"path`", $sformatf("%0h", tb.dut.path), $sformatf("%0h", open_copy.path));

  `define TXG_SAME_WHEN(valid, path) \
    if (tb.dut.valid && tb.dut.path != open_copy.path) differ(`"path`", $sformatf("%0h", tb.dut.path), $sformatf("%0h", open_copy.path));

  // COMPARE
  // Registers are compared at the falling edge, after every gated clock has settled. State that
  // the logic reads only under a valid is compared under that valid. The first core reset
  // starts both copies from unknown states, so the comparison starts once the bench is powered.
  always @(negedge tb.clk) begin
    if (tb.powered && !failed) begin
      // ports
      `TXG_SAME(desc_ready)
      `TXG_SAME(cr_valid)
      `TXG_SAME(tx_tvalid)
      `TXG_SAME_WHEN(tx_tvalid, tx_tdata)
      `TXG_SAME_WHEN(tx_tvalid, tx_tkeep)
      `TXG_SAME_WHEN(tx_tvalid, tx_tlast)

      // ungated branch
      `TXG_SAME(u_desc_port.held_valid)
      `TXG_SAME(u_line_port.line_valid)
      `TXG_SAME(u_combine_status.line_free_valid)
      `TXG_SAME(u_combine_status.template_free_valid)
      `TXG_SAME(u_combine_status.segment_retire)
      `TXG_SAME(u_combine_status.combine_busy)
      `TXG_SAME(u_apb_bridge.access)
      `TXG_SAME(u_apb_bridge.acknowledge)
      `TXG_SAME_WHEN(u_apb_bridge.acknowledge, u_apb_bridge.response_rdata)
      `TXG_SAME_WHEN(u_apb_bridge.acknowledge, u_apb_bridge.response_error)

      // west band
      `TXG_SAME(u_intake.state)
      `TXG_SAME(u_intake.jf_valid)
      `TXG_SAME(u_intake.next_seq)
      `TXG_SAME(u_intake.base_segment)
      `TXG_SAME(u_intake.u_divider.running)
      `TXG_SAME(u_intake.u_divider.done)
      `TXG_SAME_WHEN(u_intake.u_divider.running, u_intake.u_divider.step)
      `TXG_SAME_WHEN(u_intake.jf_valid, jf_tmpl)
      `TXG_SAME_WHEN(u_intake.jf_valid, jf_first_seq)
      `TXG_SAME_WHEN(u_intake.jf_valid, jf_pay_len)
      `TXG_SAME_WHEN(u_intake.jf_valid, jf_tcp_seq)
      `TXG_SAME(u_job_table.alloc_pointer)
      `TXG_SAME(u_job_table.slot_open)
      `TXG_SAME(u_job_table.which_next)
      `TXG_SAME(u_job_table.template_busy)
      `TXG_SAME(u_ring_map.busy)
      `TXG_SAME(u_ring_map.awaited)
      `TXG_SAME(u_ring_map.busy_count)
      `TXG_SAME(u_credit_walker.active)
      `TXG_SAME(u_credit_walker.credit_valid)
      `TXG_SAME(u_credit_walker.credit_line)
      `TXG_SAME(u_credit_walker.successor_line)
      `TXG_SAME(u_credit_walker.following_pointer)
      `TXG_SAME(u_credit_walker.staged_pointer)
      `TXG_SAME(u_credit_walker.headers_pending)
      `TXG_SAME_WHEN(u_credit_walker.active, u_credit_walker.line_busy)
      `TXG_SAME_WHEN(u_credit_walker.active, u_credit_walker.span)
      `TXG_SAME_WHEN(u_credit_walker.credit_valid, u_credit_walker.credit_index)
      `TXG_SAME(u_lookup.matched_valid)
      `TXG_SAME(u_lookup.found_valid)
      `TXG_SAME(u_lookup.found_drop)
      `TXG_SAME_WHEN(u_lookup.matched_valid, u_lookup.previous_valid)
      `TXG_SAME_WHEN(u_lookup.found_valid, u_lookup.found_index)
      `TXG_SAME_WHEN(u_lookup.found_valid, u_lookup.found_slot)
      `TXG_SAME(u_planner.first_valid)
      `TXG_SAME(u_planner.second_valid)
      `TXG_SAME(u_planner.third_valid)
      `TXG_SAME(u_planner.plan_done)
      `TXG_SAME(u_planner.plan_discard)
      `TXG_SAME(u_planner.root_valid)
      `TXG_SAME_WHEN(u_planner.plan_done, u_planner.plan_slot)
      `TXG_SAME_WHEN(u_planner.plan_done, u_planner.plan_index)
      `TXG_SAME(u_branch_west.bc_valid)
      `TXG_SAME(u_header_stage.count)
      `TXG_SAME(u_header_stage.write_select)
      `TXG_SAME(u_header_stage.read_select)
      `TXG_SAME(u_header_stage.half)
      `TXG_SAME(u_header_stage.tw_valid)
      `TXG_SAME(u_header_stage.free_valid)
      `TXG_SAME_WHEN(u_header_stage.tw_valid, tw_data)
      `TXG_SAME_WHEN(u_header_stage.free_valid, header_free_index)
      `TXG_SAME(u_sum_window.oldest_segment)
      `TXG_SAME(u_sum_window.oldest_entry)
      `TXG_SAME(u_core_regs.intake_enable)
      `TXG_SAME(u_core_regs.clock_force)
      `TXG_SAME(u_core_regs.error)
      `TXG_SAME(u_core_regs.drop_count)
      `TXG_SAME(u_core_regs.discard_count)
      `TXG_SAME(u_core_regs.job_count)
      `TXG_SAME(u_core_regs.segment_count)

      // east band
      `TXG_SAME(u_branch_east.bc_valid)
      `TXG_SAME(u_output_stage.count)
      `TXG_SAME(u_output_stage.write_select)
      `TXG_SAME(u_output_stage.read_select)
      `TXG_SAME(u_output_stage.ob_credit)

      // partition outputs
      `TXG_SAME(pc_valid)
      `TXG_SAME(rr_valid)
      `TXG_SAME(rq_valid)
      `TXG_SAME(ob_valid)
      `TXG_SAME(lf_valid)
      `TXG_SAME(tf_valid)
      `TXG_SAME(seg_retire)
      `TXG_SAME(combine_busy_out)
      `TXG_SAME_WHEN(lf_valid, lf_index)
      `TXG_SAME_WHEN(tf_valid, tf_tmpl)
      `TXG_SAME_WHEN(ob_valid, ob_data)
      `TXG_SAME_WHEN(ob_valid, ob_keep)
      `TXG_SAME_WHEN(ob_valid, ob_last)
      for (int i = 0; i < 4; i++) begin
        if (tb.dut.pc_valid[i] && tb.dut.pc_head_sum[i] != open_copy.pc_head_sum[i])
          differ($sformatf("pc_head_sum[%0d]", i), $sformatf("%0h", tb.dut.pc_head_sum[i]), $sformatf("%0h", open_copy.pc_head_sum[i]));
        if (tb.dut.pc_valid[i] && tb.dut.pc_head_count[i] != open_copy.pc_head_count[i])
          differ($sformatf("pc_head_count[%0d]", i), $sformatf("%0d", tb.dut.pc_head_count[i]), $sformatf("%0d", open_copy.pc_head_count[i]));
        if (tb.dut.pc_valid[i] && tb.dut.pc_tail_valid[i] != open_copy.pc_tail_valid[i])
          differ($sformatf("pc_tail_valid[%0d]", i), $sformatf("%0b", tb.dut.pc_tail_valid[i]), $sformatf("%0b", open_copy.pc_tail_valid[i]));
        if (tb.dut.pc_tail_valid[i] && tb.dut.pc_tail_sum[i] != open_copy.pc_tail_sum[i])
          differ($sformatf("pc_tail_sum[%0d]", i), $sformatf("%0h", tb.dut.pc_tail_sum[i]), $sformatf("%0h", open_copy.pc_tail_sum[i]));
        if (tb.dut.rq_valid[i] && tb.dut.rq_row[i] != open_copy.rq_row[i])
          differ($sformatf("rq_row[%0d]", i), $sformatf("%0d", tb.dut.rq_row[i]), $sformatf("%0d", open_copy.rq_row[i]));
        if (tb.dut.rr_valid[i] && tb.dut.rr_data[i] != open_copy.rr_data[i])
          differ($sformatf("rr_data[%0d]", i), $sformatf("%0h", tb.dut.rr_data[i]), $sformatf("%0h", open_copy.rr_data[i]));
      end
      for (int s = 0; s < 8; s++) begin
        if (tb.dut.u_job_table.slot_open[s] && tb.dut.u_job_table.remaining[s] != open_copy.u_job_table.remaining[s])
          differ($sformatf("u_job_table.remaining[%0d]", s), $sformatf("%0d", tb.dut.u_job_table.remaining[s]),
                 $sformatf("%0d", open_copy.u_job_table.remaining[s]));
      end
    end
    slice_enable = tb.dut.slice_enable;
    combine_enable = tb.dut.combine_enable;
    west_enable = tb.dut.west_enable;
    east_enable = tb.dut.east_enable;
  end

  // APB SIDE
  always @(negedge tb.pclk) begin
    if (tb.powered && !failed) begin
      `TXG_SAME(apb_ready)
      `TXG_SAME_WHEN(apb_ready, apb_rdata)
      `TXG_SAME_WHEN(apb_ready, apb_slverr)
      `TXG_SAME(u_apb_slave.request)
    end
  end

  `undef TXG_SAME
  `undef TXG_SAME_WHEN

endmodule
