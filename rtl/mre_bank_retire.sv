// A3 stage that finds how far the acked prefix moves the window start.
module mre_bank_retire (
  input  logic         retire,
  input  logic [255:0] acked,
  input  logic [11:0]  window_start,
  input  logic [11:0]  next_sn,
  output logic [11:0]  start_out,
  output logic         wraps,           // retired positions run through bit 0
  output logic         whole            // every position is retired
);

  logic [255:0]      holes;
  logic [255:0]      holes_above;       // holes from the window start upwards
  logic [15:0][15:0] start_up;
  logic [15:0][15:0] next_up;
  logic [15:0]       group_after;       // group lies above the window start group
  logic [15:0]       group_at;
  logic [15:0]       bit_up;
  logic [15:0]       next_after;
  logic [15:0]       next_at;
  logic [15:0]       next_bit_up;
  logic              unwrapped;
  logic              every;
  logic [7:0]        above_position;
  logic [7:0]        any_position;
  logic [7:0]        hole_position;     // first hole from the window start, circularly
  logic [11:0]       in_use;
  logic              far;
  logic              start_le_next;
  logic [255:0]      straight_range;
  logic [255:0]      wrapped_range;
  logic              straight_clear;
  logic              wrapped_clear;
  logic              capped;
  logic [11:0]       hole_start;

  // Lowest set bit, found by a tree of pairs, each keeping the lower half when it has a bit.
  // A tree leaves no shared prefix for logic mapping to fold into a chain.
  function automatic logic [8:0] lowest_set(input logic [255:0] bits);
    logic [255:0]      found;
    logic [255:0][7:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < 8; level++) begin
      for (int n = 0; n < (128 >> level); n++) begin
        index[n] = found[2*n] ? index[2*n] : (index[2*n+1] | 8'(1 << level));
        found[n] = found[2*n] | found[2*n+1];
      end
    end
    lowest_set = {found[0], index[0]};
  endfunction

  // WINDOW DECODE
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_after[g] = window_start[7:4] < 4'(g);
      group_at[g]    = window_start[7:4] == 4'(g);
      bit_up[g]      = window_start[3:0] <= 4'(g);
      next_after[g]  = next_sn[7:4] < 4'(g);
      next_at[g]     = next_sn[7:4] == 4'(g);
      next_bit_up[g] = next_sn[3:0] <= 4'(g);
    end
    for (int g = 0; g < 16; g++) begin
      start_up[g] = {16{group_after[g]}} | ({16{group_at[g]}} & bit_up);
      next_up[g]  = {16{next_after[g]}} | ({16{next_at[g]}} & next_bit_up);
    end
  end

  // FIRST HOLE
  assign holes       = ~acked;
  assign holes_above = holes & start_up;

  assign {unwrapped, above_position} = lowest_set(holes_above);
  assign {every, any_position}       = lowest_set(holes) ^ 9'h100;

  assign hole_position = unwrapped ? above_position : any_position;

  // POSITIONS IN USE
  assign in_use         = next_sn - window_start;
  assign far            = in_use[11:8] != 4'd0;
  assign start_le_next  = window_start[7:0] <= next_sn[7:0];
  assign straight_range = start_up & ~next_up;
  assign wrapped_range  = start_up | ~next_up;

  // Both forms of the range are checked for holes, so the compare selects only at the end.
  assign straight_clear = (holes & straight_range) == '0;
  assign wrapped_clear  = (holes & wrapped_range) == '0;
  assign capped         = ~far & (start_le_next ? straight_clear : wrapped_clear);

  // RETIRED RANGE
  // The retired positions run from the old window start up to the new one, and are cleared in
  // A4 from these two flags.
  assign wraps = retire & (capped ? ~start_le_next : ~unwrapped);
  assign whole = retire & every & far;

  // NEW WINDOW START
  assign hole_start = {window_start[11:8] + {3'd0, ~unwrapped}, hole_position};

  always_comb begin
    if (!retire) begin
      start_out = window_start;
    end else if (capped) begin
      start_out = next_sn;
    end else if (every) begin
      start_out = window_start + 12'd256;
    end else begin
      start_out = hole_start;
    end
  end

endmodule
