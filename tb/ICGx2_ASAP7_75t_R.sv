// Behavioural model of the kit's integrated clock gate for the project's own Verilator benches.
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA || SE;
    end
  end

  assign GCLK = CLK && open;

endmodule
