// Core register file behind the APB handshake.
module txg_core_regs (
  input  logic        clk,
  input  logic        reset_n,

  // Access from the handshake
  input  logic        access,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_strb,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // Events
  input  logic        range_error,
  input  logic        sequence_error,
  input  logic        line_drop,
  input  logic        discard_event,
  input  logic        job_event,
  input  logic        segment_retire,

  // Status
  input  logic [3:0]  open_count,
  input  logic [9:0]  busy_count,
  input  logic        idle,

  // Configuration
  output logic        intake_enable,
  output logic        clock_force,
  output logic        clock_force_next
);

  localparam logic [31:0] IDENTITY = 32'h5458_4701;

  // ADDRESS DECODE
  logic select_id;
  logic select_ctrl;
  logic select_status;
  logic select_error;
  logic select_drop;
  logic select_discard;
  logic select_job;
  logic select_segment;

  assign select_id = access_addr == 12'h000;
  assign select_ctrl = access_addr == 12'h004;
  assign select_status = access_addr == 12'h008;
  assign select_error = access_addr == 12'h00C;
  assign select_drop = access_addr == 12'h010;
  assign select_discard = access_addr == 12'h014;
  assign select_job = access_addr == 12'h018;
  assign select_segment = access_addr == 12'h01C;

  logic write_ctrl;
  logic write_error;

  assign write_ctrl = access && access_write && select_ctrl && access_strb[0];
  assign write_error = access && access_write && select_error && access_strb[0];

  // CTRL
  assign clock_force_next = write_ctrl ? access_wdata[1] : clock_force;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      intake_enable <= 1'b1;
      clock_force <= 1'b0;
    end else if (write_ctrl) begin
      intake_enable <= access_wdata[0];
      clock_force <= access_wdata[1];
    end
  end

  // ERROR
  // A new event wins over a clear written in the same cycle.
  logic [2:0] error;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  assign error_set = {line_drop, sequence_error, range_error};
  assign error_clear = write_error ? access_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error <= 3'd0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // COUNTERS
  logic [31:0] drop_count;
  logic [31:0] discard_count;
  logic [31:0] job_count;
  logic [31:0] segment_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_count <= 32'd0;
      discard_count <= 32'd0;
      job_count <= 32'd0;
      segment_count <= 32'd0;
    end else begin
      if (line_drop && drop_count != 32'hFFFF_FFFF) begin
        drop_count <= drop_count + 32'd1;
      end
      if (discard_event && discard_count != 32'hFFFF_FFFF) begin
        discard_count <= discard_count + 32'd1;
      end
      if (job_event) begin
        job_count <= job_count + 32'd1;
      end
      if (segment_retire) begin
        segment_count <= segment_count + 32'd1;
      end
    end
  end

  // READ DATA
  always_comb begin
    access_rdata = 32'd0;
    access_error = 1'b0;
    case (1'b1)
      select_id: access_rdata = IDENTITY;
      select_ctrl: access_rdata = {30'd0, clock_force, intake_enable};
      select_status: access_rdata = {15'd0, idle, 2'd0, busy_count, open_count};
      select_error: access_rdata = {29'd0, error};
      select_drop: access_rdata = drop_count;
      select_discard: access_rdata = discard_count;
      select_job: access_rdata = job_count;
      select_segment: access_rdata = segment_count;
      default: access_error = 1'b1;
    endcase
  end

endmodule
