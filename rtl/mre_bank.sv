// Station bank that merges block acks into the bitmaps of 64 stations and extracts failed copies.
module mre_bank
  import mre_pkg::*;
#(
  parameter int FAIL_LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ba_valid,
  input  logic [278:0]                ba_data,
  output logic                        ba_credit,
  input  logic                        su_valid,
  input  logic [33:0]                 su_data,
  output logic                        su_ack,
  input  logic                        rq_valid,
  input  logic [32:0]                 rq_data,
  output logic                        rq_credit,
  output logic                        wr_valid,
  output logic [43:0]                 wr_data,
  output logic                        fc_valid,
  output logic [6+33*FAIL_LANES-1:0]  fc_data,
  input  logic                        fc_credit,
  output logic                        drop,
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

  localparam int LANES = FAIL_LANES;

  // Window word row of u_wstate, upper 24 bits written as zero.
  typedef struct packed {
    logic         active;    // [39]
    logic [3:0]   tid;       // [38:35]
    logic [10:0]  offset;    // [34:24]
    logic [11:0]  next_sn;   // [23:12]
    logic [11:0]  start;     // [11:0]
  } window_t;

  localparam logic [63:0] START_FIELD = 64'h0000_0000_0000_0FFF;
  localparam logic [63:0] NEXT_FIELD  = 64'h0000_0000_00FF_F000;
  localparam logic [255:0] ONES = '1;

  // RESET AND SWEEP
  logic       reset_n;
  logic       clearing;
  logic       sweep_write;
  logic [5:0] sweep_row;
  logic       ready;

  // Register the partition reset once at the pin, so its fanout starts at a flop.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  mre_bank_sweep u_sweep (
    .clk      (clk),
    .rst_n    (reset_n),
    .clearing (clearing),
    .write    (sweep_write),
    .row      (sweep_row),
    .ready    (ready)
  );

  // INPUT BUFFERS
  logic        ba_head_valid;
  logic [278:0] ba_head_data;
  logic        ba_head_stale;
  bank_ba_t    ba_head;
  logic        rq_head_valid;
  logic [32:0] rq_head_data;
  bank_rq_t    rq_head;
  logic        su_full;
  bank_setup_t su_word;
  logic        start;
  logic        start_setup;
  logic        start_request;
  logic        start_ba;

  mre_bank_inbuf #(.WIDTH(279)) u_ba_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .ready         (ready),
    .in_valid      (ba_valid),
    .in_data       (ba_data),
    .pop           (start_ba),
    .stale_set     (start_setup),
    .stale_station (su_word.station),
    .head_valid    (ba_head_valid),
    .head_data     (ba_head_data),
    .head_stale    (ba_head_stale),
    .credit        (ba_credit)
  );

  mre_bank_inbuf #(.WIDTH(33)) u_rq_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .ready         (ready),
    .in_valid      (rq_valid),
    .in_data       (rq_data),
    .pop           (start_request),
    .stale_set     (1'b0),
    .stale_station (6'd0),
    .head_valid    (rq_head_valid),
    .head_data     (rq_head_data),
    .head_stale    (),
    .credit        (rq_credit)
  );

  assign ba_head = ba_head_data;
  assign rq_head = rq_head_data;

  always_ff @(posedge clk) begin
    if (su_valid) begin
      su_word <= su_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      su_full <= 1'b0;
    end else if (su_valid) begin
      su_full <= 1'b1;
    end else if (start_setup) begin
      su_full <= 1'b0;
    end
  end

  // OPERATION START
  logic       a1_valid;
  logic       a1_ba;
  logic       a1_report;
  logic       a1_query;
  logic       a1_setup;
  logic       a1_stale;
  logic       a2_valid;
  logic       a2_ba;
  logic       a2_report;
  logic       a2_query;
  logic       a2_setup;
  logic       a2_stale;
  logic       a2_ba_live;      // block ack that is not stale, for the merge
  logic       a3_valid;
  logic       a3_ba;
  logic       a3_setup;
  logic       a3_stale;
  logic       ba_pipe_one;     // block acks in A1 to A3, at least one
  logic       ba_pipe_two;
  logic       ba_pipe_three;
  logic       ba_jobs_two;     // with the queued jobs, at least two
  logic       ba_jobs_three;
  logic       take;
  logic [1:0] queued;
  logic       ba_room;
  logic       setup_blocked;

  // A block ack takes one of two job places of the extractor, so it starts only while the block
  // acks in A1 to A3 and the queued jobs, less the one the extractor takes now, are fewer than two.
  assign ba_pipe_one   = a1_ba | a2_ba | a3_ba;
  assign ba_pipe_two   = (a1_ba & a2_ba) | (a1_ba & a3_ba) | (a2_ba & a3_ba);
  assign ba_pipe_three = a1_ba & a2_ba & a3_ba;
  assign ba_jobs_two   = ba_pipe_two | (ba_pipe_one & queued != 2'd0) | queued[1];
  assign ba_jobs_three = ba_pipe_three | (ba_pipe_two & queued != 2'd0) | (ba_pipe_one & queued[1]);
  assign ba_room       = ~ba_jobs_two | (take & ~ba_jobs_three);

  mre_bank_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (reset_n),
    .ready           (ready),
    .setup_waiting   (su_full & ~setup_blocked),
    .request_waiting (rq_head_valid),
    .ba_waiting      (ba_head_valid & ba_room),
    .start           (start),
    .start_setup     (start_setup),
    .start_request   (start_request),
    .start_ba        (start_ba)
  );

  // A0 ROTATE
  logic [255:0] a0_bitmap;

  mre_bank_rotate #(.LEFT(1'b1)) u_ba_rotate (
    .data   (ba_head.bitmap),
    .amount (ba_head.ssn[7:0]),
    .result (a0_bitmap)
  );

  // A1 REGISTERS
  logic [5:0]   a0_station;
  logic [255:0] a1_bitmap;
  logic [5:0]   a1_station;
  logic [11:0]  a1_sn;
  logic [3:0]   a1_tid;
  logic         a1_long;
  logic [8:0]   a1_count;
  logic         a1_fresh;
  logic [3:0]   a1_tag;
  logic [10:0]  a1_offset;
  logic         a1_active;

  // A stale block ack keeps its slot and its count in the start rule, but it reaches the merge as
  // an empty operation and leaves only its drop pulse.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a1_valid  <= 1'b0;
      a1_ba     <= 1'b0;
      a1_report <= 1'b0;
      a1_query  <= 1'b0;
      a1_setup  <= 1'b0;
      a1_stale  <= 1'b0;
    end else begin
      a1_valid  <= start;
      a1_ba     <= start_ba;
      a1_report <= start_request & ~rq_head.query;
      a1_query  <= start_request & rq_head.query;
      a1_setup  <= start_setup;
      a1_stale  <= start_ba & ba_head_stale;
    end
  end

  assign a0_station = start_setup ? su_word.station : start_request ? rq_head.station : ba_head.station;

  always_ff @(posedge clk) begin
    a1_bitmap  <= a0_bitmap;
    a1_station <= a0_station;
    if (start_setup) begin
      a1_sn  <= su_word.start_sn;
      a1_tid <= su_word.tid;
    end else if (start_request) begin
      a1_sn  <= rq_head.first_sn;
      a1_tid <= ba_head.tid;
    end else begin
      a1_sn  <= ba_head.ssn;
      a1_tid <= ba_head.tid;
    end
    a1_long   <= ba_head.long_bitmap;
    a1_count  <= rq_head.count;
    a1_fresh  <= rq_head.fresh;
    a1_tag    <= rq_head.tag;
    a1_offset <= su_word.offset;
    a1_active <= su_word.active;
  end

  // A1 MACRO READ
  logic [255:0] read_sent;
  logic [255:0] read_acked;
  logic [63:0]  read_row;
  logic [5:0]   a1_late_station;
  window_t      a1_late_window;
  window_t      a1_late_mask;
  window_t      a1_late_fields;
  window_t      a1_window;
  logic [5:0]   a3_station;
  logic         a4_write_sent;
  logic         a4_write_acked;
  logic         a4_write_window;
  logic [5:0]   a4_station;
  logic [255:0] a4_sent;
  logic [255:0] a4_acked;
  window_t      a4_window;
  logic [63:0]  a4_mask;
  logic         sent_write;
  logic         acked_write;
  logic         window_write;
  logic [5:0]   write_row;

  // Reads fall in A1 and writes in A4, and the start rule keeps them in different cycles.
  assign sent_write   = sweep_write | a4_write_sent;
  assign acked_write  = sweep_write | a4_write_acked;
  assign window_write = sweep_write | a4_write_window;
  assign write_row    = sweep_write ? sweep_row : a4_station;

  mre_sram_64x256 u_sent (
    .clk        (clk),
    .enable     (a1_valid | sent_write),
    .write      (sent_write),
    .address    (sent_write ? write_row : a1_station),
    .write_data (a4_sent),
    .read_data  (read_sent)
  );

  mre_sram_64x256 u_acked (
    .clk        (clk),
    .enable     (a1_valid | acked_write),
    .write      (acked_write),
    .address    (acked_write ? write_row : a1_station),
    .write_data (a4_acked),
    .read_data  (read_acked)
  );

  // The window word is read in A0, a cycle ahead of the bitmaps, so that it reaches A2 from a
  // register. That read shares its edge with the write of the operation started four cycles
  // earlier, so the fields of that write are kept here and laid over the row in A1, whichever
  // row the macro returns.
  always_ff @(posedge clk) begin
    a1_late_station <= write_row;
    a1_late_window  <= a4_window;
    a1_late_mask    <= window_write ? a4_mask[39:0] : '0;
  end

  mre_regfile_64x64 u_wstate (
    .clk           (clk),
    .read_enable   (start),
    .read_address  (a0_station),
    .read_data     (read_row),
    .write_enable  (window_write),
    .write_address (write_row),
    .write_data    ({24'd0, a4_window}),
    .write_mask    (a4_mask)
  );

  // The upper 24 bits of the row are always zero and are not read.
  assign a1_late_fields = (a1_late_station == a1_station) ? a1_late_mask : '0;
  assign a1_window      = (read_row[39:0] & ~a1_late_fields) | (a1_late_window & a1_late_fields);

  // A2 REGISTERS
  logic [255:0] a2_bitmap;
  window_t      a2_window;
  logic [5:0]   a2_station;
  logic [11:0]  a2_sn;
  logic [11:0]  a2_sn_last;
  logic         a2_full;
  logic [3:0]   a2_tid;
  logic         a2_fresh;
  logic [3:0]   a2_tag;
  logic [10:0]  a2_offset;
  logic         a2_active;
  logic         a2_bypass;
  logic         a2_bypass_window;   // bypass for the window word, without a1_valid

  // The window word takes its own bypass flag, because a2_bypass selects 512 bitmap bits. The
  // copy leaves out a1_valid, which is harmless in an empty slot and keeps synthesis from
  // merging the two flops.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a2_valid         <= 1'b0;
      a2_ba            <= 1'b0;
      a2_report        <= 1'b0;
      a2_query         <= 1'b0;
      a2_setup         <= 1'b0;
      a2_stale         <= 1'b0;
      a2_ba_live       <= 1'b0;
      a2_bypass        <= 1'b0;
      a2_bypass_window <= 1'b0;
    end else begin
      a2_valid         <= a1_valid;
      a2_ba            <= a1_ba;
      a2_report        <= a1_report;
      a2_query         <= a1_query;
      a2_setup         <= a1_setup;
      a2_stale         <= a1_stale;
      a2_ba_live       <= a1_ba & ~a1_stale;
      a2_bypass        <= a1_valid & a3_valid & (a1_station == a3_station);
      a2_bypass_window <= a3_valid & (a1_station == a3_station);
    end
  end

  always_ff @(posedge clk) begin
    a2_bitmap   <= a1_bitmap;
    a2_station  <= a1_station;
    a2_window   <= a1_window;
    a2_sn      <= a1_sn;
    a2_sn_last <= a1_ba ? a1_sn + (a1_long ? 12'd256 : 12'd64) : a1_sn + {3'd0, a1_count};
    a2_full    <= a1_ba ? a1_long : a1_count[8];
    a2_tid     <= a1_tid;
    a2_fresh   <= a1_fresh;
    a2_tag     <= a1_tag;
    a2_offset  <= a1_offset;
    a2_active  <= a1_active;
  end

  // A2 MERGE
  logic [11:0]  current_start;
  logic [11:0]  current_next;
  logic [10:0]  current_offset;
  logic [3:0]   current_tid;
  logic         current_active;
  logic [255:0] merge_sent;
  logic [255:0] merge_acked;
  logic [255:0] merge_failed;
  window_t      merge_window;
  logic         merge_drop;
  logic         merge_done;
  logic         merge_moved;
  logic         report_applied;
  logic         next_moved;

  mre_bank_merge u_merge (
    .block_ack      (a2_ba_live),
    .report         (a2_report),
    .setup          (a2_setup),
    .bypass         (a2_bypass),
    .bypass_window  (a2_bypass_window),
    .read_sent      (read_sent),
    .read_acked     (read_acked),
    .read_start     (a2_window.start),
    .read_next      (a2_window.next_sn),
    .read_offset    (a2_window.offset),
    .read_tid       (a2_window.tid),
    .read_active    (a2_window.active),
    .held_sent      (a4_sent),
    .held_acked     (a4_acked),
    .held_start     (a4_window.start),
    .held_next      (a4_window.next_sn),
    .held_offset    (a4_window.offset),
    .held_tid       (a4_window.tid),
    .held_active    (a4_window.active),
    .bitmap         (a2_bitmap),
    .sn             (a2_sn),
    .sn_last        (a2_sn_last),
    .full           (a2_full),
    .tid            (a2_tid),
    .fresh          (a2_fresh),
    .offset         (a2_offset),
    .active         (a2_active),
    .window_start   (current_start),
    .next_sn        (current_next),
    .window_offset  (current_offset),
    .window_tid     (current_tid),
    .window_active  (current_active),
    .sent_out       (merge_sent),
    .acked_out      (merge_acked),
    .failed         (merge_failed),
    .start_out      (merge_window.start),
    .next_out       (merge_window.next_sn),
    .offset_out     (merge_window.offset),
    .tid_out        (merge_window.tid),
    .active_out     (merge_window.active),
    .drop           (merge_drop),
    .merged         (merge_done),
    .moved          (merge_moved),
    .report_applied (report_applied),
    .next_moved     (next_moved)
  );

  // WINDOW REPLY
  bank_reply_t reply;

  assign reply.active       = current_active;
  assign reply.tid          = current_tid;
  assign reply.offset       = current_offset;
  assign reply.next_sn      = current_next;
  assign reply.window_start = current_start;
  assign reply.tag          = a2_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= a2_query;
    end
  end

  always_ff @(posedge clk) begin
    if (a2_query) begin
      wr_data <= reply;
    end
  end

  // A3 REGISTERS
  logic [255:0] a3_sent;
  logic [255:0] a3_acked;
  logic [255:0] a3_failed;
  window_t      a3_window;
  logic         a3_drop;
  logic         a3_merged;
  logic         a3_write_sent;
  logic         a3_next_moved;
  logic [7:0]   a3_rotate;      // window start for the failed-copy rotator

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a3_valid <= 1'b0;
      a3_ba    <= 1'b0;
      a3_setup <= 1'b0;
      a3_stale <= 1'b0;
    end else begin
      a3_valid <= a2_valid;
      a3_ba    <= a2_ba;
      a3_setup <= a2_setup;
      a3_stale <= a2_stale;
    end
  end

  always_ff @(posedge clk) begin
    a3_station    <= a2_station;
    a3_sent       <= merge_sent;
    a3_acked      <= merge_acked;
    a3_failed     <= merge_failed;
    a3_window     <= merge_window;
    a3_drop       <= merge_drop;
    a3_merged     <= merge_done;
    a3_write_sent <= merge_done | report_applied | a2_setup;
    a3_next_moved <= next_moved;
    a3_rotate     <= merge_moved ? a2_sn[7:0] : current_start[7:0];
  end

  // A3 RETIRE
  logic [11:0]  retire_start;
  logic         retire_wraps;
  logic         retire_whole;

  mre_bank_retire u_retire (
    .retire       (a3_merged),
    .acked        (a3_acked),
    .window_start (a3_window.start),
    .next_sn      (a3_window.next_sn),
    .start_out    (retire_start),
    .wraps        (retire_wraps),
    .whole        (retire_whole)
  );

  // A4 REGISTERS
  logic         a4_setup;
  logic [255:0] a4_sent_kept;    // sent bits before the retired positions are cleared
  logic [255:0] a4_acked_kept;
  logic [7:0]   a4_old_start;
  logic         a4_wraps;
  logic         a4_whole;
  logic [255:0] a4_from_up;
  logic [255:0] a4_to_up;
  logic [255:0] a4_retired;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a4_setup        <= 1'b0;
      a4_write_sent   <= 1'b0;
      a4_write_acked  <= 1'b0;
      a4_write_window <= 1'b0;
    end else begin
      a4_setup        <= a3_valid & a3_setup;
      a4_write_sent   <= a3_valid & a3_write_sent;
      a4_write_acked  <= a3_valid & (a3_merged | a3_setup);
      a4_write_window <= a3_valid & (a3_merged | a3_next_moved | a3_setup);
    end
  end

  // While clearing, the A4 words hold zeros with a full mask, which the sweep writes row by row.
  always_ff @(posedge clk) begin
    a4_station <= a3_station;
    if (clearing) begin
      a4_sent_kept  <= '0;
      a4_acked_kept <= '0;
      a4_old_start  <= '0;
      a4_wraps      <= 1'b0;
      a4_whole      <= 1'b0;
      a4_window     <= '0;
      a4_mask       <= '1;
    end else begin
      a4_sent_kept    <= a3_sent & ~a3_failed;
      a4_acked_kept   <= a3_acked;
      a4_old_start    <= a3_window.start[7:0];
      a4_wraps        <= retire_wraps;
      a4_whole        <= retire_whole;
      a4_window       <= a3_window;
      a4_window.start <= retire_start;
      a4_mask         <= a3_setup ? '1 : ((a3_merged ? START_FIELD : '0) | (a3_next_moved ? NEXT_FIELD : '0));
    end
  end

  // A4 RETIRED POSITIONS
  // The retired positions are cleared after the A4 registers, on the way to the write and to
  // the bypass, which leaves A3 only the new window start to find.
  assign a4_from_up = ONES << a4_old_start;
  assign a4_to_up   = ONES << a4_window.start[7:0];
  assign a4_retired = {256{a4_whole}} | (a4_wraps ? (a4_from_up | ~a4_to_up) : (a4_from_up & ~a4_to_up));
  assign a4_sent    = a4_sent_kept & ~a4_retired;
  assign a4_acked   = a4_acked_kept & ~a4_retired;

  // EXTRACTOR
  logic                         push;
  logic [255:0]                 push_mask;
  logic [10:0]                  push_base;
  logic                         hold;
  logic                         release_set;
  logic                         beat_valid;
  logic                         beat_dropped;
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0][3:0]        lane_start_group;
  logic [LANES-1:0][LANES-1:0]  lane_start_rank;
  logic [LANES-1:0][15:0]       lane_start_bits;
  logic [LANES-1:0][3:0]        lane_end_group;
  logic [LANES-1:0][LANES-1:0]  lane_end_rank;
  logic [LANES-1:0][15:0]       lane_end_bits;
  logic [11:0]                  beat_start;
  logic [10:0]                  beat_base;
  logic [5:0]                   beat_station;
  logic                         release_ready;
  logic [5:0]                   release_station;
  logic                         release_sent;

  // Failed copies enter the extractor in window order, bit j holding window start plus j.
  // The rotator takes its own copy of the window start, formed without the set-up case (a
  // set-up pushes no job), so that synthesis keeps it apart from a3_window.start.
  mre_bank_rotate #(.LEFT(1'b0)) u_failed_rotate (
    .data   (a3_failed),
    .amount (a3_rotate),
    .result (push_mask)
  );

  assign push      = a3_valid & a3_merged & (a3_failed != '0);
  assign push_base = a3_window.start[10:0] + a3_window.offset;

  mre_bank_extract_select #(.LANES(LANES)) u_select (
    .clk              (clk),
    .rst_n            (reset_n),
    .push             (push),
    .push_mask        (push_mask),
    .push_start       (a3_window.start),
    .push_base        (push_base),
    .push_station     (a3_station),
    .hold             (hold),
    .drop             (release_set),
    .drop_station     (a3_station),
    .take             (take),
    .queued           (queued),
    .beat_valid       (beat_valid),
    .beat_dropped     (beat_dropped),
    .lane_valid       (lane_valid),
    .lane_start_group (lane_start_group),
    .lane_start_rank  (lane_start_rank),
    .lane_start_bits  (lane_start_bits),
    .lane_end_group   (lane_end_group),
    .lane_end_rank    (lane_end_rank),
    .lane_end_bits    (lane_end_bits),
    .beat_start       (beat_start),
    .beat_base        (beat_base),
    .beat_station     (beat_station)
  );

  mre_bank_extract_encode #(.LANES(LANES)) u_encode (
    .clk              (clk),
    .rst_n            (reset_n),
    .beat_valid       (beat_valid),
    .lane_valid       (lane_valid),
    .lane_start_group (lane_start_group),
    .lane_start_rank  (lane_start_rank),
    .lane_start_bits  (lane_start_bits),
    .lane_end_group   (lane_end_group),
    .lane_end_rank    (lane_end_rank),
    .lane_end_bits    (lane_end_bits),
    .beat_start       (beat_start),
    .beat_base        (beat_base),
    .beat_station     (beat_station),
    .beat_dropped     (beat_dropped),
    .release_ready    (release_ready),
    .release_station  (release_station),
    .fc_credit        (fc_credit),
    .hold             (hold),
    .release_sent     (release_sent),
    .fc_valid         (fc_valid),
    .fc_data          (fc_data)
  );

  // RELEASE BEATS
  // A deactivation drops its station's jobs in the extractor as it queues the RELEASE, so the
  // RELEASE waits for no run. A set-up for a station whose release beat is still queued waits in
  // its register, so a station never holds new runs behind an old release.
  assign release_set = a3_valid & a3_setup & ~a3_window.active;

  mre_bank_release u_release (
    .clk           (clk),
    .rst_n         (reset_n),
    .set           (release_set),
    .set_station   (a3_station),
    .sent          (release_sent),
    .query_station (su_word.station),
    .query_pending (setup_blocked),
    .ready         (release_ready),
    .station       (release_station)
  );

  // SET-UP ACKNOWLEDGE AND DROP
  logic release_wait;   // deactivation written, its release beat not yet on fc
  logic release_done;

  // A deactivation is acknowledged with its release beat, so the ring's answer follows the beat
  // to the repacker. At most one set-up is outstanding, so the only release pending meanwhile is
  // its own.
  assign release_done = release_wait & release_sent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      su_ack       <= 1'b0;
      release_wait <= 1'b0;
      drop         <= 1'b0;
    end else begin
      su_ack       <= (a4_setup & a4_window.active) | release_done;
      release_wait <= (release_wait & ~release_sent) | (a4_setup & ~a4_window.active);
      drop         <= a3_valid & a3_ba & (a3_drop | a3_stale);
    end
  end

  // SCAN
  assign scan_out = '0;

endmodule
