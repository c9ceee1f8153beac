// Two-entry intake buffer for the failed-copy beats of one bank.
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
  output logic [WIDTH-1:0] spare_data,
  input  logic             spare_pop
);

  // HEAD AND SPARE ENTRIES
  // The head beat sits in a register of its own, so the binding lookup starts from flops
  // and not from a read multiplexer. A beat that arrives behind a waiting head is loaded
  // into the spare entry, which moves up when the head pops. The late pop only selects the
  // head's load and moves the valid bits. A RELEASE in the spare entry can leave before the
  // head (spare_pop), alone or together with the head.
  // Both entries are clocked by the ungated clock with a load enable (design review, row L1):
  // behind a clock gate they were clocked away from the mean arrival that the input budget is
  // measured from, and the hold buffers on their inputs then broke that budget at SS.
  logic             spare_kept;
  logic             head_load;
  logic             spare_load;
  logic [1:0]       credits_owed;

  assign head_load  = pop || !head_valid;
  assign spare_load = in_valid && head_valid;
  assign spare_kept = spare_valid && !spare_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= (head_valid && !pop) || (head_load && (spare_kept || in_valid));
      spare_valid <= pop ? (spare_kept && in_valid) : (spare_kept || spare_load);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_data <= in_data;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 2'd2;
      credit       <= 1'b0;
    end else begin
      credit       <= (credits_owed != 2'd0);
      credits_owed <= credits_owed + {1'b0, pop} + {1'b0, spare_pop} - {1'b0, credits_owed != 2'd0};
    end
  end

endmodule
