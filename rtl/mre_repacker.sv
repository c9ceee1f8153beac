// Repacker partition: retry queues, request table and candidate stream for the descriptor stage.
module mre_repacker
  import mre_pkg::*;
#(
  parameter int FAIL_LANES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [3:0]                          fc_valid,
  input  logic [4*(8+33*FAIL_LANES)-1:0]      fc_data,
  output logic [3:0]                          fc_credit,

  output logic [3:0]                          rq_valid,
  output logic [4*33-1:0]                     rq_data,
  input  logic [3:0]                          rq_credit,

  input  logic [3:0]                          wr_valid,
  input  logic [4*44-1:0]                     wr_data,

  input  logic                                sr_valid,
  input  logic [47:0]                         sr_data,
  output logic                                sr_credit,

  output logic                                cd_valid,
  output logic [81:0]                         cd_data,
  input  logic [1:0]                          cd_credit,

  input  logic                                tx_valid,
  input  logic [15:0]                         tx_data,

  input  logic [10:0]                         gft_head,

  input  logic                                scan_en,
  input  logic [3:0]                          scan_in,
  output logic [3:0]                          scan_out
);

  localparam int BEAT_W = 8 + 33 * FAIL_LANES;

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 4'd0;

  // RESET REGISTER
  // The reset port is registered once, like every other input, and the register drives the
  // reset tree of the partition.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INTAKE BUFFERS
  logic [3:0]                      head_valid;
  logic [3:0][BEAT_W-1:0]          head_beat;
  logic [3:0]                      head_pop;
  logic [3:0][STATION_W-1:0]       head_station;
  fail_run_t [3:0][FAIL_LANES-1:0] head_lanes;
  logic [3:0]                      spare_valid;
  logic [3:0]                      spare_pop;
  logic [3:0][STATION_W-1:0]       spare_station;
  logic [3:0]                      spare_release;
  logic [3:0]                      back_valid;
  logic [3:0][STATION_W-1:0]       back_station;

  for (genvar b = 0; b < 4; b++) begin : g_intake
    mre_repacker_intake_buffer #(
      .WIDTH (BEAT_W)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (reset_n),
      .in_valid    (fc_valid[b]),
      .in_data     (fc_data[b*BEAT_W +: BEAT_W]),
      .credit      (fc_credit[b]),
      .head_valid  (head_valid[b]),
      .head_data   (head_beat[b]),
      .pop         (head_pop[b]),
      .spare_valid   (spare_valid[b]),
      .spare_station (spare_station[b]),
      .spare_release (spare_release[b]),
      .spare_pop     (spare_pop[b]),
      .back_valid    (back_valid[b]),
      .back_station  (back_station[b])
    );

    assign head_station[b] = head_beat[b][7:0];
    assign head_lanes[b]   = head_beat[b][BEAT_W-1:8];
  end

  // QUEUE MEMORIES
  logic [3:0]       mem_enable;
  logic [3:0]       mem_write;
  logic [3:0][7:0]  mem_address;
  logic [3:0][33:0] mem_write_data;
  logic [3:0][33:0] mem_read_data;

  mre_sram_256x34 u_queue0 (
    .clk        (clk),
    .enable     (mem_enable[0]),
    .write      (mem_write[0]),
    .address    (mem_address[0]),
    .write_data (mem_write_data[0]),
    .read_data  (mem_read_data[0])
  );

  mre_sram_256x34 u_queue1 (
    .clk        (clk),
    .enable     (mem_enable[1]),
    .write      (mem_write[1]),
    .address    (mem_address[1]),
    .write_data (mem_write_data[1]),
    .read_data  (mem_read_data[1])
  );

  mre_sram_256x34 u_queue2 (
    .clk        (clk),
    .enable     (mem_enable[2]),
    .write      (mem_write[2]),
    .address    (mem_address[2]),
    .write_data (mem_write_data[2]),
    .read_data  (mem_read_data[2])
  );

  mre_sram_256x34 u_queue3 (
    .clk        (clk),
    .enable     (mem_enable[3]),
    .write      (mem_write[3]),
    .address    (mem_address[3]),
    .write_data (mem_write_data[3]),
    .read_data  (mem_read_data[3])
  );

  // INTERNAL WIRING
  logic                 intake_waiting;
  logic                 release_waiting;
  logic                 read_go;
  logic [7:0]           read_row;

  logic [STATION_W-1:0] look_station;
  logic                 look_hit;
  logic [3:0]           look_queue;
  logic [6:0]           look_head;
  logic [8:0]           look_skip;
  logic [6:0]           look_tail;

  logic                 commit_valid;
  logic [3:0]           commit_queue;
  logic [6:0]           commit_head;
  logic [8:0]           commit_skip;
  logic                 close_valid;
  logic [3:0]           close_queue;
  logic                 closed;
  logic [3:0]           closed_index;

  logic                 prep_valid;
  logic [3:0]           prep_index;
  logic                 prep_take;
  logic                 prep_reply_valid;
  logic [SN_W-1:0]      prep_window_start;
  logic                 prep_active;
  logic                 prep_found;
  logic [3:0]           prep_queue;

  logic [3:0]           prepared_index;
  logic [6:0]           prepared_limit;
  logic                 prepared_found;
  logic                 prepared_ready;
  logic                 prepared_reply_valid;
  sr_word_t             prepared_request;
  logic [SN_W-1:0]      prepared_window_start;
  logic [SN_W-1:0]      prepared_next_sn;
  logic [FRAME_W-1:0]   prepared_offset;
  logic [TID_W-1:0]     prepared_tid;
  logic                 prepared_active;
  logic                 handoff;
  logic [4:0]           handoff_start;

  logic                 user_valid;
  logic [3:0]           user_index;
  logic                 user_pending;
  logic                 abort;

  logic                 stripe_valid;
  logic [3:0]           stripe_owner;
  logic [6:0]           stripe_base;
  logic [1:0]           stripe_first;
  logic [3:0]           stripe_usable;
  logic [3:0][11:0]     stripe_sn;
  logic [3:0][10:0]     stripe_frame;
  logic [3:0][8:0]      stripe_last;
  logic [3:0][8:0]      stripe_start;
  logic                 stripe_pop;

  logic                 record_write;
  logic                 record_retry;
  logic                 record_end;
  logic                 record_commit;
  logic [6:0]           record_head;
  logic [8:0]           record_skip;
  logic                 record_done;
  logic [1:0]           record_bank;
  logic                 record_run_start;
  logic [4:0]           record_pointer;
  logic                 record_room;
  logic [3:0][4:0]      reserved;
  logic [3:0]           run_room;
  logic [3:0]           query_room;

  logic [3:0]           served_index;
  logic [STATION_W-1:0] served_station;
  logic                 served_found;
  logic [3:0]           served_queue;
  logic [SN_W-1:0]      served_next_sn;
  logic [4:0]           following_start;
  logic [4:0]           handed;
  logic                 finish;
  logic [SN_W-1:0]      finish_next_sn;

  logic                 sent_copy;
  logic [SN_W-1:0]      sent_sn;
  logic                 sent_fresh;
  logic [STATION_W-1:0] sent_station;

  logic                 query_valid;
  logic [1:0]           query_bank;
  logic [32:0]          query_word;

  // QUEUE BINDING AND INTAKE
  mre_repacker_binding #(
    .FAIL_LANES (FAIL_LANES)
  ) u_binding (
    .clk             (clk),
    .rst_n           (reset_n),
    .head_valid      (head_valid),
    .head_station    (head_station),
    .head_lanes      (head_lanes),
    .head_pop        (head_pop),
    .spare_valid     (spare_valid),
    .spare_station   (spare_station),
    .spare_release   (spare_release),
    .spare_pop       (spare_pop),
    .back_valid      (back_valid),
    .back_station    (back_station),
    .intake_waiting  (intake_waiting),
    .release_waiting (release_waiting),
    .read_go         (read_go),
    .read_row        (read_row),
    .look_station    (look_station),
    .look_hit        (look_hit),
    .look_queue      (look_queue),
    .look_head       (look_head),
    .look_skip       (look_skip),
    .look_tail       (look_tail),
    .take_valid      (prep_take && look_hit),
    .take_queue      (look_queue),
    .commit_valid    (commit_valid),
    .commit_queue    (commit_queue),
    .commit_head     (commit_head),
    .commit_skip     (commit_skip),
    .close_valid     (close_valid),
    .close_queue     (close_queue),
    .mem_enable      (mem_enable),
    .mem_write       (mem_write),
    .mem_address     (mem_address),
    .mem_write_data  (mem_write_data)
  );

  // REQUEST TABLE
  mre_repacker_requests u_requests (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .sr_valid              (sr_valid),
    .sr_data               (sr_data),
    .sr_credit             (sr_credit),
    .wr_valid              (wr_valid),
    .wr_data               (wr_data),
    .query_room            (query_room),
    .query_valid           (query_valid),
    .query_bank            (query_bank),
    .query_word            (query_word),
    .prep_valid            (prep_valid),
    .prep_index            (prep_index),
    .prep_station          (look_station),
    .release_waiting       (release_waiting),
    .prep_reply_valid      (prep_reply_valid),
    .prep_window_start     (prep_window_start),
    .prep_active           (prep_active),
    .prep_take             (prep_take),
    .prep_found            (prep_found),
    .prep_queue            (prep_queue),
    .prepared_index        (prepared_index),
    .prepared_reply_valid  (prepared_reply_valid),
    .prepared_request      (prepared_request),
    .prepared_window_start (prepared_window_start),
    .prepared_next_sn      (prepared_next_sn),
    .prepared_offset       (prepared_offset),
    .prepared_tid          (prepared_tid),
    .prepared_active       (prepared_active),
    .handoff               (handoff),
    .handoff_start         (handoff_start),
    .served_index          (served_index),
    .served_station        (served_station),
    .served_found          (served_found),
    .served_queue          (served_queue),
    .served_next_sn        (served_next_sn),
    .following_start       (following_start),
    .handed                (handed),
    .finish                (finish),
    .finish_next_sn        (finish_next_sn),
    .closed                (closed),
    .closed_index          (closed_index)
  );

  // STRIPE READER
  mre_repacker_reader u_reader (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .prep_valid            (prep_valid),
    .prep_index            (prep_index),
    .prep_reply_valid      (prep_reply_valid),
    .prep_window_start     (prep_window_start),
    .prep_active           (prep_active),
    .prep_take             (prep_take),
    .prep_found            (prep_found),
    .prep_queue            (prep_queue),
    .look_hit              (look_hit),
    .look_queue            (look_queue),
    .look_head             (look_head),
    .look_skip             (look_skip),
    .look_tail             (look_tail),
    .prepared_index        (prepared_index),
    .prepared_limit        (prepared_limit),
    .prepared_found        (prepared_found),
    .prepared_ready        (prepared_ready),
    .prepared_reply_valid  (prepared_reply_valid),
    .prepared_window_start (prepared_window_start),
    .prepared_active       (prepared_active),
    .handoff               (handoff),
    .user_valid            (user_valid),
    .user_index            (user_index),
    .abort                 (abort),
    .user_pending          (user_pending),
    .intake_waiting        (intake_waiting),
    .read_go               (read_go),
    .read_row              (read_row),
    .read_data             (mem_read_data),
    .stripe_valid          (stripe_valid),
    .stripe_owner          (stripe_owner),
    .stripe_base           (stripe_base),
    .stripe_first          (stripe_first),
    .stripe_usable         (stripe_usable),
    .stripe_sn             (stripe_sn),
    .stripe_frame          (stripe_frame),
    .stripe_last           (stripe_last),
    .stripe_start          (stripe_start),
    .stripe_pop            (stripe_pop)
  );

  // CANDIDATE GENERATOR
  mre_repacker_generator u_generator (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .prepared_ready        (prepared_ready),
    .prepared_index        (prepared_index),
    .prepared_limit        (prepared_limit),
    .prepared_found        (prepared_found),
    .prepared_request      (prepared_request),
    .prepared_window_start (prepared_window_start),
    .prepared_next_sn      (prepared_next_sn),
    .prepared_offset       (prepared_offset),
    .prepared_tid          (prepared_tid),
    .prepared_active       (prepared_active),
    .handoff               (handoff),
    .handoff_start         (handoff_start),
    .user_valid            (user_valid),
    .user_index            (user_index),
    .user_pending          (user_pending),
    .abort                 (abort),
    .stripe_valid          (stripe_valid),
    .stripe_owner          (stripe_owner),
    .stripe_base           (stripe_base),
    .stripe_first          (stripe_first),
    .stripe_usable         (stripe_usable),
    .stripe_sn             (stripe_sn),
    .stripe_frame          (stripe_frame),
    .stripe_last           (stripe_last),
    .stripe_start          (stripe_start),
    .stripe_pop            (stripe_pop),
    .run_room              (run_room),
    .record_room           (record_room),
    .record_pointer        (record_pointer),
    .record_write          (record_write),
    .record_retry          (record_retry),
    .record_end            (record_end),
    .record_commit         (record_commit),
    .record_head           (record_head),
    .record_skip           (record_skip),
    .record_done           (record_done),
    .record_bank           (record_bank),
    .record_run_start      (record_run_start),
    .gft_head              (gft_head),
    .cd_credit             (cd_credit),
    .cd_valid              (cd_valid),
    .cd_data               (cd_data)
  );

  // SENT TRACKING
  mre_repacker_sent u_sent (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .tx_valid         (tx_valid),
    .tx_data          (tx_data),
    .record_write     (record_write),
    .record_retry     (record_retry),
    .record_end       (record_end),
    .record_commit    (record_commit),
    .record_head      (record_head),
    .record_skip      (record_skip),
    .record_done      (record_done),
    .record_bank      (record_bank),
    .record_run_start (record_run_start),
    .record_pointer   (record_pointer),
    .record_room      (record_room),
    .reserved         (reserved),
    .served_index     (served_index),
    .served_station   (served_station),
    .served_found     (served_found),
    .served_queue     (served_queue),
    .served_next_sn   (served_next_sn),
    .following_start  (following_start),
    .handed           (handed),
    .user_valid       (user_valid),
    .user_index       (user_index),
    .abort            (abort),
    .commit_valid     (commit_valid),
    .commit_queue     (commit_queue),
    .commit_head      (commit_head),
    .commit_skip      (commit_skip),
    .close_valid      (close_valid),
    .close_queue      (close_queue),
    .closed           (closed),
    .closed_index     (closed_index),
    .finish           (finish),
    .finish_next_sn   (finish_next_sn),
    .sent_copy        (sent_copy),
    .sent_sn          (sent_sn),
    .sent_fresh       (sent_fresh),
    .sent_station     (sent_station)
  );

  // REPORTS AND QUERIES
  logic [3:0][32:0] rq_words;

  mre_repacker_reports u_reports (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .sent_copy    (sent_copy),
    .sent_sn      (sent_sn),
    .sent_fresh   (sent_fresh),
    .sent_station (sent_station),
    .finish       (finish),
    .query_valid  (query_valid),
    .query_bank   (query_bank),
    .query_word   (query_word),
    .reserved     (reserved),
    .run_room     (run_room),
    .query_room   (query_room),
    .rq_valid     (rq_valid),
    .rq_data      (rq_words),
    .rq_credit    (rq_credit)
  );

  assign rq_data = rq_words;

endmodule
