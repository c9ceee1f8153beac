// Bitmap position masks of one operation against its station's window.
module mre_bank_align (
  input  logic [11:0]  first,          // block-ack SSN or first reported SN
  input  logic [11:0]  last,           // first plus the coverage or the count
  input  logic         full,           // first to last spans all 256 positions
  input  logic         bypass,         // the held window word replaces the one read
  input  logic [11:0]  read_start,
  input  logic [11:0]  read_next,
  input  logic [11:0]  held_start,
  input  logic [11:0]  held_next,
  output logic         ahead,          // first is 1 to 2047 past the window start
  output logic         ahead_legal,    // ahead and not past the next sequence number
  output logic [255:0] merge_mask,
  output logic [255:0] check_mask,
  output logic [255:0] passed,
  output logic [255:0] report_mask
);

  logic [11:0]  window_start;
  logic [11:0]  next_sn;
  logic [11:0]  distance;
  logic [11:0]  end_distance;
  logic [255:0] first_up;
  logic [255:0] last_up;
  logic [255:0] start_up;
  logic [255:0] span;
  logic [255:0] lead;
  logic [255:0] tail;
  logic [2:0]   read_class;
  logic [2:0]   held_class;
  logic         far;
  logic         near;
  logic         near_behind;
  logic         end_inside;
  logic         end_near;

  localparam logic [255:0] ONES = '1;

  // Circular range from low up to high, empty when both are equal.
  function automatic logic [255:0] circular(input logic [7:0] low, input logic [7:0] high,
                                            input logic [255:0] low_up, input logic [255:0] high_up);
    circular = (low <= high) ? (low_up & ~high_up) : (low_up | ~high_up);
  endfunction

  // Ahead, ahead and legal, and 256 or more away, of an SN against one window word.
  function automatic logic [2:0] window_class(input logic [11:0] sn, input logic [11:0] start, input logic [11:0] next);
    logic [11:0] gap;
    logic        start_le_next;
    logic        start_le_first;
    logic        first_le_next;
    logic        before_next;
    logic        is_ahead;
    gap            = sn - start;
    start_le_next  = start <= next;
    start_le_first = start <= sn;
    first_le_next  = sn <= next;
    before_next    = start_le_next ? (start_le_first & first_le_next) : (start_le_first | first_le_next);
    is_ahead       = (gap != 12'd0) & ~gap[11];
    window_class   = {is_ahead, is_ahead & before_next, gap[11:8] != 4'd0};
  endfunction

  // WINDOW SELECT
  assign window_start = bypass ? held_start : read_start;
  assign next_sn      = bypass ? held_next : read_next;

  // WINDOW CLASS
  // The class is formed for both window words and selected last, because the select comes
  // from the bypass compare and the class feeds every bit of the merge.
  assign read_class = window_class(first, read_start, read_next);
  assign held_class = window_class(first, held_start, held_next);

  assign {ahead, ahead_legal, far} = bypass ? held_class : read_class;

  // DISTANCES
  assign distance     = first - window_start;
  assign end_distance = last - window_start;

  // THERMOMETERS
  assign first_up = ONES << first[7:0];
  assign last_up  = ONES << last[7:0];
  assign start_up = ONES << window_start[7:0];

  // RANGES
  assign span = circular(first[7:0], last[7:0], first_up, last_up) | {256{full}};
  assign lead = circular(window_start[7:0], first[7:0], start_up, first_up);
  assign tail = circular(window_start[7:0], last[7:0], start_up, last_up);

  // BLOCK ACK
  assign merge_mask = span;
  assign check_mask = span;
  assign passed     = lead | {256{far}};

  // REPORT CLIPPED TO THE WINDOW
  assign near        = distance[11:8] == 4'd0;
  assign near_behind = distance[11:8] == 4'hF;
  assign end_inside  = (end_distance[11:9] == 3'd0) & (~end_distance[8] | (end_distance[7:0] == 8'd0));
  assign end_near    = (end_distance != 12'd0) & (end_distance[11:8] == 4'd0);

  always_comb begin
    if (near && end_inside) begin
      report_mask = span;
    end else if (near) begin
      report_mask = span & ~tail;
    end else if (near_behind && end_near) begin
      report_mask = span & tail;
    end else begin
      report_mask = '0;
    end
  end

endmodule
