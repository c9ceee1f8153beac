// Sent tracking of offered candidates, queue commits and the rewind after a budget stop.
module mre_repacker_sent
  import mre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 tx_valid,
  input  logic [15:0]          tx_data,

  input  logic                 record_write,
  input  logic                 record_retry,
  input  logic                 record_end,
  input  logic                 record_commit,
  input  logic [6:0]           record_head,
  input  logic [8:0]           record_skip,
  input  logic                 record_done,
  input  logic [1:0]           record_bank,
  input  logic                 record_run_start,
  output logic [4:0]           record_pointer,
  output logic                 record_room,
  output logic [3:0][4:0]      reserved,

  input  logic [3:0]           served_index,
  input  logic [STATION_W-1:0] served_station,
  input  logic                 served_found,
  input  logic [3:0]           served_queue,
  input  logic [SN_W-1:0]      served_next_sn,
  input  logic [4:0]           following_start,
  input  logic [4:0]           handed,

  input  logic                 user_valid,
  input  logic [3:0]           user_index,
  output logic                 abort,

  output logic                 commit_valid,
  output logic [3:0]           commit_queue,
  output logic [6:0]           commit_head,
  output logic [8:0]           commit_skip,
  output logic                 close_valid,
  output logic [3:0]           close_queue,
  output logic                 closed,
  output logic [3:0]           closed_index,

  output logic                 finish,
  output logic [SN_W-1:0]      finish_next_sn,

  output logic                 sent_copy,
  output logic [SN_W-1:0]      sent_sn,
  output logic                 sent_fresh,
  output logic [STATION_W-1:0] sent_station
);

  typedef struct packed {
    logic       retry;
    logic       finish;
    logic       commit;
    logic [6:0] head;
    logic [8:0] skip;
    logic       done;                      // a retry at the last SN of its entry
    logic [1:0] bank;
    logic       run_start;
  } record_t;

  // TRANSMIT INPUT REGISTER
  logic  tx_held;
  sent_t tx_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_held <= 1'b0;
    end else begin
      tx_held <= tx_valid;
    end
  end

  always_ff @(posedge clk) begin
    tx_word <= tx_data;
  end

  // RECORD BUFFER
  record_t [15:0] records;
  logic [4:0]     write_pointer;
  logic [4:0]     read_pointer;
  logic [4:0]     held;
  record_t        oldest;

  assign held           = write_pointer - read_pointer;
  assign record_room    = (held != 5'd16);
  assign record_pointer = write_pointer;
  assign oldest         = records[read_pointer[3:0]];

  // The free record at the write pointer is clocked in every cycle, and the write pointer
  // alone keeps it, so the late issue decision reaches no gate enable.
  record_t     incoming;
  logic [15:0] record_load;
  logic [15:0] record_clk;

  assign incoming = {record_retry, record_end, record_commit, record_head, record_skip, record_done, record_bank, record_run_start};

  for (genvar i = 0; i < 16; i++) begin : g_record
    assign record_load[i] = record_room && write_pointer[3:0] == 4'(i);

    mre_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_load[i]),
      .test_enable (scan_en),
      .gated_clk   (record_clk[i])
    );

    record_t stored;

    always_ff @(posedge record_clk[i]) begin
      stored <= incoming;
    end

    assign records[i] = stored;
  end

  // SENT EVENTS
  // Copies are sent in offer order, so the oldest record always describes the copy on tx.
  logic copy;
  logic stop;

  assign copy   = tx_held && !tx_word.end_user;
  assign finish = tx_held && tx_word.end_user;
  assign stop   = finish && tx_word.budget_stop;
  assign abort  = finish && user_valid && user_index == served_index;

  // QUEUE COMMIT
  // Commits and closes reach the binding table a cycle after the transmit register, which
  // takes the record read off the path to the queue pointers. The same-station wait in the
  // request table is released by the registered end for the same reason.
  // A sent retry moves the head past its own SN. Every end of a user that examined the queue
  // commits the oldest record's position, which after a budget stop is the stopped copy's. The
  // entries discarded behind the window start therefore leave whatever ends the user.
  logic retire;

  assign retire = copy && oldest.retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      close_valid  <= 1'b0;
      closed       <= 1'b0;
    end else begin
      commit_valid <= served_found && (retire || (finish && oldest.commit && (stop || oldest.finish)));
      close_valid  <= finish && served_found;
      closed       <= finish;
    end
  end

  always_ff @(posedge clk) begin
    commit_queue <= served_queue;
    commit_head  <= oldest.head + {6'd0, retire && oldest.done};
    commit_skip  <= (retire && oldest.done) ? 9'd0 : oldest.skip + {8'd0, retire};
    closed_index <= served_index;
  end

  assign close_queue = commit_queue;

  // REWIND
  // After a budget stop the user's unsent records are dropped: up to the first record of
  // the following user when it has been handed over, else everything written so far.
  logic [4:0] rewound_pointer;

  assign rewound_pointer = (handed >= 5'd2) ? following_start : write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
    end else begin
      if (record_write) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (stop) begin
        read_pointer <= rewound_pointer;
      end else if (copy || finish) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  // OWN NEXT SEQUENCE NUMBER
  logic            fresh_seen;
  logic [SN_W-1:0] fresh_next;

  assign finish_next_sn = fresh_seen ? fresh_next : served_next_sn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_seen <= 1'b0;
    end else if (finish) begin
      fresh_seen <= 1'b0;
    end else if (copy && !tx_word.retry) begin
      fresh_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (copy && !tx_word.retry) begin
      fresh_next <= tx_word.sn + 12'd1;
    end
  end

  // REPORT EVENTS
  assign sent_copy    = copy;
  assign sent_sn      = tx_word.sn;
  assign sent_fresh   = !tx_word.retry;
  assign sent_station = served_station;

  // REPORT RESERVATIONS
  // Every unresolved run start may still become one report. The count of the records held
  // and the run start written in this cycle are registered apart and added after the
  // registers, so the late issue decision does not ride through the count. A resolved
  // record leaves the count a cycle late, which errs on the safe side.
  logic [15:0]          live;
  logic [3:0][15:0]     counting;
  logic [3:0][7:0][1:0] pair_sum;
  logic [3:0][3:0][2:0] quad_sum;
  logic [3:0][1:0][3:0] half_sum;
  logic [3:0][4:0]      counted;
  logic [3:0][4:0]      counted_held;
  logic [3:0]           written;
  logic [3:0]           written_held;

  // Count tree per bank
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      live[i] = ({1'b0, 4'(i) - read_pointer[3:0]} < held);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_count
    for (genvar i = 0; i < 16; i++) begin : g_record
      assign counting[b][i] = live[i] && records[i].run_start && records[i].bank == 2'(b);
    end

    for (genvar i = 0; i < 8; i++) begin : g_pair
      assign pair_sum[b][i] = {1'b0, counting[b][2 * i]} + {1'b0, counting[b][2 * i + 1]};
    end

    for (genvar i = 0; i < 4; i++) begin : g_quad
      assign quad_sum[b][i] = {1'b0, pair_sum[b][2 * i]} + {1'b0, pair_sum[b][2 * i + 1]};
    end

    for (genvar i = 0; i < 2; i++) begin : g_half
      assign half_sum[b][i] = {1'b0, quad_sum[b][2 * i]} + {1'b0, quad_sum[b][2 * i + 1]};
    end

    assign counted[b] = {1'b0, half_sum[b][0]} + {1'b0, half_sum[b][1]};
    assign written[b] = record_write && record_run_start && record_bank == 2'(b);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_held <= '0;
      written_held <= '0;
    end else begin
      counted_held <= counted;
      written_held <= written;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reserved[b] = counted_held[b] + {4'd0, written_held[b]};
    end
  end

endmodule
