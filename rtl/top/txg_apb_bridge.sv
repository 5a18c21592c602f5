// Core side of the APB handshake, one register access per request.
module txg_apb_bridge (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // Register file
  output logic        access,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  output logic        pending,
  output logic        pending_next
);

  // REQUEST SYNCHRONISER
  logic request_synced;

  txg_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // ACCESS
  // The address and data registers in the pclk domain are stable from before the request
  // rose, so the access strobe qualifies them.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access <= 1'b0;
    end else begin
      access <= request_synced && !acknowledge && !access;
    end
  end

  // RESPONSE
  // While the core is in reset every request is answered at once with an error and no
  // register is touched. The response is loaded only at the edge at which the acknowledge
  // rises and holds until it falls, also when the reset starts under a held acknowledge,
  // because the pclk side takes it without a synchroniser.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= request_synced;
      if (!acknowledge) begin
        response_rdata <= 32'd0;
        response_error <= 1'b1;
      end
    end else if (access) begin
      acknowledge <= 1'b1;
      response_rdata <= access_rdata;
      response_error <= access_error;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // The response never changes while the acknowledge stays high. Icarus has no $past or
  // $stable, so the four-state run leaves this assertion out.
`ifndef __ICARUS__
  always_ff @(posedge clk) begin
    if (acknowledge && $past(acknowledge)) begin
      assert ($stable(response_rdata) && $stable(response_error));
    end
  end
`endif

  assign pending = request_synced || access;

  // An access follows the synchronised request, so the request alone bounds the next
  // pending. The synchroniser's first stage is not read, so a request's first cycle is missed.
  assign pending_next = request_synced;

endmodule
