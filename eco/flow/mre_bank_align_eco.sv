// Change to the frozen position masks of mre_bank_align, taken from its outputs.
module mre_bank_align_eco (
  input  logic         frozen_ahead,
  input  logic [255:0] frozen_check_mask,
  input  logic [255:0] frozen_report_mask,
  output logic [255:0] merge_mask,
  output logic [255:0] check_mask
);

  logic [255:0] clipped;

  // The frozen check mask is the coverage and the frozen report mask its clip to the window, so a
  // block ack that is not ahead keeps only the clip. One AND-OR gate a bit.
  assign clipped    = frozen_report_mask | (frozen_check_mask & {256{frozen_ahead}});
  assign merge_mask = clipped;
  assign check_mask = clipped;

endmodule

// Frozen masks with the change applied, for the proof against the patched module.
module mre_bank_align_composed (
  input  logic [11:0]  first,
  input  logic [11:0]  last,
  input  logic         full,
  input  logic         bypass,
  input  logic [11:0]  read_start,
  input  logic [11:0]  read_next,
  input  logic [11:0]  held_start,
  input  logic [11:0]  held_next,
  output logic         ahead,
  output logic         ahead_legal,
  output logic [255:0] merge_mask,
  output logic [255:0] check_mask,
  output logic [255:0] passed,
  output logic [255:0] report_mask
);

  logic [255:0] frozen_merge_mask;
  logic [255:0] frozen_check_mask;

  mre_bank_align u_align (
    .first       (first),
    .last        (last),
    .full        (full),
    .bypass      (bypass),
    .read_start  (read_start),
    .read_next   (read_next),
    .held_start  (held_start),
    .held_next   (held_next),
    .ahead       (ahead),
    .ahead_legal (ahead_legal),
    .merge_mask  (frozen_merge_mask),
    .check_mask  (frozen_check_mask),
    .passed      (passed),
    .report_mask (report_mask)
  );

  mre_bank_align_eco u_eco (
    .frozen_ahead       (ahead),
    .frozen_check_mask  (frozen_check_mask),
    .frozen_report_mask (report_mask),
    .merge_mask         (merge_mask),
    .check_mask         (check_mask)
  );

endmodule
