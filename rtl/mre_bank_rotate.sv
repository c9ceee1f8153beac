// Barrel rotator of a 256-bit bitmap by a byte amount.
module mre_bank_rotate #(
  parameter bit LEFT = 1'b1
) (
  input  logic [255:0] data,
  input  logic [7:0]   amount,
  output logic [255:0] result
);

  always_comb begin
    result = data;
    for (int b = 0; b < 8; b++) begin
      if (amount[b]) begin
        if (LEFT) begin
          result = (result << (1 << b)) | (result >> (256 - (1 << b)));
        end else begin
          result = (result >> (1 << b)) | (result << (256 - (1 << b)));
        end
      end
    end
  end

endmodule
