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
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       full;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       initial_credits;  // buffer depth, returned once after the sweep

  // ENTRIES
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_pointer] <= in_data;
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
