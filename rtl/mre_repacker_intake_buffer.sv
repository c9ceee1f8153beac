// Two-entry intake buffer for the failed-copy beats of one bank.
module mre_repacker_intake_buffer #(
  parameter int WIDTH = 140
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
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
  // and not from a read multiplexer. A beat that arrives behind a waiting head is clocked
  // into the spare entry, which moves up when the head pops. The late pop only opens the
  // head's clock gate and moves the valid bits. A RELEASE in the spare entry can leave
  // before the head (spare_pop), alone or together with the head.
  logic             spare_kept;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;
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

  mre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  mre_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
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
