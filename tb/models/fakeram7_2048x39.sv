// Behavioural model of the 2048x39 single-port SRAM macro.
module fakeram7_2048x39 (
  output reg  [38:0] rd_out,
  input  wire [10:0] addr_in,
  input  wire        we_in,
  input  wire [38:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [38:0] mem [0:2047];

  // A read in the cycle of a write to the same row returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
