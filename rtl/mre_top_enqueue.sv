// Group-frame enqueue into the group-frame table.
module mre_top_enqueue
  import mre_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_up,

  input  logic        gq_valid,
  output logic        gq_ready,
  input  logic [63:0] gq_data,

  input  logic        table_read,
  input  logic [10:0] table_read_frame,
  output logic        table_enable,
  output logic        table_write,
  output logic [10:0] table_address,
  output logic [38:0] table_write_data,

  output logic [10:0] gft_head,
  output logic        dropped_pulse
);

  // PIN SKID BUFFER
  logic     head_valid;
  gq_word_t head_word;
  logic     spare_valid;
  gq_word_t spare_word;
  logic     accept;
  logic     pop;
  logic     head_valid_next;
  logic     spare_valid_next;

  assign accept = gq_valid & gq_ready;

  assign head_valid_next = pop ? (spare_valid | accept) : (head_valid | accept);
  assign spare_valid_next = pop ? (spare_valid & accept) : (spare_valid | (accept & head_valid));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      gq_ready    <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      gq_ready    <= core_up & !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head_word <= spare_valid ? spare_word : gq_word_t'(gq_data);
    end
    if (pop || !spare_valid) begin
      spare_word <= gq_word_t'(gq_data);
    end
  end

  // HEAD CHECK
  logic in_order;
  logic write;

  assign in_order = (head_word.frame == gft_head) & (head_word.reserved == 14'd0);
  assign write = head_valid & in_order & !table_read;
  assign pop = head_valid & (!in_order | !table_read);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gft_head      <= 11'd0;
      dropped_pulse <= 1'b0;
    end else begin
      gft_head      <= gft_head + 11'(write);
      dropped_pulse <= head_valid & !in_order;
    end
  end

  // TABLE PORT
  // A descriptor read takes the port, and the enqueue write waits for a free cycle.
  assign table_enable = table_read | write;
  assign table_write = write;
  assign table_address = table_read ? table_read_frame : gft_head;
  assign table_write_data = {head_word.address, head_word.length};

endmodule
