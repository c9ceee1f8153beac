// Three-entry intake buffer for the failed-copy beats of one bank.
module mre_repacker_intake_buffer #(
  parameter int WIDTH = 140
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             credit,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             spare_valid,
  output logic [7:0]       spare_station,
  output logic             spare_release,
  input  logic             spare_pop,
  output logic             back_valid,
  output logic [7:0]       back_station
);

  localparam int LANES = (WIDTH - 8) / 33;

  // HEAD, SPARE AND BACK ENTRIES
  // The head beat sits in a register of its own, so the binding lookup starts from flops. A RELEASE
  // in the spare entry can leave before the head (spare_pop), alone or together with it.
  // The entries stay on the ungated clock (design review, row L1). Every entry that is free after
  // this cycle's pops loads the input word, as in the bank's input buffer (row L12), so fc_valid
  // sets only the valid bits. As the spare entry's load enable it had reached 140 data flops
  // through a fan-out tree and missed its input budget by 53.9 ps (repacker-9).
  // A run beat is sent only while two credits are free, so the back entry only ever takes a
  // RELEASE and keeps just its station. While the spare entry holds a run, the back entry's
  // RELEASE is offered in its place. A run of the RELEASE's own station in the spare entry leaves
  // with it, because its queue would be freed right after it.
  logic [WIDTH-1:0] spare_data;
  logic [LANES-1:0] lane_valid_bits;
  logic             spare_run;
  logic             back_first;
  logic             back_absorbs;
  logic             head_leaves;
  logic             spare_leaves;
  logic             back_leaves;
  logic             keep_head;
  logic             keep_spare;
  logic             keep_back;
  logic [1:0]       kept;
  logic             spare_hold;
  logic             spare_from_back;
  logic             spare_clear;
  logic             back_hold;
  logic [1:0]       credits_owed;

  assign spare_run    = spare_data[8 + 32];
  assign back_first   = back_valid && spare_run;
  assign back_absorbs = back_station == spare_data[7:0];

  assign spare_station = back_first ? back_station : spare_data[7:0];
  assign spare_release = back_first || !spare_run;

  assign head_leaves  = head_valid && pop;
  assign spare_leaves = spare_valid && spare_pop && (!back_first || back_absorbs);
  assign back_leaves  = spare_pop && back_first;
  assign keep_head    = head_valid && !head_leaves;
  assign keep_spare   = spare_valid && !spare_leaves;
  assign keep_back    = back_valid && !back_leaves;
  assign kept         = 2'(keep_head) + 2'(keep_spare) + 2'(keep_back);

  assign spare_hold      = keep_head && keep_spare;
  assign spare_from_back = keep_back && (keep_head != keep_spare);
  assign spare_clear     = keep_back && keep_spare && !keep_head;
  assign back_hold       = kept == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      back_valid  <= 1'b0;
    end else begin
      head_valid  <= kept != 2'd0 || in_valid;
      spare_valid <= kept[1] || (kept == 2'd1 && in_valid);
      back_valid  <= kept == 2'd3 || (kept == 2'd2 && in_valid);
    end
  end

  // A RELEASE taken from the back entry is given clear lane valid bits. Its other lane bits are
  // left as they were, because no write reads them.
  for (genvar k = 0; k < LANES; k++) begin : g_lane_valid
    assign lane_valid_bits[k] = spare_data[8 + 33 * k + 32];
  end

  always_ff @(posedge clk) begin
    if (!keep_head) begin
      head_data[WIDTH-1:8] <= (keep_spare || keep_back) ? spare_data[WIDTH-1:8] : in_data[WIDTH-1:8];
      head_data[7:0]       <= keep_spare ? spare_data[7:0] : keep_back ? back_station : in_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (spare_from_back) begin
      spare_data[7:0] <= back_station;
      for (int k = 0; k < LANES; k++) begin
        spare_data[8 + 33 * k + 32] <= lane_valid_bits[k] && !spare_clear;
      end
    end else if (!spare_hold) begin
      spare_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!back_hold) begin
      back_station <= in_data[7:0];
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 2'd3;
      credit       <= 1'b0;
    end else begin
      credit       <= (credits_owed != 2'd0);
      credits_owed <= credits_owed + 2'(head_leaves) + 2'(spare_leaves) + 2'(back_leaves) - 2'(credits_owed != 2'd0);
    end
  end

endmodule
