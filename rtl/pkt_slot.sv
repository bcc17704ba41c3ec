// Candidate slot datapath

module pkt_slot
  import pkt_pkg::*;
(
  // slot as read or bypassed, with its parity checked
  input  logic                       poisoned,
  input  logic [CENTER_BITS-1:0]     loop_center,
  input  logic [COUNT_BITS-1:0]      loop_count,

  // arrival, with its position split at the recenter shift
  input  logic [CENTER_BITS-1:0]     window_low,
  input  logic [CENTER_BITS-1:0]     window_high,
  input  logic [7:0]                 shift_select,
  input  logic [CENTER_BITS-1:0]     position_high,
  input  logic [6:0]                 position_low,
  input  logic [6:0]                 low_mask,

  // slot state
  output logic                       empty,
  output logic                       valid,
  output logic                       in_window,

  // matched update
  output logic [COUNT_BITS-1:0]      next_count,
  output logic [CENTER_BITS-1:0]     next_center
);

  logic                       count_zero;
  logic                       count_full;
  logic [CENTER_BITS-1:0]     shifted_center;
  logic [6:0]                 center_low;
  logic                       borrow;
  logic [CENTER_BITS-1:0]     partial_sum;
  logic [CENTER_BITS-2:0]     partial_carry;

  // Add with a Kogge-Stone carry tree and apply the carry input after the tree.
  // The carry input is the late borrow compare, so it only passes the last AND-OR level.
  function automatic logic [CENTER_BITS-1:0] fast_sum(
    input logic [CENTER_BITS-1:0] x,
    input logic [CENTER_BITS-1:0] y,
    input logic                   carry
  );
    logic [CENTER_BITS-1:0] generated;
    logic [CENTER_BITS-1:0] propagated;
    logic [CENTER_BITS-1:0] carries;

    generated = x & y;
    propagated = x ^ y;
    for (int span = 1; span < CENTER_BITS; span = span * 2) begin
      for (int i = CENTER_BITS - 1; i >= span; i--) begin
        generated[i] = generated[i] || (propagated[i] && generated[i-span]);
        propagated[i] = propagated[i] && propagated[i-span];
      end
    end
    carries = {generated[CENTER_BITS-2:0] | (propagated[CENTER_BITS-2:0] & {(CENTER_BITS-1){carry}}), carry};
    return (x ^ y) ^ carries;
  endfunction

  // Classify the slot
  assign count_zero = (loop_count == '0);
  assign empty = !poisoned && count_zero;
  assign valid = !poisoned && !count_zero;

  // Compare against the window
  assign in_window = (loop_center >= window_low) && (loop_center <= window_high);

  // Increment with saturation
  assign count_full = &loop_count;
  assign next_count = count_full ? loop_count : loop_count + 1'b1;

  // Recenter toward the arrival.
  // The step (a - c) >>> R is split as (a >> R) - (c >> R) - borrow, where the borrow is set when the
  // low R bits of c exceed those of a, so that one three-operand sum replaces a subtract, shift and add.
  always_comb begin
    shifted_center = '0;
    for (int r = 0; r < 8; r++) begin
      shifted_center = shifted_center | ({CENTER_BITS{shift_select[r]}} & (loop_center >> r));
    end
  end

  assign center_low = loop_center[6:0] & low_mask;
  assign borrow = (center_low > position_low);

  // Reduce the three operands to two, then add with the borrow folded into the carry input
  assign partial_sum = loop_center ^ position_high ^ ~shifted_center;
  assign partial_carry = (loop_center[CENTER_BITS-2:0] & position_high[CENTER_BITS-2:0]) | (loop_center[CENTER_BITS-2:0] & ~shifted_center[CENTER_BITS-2:0]) | (position_high[CENTER_BITS-2:0] & ~shifted_center[CENTER_BITS-2:0]);
  assign next_center = fast_sum(partial_sum, {partial_carry, 1'b0}, !borrow);

endmodule
