// Reset synchronizer for one clock domain.
module mre_reset_sync (
  input  logic clk,
  input  logic reset_in_n,      // raw reset from the pin
  output logic reset_n
);

  // Both edges of the reset are taken synchronously, because the scan flops of the kit have no reset pin.
  mre_sync #(
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (reset_n)
  );

endmodule
