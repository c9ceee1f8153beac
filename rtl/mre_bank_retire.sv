// A3 stage that retires the acked prefix from the window start and clears the failed copies.
module mre_bank_retire (
  input  logic         retire,
  input  logic [255:0] sent,
  input  logic [255:0] acked,
  input  logic [255:0] failed,
  input  logic [11:0]  window_start,
  input  logic [11:0]  next_sn,
  output logic [255:0] sent_out,
  output logic [255:0] acked_out,
  output logic [11:0]  start_out
);

  logic [11:0]  in_use;
  logic [255:0] start_up;
  logic [255:0] next_up;
  logic [255:0] limit;
  logic [255:0] acked_run;
  logic [255:0] holes_above;
  logic [255:0] holes_above_seen;
  logic [255:0] holes_seen;
  logic         unwrapped;
  logic         every;
  logic [255:0] retired;
  logic [7:0]   first_hole_above;
  logic [7:0]   first_hole;
  logic [7:0]   new_low;

  function automatic logic [255:0] at_or_above(input logic [7:0] position);
    for (int p = 0; p < 256; p++) begin
      at_or_above[p] = p >= int'(position);
    end
  endfunction

  // Inclusive prefix OR from bit 0 upwards, built as a Sklansky tree of eight levels.
  function automatic logic [255:0] prefix_or(input logic [255:0] bits);
    prefix_or = bits;
    for (int level = 0; level < 8; level++) begin
      for (int i = 0; i < 256; i++) begin
        if (((i >> level) & 1) == 1) begin
          prefix_or[i] = prefix_or[i] | prefix_or[((i >> level) << level) - 1];
        end
      end
    end
  endfunction

  function automatic logic [7:0] lowest(input logic [255:0] seen);
    logic [255:0] first;
    first  = seen & ~{seen[254:0], 1'b0};
    lowest = '0;
    for (int i = 0; i < 256; i++) begin
      lowest = lowest | ({8{first[i]}} & 8'(i));
    end
  endfunction

  // POSITIONS IN USE
  assign in_use   = next_sn - window_start;
  assign start_up = at_or_above(window_start[7:0]);
  assign next_up  = at_or_above(next_sn[7:0]);

  always_comb begin
    if (in_use == 12'd0) begin
      limit = '0;
    end else if (in_use[11:8] != 4'd0) begin
      limit = '1;
    end else if (window_start[7:0] <= next_sn[7:0]) begin
      limit = start_up & ~next_up;
    end else begin
      limit = start_up | ~next_up;
    end
  end

  // ACKED PREFIX
  assign acked_run        = acked & limit;
  assign holes_above      = ~acked_run & start_up;
  assign holes_above_seen = prefix_or(holes_above);
  assign holes_seen       = prefix_or(~acked_run);
  assign unwrapped        = holes_above_seen[255];
  assign every            = ~holes_seen[255];

  always_comb begin
    if (!retire) begin
      retired = '0;
    end else if (every) begin
      retired = '1;
    end else if (unwrapped) begin
      retired = start_up & ~holes_above_seen;
    end else begin
      retired = start_up | ~holes_seen;
    end
  end

  // NEW WINDOW START
  assign first_hole_above = lowest(holes_above_seen);
  assign first_hole       = lowest(holes_seen);
  assign new_low          = every ? window_start[7:0] : unwrapped ? first_hole_above : first_hole;
  assign start_out        = retire ? {window_start[11:8] + {3'd0, ~unwrapped}, new_low} : window_start;

  // CLEARED POSITIONS
  assign sent_out  = sent & ~retired & ~failed;
  assign acked_out = acked & ~retired;

endmodule
