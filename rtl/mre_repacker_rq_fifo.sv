// Ordered report and query stream to one bank, sent against the bank's credits.
module mre_repacker_rq_fifo #(
  parameter int DEPTH = 10
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    report_valid,
  input  logic [32:0]             report_word,
  input  logic                    query_valid,
  input  logic [32:0]             query_word,
  output logic [$clog2(DEPTH):0]  occupancy,
  output logic                    rq_valid,
  output logic [32:0]             rq_data,
  input  logic                    rq_credit
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int CNT_W = PTR_W + 1;

  logic [DEPTH-1:0][32:0] words;
  logic [PTR_W-1:0]       first_free;
  logic [PTR_W-1:0]       second_free;
  logic [PTR_W-1:0]       oldest;
  logic                   credit_pulse;
  logic [1:0]             credits;
  logic                   send;
  logic [CNT_W-1:0]       written;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] index);
    return (index == PTR_W'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  assign second_free = advance(first_free);
  assign send        = (occupancy != '0) && (credits != 2'd0);
  assign written     = CNT_W'(report_valid) + CNT_W'(query_valid);

  // WRITES
  // A report and a query in one cycle are stored report first. The two free words are
  // written every cycle and only the pointer decides what is kept, so the late valids
  // steer data and pointer but no enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (PTR_W'(i) == first_free && occupancy < CNT_W'(DEPTH)) begin
        words[i] <= report_valid ? report_word : query_word;
      end else if (PTR_W'(i) == second_free && occupancy < CNT_W'(DEPTH - 1)) begin
        words[i] <= query_word;
      end
    end
  end

  // POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_free   <= '0;
      oldest       <= '0;
      occupancy    <= '0;
      credit_pulse <= 1'b0;
      credits      <= 2'd0;
      rq_valid     <= 1'b0;
    end else begin
      if (report_valid && query_valid) begin
        first_free <= advance(second_free);
      end else if (report_valid || query_valid) begin
        first_free <= second_free;
      end
      if (send) begin
        oldest <= advance(oldest);
      end
      occupancy    <= occupancy + written - CNT_W'(send);
      credit_pulse <= rq_credit;
      credits      <= credits + {1'b0, credit_pulse} - {1'b0, send};
      rq_valid     <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      rq_data <= words[oldest];
    end
  end

endmodule
