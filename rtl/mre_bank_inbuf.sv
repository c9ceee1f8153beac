// Two-entry input buffer of one credited bank link.
module mre_bank_inbuf #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready,         // reset sweep finished
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  input  logic             stale_set,     // mark the waiting words of stale_station
  input  logic [5:0]       stale_station,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_stale,
  output logic             credit
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]       full;
  logic [1:0]       stale;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       initial_credits;  // buffer depth, returned once after the sweep

  // ENTRIES
  // Both entries are on the ungated clock with a load enable. A clock gate is clocked near the root
  // of the tree, so an input that drives its enable loses the insertion delay from its budget. The
  // entry at the write pointer loads the input word in every cycle in which it is empty, so the
  // enable comes from the buffer's own registers: with in_valid in it, the input's 250 ps reached
  // 558 load enables through a fan-out tree and missed by 62 ps at placement (run bank-12). An empty
  // entry's word is never used: head_valid and the stale mark follow full. A word sent without a
  // credit, into a full entry, is no longer written over the waiting one.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!full[i] && write_pointer == 1'(i)) begin
        entry[i] <= in_data;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full          <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (in_valid) begin
        full[write_pointer] <= 1'b1;
        write_pointer       <= ~write_pointer;
      end
      if (pop) begin
        full[read_pointer] <= 1'b0;
        read_pointer       <= ~read_pointer;
      end
    end
  end

  assign head_valid = full[read_pointer];
  assign head_data  = entry[read_pointer];

  // STALE MARKS
  // Every word of both links carries its local station in bits 5:0. A word written in the cycle
  // of the mark arrives after it and stays unmarked.
  logic [1:0] stale_match;

  assign stale_match[0] = entry[0][5:0] == stale_station;
  assign stale_match[1] = entry[1][5:0] == stale_station;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (in_valid && write_pointer == 1'(i)) begin
          stale[i] <= 1'b0;
        end else if (stale_set && full[i] && stale_match[i]) begin
          stale[i] <= 1'b1;
        end
      end
    end
  end

  assign head_stale = stale[read_pointer];

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= 2'd2;
      credit          <= 1'b0;
    end else begin
      if (ready && initial_credits != 2'd0) begin
        initial_credits <= initial_credits - 2'd1;
      end
      credit <= pop | (ready & (initial_credits != 2'd0));
    end
  end

endmodule
