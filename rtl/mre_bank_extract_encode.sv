// Second extractor stage that encodes the selected runs into the failed-copy beat on fc.
module mre_bank_extract_encode #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         beat_valid,
  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES-1:0][3:0]        lane_start_group,
  input  logic [LANES-1:0][LANES-1:0]  lane_start_rank,
  input  logic [LANES-1:0][15:0]       lane_start_bits,
  input  logic [LANES-1:0][3:0]        lane_end_group,
  input  logic [LANES-1:0][LANES-1:0]  lane_end_rank,
  input  logic [LANES-1:0][15:0]       lane_end_bits,
  input  logic [11:0]                  beat_start,
  input  logic [10:0]                  beat_base,
  input  logic [5:0]                   beat_station,
  input  logic                         release_ready,
  input  logic [5:0]                   release_station,
  input  logic                         fc_credit,
  output logic                         hold,
  output logic                         release_sent,
  output logic                         fc_valid,
  output logic [6+33*LANES-1:0]        fc_data
);

  import mre_pkg::*;

  logic                   credit_in;
  logic [1:0]             credits;      // free entries in the repacker intake buffer
  logic                   credit_ok;
  logic                   accept;
  logic                   send;
  fail_run_t [LANES-1:0]  runs;

  // Position of the set bit that has exactly rank set bits below it.
  function automatic logic [3:0] ranked(input logic [15:0] bits, input logic [LANES-1:0] rank);
    logic [LANES:0] below;
    below  = {{LANES{1'b0}}, 1'b1};
    ranked = '0;
    for (int j = 0; j < 16; j++) begin
      for (int m = 0; m < LANES; m++) begin
        ranked = ranked | ({4{bits[j] & rank[m] & below[m] & ~below[m+1]}} & 4'(j));
      end
      if (bits[j]) begin
        below = {below[LANES-1:0], 1'b1};
      end
    end
  endfunction

  // CREDITS
  assign credit_ok    = credits != 2'd0;
  assign release_sent = release_ready & credit_ok;
  assign accept       = beat_valid & credit_ok & ~release_ready;
  assign send         = release_sent | accept;
  assign hold         = beat_valid & ~accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= '0;
    end else begin
      credit_in <= fc_credit;
      credits   <= credits + {1'b0, credit_in} - {1'b0, send};
    end
  end

  // RUN ENCODE
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [7:0] first;
      logic [7:0] last;
      first = {lane_start_group[k], ranked(lane_start_bits[k], lane_start_rank[k])};
      last  = {lane_end_group[k], ranked(lane_end_bits[k], lane_end_rank[k])};
      runs[k].valid  = lane_valid[k];
      runs[k].length = {1'b0, last} - {1'b0, first} + 9'd1;
      runs[k].frame  = beat_base + {3'd0, first};
      runs[k].sn     = beat_start + {4'd0, first};
      if (!lane_valid[k]) begin
        runs[k] = '0;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fc_valid <= 1'b0;
    end else begin
      fc_valid <= send;
    end
  end

  // A release beat carries the station and no valid lane.
  always_ff @(posedge clk) begin
    if (release_sent) begin
      fc_data <= {{(33*LANES){1'b0}}, release_station};
    end else if (accept) begin
      fc_data <= {runs, beat_station};
    end
  end

endmodule
