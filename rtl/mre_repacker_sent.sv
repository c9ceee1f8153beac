// Sent tracking of offered candidates, queue commits and the rewind after a budget stop.
module mre_repacker_sent
  import mre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 tx_valid,
  input  logic [15:0]          tx_data,

  input  logic                 record_write,
  input  logic                 record_retry,
  input  logic                 record_end,
  input  logic                 record_commit,
  input  logic [6:0]           record_head,
  input  logic [8:0]           record_skip,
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

  // The free record at the write pointer is written every cycle, and the write pointer
  // alone keeps it, so the late issue decision drives no enables here.
  always_ff @(posedge clk) begin
    if (record_room) begin
      records[write_pointer[3:0]] <= '{
        retry:     record_retry,
        finish:    record_end,
        commit:    record_commit,
        head:      record_head,
        skip:      record_skip,
        bank:      record_bank,
        run_start: record_run_start
      };
    end
  end

  // SENT EVENTS
  // Copies are sent in offer order, so the oldest record always describes the copy on tx.
  logic copy;
  logic stop;

  assign copy   = tx_held && !tx_word.end_user;
  assign finish = tx_held && tx_word.end_user;
  assign stop   = finish && tx_word.budget_stop;
  assign abort  = finish && user_valid && user_index == served_index;

  assign commit_valid = served_found && ((copy && oldest.retry) || (finish && !stop && oldest.finish && oldest.commit));
  assign commit_queue = served_queue;
  assign commit_head  = oldest.head;
  assign commit_skip  = oldest.skip;
  assign close_valid  = finish && served_found;
  assign close_queue  = served_queue;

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
  // Every unresolved run start may still become one report. The count is registered with
  // this cycle's record added; a resolved record leaves it a cycle late, which errs on the
  // safe side.
  logic [15:0]     live;
  logic [3:0][4:0] counted;
  logic [3:0]      written;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      live[i] = ({1'b0, 4'(i) - read_pointer[3:0]} < held);
    end
    for (int b = 0; b < 4; b++) begin
      written[b] = record_write && record_run_start && record_bank == 2'(b);
      counted[b] = 5'd0;
      for (int i = 0; i < 16; i++) begin
        counted[b] = counted[b] + {4'd0, live[i] && records[i].run_start && records[i].bank == 2'(b)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        reserved[b] <= counted[b] + {4'd0, written[b]};
      end
    end
  end

endmodule
