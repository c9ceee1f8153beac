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
  logic [3:0] head_seq [2];
  logic [1:0] head_valid;

  assign input_word = candidate_t'(candidate_data);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      push[s] = candidate_valid & (input_word.slot == 1'(s));
      slot_word = fifo_entry[s][read_pointer[s]];
      head[s] = slot_word;
      head_seq[s] = slot_word.seq;
      head_valid[s] = fifo_count[s] != 4'd0;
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

  assign serve = head_valid[current] & !stale[current] & issue_ok;
  assign issue_end = serve & !issue_word.copy;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pop[s] = stale[s] | (serve & (current == 1'(s)));
    end
  end

  assign table_read = serve & issue_word.copy;
  assign table_read_frame = issue_word.frame;

  // CHARGE
  // A budget stop found here cancels the candidate issued in the same cycle, which is always of the stopped user.
  logic        charge_valid;
  candidate_t  charge_word;
  logic [21:0] spent;
  logic [22:0] charge;
  logic        fits;
  logic        emit_copy;
  logic        user_end;
  logic [10:0] frame_length;
  logic [27:0] frame_address;

  assign frame_length = table_read_data[10:0];
  assign frame_address = table_read_data[38:11];
  assign charge = {1'b0, spent} + {12'd0, frame_length};
  assign fits = charge <= {1'b0, charge_word.budget};
  assign emit_copy = charge_valid & charge_word.copy & fits;
  assign stop = charge_valid & charge_word.copy & !fits;
  assign user_end = charge_valid & !emit_copy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_seq    <= 4'd0;
      charge_valid <= 1'b0;
      spent        <= 22'd0;
    end else begin
      if (stop) begin
        issue_seq <= charge_word.seq + 4'd1;
      end else if (issue_end) begin
        issue_seq <= issue_seq + 4'd1;
      end
      charge_valid <= serve & !stop;
      if (user_end) begin
        spent <= 22'd0;
      end else if (emit_copy) begin
        spent <= charge[21:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      charge_word <= issue_word;
    end
  end

  // DESCRIPTOR WORD
  ds_word_t descriptor;

  always_comb begin
    descriptor.budget_stop = stop;
    descriptor.end_ppdu    = !emit_copy & charge_word.last_user;
    descriptor.end_user    = !emit_copy;
    descriptor.copy        = emit_copy;
    descriptor.retry       = emit_copy & charge_word.retry;
    descriptor.tid         = charge_word.tid;
    descriptor.length      = emit_copy ? frame_length : 11'd0;
    descriptor.address     = emit_copy ? frame_address : 28'd0;
    descriptor.frame       = emit_copy ? charge_word.frame : 11'd0;
    descriptor.sn          = emit_copy ? charge_word.sn : 12'd0;
    descriptor.tag         = charge_word.tag;
    descriptor.user        = charge_word.user;
    descriptor.station     = charge_word.station;
  end

  // SENT NOTIFICATIONS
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
      sent_data.retry       <= emit_copy & charge_word.retry;
      sent_data.sn          <= emit_copy ? charge_word.sn : 12'd0;
    end
  end

  // OUTPUT QUEUE
  // The word in the charge stage counts against the queue, so issue_ok can be a register. ds_ready then drives only the output register, the read side and issue_ok.
  ds_word_t   queue_entry [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic       advance;
  logic       queue_pop;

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
      issue_ok    <= (3'(queue_count_next) + 3'(serve & !stop)) < 3'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (charge_valid) begin
      queue_entry[queue_write] <= descriptor;
    end
  end

  // OUTPUT REGISTER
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
      ds_data <= queue_entry[queue_read];
    end
  end

endmodule
