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
  input  logic                         beat_dropped,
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
  logic [33*LANES-1:0]    runs;         // one fail_run_t a lane, lane 0 lowest

  // Count of set bits up to the next nibble, as a thermometer (bit i for more than i).
  function automatic logic [LANES-1:0] count_past(input logic [LANES-1:0] count, input logic [3:0] bits);
    logic [LANES+1:0] at_least;
    logic             one;
    logic             two;
    at_least   = {count, 2'b11};
    one        = bits != 4'd0;
    two        = (bits[0] & bits[2]) | (bits[3] & (bits[0] | bits[1]));
    count_past = count | ({LANES{one}} & at_least[LANES:1]) | ({LANES{two}} & at_least[LANES-1:0]);
  endfunction

  // Position of the set bit that has exactly rank set bits below it. The bits are run starts or
  // ends, which are never neighbours, so a nibble holds at most two and its second is bit 2 or 3.
  function automatic logic [3:0] ranked(input logic [15:0] bits, input logic [LANES-1:0] rank);
    logic [3:0][LANES-1:0] below;
    logic [3:0]            reached;
    logic [3:0]            chosen;
    logic [3:0]            second;
    logic [3:0][1:0]       position;
    below[0] = '0;
    below[1] = count_past(below[0], bits[3:0]);
    below[2] = count_past(below[1], bits[7:4]);
    below[3] = count_past(below[2], bits[11:8]);
    for (int n = 0; n < 4; n++) begin
      logic [LANES-1:0] count;
      logic [LANES:0]   at_least;
      logic [3:0]       nibble;
      count       = below[n];
      at_least    = {count, 1'b1};
      nibble      = bits[4*n +: 4];
      reached[n]  = (rank & count) == '0;
      second[n]   = (rank[LANES-1:1] & at_least[LANES-2:0] & ~count[LANES-2:0]) != '0;
      position[n] = second[n] ? {1'b1, nibble[3]} : nibble[0] ? 2'd0 : nibble[1] ? 2'd1 : nibble[2] ? 2'd2 : 2'd3;
    end
    chosen    = reached & ~{1'b0, reached[3:1]};
    ranked[3] = chosen[2] | chosen[3];
    ranked[2] = chosen[1] | chosen[3];
    ranked[1:0] = ({2{chosen[0]}} & position[0]) | ({2{chosen[1]}} & position[1]) | ({2{chosen[2]}} & position[2]) | ({2{chosen[3]}} & position[3]);
  endfunction

  // CREDITS
  // A run beat leaves one intake entry free, which only a RELEASE may take. Beats of a station
  // that has no queue can then fill the runs' entries, and a deactivation still gets through.
  assign credit_ok    = credits != 2'd0;
  assign release_sent = release_ready & credit_ok;
  assign accept       = beat_valid & ~beat_dropped & credits[1] & ~release_ready;
  assign send         = release_sent | accept;
  assign hold         = beat_valid & ~beat_dropped & ~accept;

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
  // The group parts of each sum come straight from the stage 1 registers and are formed for both
  // carries while the position inside the group is still being picked, which keeps the adders
  // off the end of the path.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [3:0] first;
      logic [3:0] last;
      logic [4:0] sn_low;
      logic [4:0] frame_low;
      logic [5:0] length_low;
      logic [7:0] sn_high;
      logic [7:0] sn_high_carry;
      logic [6:0] frame_high;
      logic [6:0] frame_high_carry;
      logic [4:0] span;
      fail_run_t  run;
      first            = ranked(lane_start_bits[k], lane_start_rank[k]);
      last             = ranked(lane_end_bits[k], lane_end_rank[k]);
      sn_high          = beat_start[11:4] + {4'd0, lane_start_group[k]};
      sn_high_carry    = beat_start[11:4] + {4'd0, lane_start_group[k]} + 8'd1;
      frame_high       = beat_base[10:4] + {3'd0, lane_start_group[k]};
      frame_high_carry = beat_base[10:4] + {3'd0, lane_start_group[k]} + 7'd1;
      span             = {1'b0, lane_end_group[k]} - {1'b0, lane_start_group[k]};
      sn_low           = {1'b0, beat_start[3:0]} + {1'b0, first};
      frame_low        = {1'b0, beat_base[3:0]} + {1'b0, first};
      length_low       = {2'b00, last} - {2'b00, first} + 6'd1;
      run.valid        = lane_valid[k];
      run.sn           = {sn_low[4] ? sn_high_carry : sn_high, sn_low[3:0]};
      run.frame        = {frame_low[4] ? frame_high_carry : frame_high, frame_low[3:0]};
      case (length_low[5:4])
        2'b11:   run.length = {span - 5'd1, length_low[3:0]};
        2'b01:   run.length = {span + 5'd1, length_low[3:0]};
        default: run.length = {span, length_low[3:0]};
      endcase
      if (!lane_valid[k]) begin
        run = '0;
      end
      runs[33*k +: 33] = run;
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
