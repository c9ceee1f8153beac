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

  // PIN SKID BUFFER
  logic     head_valid;
  ba_word_t head_word;
  logic     spare_valid;
  ba_word_t spare_word;
  logic     accept;
  logic     pop;
  logic     head_valid_next;
  logic     spare_valid_next;

  assign accept = ba_valid & ba_ready;

  assign head_valid_next = pop ? (spare_valid | accept) : (head_valid | accept);
  assign spare_valid_next = pop ? (spare_valid & accept) : (spare_valid | (accept & head_valid));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ba_ready    <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      ba_ready    <= core_up & !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head_word <= spare_valid ? spare_word : ba_word_t'(ba_data);
    end
    if (pop || !spare_valid) begin
      spare_word <= ba_word_t'(ba_data);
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
  assign bank = head_word.station[7:6];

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

  always_ff @(posedge clk) begin
    if (|send) begin
      route_data.bitmap      <= head_word.bitmap;
      route_data.long_bitmap <= length_code == BITMAP_256;
      route_data.ssn         <= head_word.ssn;
      route_data.tid         <= head_word.tid;
      route_data.station     <= head_word.station[5:0];
    end
  end

endmodule
