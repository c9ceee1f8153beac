// Report gathering from sent copies and the four bank streams of reports and queries.
module mre_repacker_reports
  import mre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 sent_copy,
  input  logic [SN_W-1:0]      sent_sn,
  input  logic                 sent_fresh,
  input  logic [STATION_W-1:0] sent_station,
  input  logic                 finish,

  input  logic                 query_valid,
  input  logic [1:0]           query_bank,
  input  logic [32:0]          query_word,

  input  logic [3:0][4:0]      reserved,
  output logic [3:0]           run_room,
  output logic [3:0]           query_room,

  output logic [3:0]           rq_valid,
  output logic [3:0][32:0]     rq_data,
  input  logic [3:0]           rq_credit
);

  localparam int DEPTH = 10;

  // OPEN RUN
  logic                 open_valid;
  logic [STATION_W-1:0] open_station;
  logic [SN_W-1:0]      open_first;
  logic [SN_W-1:0]      open_expected;
  logic [8:0]           open_count;
  logic                 open_fresh;
  logic                 extend;
  logic                 emit;
  bank_rq_t             report;

  assign extend = sent_copy
               && open_valid
               && (open_fresh == sent_fresh)
               && (sent_sn == open_expected)
               && (open_count != 9'd256);
  assign emit   = open_valid && ((sent_copy && !extend) || finish);

  always_comb begin
    report.query    = 1'b0;
    report.tag      = 4'd0;
    report.fresh    = open_fresh;
    report.count    = open_count;
    report.first_sn = open_first;
    report.station  = open_station[7:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (finish) begin
      open_valid <= 1'b0;
    end else if (sent_copy) begin
      open_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sent_copy && extend) begin
      open_count    <= open_count + 9'd1;
      open_expected <= open_expected + 12'd1;
    end else if (sent_copy) begin
      open_station  <= sent_station;
      open_first    <= sent_sn;
      open_expected <= sent_sn + 12'd1;
      open_count    <= 9'd1;
      open_fresh    <= sent_fresh;
    end
  end

  // BANK STREAMS
  // Every slot is counted as taken once a report may need it. The run room is registered,
  // so it leaves slots for the run start and query of the cycle before, the open run and
  // this cycle's run start. Queries stop three slots lower, so that a burst of requests
  // to one bank cannot hold back the candidates.
  logic [3:0][4:0] occupancy;
  logic [3:0][5:0] committed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_room <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        run_room[b] <= (committed[b] <= 6'(DEPTH - 4));
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_stream
    mre_repacker_rq_fifo #(
      .DEPTH (DEPTH)
    ) u_stream (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .report_valid (emit && open_station[1:0] == 2'(b)),
      .report_word  (report),
      .query_valid  (query_valid && query_bank == 2'(b)),
      .query_word   (query_word),
      .occupancy    (occupancy[b]),
      .rq_valid     (rq_valid[b]),
      .rq_data      (rq_data[b]),
      .rq_credit    (rq_credit[b])
    );

    assign committed[b]  = {1'b0, occupancy[b]} + {1'b0, reserved[b]};
    assign query_room[b] = (committed[b] <= 6'(DEPTH - 7));
  end

endmodule
