// Input registers for the combine's frees, segment retires and busy flag.
module txg_combine_status (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       lf_valid,
  input  logic [8:0] lf_index,
  input  logic       tf_valid,
  input  logic [3:0] tf_tmpl,
  input  logic       seg_retire,
  input  logic       busy,
  output logic       line_free_valid,
  output logic [8:0] line_free_index,
  output logic       template_free_valid,
  output logic [3:0] template_free_id,
  output logic       segment_retire,
  output logic       combine_busy,

  // Next values for the clock controller
  output logic       line_free_valid_next,
  output logic       template_free_valid_next,
  output logic       segment_retire_next,
  output logic       combine_busy_next
);

  assign line_free_valid_next = lf_valid;
  assign template_free_valid_next = tf_valid;
  assign segment_retire_next = seg_retire;
  assign combine_busy_next = busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_free_valid <= 1'b0;
      template_free_valid <= 1'b0;
      segment_retire <= 1'b0;
      combine_busy <= 1'b0;
    end else begin
      line_free_valid <= lf_valid;
      template_free_valid <= tf_valid;
      segment_retire <= seg_retire;
      combine_busy <= busy;
    end
  end

  always_ff @(posedge clk) begin
    line_free_index <= lf_index;
    template_free_id <= tf_tmpl;
  end

endmodule
