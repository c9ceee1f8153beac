// A2 stage that takes the current station words, merges the operation and finds the failed copies.
module mre_bank_merge (
  input  logic         block_ack,
  input  logic         report,
  input  logic         setup,
  input  logic         bypass,            // previous operation was for the same station
  input  logic         bypass_window,     // bypass for the window word
  input  logic [255:0] read_sent,
  input  logic [255:0] read_acked,
  input  logic [11:0]  read_start,
  input  logic [11:0]  read_next,
  input  logic [10:0]  read_offset,
  input  logic [3:0]   read_tid,
  input  logic         read_active,
  input  logic [255:0] held_sent,
  input  logic [255:0] held_acked,
  input  logic [11:0]  held_start,
  input  logic [11:0]  held_next,
  input  logic [10:0]  held_offset,
  input  logic [3:0]   held_tid,
  input  logic         held_active,
  input  logic [255:0] bitmap,            // block-ack bitmap rotated to bitmap positions
  input  logic [11:0]  sn,                // SSN, first reported SN or set-up start SN
  input  logic [11:0]  sn_last,
  input  logic         full,
  input  logic [3:0]   tid,
  input  logic         fresh,
  input  logic [10:0]  offset,
  input  logic         active,
  output logic [11:0]  window_start,      // current window word, before this operation
  output logic [11:0]  next_sn,
  output logic [10:0]  window_offset,
  output logic [3:0]   window_tid,
  output logic         window_active,
  output logic [255:0] sent_out,
  output logic [255:0] acked_out,
  output logic [255:0] failed,
  output logic [11:0]  start_out,
  output logic [11:0]  next_out,
  output logic [10:0]  offset_out,
  output logic [3:0]   tid_out,
  output logic         active_out,
  output logic         drop,
  output logic         merged,            // block ack applied, retire its prefix
  output logic         moved,             // block ack moved the window start to its SSN
  output logic         report_applied,
  output logic         next_moved
);

  logic [255:0] sent;
  logic [255:0] acked;
  logic         ahead;
  logic         ahead_legal;
  logic [255:0] merge_mask;
  logic [255:0] check_mask;
  logic [255:0] passed;
  logic [255:0] report_mask;
  logic         station_match;
  logic         move;
  logic [255:0] cleared;
  logic [255:0] acked_bits;

  // BYPASS SELECT
  assign sent          = bypass ? held_sent : read_sent;
  assign acked         = bypass ? held_acked : read_acked;
  assign window_start  = bypass_window ? held_start : read_start;
  assign next_sn       = bypass_window ? held_next : read_next;
  assign window_offset = bypass_window ? held_offset : read_offset;
  assign window_tid    = bypass_window ? held_tid : read_tid;
  assign window_active = bypass_window ? held_active : read_active;

  // POSITION MASKS
  mre_bank_align u_align (
    .first        (sn),
    .last         (sn_last),
    .full         (full),
    .bypass       (bypass_window),
    .read_start   (read_start),
    .read_next    (read_next),
    .held_start   (held_start),
    .held_next    (held_next),
    .ahead        (ahead),
    .ahead_legal  (ahead_legal),
    .merge_mask   (merge_mask),
    .check_mask   (check_mask),
    .passed       (passed),
    .report_mask  (report_mask)
  );

  // BLOCK ACK
  assign station_match = bypass_window ? (held_active & (tid == held_tid)) : (read_active & (tid == read_tid));
  assign merged        = block_ack & station_match & (~ahead | ahead_legal);
  assign drop          = block_ack & ~merged;
  assign move          = block_ack & station_match & ahead_legal;
  assign moved         = move;
  assign cleared       = passed & {256{move}};
  assign acked_bits    = bitmap & merge_mask;

  // REPORT
  assign report_applied = report & window_active;
  assign next_moved     = report_applied & fresh & (sn == next_sn);

  // RESULT
  // The operation flags come last in each term, because they are the latest signals of A2.
  assign sent_out  = (sent & ~{256{setup}} & ~cleared) | (report_mask & {256{report_applied}});
  assign acked_out = (acked & ~{256{setup}} & ~cleared) | (acked_bits & {256{merged}});
  assign failed    = sent & check_mask & ~acked & ~acked_bits & ~cleared & {256{merged}};

  assign start_out  = (setup | move) ? sn : window_start;
  assign next_out   = setup ? sn : next_moved ? sn_last : next_sn;
  assign offset_out = setup ? offset : window_offset;
  assign tid_out    = setup ? tid : window_tid;
  assign active_out = setup ? active : window_active;

endmodule
