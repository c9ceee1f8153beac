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
  input  logic             pop
);

  // ENTRY RING
  // An arriving beat is written into the free entry at once. The late pop from the
  // arbiter moves only the valid bits and the head pointer.
  logic [1:0]       entry_valid;
  logic [WIDTH-1:0] entry [2];
  logic             head_entry;
  logic             free_entry;
  logic [1:0]       credits_owed;

  assign free_entry = entry_valid[head_entry] ? !head_entry : head_entry;
  assign head_valid = entry_valid[head_entry];
  assign head_data  = entry[head_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      head_entry  <= 1'b0;
    end else begin
      entry_valid[head_entry]  <= (entry_valid[head_entry] && !pop) || (in_valid && free_entry == head_entry);
      entry_valid[!head_entry] <= entry_valid[!head_entry] || (in_valid && free_entry != head_entry);
      if (pop) begin
        head_entry <= !head_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[free_entry] <= in_data;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 2'd2;
      credit       <= 1'b0;
    end else begin
      credit       <= (credits_owed != 2'd0);
      credits_owed <= credits_owed + {1'b0, pop} - {1'b0, credits_owed != 2'd0};
    end
  end

endmodule
