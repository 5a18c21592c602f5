// Descriptor input register and the registered desc_ready.
module txg_desc_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  input  logic         intake_enable,
  input  logic         slot_available,
  input  logic         intake_done,
  output logic         held_valid,
  output logic         held_valid_next,
  output logic [127:0] held_data
);

  logic accept;

  assign accept = desc_valid && desc_ready;
  assign held_valid_next = accept || (held_valid && !intake_done);

  // HANDSHAKE
  // Ready rises one cycle after the held descriptor is committed, so that it is computed
  // from the job table as updated by that commit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      desc_ready <= intake_enable && slot_available && !held_valid && !accept;
    end
  end

  // HELD DESCRIPTOR
  always_ff @(posedge clk) begin
    if (accept) begin
      held_data <= desc_data;
    end
  end

endmodule
