diff --git a/rtl/mre_bank_align.sv b/rtl/mre_bank_align.sv
index 1ae6b00..29aff68 100644
--- a/rtl/mre_bank_align.sv
+++ b/rtl/mre_bank_align.sv
@@ -86,8 +86,12 @@ module mre_bank_align (
   assign tail = circular(window_start[7:0], last[7:0], start_up, last_up);
 
   // BLOCK ACK
-  assign merge_mask = span;
-  assign check_mask = span;
+  // A block ack that is not ahead of the window start merges and checks only the clip that
+  // report_mask holds: its overlap with the window when it lies behind, and its whole span at
+  // the window start. An ahead block ack keeps its span, which contains its report_mask, so each
+  // bit is one AND-OR of signals that already exist.
+  assign merge_mask = report_mask | (span & {256{ahead}});
+  assign check_mask = merge_mask;
   assign passed     = lead | {256{far}};
 
   // REPORT CLIPPED TO THE WINDOW
