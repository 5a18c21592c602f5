// Enables of the root clock gates, from hold registers loaded a cycle ahead.
module txg_clock_control (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       clock_force,

  // Top status
  input  logic       descriptor_held,
  input  logic       intake_busy,
  input  logic       jobs_open,
  input  logic       ring_busy,
  input  logic       line_valid,
  input  logic       found_valid,
  input  logic       found_drop,
  input  logic       planner_active,
  input  logic [3:0] root_valid,
  input  logic [1:0] west_valid,
  input  logic [1:0] east_valid,
  input  logic       header_pending,
  input  logic       header_write,
  input  logic       header_free,
  input  logic       job_fields,
  input  logic       credit_update,
  input  logic       line_free,
  input  logic       template_free,
  input  logic       segment_retire,
  input  logic       combine_busy,
  input  logic       apb_pending,
  input  logic       output_holding,
  input  logic       tx_tvalid,
  input  logic       ob_credit,

  // Next status, ungated branch
  input  logic       gate_hold_next,
  input  logic       descriptor_held_next,
  input  logic       line_valid_next,
  input  logic       line_free_next,
  input  logic       template_free_next,
  input  logic       segment_retire_next,
  input  logic       combine_busy_next,
  input  logic       apb_pending_next,
  input  logic       tx_tvalid_next,

  // Next status, behind root gates
  input  logic       clock_force_next,
  input  logic       intake_busy_next,
  input  logic       jobs_open_next,
  input  logic       ring_busy_next,
  input  logic       found_valid_next,
  input  logic       found_drop_next,
  input  logic       planner_active_next,
  input  logic [3:0] root_valid_next,
  input  logic [1:0] west_valid_next,
  input  logic [1:0] east_valid_next,
  input  logic       header_pending_next,
  input  logic       header_write_next,
  input  logic       header_free_next,
  input  logic       job_fields_next,
  input  logic       credit_update_next,
  input  logic       output_holding_next,
  input  logic       ob_credit_next,

  // Partition outputs
  input  logic [3:0] slice_valid,
  input  logic       combine_valid,
  input  logic       ob_valid,

  // Enables
  output logic [3:0] slice_enable,
  output logic       combine_enable,
  output logic       west_enable,
  output logic       east_enable,
  output logic       idle
);

  // CURRENT TERMS
  logic lines_moving;
  logic work_open;
  logic west_work;
  logic east_work;
  logic slice_terms;
  logic combine_terms;
  logic east_terms;

  assign lines_moving = line_valid || found_valid || planner_active || root_valid != 4'd0
                     || west_valid != 2'd0 || east_valid != 2'd0;
  assign work_open = jobs_open || combine_busy || ring_busy;

  // An open job keeps the west band running even with no credit outstanding, because the
  // walker must see ring lines freed when a stalled MAC resumes.
  assign west_work = descriptor_held || intake_busy || work_open || lines_moving || found_drop
                  || header_pending || header_write || header_free || job_fields || credit_update
                  || line_free || template_free || segment_retire;

  // The east branch register takes lines from the root, so a root line for slice 1 or 3
  // opens it a cycle ahead.
  // The combine's busy keeps the east band running while the combine can still send a beat,
  // so that ob_valid is never the only term that opens the gate (see the assertions below).
  assign east_terms = root_valid[1] || root_valid[3] || east_valid != 2'd0 || output_holding
                   || tx_tvalid || ob_credit || combine_busy;
  assign east_work = east_terms || ob_valid;

  assign slice_terms = work_open || lines_moving;
  assign combine_terms = slice_terms || job_fields || header_write || ob_credit;

  // NEXT TERMS
  // A register on the ungated branch loads its D at every edge, so its next value is the D.
  // A register behind a root gate may instead hold, so its next value is the D or its output.
  logic forced_next;
  logic lines_moving_next;
  logic work_open_next;
  logic west_next;
  logic east_next;
  logic slice_next;
  logic combine_next;

  assign forced_next = gate_hold_next || clock_force_next || clock_force;

  assign lines_moving_next = line_valid_next || found_valid_next || found_valid
                          || planner_active_next || planner_active
                          || (root_valid_next | root_valid) != 4'd0
                          || (west_valid_next | west_valid) != 2'd0
                          || (east_valid_next | east_valid) != 2'd0;
  assign work_open_next = jobs_open_next || jobs_open || combine_busy_next
                       || ring_busy_next || ring_busy;

  assign west_next = forced_next || apb_pending_next || descriptor_held_next
                  || intake_busy_next || intake_busy || work_open_next || lines_moving_next
                  || found_drop_next || found_drop || header_pending_next || header_pending
                  || header_write_next || header_write || header_free_next || header_free
                  || job_fields_next || job_fields || credit_update_next || credit_update
                  || line_free_next || template_free_next || segment_retire_next;

  assign east_next = forced_next || root_valid_next[1] || root_valid[1] || root_valid_next[3]
                  || root_valid[3] || (east_valid_next | east_valid) != 2'd0
                  || output_holding_next || output_holding || tx_tvalid_next
                  || ob_credit_next || ob_credit || combine_busy_next;

  assign slice_next = forced_next || work_open_next || lines_moving_next;
  assign combine_next = slice_next || job_fields_next || job_fields || header_write_next
                     || header_write || ob_credit_next || ob_credit;

  // HOLD REGISTERS
  // The gates sit near the root of the tree, and the status registers are clocked a
  // partition's latency after them, so each gate's hold is registered here a cycle ahead.
  // Each slice gate has its own copy, so that each can stand beside its gate. The holds need
  // no reset of their own, because gate_hold_next is set while any reset stage is active.
  logic [3:0] slice_hold;
  logic       combine_hold;
  logic       west_hold;
  logic       east_hold;

  always_ff @(posedge clk) begin
    slice_hold <= {4{slice_next}};
    combine_hold <= combine_next;
    west_hold <= west_next;
    east_hold <= east_next;
  end

  // ENABLES
  // Each enable is the gate's hold, or'ed with the partition outputs among its terms.
  for (genvar i = 0; i < 4; i++) begin : g_slice
    assign slice_enable[i] = slice_hold[i] || slice_valid[i];
  end

  assign combine_enable = combine_hold || combine_valid;
  assign west_enable = west_hold;
  assign east_enable = east_hold || ob_valid;

  // HOLD CHECKS
  // Every cycle out of reset, a gate's terms of that cycle must find its hold set. The
  // synchronisers' first stages are not read, so the holds see a reset and an APB request
  // one cycle late. The check therefore takes the reset from the cycle after gate_hold_next
  // rises, and apb_pending from the cycle after the request is synchronised. Icarus has no
  // $past, so the four-state run leaves these assertions out.
`ifndef __ICARUS__
  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int i = 0; i < 4; i++) begin
        if (clock_force || $past(gate_hold_next) || slice_terms) begin
          assert (slice_hold[i]);
        end
      end
      if (clock_force || $past(gate_hold_next) || combine_terms) begin
        assert (combine_hold);
      end
      if (clock_force || $past(gate_hold_next) || (apb_pending && $past(apb_pending_next)) || west_work) begin
        assert (west_hold);
      end
      if (clock_force || $past(gate_hold_next) || east_terms) begin
        assert (east_hold);
      end
    end
  end

  // PARTITION OUTPUTS AT THE GATES
  // The top's constraints cut the setup paths from the partition outputs (pc_valid, rr_valid,
  // ob_valid, lf_valid, tf_valid, seg_retire) to the root gates' enables, since those outputs
  // leave the partitions too late in the cycle to reach a gate clocked near the root. The cut
  // is sound because, in every cycle in which such an output is set or was set the cycle
  // before, the same gate's hold register is set as well. The enable then settles at 1
  // through the hold's timed path, whenever the output changes.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int i = 0; i < 4; i++) begin
        if (slice_valid[i] || $past(slice_valid[i])) begin
          assert (slice_hold[i]);
        end
      end
      if (combine_valid || $past(combine_valid)) begin
        assert (combine_hold);
      end
      if (ob_valid || $past(ob_valid)) begin
        assert (east_hold);
      end
    end
  end
`endif

  // STATUS
  assign idle = !west_work && !east_work;

endmodule
