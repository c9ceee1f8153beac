// Request preparation, stripe reads and the head buffers of the retry queues.
module mre_repacker_reader
  import mre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  prep_valid,
  input  logic [3:0]            prep_index,
  input  logic                  prep_reply_valid,
  input  logic [SN_W-1:0]       prep_window_start,
  input  logic                  prep_active,
  output logic                  prep_take,
  output logic                  prep_found,
  output logic [3:0]            prep_queue,

  input  logic                  look_hit,
  input  logic [3:0]            look_queue,
  input  logic [6:0]            look_head,
  input  logic [8:0]            look_skip,
  input  logic [6:0]            look_tail,

  output logic [3:0]            prepared_index,
  output logic [6:0]            prepared_limit,
  output logic                  prepared_found,
  output logic                  prepared_ready,
  input  logic                  prepared_reply_valid,
  input  logic [SN_W-1:0]       prepared_window_start,
  input  logic                  prepared_active,
  input  logic                  handoff,

  input  logic                  user_valid,
  input  logic [3:0]            user_index,
  input  logic                  abort,
  output logic                  user_pending,

  input  logic                  intake_waiting,
  output logic                  read_go,
  output logic [7:0]            read_row,
  input  logic [3:0][33:0]      read_data,

  output logic                  stripe_valid,
  output logic [3:0]            stripe_owner,
  output logic [6:0]            stripe_base,
  output logic [1:0]            stripe_first,
  output logic [3:0]            stripe_usable,
  output logic [3:0][11:0]      stripe_sn,
  output logic [3:0][10:0]      stripe_frame,
  output logic [3:0][8:0]       stripe_last,
  output logic [3:0][8:0]       stripe_start,
  input  logic                  stripe_pop
);

  typedef struct packed {
    logic [3:0]       owner;
    logic [6:0]       base;
    logic [1:0]       first;
    logic [3:0]       usable;
    logic [3:0][11:0] sn;
    logic [3:0][10:0] frame;
    logic [3:0][8:0]  last;                    // run length - 1, the skip of its final SN
    logic [3:0][8:0]  start;
  } stripe_t;

  // PREPARED USER
  // The prepared user's reply state is copied into local registers, one cycle behind the
  // table, so that the read decision does not wait for the table's read multiplexer.
  logic       prepared_valid;
  logic       prepared_taken;
  logic       prepared_replied;
  logic [11:0] prepared_start;
  logic       prepared_enabled;
  logic [3:0] prepared_queue;
  logic [6:0] prepared_head;
  logic [8:0] prepared_skip;
  logic       prepared_scan;

  assign prep_take    = prep_valid && !prepared_valid;
  assign prep_found   = look_hit;
  assign prep_queue   = look_queue;

  // CURSOR
  logic       cursor_active;
  logic [3:0] cursor_owner;
  logic [3:0] cursor_queue;
  logic [6:0] cursor_position;
  logic [4:0] cursor_last;
  logic [1:0] cursor_last_low;
  logic       cursor_first;
  logic [1:0] cursor_head_low;
  logic [8:0] cursor_skip;
  logic [11:0] cursor_window_start;
  logic       cursor_take;

  assign prepared_scan  = prepared_found && prepared_enabled;
  assign cursor_take    = prepared_valid && !prepared_taken && prepared_replied && prepared_scan && !cursor_active;
  assign prepared_ready = prepared_valid && prepared_replied && (prepared_taken || !prepared_scan || cursor_take);

  always_ff @(posedge clk) begin
    if (prep_take) begin
      prepared_replied <= prep_reply_valid;
      prepared_start   <= prep_window_start;
      prepared_enabled <= prep_active;
    end else begin
      prepared_replied <= prepared_reply_valid;
      prepared_start   <= prepared_window_start;
      prepared_enabled <= prepared_active;
    end
  end

  // IN FLIGHT READ
  logic        flight_valid;
  logic [3:0]  flight_owner;
  logic [6:0]  flight_base;
  logic [1:0]  flight_low;
  logic [1:0]  flight_high;
  logic [8:0]  flight_skip;
  logic [11:0] flight_window_start;

  // HEAD BUFFERS
  logic [1:0]      slot_valid;
  stripe_t [1:0]   slot;
  logic [1:0][3:0] slot_owner;
  logic            head_slot;

  // READ ISSUE
  // A stripe read may take the memories from intake only after three cycles without a read.
  logic [1:0]  since_read;
  logic        next_active;
  logic [3:0]  next_owner;
  logic [3:0]  next_queue;
  logic [6:0]  next_position;
  logic [4:0]  next_last;
  logic [1:0]  next_last_low;
  logic        next_first;
  logic [1:0]  next_head_low;
  logic [8:0]  next_skip;
  logic [11:0] next_window_start;
  logic [6:0]  limit_minus_one;
  logic        next_is_last;
  logic        read_want;
  logic        buffer_room;

  assign limit_minus_one = prepared_limit - 7'd1;

  always_comb begin
    if (cursor_take) begin
      next_active       = 1'b1;
      next_owner        = prepared_index;
      next_queue        = prepared_queue;
      next_position     = {prepared_head[6:2], 2'b00};
      next_last         = limit_minus_one[6:2];
      next_last_low     = limit_minus_one[1:0];
      next_first        = 1'b1;
      next_head_low     = prepared_head[1:0];
      next_skip         = prepared_skip;
      next_window_start = prepared_start;
    end else begin
      next_active       = cursor_active;
      next_owner        = cursor_owner;
      next_queue        = cursor_queue;
      next_position     = cursor_position;
      next_last         = cursor_last;
      next_last_low     = cursor_last_low;
      next_first        = cursor_first;
      next_head_low     = cursor_head_low;
      next_skip         = cursor_skip;
      next_window_start = cursor_window_start;
    end
  end

  assign next_is_last = (next_position[6:2] == next_last);
  assign buffer_room  = ({1'b0, slot_valid[0]} + {1'b0, slot_valid[1]} + {1'b0, flight_valid}) < 2'd2;
  assign read_want    = next_active && !(abort && next_owner == user_index) && buffer_room;
  assign read_go      = read_want && (!intake_waiting || since_read == 2'd3);
  assign read_row     = {next_queue, next_position[5:2]};

  // PREPARATION AND CURSOR STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared_valid <= 1'b0;
      prepared_taken <= 1'b0;
      cursor_active  <= 1'b0;
      flight_valid   <= 1'b0;
      since_read     <= 2'd3;
    end else begin
      if (prep_take) begin
        prepared_valid <= 1'b1;
        prepared_taken <= 1'b0;
      end else if (handoff) begin
        prepared_valid <= 1'b0;
      end else if (cursor_take) begin
        prepared_taken <= 1'b1;
      end

      if (read_go) begin
        cursor_active <= !next_is_last;
      end else if (abort && next_owner == user_index) begin
        cursor_active <= 1'b0;
      end else begin
        cursor_active <= next_active;
      end

      flight_valid <= read_go;

      if (read_go) begin
        since_read <= 2'd0;
      end else if (since_read != 2'd3) begin
        since_read <= since_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prep_take) begin
      prepared_index <= prep_index;
      prepared_found <= look_hit;
      prepared_queue <= look_queue;
      prepared_head  <= look_head;
      prepared_skip  <= look_skip;
      prepared_limit <= look_tail;
    end
    if (cursor_take || read_go) begin
      cursor_owner        <= next_owner;
      cursor_queue        <= next_queue;
      cursor_last         <= next_last;
      cursor_last_low     <= next_last_low;
      cursor_head_low     <= next_head_low;
      cursor_skip         <= next_skip;
      cursor_window_start <= next_window_start;
      cursor_position     <= read_go ? next_position + 7'd4 : next_position;
      cursor_first        <= next_first && !read_go;
    end
    if (read_go) begin
      flight_owner        <= next_owner;
      flight_base         <= next_position;
      flight_low          <= next_first ? next_head_low : 2'd0;
      flight_high         <= next_is_last ? next_last_low : 2'd3;
      flight_skip         <= next_first ? next_skip : 9'd0;
      flight_window_start <= next_window_start;
    end
  end

  // ENTRY CONDITIONING
  // Retries behind the window start are dropped here: an entry wholly behind is not
  // usable, and one that straddles the window start begins at the first SN inside it.
  // An SN exactly 2048 away from the window start counts as behind.
  stripe_t          arriving;
  logic [3:0][11:0] behind_by;
  logic [3:0]       behind;
  logic [3:0]       wholly_behind;
  logic [3:0][8:0]  head_skip;
  logic [3:0]       in_range;
  logic             owner_live;
  logic             push;

  assign arriving.owner = flight_owner;
  assign arriving.base  = flight_base;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_skip[i] = (2'(i) == flight_low) ? flight_skip : 9'd0;
      in_range[i]  = (2'(i) >= flight_low) && (2'(i) <= flight_high);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign arriving.sn[i]    = read_data[i][33:22];
    assign arriving.frame[i] = read_data[i][21:11];
    assign arriving.last[i]  = read_data[i][8:0] - 9'd1;
    assign behind_by[i]      = flight_window_start - arriving.sn[i];
    assign behind[i]         = (behind_by[i] != 12'd0) && (!behind_by[i][11] || behind_by[i][10:0] == 11'd0);
    assign wholly_behind[i]  = behind[i] && ((behind_by[i][11:9] != 3'd0) || (behind_by[i][8:0] > arriving.last[i]));
    assign arriving.start[i] = (behind[i] && behind_by[i][8:0] > head_skip[i]) ? behind_by[i][8:0] : head_skip[i];
  end

  assign arriving.usable = in_range & ~wholly_behind;
  assign arriving.first  = arriving.usable[0] ? 2'd0
                         : arriving.usable[1] ? 2'd1
                         : arriving.usable[2] ? 2'd2
                         : 2'd3;

  assign owner_live = (user_valid && flight_owner == user_index && !abort) || (prepared_valid && flight_owner == prepared_index);
  // A stripe with no usable entry is still stored, so that the buffer write does not wait
  // for the window compare. The generator drops it unread.
  assign push       = flight_valid && owner_live;

  // BUFFER UPDATE
  // The two head buffers form a ring. A stripe is written into the free buffer as soon
  // as it arrives, and the late pop, abort and usable decisions move only the valid bits
  // and the head pointer. Stripes of an aborted user are always the oldest.
  logic       write_slot;
  logic       head_keep;
  logic       other_keep;

  assign write_slot = slot_valid[head_slot] ? !head_slot : head_slot;
  assign head_keep  = slot_valid[head_slot] && !stripe_pop && !(abort && slot_owner[head_slot] == user_index);
  assign other_keep = slot_valid[!head_slot] && !(abort && slot_owner[!head_slot] == user_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      head_slot  <= 1'b0;
    end else begin
      slot_valid[head_slot]  <= head_keep || (push && write_slot == head_slot);
      slot_valid[!head_slot] <= other_keep || (push && write_slot != head_slot);
      if (!head_keep) begin
        if (other_keep) begin
          head_slot <= !head_slot;
        end else if (push) begin
          head_slot <= write_slot;
        end
      end
    end
  end

  logic [1:0] slot_clk;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    mre_clock_gate u_gate (
      .clk         (clk),
      .enable      (flight_valid && write_slot == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );

    stripe_t stored;

    always_ff @(posedge slot_clk[k]) begin
      stored <= arriving;
    end

    assign slot[k]       = stored;
    assign slot_owner[k] = stored.owner;
  end

  // OUTPUTS
  stripe_t head;

  assign head          = slot[head_slot];
  assign stripe_valid  = slot_valid[head_slot];
  assign stripe_owner  = head.owner;
  assign stripe_base   = head.base;
  assign stripe_first  = head.first;
  assign stripe_usable = head.usable;
  assign stripe_sn     = head.sn;
  assign stripe_frame  = head.frame;
  assign stripe_last   = head.last;
  assign stripe_start  = head.start;

  assign user_pending = (cursor_active && cursor_owner == user_index)
                     || (flight_valid && flight_owner == user_index)
                     || (slot_valid[0] && slot_owner[0] == user_index)
                     || (slot_valid[1] && slot_owner[1] == user_index);

endmodule
