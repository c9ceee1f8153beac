// A3 stage that retires the acked prefix from the window start and clears the failed copies.
module mre_bank_retire (
  input  logic         retire,
  input  logic [255:0] sent,
  input  logic [255:0] acked,
  input  logic [255:0] failed,
  input  logic [11:0]  window_start,
  input  logic [255:0] start_up,       // positions from the window start upwards
  input  logic [11:0]  next_sn,
  output logic [255:0] sent_out,
  output logic [255:0] acked_out,
  output logic [11:0]  start_out
);

  localparam logic [255:0] ONES = '1;

  localparam logic [7:0][255:0] MASK = '{   // positions whose index has bit b set
    {{128{1'b1}}, {128{1'b0}}},
    {2{{64{1'b1}}, {64{1'b0}}}},
    {4{64'hFFFF_FFFF_0000_0000}},
    {8{32'hFFFF_0000}},
    {16{16'hFF00}},
    {32{8'hF0}},
    {64{4'hC}},
    {64{4'hA}}
  };

  logic [11:0]  in_use;
  logic [255:0] next_up;
  logic [255:0] limit;
  logic [255:0] holes;
  logic [255:0] holes_above;
  logic [255:0] seen_above;
  logic [255:0] seen;
  logic         unwrapped;
  logic         every;
  logic         capped;
  logic [255:0] run;
  logic [255:0] retired;
  logic [255:0] first_hole;
  logic [7:0]   hole_position;
  logic [11:0]  hole_start;

  // Inclusive prefix OR from bit 0 upwards, in eight whole-vector steps.
  function automatic logic [255:0] prefix_or(input logic [255:0] bits);
    prefix_or = bits;
    prefix_or = prefix_or | (prefix_or << 1);
    prefix_or = prefix_or | (prefix_or << 2);
    prefix_or = prefix_or | (prefix_or << 4);
    prefix_or = prefix_or | (prefix_or << 8);
    prefix_or = prefix_or | (prefix_or << 16);
    prefix_or = prefix_or | (prefix_or << 32);
    prefix_or = prefix_or | (prefix_or << 64);
    prefix_or = prefix_or | (prefix_or << 128);
  endfunction

  // POSITIONS IN USE
  assign in_use   = next_sn - window_start;
  assign next_up  = ONES << next_sn[7:0];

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

  // ACKED RUN FROM THE WINDOW START
  assign holes       = ~acked;
  assign holes_above = holes & start_up;
  assign seen_above  = prefix_or(holes_above);
  assign seen        = prefix_or(holes);
  assign unwrapped   = holes_above != '0;
  assign every       = holes == '0;

  always_comb begin
    if (every) begin
      run = '1;
    end else if (unwrapped) begin
      run = start_up & ~seen_above;
    end else begin
      run = start_up | ~seen;
    end
  end

  // The run is found without the cap and cut to the positions in use afterwards, which gives
  // the same prefix and keeps the cap off the prefix path.
  assign retired = {256{retire}} & run & limit;
  assign capped  = (in_use[11:8] == 4'd0) & ((holes & limit) == '0);

  // NEW WINDOW START
  assign first_hole = unwrapped ? (seen_above & ~(seen_above << 1)) : (seen & ~(seen << 1));

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      hole_position[b] = (first_hole & MASK[b]) != '0;
    end
  end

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

  // CLEARED POSITIONS
  assign sent_out  = sent & ~retired & ~failed;
  assign acked_out = acked & ~retired;

endmodule
