// Candidate generator with its own next sequence number for the user in service.
module mre_repacker_generator
  import mre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 prepared_ready,
  input  logic [3:0]           prepared_index,
  input  logic [6:0]           prepared_limit,
  input  logic                 prepared_found,
  input  sr_word_t             prepared_request,
  input  logic [SN_W-1:0]      prepared_window_start,
  input  logic [SN_W-1:0]      prepared_next_sn,
  input  logic [FRAME_W-1:0]   prepared_offset,
  input  logic [TID_W-1:0]     prepared_tid,
  input  logic                 prepared_active,
  output logic                 handoff,
  output logic [4:0]           handoff_start,

  output logic                 user_valid,
  output logic [3:0]           user_index,
  input  logic                 user_pending,
  input  logic                 abort,

  input  logic                 stripe_valid,
  input  logic [3:0]           stripe_owner,
  input  logic [6:0]           stripe_base,
  input  logic [1:0]           stripe_first,
  input  logic [3:0]           stripe_usable,
  input  logic [3:0][11:0]     stripe_sn,
  input  logic [3:0][10:0]     stripe_frame,
  input  logic [3:0][8:0]      stripe_last,
  input  logic [3:0][8:0]      stripe_start,
  output logic                 stripe_pop,

  input  logic [3:0]           run_room,
  input  logic                 record_room,
  input  logic [4:0]           record_pointer,
  output logic                 record_write,
  output logic                 record_retry,
  output logic                 record_end,
  output logic                 record_commit,
  output logic [6:0]           record_head,
  output logic [8:0]           record_skip,
  output logic                 record_done,
  output logic [1:0]           record_bank,
  output logic                 record_run_start,

  input  logic [FRAME_W-1:0]   gft_head,
  input  logic [1:0]           cd_credit,
  output logic                 cd_valid,
  output logic [81:0]          cd_data
);

  // INPUT REGISTERS
  logic [FRAME_W-1:0] enqueue_head;
  logic [1:0]         credit_pulse;

  always_ff @(posedge clk) begin
    enqueue_head <= gft_head;
  end

  // USER IN SERVICE
  sr_word_t            user_request;
  logic [TID_W-1:0]    user_tid;
  logic [SN_W-1:0]     user_window_start;
  logic                user_active;
  logic [SN_W-1:0]     user_next;
  logic [FRAME_W-1:0]  user_frame;
  logic [6:0]          user_limit;
  logic                user_scan;          // the queue was examined and its retries walked
  logic                user_fresh;         // retries are over
  logic                user_fresh_started;
  logic                user_loaded;        // entry and skip hold the position in the head stripe
  logic                user_continuing;    // the previous candidate was the SN before, in one entry
  logic [1:0]          user_entry;
  logic [8:0]          user_skip;

  // SLOT CREDITS
  logic [1:0][3:0]     credits;
  logic                slot;

  assign slot = user_index[0];

  // RETRY POSITION
  logic        own_stripe;
  logic        have_stripe;
  logic        dead_stripe;
  logic [1:0]  entry;
  logic [8:0]  entry_skip;
  logic [8:0]  skip_after;
  logic        entry_done;
  logic [3:0]  later_usable;
  logic        more_in_stripe;
  logic [1:0]  next_entry;
  logic [11:0] retry_sn;
  logic [10:0] retry_frame;

  assign own_stripe  = stripe_valid && stripe_owner == user_index;
  assign have_stripe = own_stripe && (|stripe_usable);
  assign dead_stripe = own_stripe && !(|stripe_usable);
  assign entry       = user_loaded ? user_entry : stripe_first;
  assign entry_skip  = user_loaded ? user_skip : stripe_start[stripe_first];
  assign skip_after  = entry_skip + 9'd1;
  assign entry_done  = (entry_skip == stripe_last[entry]);
  assign retry_sn    = stripe_sn[entry] + {3'd0, entry_skip};
  assign retry_frame = stripe_frame[entry] + {2'd0, entry_skip};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      later_usable[i] = stripe_usable[i] && (2'(i) > entry);
    end
    more_in_stripe = |later_usable;
    if (later_usable[1]) begin
      next_entry = 2'd1;
    end else if (later_usable[2]) begin
      next_entry = 2'd2;
    end else begin
      next_entry = 2'd3;
    end
  end

  // FRESH COPY CHECKS
  // A fresh copy needs room in the 256 window and a frame among the newest 1024 enqueued.
  logic [SN_W-1:0]    window_gap;
  logic [FRAME_W-1:0] enqueue_gap;
  logic               fresh_ok;

  assign window_gap  = user_next - user_window_start;
  assign enqueue_gap = enqueue_head - user_frame;
  assign fresh_ok    = user_active
                    && (window_gap < 12'd256)
                    && (enqueue_gap != 11'd0)
                    && (enqueue_gap <= 11'd1024);

  // CANDIDATE CHOICE
  logic retries_over;
  logic want_retry;
  logic want_fresh;
  logic want_end;
  logic run_start;
  logic issue;
  logic last_candidate;

  assign retries_over   = user_fresh || (!have_stripe && !user_pending);
  assign want_retry     = user_valid && !user_fresh && have_stripe;
  assign want_fresh     = user_valid && retries_over && fresh_ok;
  assign want_end       = user_valid && retries_over && !fresh_ok;
  assign run_start      = want_retry ? !user_continuing : (want_fresh && !user_fresh_started);
  assign issue          = (want_retry || want_fresh || want_end)
                       && (credits[slot] != 4'd0)
                       && record_room
                       && (!run_start || run_room[user_request.station[1:0]])
                       && !abort;
  assign last_candidate = issue && want_end;
  assign handoff        = prepared_ready && (!user_valid || abort || last_candidate);
  assign handoff_start  = record_pointer + {4'd0, issue};
  assign stripe_pop     = (issue && want_retry && entry_done && !more_in_stripe) || (user_valid && dead_stripe);

  // RECORD
  assign record_write     = issue;
  assign record_retry     = want_retry;
  assign record_end       = want_end;
  assign record_commit    = user_scan;
  assign record_done      = entry_done;
  assign record_bank      = user_request.station[1:0];
  assign record_run_start = run_start;

  // A retry record holds the position of its own SN, so that a budget stop can return the
  // head to it past any entries discarded ahead of it.
  always_comb begin
    if (want_retry) begin
      record_head = stripe_base + {5'd0, entry};
      record_skip = entry_skip;
    end else begin
      record_head = user_limit;
      record_skip = 9'd0;
    end
  end

  // USER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user_valid <= 1'b0;
    end else if (handoff) begin
      user_valid <= 1'b1;
    end else if (abort || last_candidate) begin
      user_valid <= 1'b0;
    end
  end

  logic handoff_clk;

  mre_clock_gate u_handoff_gate (
    .clk         (clk),
    .enable      (handoff),
    .test_enable (scan_en),
    .gated_clk   (handoff_clk)
  );

  always_ff @(posedge handoff_clk) begin
    user_index        <= prepared_index;
    user_request      <= prepared_request;
    user_tid          <= prepared_tid;
    user_window_start <= prepared_window_start;
    user_active       <= prepared_active;
    user_limit        <= prepared_limit;
    user_scan         <= prepared_found && prepared_active;
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      user_next          <= prepared_next_sn;
      user_frame         <= prepared_next_sn[FRAME_W-1:0] + prepared_offset;
      user_fresh         <= 1'b0;
      user_fresh_started <= 1'b0;
      user_loaded        <= 1'b0;
      user_continuing    <= 1'b0;
    end else begin
      if (user_valid && retries_over) begin
        user_fresh <= 1'b1;
      end
      if (issue && want_fresh) begin
        user_next          <= user_next + 12'd1;
        user_frame         <= user_frame + 11'd1;
        user_fresh_started <= 1'b1;
      end
      if (issue && want_retry) begin
        if (!entry_done) begin
          user_loaded     <= 1'b1;
          user_continuing <= 1'b1;
          user_entry      <= entry;
          user_skip       <= skip_after;
        end else if (more_in_stripe) begin
          user_loaded     <= 1'b1;
          user_continuing <= 1'b0;
          user_entry      <= next_entry;
          user_skip       <= stripe_start[next_entry];
        end else begin
          user_loaded     <= 1'b0;
          user_continuing <= 1'b0;
        end
      end
    end
  end

  // CANDIDATE OUTPUT
  candidate_t candidate;

  always_comb begin
    candidate.slot      = slot;
    candidate.seq       = user_index;
    candidate.last_user = user_request.last_user;
    candidate.tag       = user_request.tag;
    candidate.budget    = user_request.budget;
    candidate.user      = user_request.user;
    candidate.station   = user_request.station;
    candidate.copy      = !want_end;
    candidate.retry     = want_retry;
    candidate.tid       = user_tid;
    if (want_retry) begin
      candidate.frame = retry_frame;
      candidate.sn    = retry_sn;
    end else if (want_fresh) begin
      candidate.frame = user_frame;
      candidate.sn    = user_next;
    end else begin
      candidate.frame = 11'd0;
      candidate.sn    = 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cd_valid     <= 1'b0;
      credit_pulse <= 2'd0;
      credits      <= '0;
    end else begin
      cd_valid     <= issue;
      credit_pulse <= cd_credit;
      for (int s = 0; s < 2; s++) begin
        credits[s] <= credits[s] + {3'd0, credit_pulse[s]} - {3'd0, issue && slot == 1'(s)};
      end
    end
  end

  always_ff @(posedge clk) begin
    cd_data <= candidate;
  end

endmodule
