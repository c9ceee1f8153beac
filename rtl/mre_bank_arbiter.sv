// Operation arbiter that starts at most one bank operation per cycle in A0.
module mre_bank_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic ready,
  input  logic setup_waiting,
  input  logic request_waiting,  // report or query at the head of its buffer
  input  logic ba_waiting,       // block ack with room in the extractor
  output logic start,
  output logic start_setup,
  output logic start_request,
  output logic start_ba
);

  logic [2:0] history;   // bit i set when an operation started i+1 cycles ago
  logic       ba_last;   // the last choice between the two queues went to a block ack
  logic       allowed;

  // A start one cycle ago would share the pipeline registers, and a start three cycles ago
  // would write the bitmap macros in the cycle of this read, so both are excluded.
  assign allowed = ready & ~history[0] & ~history[2];

  // PRIORITY
  assign start_setup   = allowed & setup_waiting;
  assign start_ba      = allowed & ~setup_waiting & ba_waiting & (~request_waiting | ~ba_last);
  assign start_request = allowed & ~setup_waiting & request_waiting & (~ba_waiting | ba_last);
  assign start         = start_setup | start_ba | start_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
      ba_last <= 1'b0;
    end else begin
      history <= {history[1:0], start};
      if (start_ba) begin
        ba_last <= 1'b1;
      end else if (start_request) begin
        ba_last <= 1'b0;
      end
    end
  end

endmodule
