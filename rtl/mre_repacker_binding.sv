// Queue binding table with intake arbitration and write striping.
module mre_repacker_binding
  import mre_pkg::*;
#(
  parameter int FAIL_LANES = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [3:0]                      head_valid,
  input  logic [3:0][STATION_W-1:0]       head_station,
  input  fail_run_t [3:0][FAIL_LANES-1:0] head_lanes,
  output logic [3:0]                      head_pop,
  input  logic [3:0]                      spare_valid,
  input  logic [3:0][STATION_W-1:0]       spare_station,
  input  logic [3:0]                      spare_release,
  output logic [3:0]                      spare_pop,
  input  logic [3:0]                      back_valid,
  input  logic [3:0][STATION_W-1:0]       back_station,
  output logic                            intake_waiting,
  output logic                            release_waiting,

  input  logic                            read_go,
  input  logic [7:0]                      read_row,

  input  logic [STATION_W-1:0]            look_station,
  output logic                            look_hit,
  output logic [3:0]                      look_queue,
  output logic [6:0]                      look_head,
  output logic [8:0]                      look_skip,
  output logic [6:0]                      look_tail,
  input  logic                            take_valid,
  input  logic [3:0]                      take_queue,

  input  logic                            commit_valid,
  input  logic [3:0]                      commit_queue,
  input  logic [6:0]                      commit_head,
  input  logic [8:0]                      commit_skip,
  input  logic                            close_valid,
  input  logic [3:0]                      close_queue,

  output logic [3:0]                      mem_enable,
  output logic [3:0]                      mem_write,
  output logic [3:0][7:0]                 mem_address,
  output logic [3:0][33:0]                mem_write_data
);

  localparam int GROUPS = (FAIL_LANES + 3) / 4;
  localparam int PASS_W = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  // QUEUE STATE
  logic [15:0]                bound;
  logic [15:0]                in_service;      // a prepared user owns the queue until its end
  logic [15:0][STATION_W-1:0] station;
  logic [15:0][6:0]           tail;
  logic [15:0][6:0]           head;
  logic [15:0][8:0]           skip;
  logic [15:0][6:0]           count;           // tail - head, kept as a register

  // OCCUPANCY
  // The count is held in its own register, so the room flags in front of the intake
  // decision are a compare of flops and not a subtraction of the queue pointers.
  logic [15:0]      empty;
  logic [4:0][15:0] room;                      // room[k][q]: queue q can take k more runs

  for (genvar q = 0; q < 16; q++) begin : g_occupancy
    assign empty[q] = (count[q] == 7'd0);

    for (genvar k = 0; k <= 4; k++) begin : g_room
      assign room[k][q] = (count[q] <= 7'(64 - k));
    end
  end

  // FREE QUEUE
  logic        any_free;
  logic [15:0] free_onehot;                    // lowest unbound queue

  assign any_free    = !(&bound);
  assign free_onehot = ~bound & (bound + 16'd1);

  // LANE GROUPS
  // A beat wider than the four memories is written four lanes per pass.
  logic [3:0][PASS_W-1:0]  pass;
  fail_run_t [3:0][3:0]    group_lanes;
  logic [3:0]              last_group;
  logic [3:0]              release_beat;
  logic [3:0][2:0]         runs;

  for (genvar b = 0; b < 4; b++) begin : g_group
    fail_run_t [FAIL_LANES-1:0] lanes;
    fail_run_t [3:0]            chosen;
    logic [GROUPS-1:0]          more;          // lanes left after pass g

    assign lanes = head_lanes[b];

    for (genvar l = 0; l < 4; l++) begin : g_lane
      fail_run_t [GROUPS-1:0] offered;
      fail_run_t              merged;

      for (genvar g = 0; g < GROUPS; g++) begin : g_pass
        if (4 * g + l < FAIL_LANES) begin : g_used
          assign offered[g] = (32'(pass[b]) == g) ? lanes[4 * g + l] : '0;
        end else begin : g_unused
          assign offered[g] = '0;
        end
      end

      always_comb begin
        merged = '0;
        for (int g = 0; g < GROUPS; g++) begin
          merged = merged | offered[g];
        end
      end

      assign chosen[l] = merged;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_more
      if (4 * g + 4 < FAIL_LANES) begin : g_wide
        assign more[g] = (32'(pass[b]) == g) && lanes[4 * g + 4].valid;
      end else begin : g_last
        assign more[g] = 1'b0;
      end
    end

    assign group_lanes[b]  = chosen;
    assign last_group[b]   = !(|more);
    assign release_beat[b] = (pass[b] == '0) && !lanes[0].valid;
    assign runs[b]         = chosen[3].valid ? 3'd4
                           : chosen[2].valid ? 3'd3
                           : chosen[1].valid ? 3'd2
                           : chosen[0].valid ? 3'd1
                           : 3'd0;
  end

  // BINDING LOOKUP PER BANK
  logic [3:0][15:0] match;
  logic [3:0]       hit;
  logic [3:0]       fits;
  logic [3:0]       serving;
  logic [3:0]       ready;

  for (genvar b = 0; b < 4; b++) begin : g_lookup
    for (genvar q = 0; q < 16; q++) begin : g_queue
      assign match[b][q] = bound[q] && (station[q] == head_station[b]);
    end

    assign hit[b]     = |match[b];
    assign fits[b]    = |(match[b] & room[runs[b]]);
    assign serving[b] = |(match[b] & in_service);
    assign ready[b]   = release_beat[b] ? (head_valid[b] && !(hit[b] && serving[b]))
                                        : (head_valid[b] && (fits[b] || (!hit[b] && any_free)));
  end

  // RELEASE WAITING FOR THE PREPARED STATION
  // A request is not examined while a RELEASE of its station sits in any entry of an intake
  // buffer. The RELEASE therefore never meets a lookup of its own station in one cycle, and it
  // does not wait for the request. The back entry holds only RELEASE beats.
  logic [3:0] release_head_waiting;
  logic [3:0] release_spare_waiting;
  logic [3:0] release_back_waiting;

  for (genvar b = 0; b < 4; b++) begin : g_release_waiting
    assign release_head_waiting[b]  = head_valid[b] && release_beat[b] && (head_station[b] == look_station);
    assign release_spare_waiting[b] = spare_valid[b] && spare_release[b] && (spare_station[b] == look_station);
    assign release_back_waiting[b]  = back_valid[b] && (back_station[b] == look_station);
  end

  assign release_waiting = |{release_head_waiting, release_spare_waiting, release_back_waiting};

  // ROUND ROBIN
  // The grant uses last cycle's blocked flags so that it depends on registers only; the
  // write still checks this cycle's readiness, so a stale grant costs one cycle. The banks
  // after the last granted one are kept as a mask, so the grant is the lowest eligible bank
  // in that mask, else the lowest eligible bank.
  logic [3:0] blocked;
  logic [3:0] after_last;                      // banks above the last granted bank
  logic [3:0] eligible;
  logic [3:0] eligible_after;
  logic [3:0] candidates;
  logic [3:0] grant_onehot;
  logic       grant_valid;
  logic [1:0] grant_bank;
  logic       write_go;

  assign eligible       = head_valid & ~blocked;
  assign eligible_after = eligible & after_last;
  assign candidates     = (|eligible_after) ? eligible_after : eligible;
  assign grant_onehot   = candidates & (~candidates + 4'd1);
  assign grant_valid    = |eligible;
  assign grant_bank     = {grant_onehot[3] || grant_onehot[2], grant_onehot[3] || grant_onehot[1]};
  assign write_go       = grant_valid && (|(grant_onehot & ready)) && !read_go;
  assign intake_waiting = |head_valid;

  // SELECTED BEAT
  // The write decision takes the granted bank's own ready flag. The queue, tail and hit of
  // the write come from the granted bank's match vector, picked before the reductions.
  logic [15:0]            selected_match;
  fail_run_t [3:0]        selected_lanes;
  logic [5:0]             selected_tail;
  logic [3:0]             selected_row_after;
  logic [15:0]            selected_target;
  logic [3:0]             selected_queue;
  logic [2:0]             selected_runs;
  logic                   selected_release;
  logic                   selected_hit;
  logic                   selected_last;
  logic [STATION_W-1:0]   selected_station;
  logic [15:0][3:0]       tail_row_after;      // row of the next stripe, ready before the lookup
  logic [15:0][5:0]       tail_low;
  logic                   appending;
  logic                   releasing;

  assign selected_lanes     = group_lanes[grant_bank];
  assign selected_runs      = runs[grant_bank];
  assign selected_release   = release_beat[grant_bank];
  assign selected_last      = last_group[grant_bank];
  assign selected_station   = head_station[grant_bank];

  for (genvar q = 0; q < 16; q++) begin : g_tail_row
    assign tail_low[q]       = tail[q][5:0];
    assign tail_row_after[q] = tail[q][5:2] + 4'd1;
  end

  always_comb begin
    selected_match = 16'd0;
    for (int b = 0; b < 4; b++) begin
      selected_match = selected_match | (grant_onehot[b] ? match[b] : 16'd0);
    end
    selected_hit       = |selected_match;
    selected_target    = selected_hit ? selected_match : free_onehot;
    selected_tail      = 6'd0;
    selected_row_after = 4'd0;
    selected_queue     = 4'd0;
    for (int q = 0; q < 16; q++) begin
      selected_tail      = selected_tail | (selected_match[q] ? tail_low[q] : 6'd0);
      selected_row_after = selected_row_after | (selected_match[q] ? tail_row_after[q] : 4'd0);
      selected_queue     = selected_queue | (selected_target[q] ? 4'(q) : 4'd0);
    end
  end

  assign appending = write_go && !selected_release;
  assign releasing = write_go && selected_release && selected_hit;

  // RELEASE PASSING A WAITING RUN
  // A RELEASE in the spare entry behind a blocked run beat is applied from there, one bank at
  // a time. Without it a RELEASE behind a run that waits for a free queue deadlocks the engine
  // once every queue is bound. A run of the same station that it passes is discarded with the
  // queue. The intake buffer offers the RELEASE of its back entry here while its spare entry
  // holds a run. The bank and station are picked a cycle ahead into flops, so the queue compare
  // starts from registers. A blocked bank is never granted, and a full buffer takes no beat, so
  // the offered entry cannot change before the pick is used, except by its own pass.
  logic [3:0]           passing;
  logic [3:0]           pass_onehot;
  logic [3:0]           pass_pick;
  logic [STATION_W-1:0] pass_station;
  logic [3:0]           pass_now;
  logic [15:0]          pass_match;
  logic                 pass_hit;
  logic                 pass_serving;
  logic                 pass_go;
  logic [3:0]           discard;

  for (genvar b = 0; b < 4; b++) begin : g_passing
    assign passing[b] = spare_valid[b] && spare_release[b] && head_valid[b] && !release_beat[b] && blocked[b];
  end

  assign pass_onehot = passing & (~passing + 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_pick <= 4'd0;
    end else begin
      pass_pick <= pass_onehot & ~spare_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (pass_onehot[b]) begin
        pass_station <= spare_station[b];
      end
    end
  end

  for (genvar q = 0; q < 16; q++) begin : g_pass_match
    assign pass_match[q] = bound[q] && (station[q] == pass_station);
  end

  assign pass_now     = pass_pick & passing;
  assign pass_hit     = |pass_match;
  assign pass_serving = |(pass_match & in_service);
  assign pass_go      = (|pass_now) && !(pass_hit && pass_serving);
  assign spare_pop    = pass_go ? pass_now : 4'd0;

  for (genvar b = 0; b < 4; b++) begin : g_pop
    assign discard[b]  = spare_pop[b] && (head_station[b] == spare_station[b]);
    assign head_pop[b] = (write_go && (grant_bank == 2'(b)) && (selected_release || selected_last)) || discard[b];
  end

  // WRITE STRIPING
  // Runs go to consecutive entries, so entry tail+l lands in memory (tail+l)%4; a stripe
  // read takes all four memories and holds off intake for that cycle.
  logic [3:0][1:0] lane;
  logic [3:0][3:0] stripe;
  fail_run_t [3:0] lane_run;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lane[m]        = 2'(m) - selected_tail[1:0];
      stripe[m]      = (2'(m) < selected_tail[1:0]) ? selected_row_after : selected_tail[5:2];
      lane_run[m]    = selected_lanes[lane[m]];
      mem_write[m]   = appending && ({1'b0, lane[m]} < selected_runs);
      mem_enable[m]  = read_go || mem_write[m];
      mem_address[m] = read_go ? read_row : {selected_queue, stripe[m]};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_memory
    assign mem_write_data[m] = {lane_run[m].sn, lane_run[m].frame, 2'b00, lane_run[m].length};
  end

  // PREPARATION LOOKUP
  logic [15:0] look_match;

  always_comb begin
    look_queue = 4'd0;
    look_head  = 7'd0;
    look_skip  = 9'd0;
    look_tail  = 7'd0;
    for (int q = 0; q < 16; q++) begin
      look_match[q] = bound[q] && !empty[q] && (station[q] == look_station);
      look_queue = look_queue | (look_match[q] ? 4'(q) : 4'd0);
      look_head = look_head | (look_match[q] ? head[q] : 7'd0);
      look_skip = look_skip | (look_match[q] ? skip[q] : 9'd0);
      look_tail = look_tail | (look_match[q] ? tail[q] : 7'd0);
    end
    look_hit = |look_match;
  end

  // ARBITER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked    <= 4'd0;
      after_last <= 4'b1110;
      pass       <= '0;
    end else begin
      blocked <= head_valid & ~ready;
      if (write_go) begin
        after_last <= {|grant_onehot[2:0], |grant_onehot[1:0], grant_onehot[0], 1'b0};
      end
      for (int b = 0; b < 4; b++) begin
        if (discard[b]) begin
          pass[b] <= '0;
        end else if (write_go && grant_bank == 2'(b)) begin
          if (selected_release || selected_last) begin
            pass[b] <= '0;
          end else begin
            pass[b] <= pass[b] + PASS_W'(1);
          end
        end
      end
    end
  end

  // QUEUE UPDATES
  // A queue unbinds once it is empty and no prepared user holds it. Its pointers return
  // to zero, so a newly bound queue always starts at entry 0.
  logic [15:0]      committing;
  logic [15:0]      appended;
  logic [15:0]      unbinding;
  logic [15:0][6:0] tail_sum;                  // tail and count after the selected beat, formed
  logic [15:0][6:0] count_sum;                 // ahead of the late write decision
  logic [6:0]       commit_tail;
  logic [6:0]       commit_count;
  logic [15:0][6:0] kept_count;

  always_comb begin
    commit_tail = 7'd0;
    for (int q = 0; q < 16; q++) begin
      committing[q] = commit_valid && commit_queue == 4'(q);
      commit_tail   = commit_tail | (committing[q] ? tail[q] : 7'd0);
    end
    commit_count = commit_tail - commit_head;
    for (int q = 0; q < 16; q++) begin
      kept_count[q] = committing[q] ? commit_count : count[q];
      tail_sum[q]   = tail[q] + {4'd0, selected_runs};
      count_sum[q]  = kept_count[q] + {4'd0, selected_runs};
    end
  end

  assign appended  = appending ? selected_target : 16'd0;
  assign unbinding = (releasing ? selected_target : 16'd0) | (pass_go ? pass_match : 16'd0) | (bound & empty & ~in_service);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound      <= 16'd0;
      in_service <= 16'd0;
      tail       <= '0;
      head       <= '0;
      skip       <= '0;
      count      <= '0;
    end else begin
      for (int q = 0; q < 16; q++) begin
        if (take_valid && take_queue == 4'(q)) begin
          in_service[q] <= 1'b1;
        end else if (close_valid && close_queue == 4'(q)) begin
          in_service[q] <= 1'b0;
        end

        if (committing[q]) begin
          head[q] <= commit_head;
          skip[q] <= commit_skip;
        end

        if (appended[q]) begin
          tail[q]  <= tail_sum[q];
          count[q] <= count_sum[q];
          bound[q] <= 1'b1;
        end else if (unbinding[q]) begin
          bound[q] <= 1'b0;
          tail[q]  <= 7'd0;
          head[q]  <= 7'd0;
          skip[q]  <= 9'd0;
          count[q] <= 7'd0;
        end else begin
          count[q] <= kept_count[q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (appended[q] && !selected_hit) begin
        station[q] <= selected_station;
      end
    end
  end

endmodule
