// Scheduler request intake and its forwarding to the repacker.
module mre_top_request
  import mre_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_up,

  input  logic        sr_valid,
  output logic        sr_ready,
  input  logic [47:0] sr_data,

  input  logic        repacker_credit,
  output logic        request_valid,
  output sr_word_t    request_data
);

  // PIN SKID BUFFER
  logic     head_valid;
  sr_word_t head_word;
  logic     spare_valid;
  sr_word_t spare_word;
  logic     accept;
  logic     pop;
  logic     head_valid_next;
  logic     spare_valid_next;

  assign accept = sr_valid & sr_ready;

  assign head_valid_next = pop ? (spare_valid | accept) : (head_valid | accept);
  assign spare_valid_next = pop ? (spare_valid & accept) : (spare_valid | (accept & head_valid));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      sr_ready    <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      sr_ready    <= core_up & !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head_word <= spare_valid ? spare_word : sr_word_t'(sr_data);
    end
    if (pop || !spare_valid) begin
      spare_word <= sr_word_t'(sr_data);
    end
  end

  // REPACKER CREDIT
  logic [4:0] credit_count;      // up to the 16 entries of the request table

  assign pop = head_valid & (credit_count != 5'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count <= 5'd0;
    end else begin
      credit_count <= credit_count + 5'(repacker_credit) - 5'(pop);
    end
  end

  // REPACKER REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      request_data <= head_word;
    end
  end

endmodule
