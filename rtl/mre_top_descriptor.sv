// Descriptor stage that charges each candidate against its user's byte budget.
module mre_top_descriptor
  import mre_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        candidate_valid,
  input  logic [81:0] candidate_data,
  output logic [1:0]  candidate_credit,

  output logic        sent_valid,
  output sent_t       sent_data,

  output logic        table_read,
  output logic [10:0] table_read_frame,
  input  logic [38:0] table_read_data,

  output logic        ds_valid,
  input  logic        ds_ready,
  output logic [95:0] ds_data,

  output logic        transfer_pulse
);

  localparam int FIFO_DEPTH = 8;
  localparam int QUEUE_DEPTH = 3;

  // CANDIDATE FIFOS
  // Candidates go into the FIFOs straight from the repacker's output register. A register in front would make the refill loop of a three-copy user one cycle too long.
  candidate_t input_word;
  candidate_t fifo_entry [2][FIFO_DEPTH];
  logic [2:0] write_pointer [2];
  logic [2:0] read_pointer [2];
  logic [3:0] fifo_count [2];
  logic [1:0] push;
  logic [1:0] pop;
  candidate_t slot_word;
  candidate_t head [2];
  logic [1:0] head_valid;

  assign input_word = candidate_t'(candidate_data);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      push[s] = candidate_valid & (input_word.slot == 1'(s));
      slot_word = fifo_entry[s][read_pointer[s]];
      head[s] = slot_word;
      head_valid[s] = fifo_count[s] != 4'd0;
    end
  end

  // HEAD FIELDS
  // Sequence, copy bit and frame of each head are also held in registers, loaded with the entry that
  // will be at the head after this cycle. The issue decision and the table address then start from
  // registers and not from the read pointer's multiplexer.
  candidate_t same_word;
  candidate_t following_word;
  logic [3:0]  head_seq [2];
  logic        head_copy [2];
  logic [10:0] head_frame [2];
  logic [3:0]  following_seq [2];
  logic        following_copy [2];
  logic [10:0] following_frame [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (push[s] && write_pointer[s] == read_pointer[s]) begin
        same_word = input_word;
      end else begin
        same_word = fifo_entry[s][read_pointer[s]];
      end
      if (!pop[s]) begin
        following_word = same_word;
      end else if (push[s] && write_pointer[s] == read_pointer[s] + 3'd1) begin
        following_word = input_word;
      end else begin
        following_word = fifo_entry[s][read_pointer[s] + 3'd1];
      end
      following_seq[s]   = following_word.seq;
      following_copy[s]  = following_word.copy;
      following_frame[s] = following_word.frame;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      head_seq[s]   <= following_seq[s];
      head_copy[s]  <= following_copy[s];
      head_frame[s] <= following_frame[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < 2; s++) begin
        write_pointer[s] <= 3'd0;
        read_pointer[s]  <= 3'd0;
        fifo_count[s]    <= 4'd0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        write_pointer[s] <= write_pointer[s] + 3'(push[s]);
        read_pointer[s]  <= read_pointer[s] + 3'(pop[s]);
        fifo_count[s]    <= fifo_count[s] + 4'(push[s]) - 4'(pop[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (push[s]) begin
        fifo_entry[s][write_pointer[s]] <= input_word;
      end
    end
  end

  // CANDIDATE CREDITS
  // Credits still owed start at the FIFO depth, so the first credits after reset come out one a cycle.
  logic [3:0] credit_owed [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < 2; s++) begin
        credit_owed[s] <= 4'(FIFO_DEPTH);
      end
      candidate_credit <= 2'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        credit_owed[s]      <= credit_owed[s] - 4'(credit_owed[s] != 4'd0) + 4'(pop[s]);
        candidate_credit[s] <= credit_owed[s] != 4'd0;
      end
    end
  end

  // ISSUE
  logic [3:0] issue_seq;        // request being served
  logic       current;          // its slot
  logic [3:0] expected [2];
  logic [1:0] stale;
  candidate_t issue_word;
  logic       issue_ok;         // room for one more word in the output queue
  logic       serve;
  logic       issue_end;
  logic       stop;

  assign current = issue_seq[0];
  assign issue_word = head[current];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      expected[s] = (current == 1'(s)) ? issue_seq : issue_seq + 4'd1;
      stale[s] = head_valid[s] & (head_seq[s] != expected[s]);
    end
  end

  // The current slot's fields are picked with constant indices. A variable index lets synthesis move
  // issue_seq into a memory read port and leave an unnamed copy of that register.
  logic        current_copy;
  logic [10:0] current_frame;

  assign current_copy = current ? head_copy[1] : head_copy[0];
  assign current_frame = current ? head_frame[1] : head_frame[0];

  assign serve = head_valid[current] & !stale[current] & issue_ok;
  assign issue_end = serve & !current_copy;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pop[s] = stale[s] | (serve & (current == 1'(s)));
    end
  end

  assign table_read = serve & current_copy;
  assign table_read_frame = current_frame;

  // CHARGE
  // The budget is kept as the bytes left for the user. A frame is at most 2047 bytes, so only the
  // low 11 bits meet the table's read data. Their borrow is registered and taken from the upper
  // part a cycle later, so the upper part never waits for the table.
  logic        charge_valid;
  candidate_t  charge_word;
  logic [3:0]  charge_following;    // sequence after the word in charge
  logic        opens_user;          // the word in charge is its user's first
  logic [10:0] left_lower;          // bytes left before the word in charge, unless it opens its user
  logic [10:0] left_upper;
  logic        left_borrow;         // still to be taken from left_upper
  logic [10:0] lower_left;
  logic [10:0] upper_base;
  logic        upper_borrow;
  logic [10:0] upper_left;
  logic        upper_any;
  logic [11:0] lower_difference;    // borrow and the low 11 bits of the bytes left after this frame
  logic        fits;
  logic        emit_copy;
  logic        user_end;
  logic [10:0] frame_length;
  logic [27:0] frame_address;

  assign frame_length = table_read_data[10:0];
  assign frame_address = table_read_data[38:11];

  assign lower_left = opens_user ? charge_word.budget[10:0] : left_lower;
  assign upper_base = opens_user ? charge_word.budget[21:11] : left_upper;
  assign upper_borrow = !opens_user & left_borrow;
  assign upper_left = upper_base - 11'(upper_borrow);
  assign upper_any = upper_base != 11'(upper_borrow);
  assign lower_difference = {1'b0, lower_left} - {1'b0, frame_length};
  assign fits = upper_any | !lower_difference[11];
  assign emit_copy = charge_valid & charge_word.copy & fits;
  assign stop = charge_valid & charge_word.copy & !fits;
  assign user_end = charge_valid & !emit_copy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_seq    <= 4'd0;
      charge_valid <= 1'b0;
      opens_user   <= 1'b1;
    end else begin
      if (stop) begin
        issue_seq <= charge_following;
      end else if (issue_end) begin
        issue_seq <= issue_seq + 4'd1;
      end
      charge_valid <= serve & !stop;
      if (charge_valid) begin
        opens_user <= user_end;
      end
    end
  end

  // Only a copy that fits leaves its user open, so the bytes left are loaded for every word in charge.
  always_ff @(posedge clk) begin
    if (serve) begin
      charge_word      <= issue_word;
      charge_following <= issue_seq + 4'd1;
    end
    if (charge_valid) begin
      left_lower  <= lower_difference[10:0];
      left_upper  <= upper_left;
      left_borrow <= lower_difference[11];
    end
  end

  // QUEUE WORD
  // The queue takes the fields as read and the fit result as one bit, and the descriptor is formed
  // on the way out, so the fit decision reaches three queue bits and not the whole word.
  typedef struct packed {
    logic        fits;
    logic        copy;
    logic        last_user;
    logic        retry;
    logic [3:0]  tid;
    logic [10:0] length;
    logic [27:0] address;
    logic [10:0] frame;
    logic [11:0] sn;
    logic [12:0] tag;
    logic [3:0]  user;
    logic [7:0]  station;
  } queue_word_t;

  queue_word_t queued;

  always_comb begin
    queued.fits      = fits;
    queued.copy      = charge_word.copy;
    queued.last_user = charge_word.last_user;
    queued.retry     = charge_word.retry;
    queued.tid       = charge_word.tid;
    queued.length    = frame_length;
    queued.address   = frame_address;
    queued.frame     = charge_word.frame;
    queued.sn        = charge_word.sn;
    queued.tag       = charge_word.tag;
    queued.user      = charge_word.user;
    queued.station   = charge_word.station;
  end

  // SENT NOTIFICATIONS
  // Retry and SN are read only with a copy, so an end notification carries them unmasked and the
  // fit decision reaches only its two flags.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= charge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (charge_valid) begin
      sent_data.end_user    <= user_end;
      sent_data.budget_stop <= stop;
      sent_data.slot        <= charge_word.slot;
      sent_data.retry       <= charge_word.retry;
      sent_data.sn          <= charge_word.sn;
    end
  end

  // OUTPUT QUEUE
  // The word in the charge stage counts against the queue, so issue_ok can be a register. ds_ready then drives only the output register, the read side and issue_ok.
  queue_word_t queue_entry [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        advance;
  logic        queue_pop;

  assign advance = !ds_valid | ds_ready;
  assign queue_pop = advance & (queue_count != 2'd0);
  assign queue_count_next = queue_count + 2'(charge_valid) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 2'd0;
      issue_ok    <= 1'b0;
    end else begin
      if (charge_valid) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count_next;
      issue_ok    <= stop ? (queue_count_next < 2'(QUEUE_DEPTH)) : ((3'(queue_count_next) + 3'(serve)) < 3'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (charge_valid) begin
      queue_entry[queue_write] <= queued;
    end
  end

  // OUTPUT REGISTER
  queue_word_t queue_head;
  ds_word_t    descriptor;
  logic        emitted;

  always_comb begin
    case (queue_read)
      2'd0: queue_head = queue_entry[0];
      2'd1: queue_head = queue_entry[1];
      default: queue_head = queue_entry[2];
    endcase
  end

  assign emitted = queue_head.copy & queue_head.fits;

  always_comb begin
    descriptor.budget_stop = queue_head.copy & !queue_head.fits;
    descriptor.end_ppdu    = !emitted & queue_head.last_user;
    descriptor.end_user    = !emitted;
    descriptor.copy        = emitted;
    descriptor.retry       = emitted & queue_head.retry;
    descriptor.tid         = queue_head.tid;
    descriptor.length      = emitted ? queue_head.length : 11'd0;
    descriptor.address     = emitted ? queue_head.address : 28'd0;
    descriptor.frame       = emitted ? queue_head.frame : 11'd0;
    descriptor.sn          = emitted ? queue_head.sn : 12'd0;
    descriptor.tag         = queue_head.tag;
    descriptor.user        = queue_head.user;
    descriptor.station     = queue_head.station;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ds_valid       <= 1'b0;
      transfer_pulse <= 1'b0;
    end else begin
      if (advance) begin
        ds_valid <= queue_count != 2'd0;
      end
      transfer_pulse <= ds_valid & ds_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      ds_data <= descriptor;
    end
  end

endmodule
