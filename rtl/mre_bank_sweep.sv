// Reset sweep that clears every station row before the bank takes traffic.
module mre_bank_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clearing,  // in reset or still clearing rows
  output logic       write,     // clear one row this cycle
  output logic [5:0] row,
  output logic       ready
);

  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started  <= 1'b0;
      clearing <= 1'b1;
      row      <= '0;
    end else begin
      started <= 1'b1;
      if (write) begin
        row <= row + 6'd1;
        if (row == 6'd63) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  assign write = started & clearing;
  assign ready = ~clearing;

endmodule
