// Core reset synchroniser and the reset registers that feed each partition and region.
module txg_reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] slice_reset_n,
  output logic       combine_reset_n,
  output logic       west_reset_n,
  output logic       east_reset_n,
  output logic       always_on_reset_n,
  output logic       gate_hold_next
);

  // SYNCHRONISER
  logic synced_n;

  txg_sync2 u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_n)
  );

  // PIPELINE
  // One register per destination, so that each reset net starts from a flop placed near its
  // partition or region. These registers are logically identical and must be kept apart in
  // synthesis.
  logic       root_n;
  logic [3:0] slice_n;
  logic       combine_n;
  logic       west_n;
  logic       east_n;
  logic       always_on_n;

  always_ff @(posedge clk) begin
    root_n <= synced_n;
    slice_n <= {4{root_n}};
    combine_n <= root_n;
    west_n <= root_n;
    east_n <= root_n;
    always_on_n <= root_n;
  end

  assign slice_reset_n = slice_n;
  assign combine_reset_n = combine_n;
  assign west_reset_n = west_n;
  assign east_reset_n = east_n;
  assign always_on_reset_n = always_on_n;

  // GATE HOLD
  // The partitions register their reset once more, so the gates must stay open for one
  // cycle after the last stage releases. The clock controller's holds register this term,
  // which gives that cycle. The synchroniser's first stage feeds nothing but its second,
  // so a reset reaches the holds one cycle after synced_n falls.
  assign gate_hold_next = !synced_n || !root_n || !(&slice_n) || !combine_n || !west_n || !east_n || !always_on_n;

endmodule
