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
  // Table reads only delay writes, so whether a word is written depends on the words before it
  // alone. The pin side therefore checks each word against its own count of words passed, which
  // runs ahead of gft_head by the words still waiting beside the table, and only words in order
  // cross the die. Both counts step to a register that holds their value plus one.
  logic        in_order;
  logic        pass;
  logic [10:0] expected_frame;
  logic [10:0] expected_plus_one;
  logic        table_ready;

  assign pop = head_valid & table_ready;
  assign in_order = (head_word.frame == expected_frame) & (head_word.reserved == 14'd0);
  assign pass = pop & in_order;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expected_frame    <= 11'd0;
      expected_plus_one <= 11'd1;
      dropped_pulse     <= 1'b0;
    end else begin
      if (pass) begin
        expected_frame    <= expected_plus_one;
        expected_plus_one <= expected_plus_one + 11'd1;
      end
      dropped_pulse <= pop & !in_order;
    end
  end

  // TABLE-SIDE BUFFER
  // A second buffer of two stands beside the table and holds passed words until the table port is
  // free. The pin buffer sees only its registered ready, so the word crosses the die in a cycle of
  // its own.
  logic [38:0] table_entry [2];
  logic        table_write_pointer;
  logic        table_read_pointer;
  logic [1:0]  table_count;
  logic [1:0]  table_count_next;
  logic        table_valid;
  logic        write;
  logic [10:0] head_plus_one;

  assign table_valid = table_count != 2'd0;
  assign write = table_valid & !table_read;
  assign table_count_next = table_count + 2'(pass) - 2'(write);

  // A word passes only while the buffer holds at most one, so a write always leaves room and the
  // late table read reaches ready through one gate.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_write_pointer <= 1'b0;
      table_read_pointer  <= 1'b0;
      table_count         <= 2'd0;
      table_ready         <= 1'b0;
      gft_head            <= 11'd0;
      head_plus_one       <= 11'd1;
    end else begin
      table_write_pointer <= table_write_pointer ^ pass;
      table_read_pointer  <= table_read_pointer ^ write;
      table_count         <= table_count_next;
      table_ready         <= write | ((table_count + 2'(pass)) != 2'd2);
      if (write) begin
        gft_head      <= head_plus_one;
        head_plus_one <= head_plus_one + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      table_entry[table_write_pointer] <= {head_word.address, head_word.length};
    end
  end

  // TABLE PORT
  // A descriptor read takes the port, and the enqueue write waits for a free cycle.
  assign table_enable = table_read | write;
  assign table_write = write;
  assign table_address = table_read ? table_read_frame : gft_head;
  assign table_write_data = table_read_pointer ? table_entry[1] : table_entry[0];

endmodule
