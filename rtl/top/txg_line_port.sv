// Input registers of the read-return port.
module txg_line_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         rd_valid,
  input  logic [15:0]  rd_seq,
  input  logic [511:0] rd_data,
  output logic         line_valid,
  output logic         line_valid_next,
  output logic [15:0]  line_seq,
  output logic [511:0] line_data
);

  assign line_valid_next = rd_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_seq <= rd_seq;
    line_data <= rd_data;
  end

endmodule
