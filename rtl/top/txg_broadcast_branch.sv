// Branch register of the line broadcast, shared by the two slices on one side.
module txg_broadcast_branch (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [1:0]   root_valid,
  input  logic [6:0]   root_row,
  input  logic [511:0] root_data,
  input  logic [5:0]   root_cut,
  input  logic [6:0]   root_end,
  input  logic         root_head_swap,
  input  logic         root_tail_swap,
  input  logic [5:0]   root_head_entry,
  input  logic [5:0]   root_tail_entry,
  output logic [1:0]   bc_valid,
  output logic [1:0]   bc_valid_next,
  output logic [6:0]   bc_row,
  output logic [511:0] bc_data,
  output logic [5:0]   bc_cut,
  output logic [6:0]   bc_end,
  output logic         bc_head_swap,
  output logic         bc_tail_swap,
  output logic [5:0]   bc_head_entry,
  output logic [5:0]   bc_tail_entry
);

  assign bc_valid_next = root_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_valid <= 2'd0;
    end else begin
      bc_valid <= root_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_row <= root_row;
    bc_data <= root_data;
    bc_cut <= root_cut;
    bc_end <= root_end;
    bc_head_swap <= root_head_swap;
    bc_tail_swap <= root_tail_swap;
    bc_head_entry <= root_head_entry;
    bc_tail_entry <= root_tail_entry;
  end

endmodule
