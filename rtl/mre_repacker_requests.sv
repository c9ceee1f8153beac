// Request table in arrival order with window queries, replies and same-station order.
module mre_repacker_requests
  import mre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 sr_valid,
  input  logic [47:0]          sr_data,
  output logic                 sr_credit,

  input  logic [3:0]           wr_valid,
  input  logic [3:0][43:0]     wr_data,

  input  logic [3:0]           query_room,
  output logic                 query_valid,
  output logic [1:0]           query_bank,
  output logic [32:0]          query_word,

  output logic                 prep_valid,
  output logic [3:0]           prep_index,
  output logic [STATION_W-1:0] prep_station,
  input  logic                 release_waiting,
  output logic                 prep_reply_valid,
  output logic [SN_W-1:0]      prep_window_start,
  output logic                 prep_active,
  input  logic                 prep_take,
  input  logic                 prep_found,
  input  logic [3:0]           prep_queue,

  input  logic [3:0]           prepared_index,
  output logic                 prepared_reply_valid,
  output sr_word_t             prepared_request,
  output logic [SN_W-1:0]      prepared_window_start,
  output logic [SN_W-1:0]      prepared_next_sn,
  output logic [FRAME_W-1:0]   prepared_offset,
  output logic [TID_W-1:0]     prepared_tid,
  output logic                 prepared_active,
  input  logic                 handoff,
  input  logic [4:0]           handoff_start,

  output logic [3:0]           served_index,
  output logic [STATION_W-1:0] served_station,
  output logic                 served_found,
  output logic [3:0]           served_queue,
  output logic [SN_W-1:0]      served_next_sn,
  output logic [4:0]           following_start,
  output logic [4:0]           handed,
  input  logic                 finish,
  input  logic [SN_W-1:0]      finish_next_sn,
  input  logic                 closed,
  input  logic [3:0]           closed_index
);

  // INPUT REGISTERS
  // A request is allocated from this register and its queue is looked up in the next cycle,
  // so the lookup sees every queue write up to the cycle after sr_valid (REQUEST_LOOKUP = 1).
  // The first-copy figure of the testbench rests on that constant.
  logic               request_held;
  sr_word_t           request;
  logic [3:0]         reply_held;
  bank_reply_t [3:0]  reply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      reply_held   <= 4'd0;
    end else begin
      request_held <= sr_valid;
      reply_held   <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    request <= sr_data;
    reply   <= wr_data;
  end

  // TABLE
  logic [15:0]                  valid;
  sr_word_t [15:0]              words;
  logic [15:0]                  replied;
  logic [15:0][SN_W-1:0]        window_start;
  logic [15:0][SN_W-1:0]        next_sn;
  logic [15:0][FRAME_W-1:0]     offset;
  logic [15:0][TID_W-1:0]       tid;
  logic [15:0]                  active;
  logic [15:0]                  waiting;         // an earlier user of the station is still open
  logic [15:0][3:0]             waiting_on;
  logic [15:0]                  own_next_valid;  // next_sn was handed on by the earlier user
  logic [15:0]                  found;
  logic [15:0][3:0]             queue;
  logic [15:0][4:0]             start;

  // ORDER POINTERS
  logic [4:0] alloc_pointer;
  logic [4:0] prep_pointer;
  logic [4:0] handoff_pointer;
  logic [4:0] served_pointer;
  logic [4:0] query_pointer;
  logic [3:0] alloc_index;
  logic [3:0] served_slot;

  assign alloc_index = alloc_pointer[3:0];
  assign served_slot = served_pointer[3:0];

  // SAME STATION PREDECESSOR
  // A new request waits for the newest open request of its station, one that ends in this
  // cycle included. The wait is released a cycle after the end, when the queue commit that
  // the end carries has reached the binding table.
  logic [15:0] same;
  logic        predecessor_valid;
  logic [3:0]  predecessor;

  // Entries below the allocation index are newer than those at or above it, so the
  // predecessor is the highest match below the index, else the highest match above it.
  logic [15:0] below;
  logic [15:0] same_below;
  logic [15:0] same_above;
  logic [3:0]  highest_below;
  logic [3:0]  highest_above;

  assign below = (16'd1 << alloc_index) - 16'd1;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      same[e] = valid[e] && (words[e].station == request.station);
    end
    same_below    = same & below;
    same_above    = same & ~below;
    highest_below = 4'd0;
    highest_above = 4'd0;
    for (int e = 0; e < 16; e++) begin
      if (same_below[e]) begin
        highest_below = 4'(e);
      end
      if (same_above[e]) begin
        highest_above = 4'(e);
      end
    end
    predecessor_valid = |same;
    predecessor       = (|same_below) ? highest_below : highest_above;
  end

  // QUERY
  logic            query_from_table;
  logic [STATION_W-1:0] query_station;
  logic            query_pending;
  bank_rq_t        query;

  assign query_from_table = (query_pointer != alloc_pointer);
  assign query_station    = query_from_table ? words[query_pointer[3:0]].station : request.station;
  assign query_pending    = query_from_table || request_held;
  assign query_bank       = query_station[1:0];
  assign query_valid      = query_pending && query_room[query_bank];

  always_comb begin
    query.query    = 1'b1;
    query.tag      = query_pointer[3:0];
    query.fresh    = 1'b0;
    query.count    = 9'd0;
    query.first_sn = 12'd0;
    query.station  = query_station[7:2];
  end

  assign query_word = query;

  // PREPARATION
  // A request whose station has a RELEASE waiting at the intake is held until the RELEASE is
  // applied, so that it never starts from the queue of the station's old life.
  logic [STATION_W-1:0] station_at_prep;
  logic [3:0]           prep_following;
  logic                 prep_pending;

  assign prep_index   = prep_pointer[3:0];
  assign prep_station = station_at_prep;
  assign prep_pending = (prep_pointer != alloc_pointer);
  assign prep_valid   = prep_pending && !waiting[prep_index] && !release_waiting;

  assign prep_reply_valid  = replied[prep_index];
  assign prep_window_start = window_start[prep_index];
  assign prep_active       = active[prep_index];

  // PREPARED USER
  assign prepared_reply_valid  = replied[prepared_index];
  assign prepared_request      = words[prepared_index];
  assign prepared_window_start = window_start[prepared_index];
  assign prepared_next_sn      = next_sn[prepared_index];
  assign prepared_offset       = offset[prepared_index];
  assign prepared_tid          = tid[prepared_index];
  assign prepared_active       = active[prepared_index];

  // USER AT THE TRANSMIT STAGE
  assign served_index    = served_slot;
  assign served_station  = words[served_slot].station;
  assign served_found    = found[served_slot];
  assign served_queue    = queue[served_slot];
  assign served_next_sn  = next_sn[served_slot];
  assign following_start = start[served_slot + 4'd1];
  assign handed          = handoff_pointer - served_pointer;

  // ENTRY EVENTS
  logic [15:0] allocate;
  logic [15:0] reply_hit;
  logic [15:0] handed_next;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      allocate[e]    = request_held && alloc_index == 4'(e);
      reply_hit[e]   = reply_held[words[e].station[1:0]] && reply[words[e].station[1:0]].tag == 4'(e);
      handed_next[e] = finish && valid[e] && served_slot != 4'(e) && words[e].station == served_station;
    end
  end

  // STATION AT THE PREPARATION POINTER
  // The station of the next request to be examined is kept in a register, loaded from the
  // table when the pointer moves and from the request register when that entry is written,
  // so the binding lookup and the release check start from flops.
  assign prep_following = prep_index + 4'd1;

  always_ff @(posedge clk) begin
    if (prep_take) begin
      station_at_prep <= allocate[prep_following] ? request.station : words[prep_following].station;
    end else if (allocate[prep_index]) begin
      station_at_prep <= request.station;
    end
  end

  // POINTER AND FLAG UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer   <= 5'd0;
      prep_pointer    <= 5'd0;
      handoff_pointer <= 5'd0;
      served_pointer  <= 5'd0;
      query_pointer   <= 5'd0;
      valid           <= 16'd0;
      replied         <= 16'd0;
      waiting         <= 16'd0;
      own_next_valid  <= 16'd0;
    end else begin
      if (request_held) begin
        alloc_pointer <= alloc_pointer + 5'd1;
      end
      if (prep_take) begin
        prep_pointer <= prep_pointer + 5'd1;
      end
      if (handoff) begin
        handoff_pointer <= handoff_pointer + 5'd1;
      end
      if (finish) begin
        served_pointer <= served_pointer + 5'd1;
      end
      if (query_valid) begin
        query_pointer <= query_pointer + 5'd1;
      end
      for (int e = 0; e < 16; e++) begin
        if (allocate[e]) begin
          valid[e]          <= 1'b1;
          replied[e]        <= 1'b0;
          waiting[e]        <= predecessor_valid;
          own_next_valid[e] <= 1'b0;
        end else begin
          if (finish && served_slot == 4'(e)) begin
            valid[e] <= 1'b0;
          end
          if (reply_hit[e]) begin
            replied[e] <= 1'b1;
          end
          if (closed && waiting_on[e] == closed_index) begin
            waiting[e] <= 1'b0;
          end
          if (handed_next[e]) begin
            own_next_valid[e] <= 1'b1;
          end
        end
      end
    end
  end

  // ENTRY DATA
  // The request word, the reply and the next SN are each held behind a clock gate of their
  // own. A next SN handed on by the earlier user of the station overwrites the reply's and
  // is never overwritten by a later reply.
  logic [15:0] word_clk;
  logic [15:0] reply_clk;
  logic [15:0] next_load;
  logic [15:0] next_clk;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    assign next_load[e] = handed_next[e] || (reply_hit[e] && !own_next_valid[e]);

    mre_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[e])
    );

    mre_clock_gate u_reply_gate (
      .clk         (clk),
      .enable      (reply_hit[e]),
      .test_enable (scan_en),
      .gated_clk   (reply_clk[e])
    );

    mre_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_load[e]),
      .test_enable (scan_en),
      .gated_clk   (next_clk[e])
    );

    sr_word_t        stored_word;
    logic [3:0]      stored_waiting_on;
    bank_reply_t     entry_reply;
    logic [27:0]     stored_reply;             // active, TID, offset, window start
    logic [SN_W-1:0] stored_next;

    assign entry_reply = reply[stored_word.station[1:0]];

    always_ff @(posedge word_clk[e]) begin
      stored_word       <= request;
      stored_waiting_on <= predecessor;
    end

    always_ff @(posedge reply_clk[e]) begin
      stored_reply <= {entry_reply.active, entry_reply.tid, entry_reply.offset, entry_reply.window_start};
    end

    always_ff @(posedge next_clk[e]) begin
      stored_next <= handed_next[e] ? finish_next_sn : entry_reply.next_sn;
    end

    assign words[e]        = stored_word;
    assign waiting_on[e]   = stored_waiting_on;
    assign window_start[e] = stored_reply[11:0];
    assign offset[e]       = stored_reply[22:12];
    assign tid[e]          = stored_reply[26:23];
    assign active[e]       = stored_reply[27];
    assign next_sn[e]      = stored_next;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (prep_take && prep_index == 4'(e)) begin
        found[e] <= prep_found;
        queue[e] <= prep_queue;
      end
      if (handoff && prepared_index == 4'(e)) begin
        start[e] <= handoff_start;
      end
    end
  end

  // REQUEST CREDITS
  logic [4:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 5'd16;
      sr_credit    <= 1'b0;
    end else begin
      sr_credit    <= (credits_owed != 5'd0);
      credits_owed <= credits_owed + {4'd0, finish} - {4'd0, credits_owed != 5'd0};
    end
  end

endmodule
