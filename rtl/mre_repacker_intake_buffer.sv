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
  // The head beat sits in a register of its own, so the binding lookup starts from flops
  // and not from a read multiplexer. A beat that arrives behind a waiting head is loaded
  // into the spare entry, which moves up when the head pops. The late pop only selects the
  // head's load and moves the valid bits. A RELEASE in the spare entry can leave before the
  // head (spare_pop), alone or together with the head.
  // Both entries are clocked by the ungated clock with a load enable (design review, row L1):
  // behind a clock gate they were clocked away from the mean arrival that the input budget is
  // measured from, and the hold buffers on their inputs then broke that budget at SS.
  // The bank sends a run beat only while two credits are free, so a beat that lands in the
  // back entry is always a RELEASE and the entry keeps only its station. While the spare entry
  // holds a run, the back entry's RELEASE is offered in its place, so it can pass the runs of
  // other stations. A run of its own station in the spare entry leaves with it, as its queue
  // would be freed right after it.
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
  logic             spare_load;
  logic             spare_from_back;
  logic             spare_clear;
  logic             back_load;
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

  assign spare_load      = in_valid && kept == 2'd1;
  assign spare_from_back = keep_back && (keep_head != keep_spare);
  assign spare_clear     = keep_back && keep_spare && !keep_head;
  assign back_load       = in_valid && kept == 2'd2;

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
    if (spare_load) begin
      spare_data <= in_data;
    end else if (spare_from_back) begin
      spare_data[7:0] <= back_station;
      for (int k = 0; k < LANES; k++) begin
        spare_data[8 + 33 * k + 32] <= lane_valid_bits[k] && !spare_clear;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (back_load) begin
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
