// Register ring node in the ring clock domain.
module mre_top_ring
  import mre_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset_n,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        request,
  output logic [40:0] request_word,       // write, index, data
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        crossing_idle
);

  // PIN REGISTER
  logic       in_valid;
  ring_word_t in_word;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_word <= ring_word_t'(ring_in_data);
  end

  // FORWARD OR SERVE
  logic       here;
  logic       busy;
  logic       take;
  logic       forward;
  ring_word_t forward_word;
  logic       serving;
  logic       pending;
  logic       response_ready;
  logic       send_response;
  logic       served_write;
  logic [7:0] served_index;
  ring_word_t response_word;

  assign here = in_valid & !in_word.done & (in_word.hop == 5'd0);
  assign busy = serving | !crossing_idle;
  assign take = here & !busy;
  assign forward = in_valid & !take;

  always_comb begin
    forward_word = in_word;
    if (here) begin
      forward_word.done  = 1'b1;
      forward_word.error = 1'b1;
    end else if (!in_word.done) begin
      forward_word.hop = in_word.hop - 5'd1;
    end
  end

  assign request = take;
  assign request_word = {in_word.write, in_word.index, in_word.data};

  // RESPONSE
  assign response_ready = pending | response;
  assign send_response = response_ready & !forward;

  always_comb begin
    response_word.write = served_write;
    response_word.done  = 1'b1;
    response_word.error = response_error;
    response_word.hop   = 5'd0;
    response_word.index = served_index;
    response_word.data  = response_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      serving        <= 1'b0;
      pending        <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      serving        <= take | (serving & !send_response);
      pending        <= response_ready & forward;
      ring_out_valid <= forward | send_response;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      served_write <= in_word.write;
      served_index <= in_word.index;
    end
    ring_out_data <= forward ? forward_word : response_word;
  end

endmodule
