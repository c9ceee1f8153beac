// Block-ack ingest with its pin skid buffer, word checks and bank routing.
module mre_top_ingest
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  input  logic         ba_valid,
  output logic         ba_ready,
  input  logic [289:0] ba_data,

  input  logic [5:0]   link_id,       // CONFIG link ID
  input  logic [3:0]   bank_credit,
  output logic         core_up,       // every bank has finished its reset sweep

  output logic [3:0]   route_valid,
  output bank_ba_t     route_data,

  output logic         foreign_pulse,
  output logic         malformed_pulse
);

  // PIN BUFFER
  // Two entries are used in turn. The free entry takes the pins in every cycle in which ba_ready is
  // high, so the load enables come from registers and a pop moves only the read pointer.
  ba_word_t   entry [2];
  ba_word_t   head_word;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       head_valid;
  logic       accept;
  logic       pop;

  assign accept = ba_valid & ba_ready;
  assign count_next = count + 2'(accept) - 2'(pop);
  assign head_valid = count != 2'd0;
  assign head_word = read_pointer ? entry[1] : entry[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      ba_ready      <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ pop;
      count         <= count_next;
      ba_ready      <= core_up & (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (ba_ready) begin
      entry[write_pointer] <= ba_word_t'(ba_data);
    end
  end

  // WORD CHECKS
  logic       foreign;
  logic       malformed;
  logic [1:0] length_code;
  logic [1:0] bank;

  assign length_code = head_word.fragment[2:1];
  assign foreign = head_word.link_id != link_id;
  assign malformed = head_word.fragment[0] | head_word.fragment[3] | ((length_code != BITMAP_64) & (length_code != BITMAP_256));
  assign bank = head_word.station[1:0];

  // BANK CREDITS
  logic [1:0] credit_count [4];
  logic [3:0] credit_available;
  logic [3:0] started;
  logic [3:0] send;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit_available[b] = credit_count[b] != 2'd0;
      send[b] = head_valid & !foreign & !malformed & (bank == 2'(b)) & credit_available[b];
    end
  end

  assign pop = head_valid & (foreign | malformed | credit_available[bank]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < 4; b++) begin
        credit_count[b] <= 2'd0;
      end
      started <= 4'd0;
      core_up <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        credit_count[b] <= credit_count[b] + 2'(bank_credit[b]) - 2'(send[b]);
      end
      started <= started | bank_credit;
      core_up <= &(started | bank_credit);
    end
  end

  // ROUTE REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      route_valid     <= 4'd0;
      foreign_pulse   <= 1'b0;
      malformed_pulse <= 1'b0;
    end else begin
      route_valid     <= send;
      foreign_pulse   <= head_valid & foreign;
      malformed_pulse <= head_valid & !foreign & malformed;
    end
  end

  // The route data follows the head word in every cycle and counts only with a route valid, so
  // the credit decision reaches four valids and not 279 load enables.
  always_ff @(posedge clk) begin
    route_data.bitmap      <= head_word.bitmap;
    route_data.long_bitmap <= length_code == BITMAP_256;
    route_data.ssn         <= head_word.ssn;
    route_data.tid         <= head_word.tid;
    route_data.station     <= head_word.station[7:2];
  end

endmodule
