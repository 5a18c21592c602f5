// Busy and awaited maps of the 512-line ring, with the busy-line counter.
module txg_ring_map (
  input  logic       clk,
  input  logic       reset_n,

  // Credit
  input  logic       credit_valid,
  input  logic [8:0] credit_index,
  input  logic [8:0] walker_index,
  input  logic [8:0] walker_successor,
  output logic       walker_busy,
  output logic       successor_busy,

  // Arrival
  input  logic       arrival_valid,
  input  logic [8:0] arrival_index,
  input  logic [8:0] lookup_index,
  output logic [31:0] lookup_awaited_word,

  // Frees
  input  logic       combine_free_valid,
  input  logic [8:0] combine_free_index,
  input  logic       header_free_valid,
  input  logic [8:0] header_free_index,
  input  logic       discard_free_valid,
  input  logic [8:0] discard_free_index,

  // Status
  output logic [9:0] busy_count,
  output logic       any_busy,
  output logic       any_busy_next
);

  logic [511:0] busy;
  logic [511:0] awaited;

  assign lookup_awaited_word = awaited[32 * lookup_index[8:5] +: 32];

  // DECODERS
  // Two-level decode, so each map bit needs one gate per port.
  function automatic logic [511:0] decode(input logic valid, input logic [8:0] index);
    logic [15:0] high;
    logic [31:0] low;
    high = valid ? 16'(1) << index[8:5] : 16'd0;
    low = 32'(1) << index[4:0];
    for (int i = 0; i < 512; i++) begin
      decode[i] = high[i / 32] && low[i % 32];
    end
  endfunction

  logic [511:0] set;
  logic [511:0] arrived;
  logic [511:0] freed;

  assign set = decode(credit_valid, credit_index);
  assign arrived = decode(arrival_valid, arrival_index);
  assign freed = decode(combine_free_valid, combine_free_index)
               | decode(header_free_valid, header_free_index)
               | decode(discard_free_valid, discard_free_index);

  // MAPS
  // Every update comes from a register, so the decoders sit off the lookup and walker paths.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      awaited <= '0;
    end else begin
      busy <= (busy | set) & ~freed;
      awaited <= (awaited | set) & ~arrived;
    end
  end

  // WALKER READS
  // The walker registers the busy bit of its next candidate, which is its position or the
  // one after. Both lie within two 32-line words of the position one cycle earlier, so those
  // words are registered and the read is finished from them. Frees of that cycle and of
  // this one are matched against the index, so the result is the bit as it will be after
  // this cycle. A credit never sets either bit, because the line it sets is the one before
  // the candidate.
  logic [3:0]  window_word;
  logic [3:0]  upper_word;
  logic [63:0] window;
  logic        held_combine_valid;
  logic [8:0]  held_combine_index;
  logic        held_header_valid;
  logic [8:0]  held_header_index;
  logic        held_discard_valid;
  logic [8:0]  held_discard_index;

  assign upper_word = walker_index[8:5] + 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window <= '0;
      held_combine_valid <= 1'b0;
      held_header_valid <= 1'b0;
      held_discard_valid <= 1'b0;
    end else begin
      window <= {busy[32 * upper_word +: 32], busy[32 * walker_index[8:5] +: 32]};
      held_combine_valid <= combine_free_valid;
      held_header_valid <= header_free_valid;
      held_discard_valid <= discard_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_word <= walker_index[8:5];
    held_combine_index <= combine_free_index;
    held_header_index <= header_free_index;
    held_discard_index <= discard_free_index;
  end

  function automatic logic window_busy(input logic [8:0] index);
    logic [5:0] offset;
    logic       freed_now;
    logic       freed_before;
    offset = {index[8:5] != window_word, index[4:0]};
    freed_now = combine_free_valid && combine_free_index == index
             || header_free_valid && header_free_index == index
             || discard_free_valid && discard_free_index == index;
    freed_before = held_combine_valid && held_combine_index == index
                || held_header_valid && held_header_index == index
                || held_discard_valid && held_discard_index == index;
    window_busy = window[offset] && !freed_now && !freed_before;
  endfunction

  // The function reads the window and the free registers, which a continuous assignment
  // would not wake on.
  always_comb begin
    walker_busy = window_busy(walker_index);
    successor_busy = window_busy(walker_successor);
  end

  // BUSY COUNT
  logic [9:0] free_count;
  logic [9:0] busy_count_next;

  assign free_count = 10'(combine_free_valid) + 10'(header_free_valid) + 10'(discard_free_valid);
  assign busy_count_next = busy_count + 10'(credit_valid) - free_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_count <= 10'd0;
    end else begin
      busy_count <= busy_count_next;
    end
  end

  assign any_busy = busy_count != 10'd0;
  assign any_busy_next = busy_count_next != 10'd0;

endmodule
