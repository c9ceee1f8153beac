// Ordered report and query stream to one bank, sent against the bank's credits.
module mre_repacker_rq_fifo #(
  parameter int DEPTH = 10
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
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

  // A stored word keeps the query flag, the station and 22 bits that hold either the report's
  // fresh, count and first SN or the query's tag, because the other kind's fields are zero.
  typedef struct packed {
    logic        query;
    logic [5:0]  station;
    logic [21:0] fields;
  } stored_t;

  stored_t [DEPTH-1:0] words;
  stored_t             report_stored;
  stored_t             query_stored;
  stored_t             first_stored;
  stored_t             oldest_stored;
  logic [PTR_W-1:0]    first_free;
  logic [PTR_W-1:0]    second_free;
  logic [PTR_W-1:0]    oldest;
  logic                credit_pulse;
  logic [1:0]          credits;
  logic                send;
  logic [CNT_W-1:0]    written;
  logic [DEPTH-1:0]    word_load;
  logic [DEPTH-1:0]    word_clk;
  logic                data_clk;
  logic [32:0]         oldest_word;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] index);
    return (index == PTR_W'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  assign second_free = advance(first_free);
  assign send        = (occupancy != '0) && (credits != 2'd0);
  assign written     = CNT_W'(report_valid) + CNT_W'(query_valid);

  // PACKING
  assign report_stored = {1'b0, report_word[5:0], report_word[27:6]};
  assign query_stored  = {1'b1, query_word[5:0], 18'd0, query_word[31:28]};
  assign first_stored  = report_valid ? report_stored : query_stored;

  // WRITES
  // A report and a query in one cycle are stored report first. Both free words are clocked in
  // every cycle that has room for them, so the gate enables come from registers alone and the
  // late valids steer only the data and the pointer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    assign word_load[i] = (PTR_W'(i) == first_free && occupancy < CNT_W'(DEPTH))
                       || (PTR_W'(i) == second_free && occupancy < CNT_W'(DEPTH - 1));

    mre_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load[i]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[i])
    );

    stored_t stored;

    always_ff @(posedge word_clk[i]) begin
      stored <= (PTR_W'(i) == first_free) ? first_stored : query_stored;
    end

    assign words[i] = stored;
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

  // OUTPUT REGISTER
  assign oldest_stored = words[oldest];
  assign oldest_word   = oldest_stored.query
                       ? {1'b1, oldest_stored.fields[3:0], 22'd0, oldest_stored.station}
                       : {5'd0, oldest_stored.fields, oldest_stored.station};

  mre_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rq_data <= oldest_word;
  end

endmodule
