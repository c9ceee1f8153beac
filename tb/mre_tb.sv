`timescale 1ns/1ps

module mre_tb;

  import mre_pkg::*;
  import mre_ref_model::*;

  // The repacker's lookup 3 cycles after acceptance sees every queue write made up to that edge, so a
  // queue write at edge n is first seen by a request accepted at edge n - 3.
  localparam int REQUEST_LOOKUP = 3;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RESET_ACT         = 3;     // edges before a reset is judged at the outputs
  localparam int RING_TIMEOUT      = 4000;  // clk cycles for one ring access

  // CLOCKS AND RESETS
  logic clk        = 0;
  logic ring_clk   = 0;
  logic rst_n      = 0;
  logic ring_rst_n = 0;
  real  period_ns  = 1.0416;
  real  ring_phase_ns;

  // PORTS
  logic         ba_valid      = 0;
  logic         ba_ready;
  ba_word_t     ba_data       = '0;
  logic         gq_valid      = 0;
  logic         gq_ready;
  gq_word_t     gq_data       = '0;
  logic         sr_valid      = 0;
  logic         sr_ready;
  sr_word_t     sr_data       = '0;
  logic         ds_valid;
  logic         ds_ready      = 0;
  logic [95:0]  ds_data;
  logic         ring_in_valid = 0;
  ring_word_t   ring_in_data  = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [7:0]   scan_out;

  mre_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ba_valid       (ba_valid),
    .ba_ready       (ba_ready),
    .ba_data        (ba_data),
    .gq_valid       (gq_valid),
    .gq_ready       (gq_ready),
    .gq_data        (gq_data),
    .sr_valid       (sr_valid),
    .sr_ready       (sr_ready),
    .sr_data        (sr_data),
    .ds_valid       (ds_valid),
    .ds_ready       (ds_ready),
    .ds_data        (ds_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  string    test_name;
  int       seed;
  int       errors;
  longint   cycle;
  mre_model model;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0416;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    ring_phase_ns = real'($urandom_range(9999)) / 1000.0;
  end

  initial begin
    #(period_ns / 2.0);
    forever begin
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(ring_phase_ns);
    forever begin
      ring_clk = 1;
      #5.0;
      ring_clk = 0;
      #5.0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, message);
  endfunction

  task automatic step(int n);
    repeat (n) @(negedge clk);
  endtask

  // STATION NUMBERS
  // Station bits [1:0] select the bank and bits [7:2] are the index inside it.
  function automatic int bank_of(int s);
    return s % 4;
  endfunction

  function automatic int station_of(int bank, int index);
    return 4 * index + bank;
  endfunction

  // HAZARD COUNTERS
  // A directed case counts the events that show its hazard was reached, and fails when one stays
  // at zero, so that a change of station numbering cannot leave it passing on an easier path.
  int hazard [string];

  function automatic void hazard_seen(string name);
    if (!hazard.exists(name))
      hazard[name] = 0;
    hazard[name]++;
  endfunction

  function automatic void expect_hazard(string name);
    int count;
    count = hazard.exists(name) ? hazard[name] : 0;
    $display("hazard %s reached %0d times", name, count);
    if (count == 0)
      fail($sformatf("hazard %s was never reached", name));
  endfunction

  // BLOCK-ACK DRIVER
  ba_word_t ba_fifo [$];
  int       ba_stall;
  longint   ba_accept_log [$];
  int       ba_accepted = 0;

  always @(posedge clk) begin
    if (ba_valid && ba_ready) begin
      ba_accepted++;
      ba_accept_log.push_back(cycle);
    end
    if (!ba_valid || ba_ready) begin
      if (ba_fifo.size() > 0 && $urandom_range(99) >= ba_stall) begin
        ba_data  <= ba_fifo.pop_front();
        ba_valid <= 1;
      end
      else
        ba_valid <= 0;
    end
  end

  // ENQUEUE DRIVER
  gq_word_t gq_fifo [$];
  int       gq_stall;

  always @(posedge clk) begin
    if (!gq_valid || gq_ready) begin
      if (gq_fifo.size() > 0 && $urandom_range(99) >= gq_stall) begin
        gq_data  <= gq_fifo.pop_front();
        gq_valid <= 1;
      end
      else
        gq_valid <= 0;
    end
  end

  // REQUEST DRIVER
  sr_word_t sr_fifo [$];
  int       sr_stall;
  longint   sr_accept_log [$];
  int       sr_entries;                 // requests since the core reset, each taking entry sr_entries % 16
  int       last_query_entry [4];       // table entry of the last query sent to each bank

  always @(posedge clk) begin
    if (sr_valid && sr_ready) begin
      int bank;
      bank = bank_of(int'(sr_data.station));
      if (last_query_entry[bank] == sr_entries % 16)
        hazard_seen("reply_reuse");
      last_query_entry[bank] = sr_entries % 16;
      sr_entries++;
      sr_accept_log.push_back(cycle);
    end
    if (!sr_valid || sr_ready) begin
      if (sr_fifo.size() > 0 && $urandom_range(99) >= sr_stall) begin
        sr_data  <= sr_fifo.pop_front();
        sr_valid <= 1;
      end
      else
        sr_valid <= 0;
    end
  end

  // DESCRIPTOR MONITOR AND SCOREBOARD
  expect_t     ds_expected [$];
  ds_word_t    ds_seen [$];
  longint      ds_log [$];              // cycle of every transfer
  bit          ds_manual;
  int          ds_stall;
  longint      ds_ignore_until;
  bit          hold_armed = 0;
  logic [95:0] hold_word;
  int          ds_transfers = 0;

  // Bench-side invariants, kept apart from the model
  bit          fresh_known [256];
  bit [11:0]   fresh_next  [256];
  bit [4095:0] sent_ever   [256];

  function automatic string ds_text(ds_word_t w);
    return $sformatf("st %0d user %0d tag %0d sn %0d frame %0d addr %h len %0d tid %0d retry %0d copy %0d end %0d ppdu %0d stop %0d",
                     w.station, w.user, w.tag, w.sn, w.frame, w.address, w.length, w.tid, w.retry, w.copy,
                     w.end_user, w.end_ppdu, w.budget_stop);
  endfunction

  function automatic bit ds_match(expect_t e, ds_word_t w);
    ds_word_t a;
    ds_word_t b;
    a = e.word;
    b = w;
    if (e.tid_free) begin
      a.tid = 0;
      b.tid = 0;
    end
    return a == b;
  endfunction

  function automatic void check_invariants(ds_word_t w);
    int s;
    s = int'(w.station);
    if (!w.copy)
      return;
    if (!fresh_known[s])
      return;
    if (!w.retry) begin
      if (w.sn != fresh_next[s])
        fail($sformatf("station %0d fresh SN %0d, the next unused is %0d", s, w.sn, fresh_next[s]));
      fresh_next[s] = w.sn + 1;
      sent_ever[s][w.sn] = 1;
    end
    else begin
      if (!sent_ever[s][w.sn])
        fail($sformatf("station %0d retry SN %0d was never sent", s, w.sn));

      // A retry lies in its reply's window, which no fresh SN sent so far can pass by 256
      if (12'(fresh_next[s] - w.sn) == 0 || 12'(fresh_next[s] - w.sn) > 12'd256)
        fail($sformatf("station %0d retry SN %0d lies outside the window, the next unused SN is %0d", s, w.sn, fresh_next[s]));
    end
  endfunction

  always @(posedge clk) begin
    if (hold_armed && rst_n && cycle >= ds_ignore_until) begin
      if (!ds_valid || ds_data != hold_word)
        fail("ds_valid or ds_data changed while ds_ready was low");
    end
    hold_armed <= ds_valid && !ds_ready && rst_n;
    hold_word  <= ds_data;

    if (ds_valid && ds_ready && cycle >= ds_ignore_until) begin
      ds_word_t w;
      w = ds_word_t'(ds_data);
      ds_transfers++;
      ds_log.push_back(cycle);
      check_invariants(w);
      if (ds_manual)
        ds_seen.push_back(w);
      else if (ds_expected.size() == 0)
        fail($sformatf("unexpected descriptor %s", ds_text(w)));
      else begin
        expect_t e;
        e = ds_expected.pop_front();
        if (!ds_match(e, w))
          fail($sformatf("descriptor\n    seen     %s\n    expected %s", ds_text(w), ds_text(e.word)));
      end
    end
    ds_ready <= $urandom_range(99) >= ds_stall;
  end

  // DESCRIPTORS WAITING ON BLOCK ACKS
  // The stream stops with descriptors still expected while the bank of the next one takes block
  // acks, which is how the report stream of a bank under block-ack pressure shows at the ports.
  longint last_ba_cycle [4];

  always @(posedge clk) begin
    if (ba_valid && ba_ready)
      last_ba_cycle[bank_of(int'(ba_data.station))] <= cycle;
    if (ds_ready && !ds_valid && !ds_manual && ds_expected.size() > 0 && rst_n) begin
      ds_word_t next_word;
      next_word = ds_expected[0].word;
      if (cycle - last_ba_cycle[bank_of(int'(next_word.station))] < 4) begin
        hazard_seen("descriptors_behind_block_acks");
        if (next_word.copy && !next_word.retry)
          hazard_seen("fresh_behind_block_acks");
      end
    end
  end

  // RING DRIVER AND MONITOR
  ring_word_t ring_fifo [$];
  ring_word_t ring_seen [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid)
      ring_seen.push_back(ring_word_t'(ring_out_data));
    if (ring_fifo.size() > 0) begin
      ring_in_data  <= ring_fifo.pop_front();
      ring_in_valid <= 1;
    end
    else begin
      ring_in_valid <= 0;
      ring_in_data  <= '0;
    end
  end

  // RESET JUDGEMENT
  int core_low_edges = 0;
  int core_high_edges = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end
    else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if ((!rst_n && core_low_edges > RESET_ACT) || (rst_n && core_high_edges <= 2 && cycle > 20)) begin
      if (ba_ready || gq_ready || sr_ready)
        fail("a core input is ready while the core is in reset");
      if (ds_valid)
        fail("ds_valid while the core is in reset");
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end
    else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
    if (((!ring_rst_n && ring_low_edges > RESET_ACT) || (ring_rst_n && ring_high_edges <= 1 && $time > 100)) && ring_out_valid)
      fail("ring_out_valid while the ring node is in reset");
  end

  // WATCHDOG
  longint watchdog_cycles = 0;

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // WAITS
  task automatic wait_links(int timeout);
    longint limit;
    limit = cycle + timeout;
    while ((ba_fifo.size() > 0 || ba_valid || gq_fifo.size() > 0 || gq_valid || sr_fifo.size() > 0 || sr_valid)
           && cycle < limit)
      step(1);
    if (cycle >= limit)
      fail("input links did not drain");
  endtask

  task automatic wait_descriptors(int timeout);
    longint limit;
    limit = cycle + timeout;
    while (ds_expected.size() > 0 && cycle < limit)
      step(1);
    if (ds_expected.size() > 0) begin
      fail($sformatf("%0d expected descriptors never came, next %s", ds_expected.size(), ds_text(ds_expected[0].word)));
      ds_expected.delete();
    end
  endtask

  task automatic settle(int extra = 48);
    wait_links(20000);
    wait_descriptors(20000);
    step(extra);
  endtask

  // Wait for extracted beats to reach the queues. The repacker takes one beat a cycle over all banks,
  // and one bank alone sends about two beats every nine cycles.
  task automatic wait_extraction(int beats [4]);
    int total;
    int longest;
    total = 0;
    longest = 0;
    foreach (beats[b]) begin
      total += beats[b];
      if (beats[b] > longest)
        longest = beats[b];
    end
    step(24 + (total > 5 * longest ? total : 5 * longest));
  endtask

  // A core reset empties the request table
  function automatic void forget_queries();
    sr_entries = 0;
    last_query_entry = '{-1, -1, -1, -1};
  endfunction

  // STIMULUS
  task automatic send_ba(ba_word_t w);
    model.block_ack(w);
    ba_fifo.push_back(w);
  endtask

  task automatic send_gq(bit [10:0] frame, bit [10:0] length, bit [27:0] address, bit [13:0] reserved = 0);
    gq_word_t w;
    w.reserved = reserved;
    w.frame    = frame;
    w.length   = length;
    w.address  = address;
    void'(model.enqueue(w));
    gq_fifo.push_back(w);
  endtask

  task automatic enqueue_frames(int count, int min_length, int max_length);
    for (int i = 0; i < count; i++)
      send_gq(model.gft_head, 11'($urandom_range(max_length, min_length)), 28'($urandom()));
  endtask

  function automatic sr_word_t make_request(int s, int user, longint budget, bit last_user);
    sr_word_t r;
    r.last_user = last_user;
    r.tag       = 13'($urandom());
    r.budget    = budget > 22'h3fffff ? 22'h3fffff : 22'(budget);
    r.user      = 4'(user);
    r.station   = 8'(s);
    return r;
  endfunction

  task automatic send_request(sr_word_t r);
    expect_q e;
    if (model.pending[bank_of(int'(r.station))].size() > 0)
      hazard_seen("request_to_held_bank");
    e = model.serve(r);
    foreach (e[i])
      ds_expected.push_back(e[i]);
    sr_fifo.push_back(r);
  endtask

  // Budget that fits exactly the next copies of a user
  function automatic longint budget_for(int s, int copies);
    mre_model trial;
    trial = new model;
    return trial.spend(s, copies);
  endfunction

  // Collect one user's descriptors in manual mode
  task automatic collect_user(output ds_word_t words [$], input int timeout);
    longint limit;
    limit = cycle + timeout;
    words.delete();
    forever begin
      while (ds_seen.size() == 0 && cycle < limit)
        step(1);
      if (ds_seen.size() == 0) begin
        fail("a user's end descriptor never came");
        return;
      end
      words.push_back(ds_seen.pop_front());
      if (words[words.size() - 1].end_user)
        return;
    end
  endtask

  function automatic bit same_user(expect_q e, ds_word_t words [$]);
    if (e.size() != words.size())
      return 0;
    foreach (e[i])
      if (!ds_match(e[i], words[i]))
        return 0;
    return 1;
  endfunction

  // RING ACCESS
  task automatic ring_transfer(ring_word_t w, output ring_word_t response, output bit lost, input int timeout = RING_TIMEOUT);
    longint limit;
    limit = cycle + timeout;
    ring_fifo.push_back(w);
    while (ring_seen.size() == 0 && cycle < limit)
      step(1);
    lost = ring_seen.size() == 0;
    if (!lost)
      response = ring_seen.pop_front();
    else
      response = '0;
  endtask

  task automatic check_response(ring_word_t request, ring_word_t response, bit error, bit check_data, bit [31:0] data);
    if (!response.done || response.hop != 0 || response.index != request.index || response.write != request.write)
      fail($sformatf("ring response %h to request %h", response, request));
    if (response.error != error)
      fail($sformatf("ring %s of register %0d: error %0d, expected %0d",
                     request.write ? "write" : "read", request.index, response.error, error));
    if (check_data && response.data != data)
      fail($sformatf("ring read of register %0d: %h, expected %h", request.index, response.data, data));
  endtask

  // RING AGENT
  // Register accesses are queued to one process, so the access and its checks are built once
  // rather than at every call site, which keeps the generated C++ small.
  typedef struct {
    bit        write;
    bit [7:0]  index;
    bit [31:0] data;
    bit        raw;
  } ring_job_t;

  ring_job_t ring_jobs [$];
  int        ring_jobs_done;
  bit [31:0] ring_job_result;

  task automatic ring_job(ring_job_t job);
    ring_word_t w;
    ring_word_t response;
    bit         lost;
    bit         error;
    bit [31:0]  expected;

    w = '0;
    w.write = job.write;
    w.index = job.index;
    w.data  = job.data;
    ring_transfer(w, response, lost);
    ring_job_result = response.data;
    if (lost) begin
      fail($sformatf("ring %s of register %0d got no response", job.write ? "write" : "read", job.index));
      ring_job_result = 0;
    end
    else if (job.raw) begin
      if (!response.done || response.error || response.index != job.index || response.write)
        fail($sformatf("ring response %h to a read of register %0d", response, job.index));
    end
    else if (job.write) begin
      error = model.ring_write(job.index, job.data);
      check_response(w, response, error, 1, job.data);
    end
    else begin
      model.ring_read(job.index, error, expected);
      check_response(w, response, error, 1, expected);
    end
  endtask

  initial begin
    ring_jobs_done = 0;
    forever begin
      while (ring_jobs.size() == 0)
        @(negedge clk);
      ring_job(ring_jobs[0]);
      void'(ring_jobs.pop_front());
      ring_jobs_done++;
    end
  end

  task automatic ring_access(bit write, bit [7:0] index, bit [31:0] data, bit raw, output bit [31:0] result);
    int ticket;
    ring_job_t job;
    job.write = write;
    job.index = index;
    job.data  = data;
    job.raw   = raw;
    ticket = ring_jobs_done + ring_jobs.size() + 1;
    ring_jobs.push_back(job);
    while (ring_jobs_done < ticket)
      step(1);
    result = ring_job_result;
  endtask

  task automatic reg_read(bit [7:0] index, output bit [31:0] data);
    ring_access(0, index, 0, 0, data);
  endtask

  task automatic reg_read_raw(bit [7:0] index, output bit [31:0] data);
    ring_access(0, index, 0, 1, data);
  endtask

  task automatic reg_check(bit [7:0] index);
    bit [31:0] data;
    ring_access(0, index, 0, 0, data);
  endtask

  task automatic reg_write(bit [7:0] index, bit [31:0] data);
    bit [31:0] result;
    ring_access(1, index, data, 0, result);
  endtask

  task automatic check_counters();
    bit [7:0] counters [6];
    counters = '{REG_BA_FOREIGN, REG_BA_MALFORMED, REG_BA_DROPPED, REG_GQ_DROPPED, REG_GFT_HEAD, REG_DESCRIPTORS};
    foreach (counters[i])
      reg_check(counters[i]);
  endtask

  task automatic setup_station(int s, bit [11:0] start_sn, bit [10:0] group_offset, bit [3:0] setup_tid, bit setup_active);
    bit [26:0] data;
    data = {setup_tid, group_offset, start_sn};
    if (data != model.setup_data)
      reg_write(REG_SETUP_DATA, 32'(data));
    reg_write(REG_SETUP_GO, {23'd0, setup_active, 8'(s)});
    fresh_known[s] = setup_active;
    fresh_next[s]  = start_sn;
    sent_ever[s]   = '0;
  endtask

  // Station whose first SN maps to the next frame to be enqueued
  task automatic setup_at_head(int s, bit [11:0] start_sn, int frames_ahead = 0);
    setup_station(s, start_sn, 11'(12'(model.gft_head) + 12'(frames_ahead) - start_sn), 4'($urandom()), 1);
  endtask

  // Stations sharing one SETUP_DATA write
  task automatic setup_group(int stations [$], bit [11:0] start_sn, int frames_ahead = 0);
    setup_station(stations[0], start_sn, 11'(12'(model.gft_head) + 12'(frames_ahead) - start_sn), 4'($urandom()), 1);
    for (int i = 1; i < stations.size(); i++)
      setup_station(stations[i], start_sn, model.setup_data[22:12], model.setup_data[26:23], 1);
  endtask

  // START-UP
  task automatic start_engine();
    if (watchdog_cycles == 0)
      watchdog_cycles = 400000;
    rst_n      = 0;
    ring_rst_n = 0;
    for (int s = 0; s < 256; s++)
      fresh_known[s] = 0;
    step(CORE_RESET_CYCLES + 8);
    forget_queries();
    rst_n = 1;
    repeat (RING_RESET_CYCLES + 2) @(negedge ring_clk);
    ring_rst_n = 1;
    wait_ready(2000);
    model.reset_core();
    ds_ignore_until = cycle;

    // Ring words seen before the ring reset acted come from the power-up state
    repeat (3) @(negedge ring_clk);
    ring_seen.delete();
    reg_write(REG_CONFIG, 32'($urandom_range(63, 1)));
  endtask

  task automatic wait_ready(int timeout);
    longint limit;
    limit = cycle + timeout;
    while (!(ba_ready && gq_ready && sr_ready) && cycle < limit)
      step(1);
    if (cycle >= limit)
      fail("core inputs never became ready after reset");
  endtask

  // Serve a whole request set and wait for its descriptors
  task automatic serve_set(int stations [$], longint budget, bit wait_done = 1);
    foreach (stations[i])
      send_request(make_request(stations[i], i % 16, budget, i == stations.size() - 1));
    if (wait_done)
      settle();
  endtask

  // TEST: WORKLOAD
  bit     low_ids;                  // stations 1 to 30 only, as an access point numbers its first stations
  int     gap_stations [4];
  int     intake_stations [$];
  int     short_stations [$];
  int     merge_stations [$];
  int     gap_min;

  // Stations of the workload. gap_stations[b] and intake_stations[4 * k + b] are in bank b, so
  // intake_stations[12 + b] feeds the extraction figure of bank b and every fourth one from 0 the
  // merge figure of bank 0.
  function automatic void plan_stations();
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < 4; b++)
        intake_stations.push_back(low_ids ? station_of(b, b == 0 ? k + 1 : k) : station_of(b, 10 + 9 * k));
    if (low_ids) begin
      for (int s = 17; s <= 30; s++)
        short_stations.push_back(s);
      gap_stations = '{20, 17, 18, 19};
    end
    else begin
      for (int i = 0; i < 16; i++)
        short_stations.push_back(station_of(i % 4, 40 + i / 4));
      for (int b = 0; b < 4; b++)
        gap_stations[b] = station_of(b, 7);
    end
    for (int b = 0; b < 4; b++) begin
      if (bank_of(gap_stations[b]) != b)
        fail($sformatf("first-copy station %0d is not in bank %0d", gap_stations[b], b));
      for (int k = 0; k < 4; k++)
        if (bank_of(intake_stations[4 * k + b]) != b)
          fail($sformatf("intake station %0d is not in bank %0d", intake_stations[4 * k + b], b));
    end
  endfunction

  // Block acks to two stations in turn: one bank takes one every two cycles, two banks one a cycle
  task automatic bank_probe(int a, int c, output bit shared);
    longint span;
    ba_accept_log.delete();
    for (int i = 0; i < 40; i++) begin
      int s;
      s = i % 2 == 0 ? a : c;
      send_ba(model.make_ba(s, model.ws[s], 0, model.ack_bitmap(s, model.ws[s], 0, '0)));
    end
    wait_links(2000);
    span = ba_accept_log.size() == 40 ? ba_accept_log[39] - ba_accept_log[8] : 0;
    shared = span >= 48;
    if (span == 0)
      fail("bank probe lost track of its block acks");
  endtask

  // The figures name banks, so the stations behind them are checked at the ports: the first-copy
  // stations lie in four different banks, and each bank's extraction and merge stations share
  // the bank of its first-copy station.
  task automatic check_figure_banks();
    bit shared;
    int misplaced;
    misplaced = 0;
    settle();
    for (int b = 0; b < 4; b++)
      for (int c = b + 1; c < 4; c++) begin
        bank_probe(gap_stations[b], gap_stations[c], shared);
        if (shared) begin
          fail($sformatf("stations %0d and %0d share a bank, expected banks %0d and %0d", gap_stations[b], gap_stations[c], b, c));
          misplaced++;
        end
      end
    for (int b = 0; b < 4; b++) begin
      bank_probe(gap_stations[b], intake_stations[12 + b], shared);
      if (!shared) begin
        fail($sformatf("station %0d is not in the bank of station %0d (bank %0d)", intake_stations[12 + b], gap_stations[b], b));
        misplaced++;
      end
    end
    for (int k = 0; k < 3; k++) begin
      bank_probe(gap_stations[0], intake_stations[4 * k], shared);
      if (!shared) begin
        fail($sformatf("station %0d is not in the bank of station %0d (bank 0)", intake_stations[4 * k], gap_stations[0]));
        misplaced++;
      end
    end
    settle();
    $display("figure banks: %0d of 13 station pairs misplaced", misplaced);
  endtask

  // Latency trial, request k cycles after the block ack
  task automatic latency_trial(int s, int k, output int gap, output int taken);
    ba_word_t   w;
    sr_word_t   r;
    ds_word_t   words [$];
    mre_model   with_run;
    mre_model   without_run;
    expect_q    expect_with;
    expect_q    expect_without;
    bit [255:0] fail_first;

    fail_first    = '0;
    fail_first[0] = 1;
    w = model.make_ba(s, model.ws[s], 0, model.ack_bitmap(s, model.ws[s], 0, fail_first));
    r = make_request(s, 3, 22'h3fffff, 1);

    model.hold = 1;
    model.block_ack(w);
    without_run = new model;
    expect_without = without_run.serve(r);
    without_run.hold = 0;
    without_run.deliver();
    with_run = new model;
    with_run.hold = 0;
    with_run.deliver();
    expect_with = with_run.serve(r);
    model.hold = 0;

    ds_manual = 1;
    ba_accept_log.delete();
    sr_accept_log.delete();
    if (k < 0) begin
      sr_fifo.push_back(r);
      step(-k);
      ba_fifo.push_back(w);
    end
    else begin
      ba_fifo.push_back(w);
      step(k);
      sr_fifo.push_back(r);
    end
    collect_user(words, 400);
    taken = -1;
    gap   = 0;
    if (ba_accept_log.size() != 1 || sr_accept_log.size() != 1)
      fail("latency trial lost track of its acceptances");
    else begin
      gap = int'(sr_accept_log[0] - ba_accept_log[0]);
      if (same_user(expect_with, words)) begin
        model = with_run;
        taken = 1;
      end
      else if (same_user(expect_without, words)) begin
        model = without_run;
        taken = 0;

        // Retry left for the next user
        step(40);
        r = make_request(s, 3, 22'h3fffff, 1);
        expect_with = model.serve(r);
        sr_fifo.push_back(r);
        collect_user(words, 400);
        if (!same_user(expect_with, words))
          fail("the retry left behind by a latency trial was not served");
      end
      else begin
        fail($sformatf("station %0d: latency trial at gap %0d gave an unexpected user", s, gap));
        foreach (words[i])
          $display("    seen %s", ds_text(words[i]));
        model = with_run;
      end
    end
    ds_manual = 0;
    step(40);
  endtask

  task automatic first_copy_latency();
    int gap;
    int taken;
    int found;

    for (int b = 0; b < 4; b++)
      setup_at_head(gap_stations[b], 12'd3000 + 12'(b));
    enqueue_frames(8, 100, 200);
    settle();
    serve_set('{gap_stations[0], gap_stations[1], gap_stations[2], gap_stations[3]}, 64'd1 << 21);

    // Smallest gap in bank 0
    found = 0;
    gap_min = -1;
    for (int k = -3; k <= 16 && found < 3; k++) begin
      latency_trial(gap_stations[0], k, gap, taken);
      if (taken < 0)
        break;
      if (taken == 1) begin
        if (found == 0)
          gap_min = gap;
        found++;
      end
      else if (found > 0)
        fail($sformatf("request %0d cycles after the block ack missed the retry that an earlier gap took", gap));
      $display("latency trial: request %0d cycles after the block ack %0s the retry", gap, taken ? "takes" : "misses");
    end
    if (gap_min < 0) begin
      fail("no request gap took the first failed copy");
      return;
    end
    report_figure("first_copy_request_gap_cycles", gap_min);
    report_figure("first_copy_latency_cycles", gap_min + REQUEST_LOOKUP);
    if (gap_min + REQUEST_LOOKUP > 13)
      fail($sformatf("first failed copy reached its queue %0d cycles after acceptance, more than 13", gap_min + REQUEST_LOOKUP));

    // Same gap in every bank
    for (int b = 1; b < 4; b++)
      for (int k = gap_min - 1; k <= gap_min; k++) begin
        latency_trial(gap_stations[b], k, gap, taken);
        if (taken == 1 && gap < gap_min)
          fail($sformatf("bank %0d: a request %0d cycles after the block ack took the retry, bank 0 needs %0d", b, gap, gap_min));
        if (taken == 0 && gap >= gap_min)
          fail($sformatf("bank %0d: a request %0d cycles after the block ack missed the retry, bank 0 takes it", b, gap));
      end
  endtask

  // Burst of block acks whose last station is probed by a request timed for the ideal intake
  task automatic intake_burst(int stations [$], int runs [$], int slack, output int runs_total, output int beats_total,
                              output int matched, output int probe_offset);
    int        probe;
    int        probe_bank;
    int        probe_beats;
    int        prior;
    ba_word_t  words [$];
    sr_word_t  r;
    ds_word_t  seen [$];
    mre_model  base;
    mre_model  trial;
    expect_q   e;
    longint    first;
    longint    target;
    prior     = 0;
    probe      = stations[stations.size() - 1];
    probe_bank = bank_of(probe);
    runs_total = 0;
    beats_total = 0;
    model.hold = 1;
    foreach (stations[i]) begin
      bit [255:0] fails;
      int         s;
      s = stations[i];
      fails = '0;
      for (int j = 0; j < runs[i]; j++)
        fails[2 * j] = 1;
      words.push_back(model.make_ba(s, model.ws[s], 1, model.ack_bitmap(s, model.ws[s], 1, fails)));
      if (bank_of(s) == probe_bank && s != probe)
        prior += (runs[i] + 3) / 4;
    end
    foreach (words[i]) begin
      model.block_ack(words[i]);
      runs_total  += model.last_runs.size();
      beats_total += (model.last_runs.size() + 3) / 4;
    end
    probe_beats = (runs[runs.size() - 1] + 3) / 4;
    for (int b = 0; b < 4; b++)
      if (b != probe_bank)
        model.deliver_partial(b, 64);
    model.deliver_partial(probe_bank, prior);
    base = new model;
    r = make_request(probe, 0, 22'h3fffff, 1);

    ba_accept_log.delete();
    sr_accept_log.delete();
    ds_manual = 1;
    foreach (words[i])
      ba_fifo.push_back(words[i]);
    while (ba_accept_log.size() == 0)
      step(1);
    first  = ba_accept_log[0];
    target = first + gap_min + beats_total - 1 + slack;
    while (cycle < target - 1)
      step(1);
    sr_fifo.push_back(r);
    collect_user(seen, 4000);
    if (sr_accept_log.size() == 0)
      fail("probe request was never accepted");
    else if (sr_accept_log[0] != target)
      $display("probe request accepted at %0d, aimed at %0d", sr_accept_log[0], target);
    probe_offset = sr_accept_log.size() > 0 ? int'(sr_accept_log[0] - first) : 0;

    matched = -1;
    for (int j = probe_beats; j >= 0 && matched < 0; j--) begin
      trial = new base;
      trial.deliver_partial(probe_bank, j);
      e = trial.serve(r);
      if (same_user(e, seen)) begin
        matched = j;
        model = trial;
      end
    end
    if (matched < 0) begin
      fail("probe user matches no prefix of its block ack's runs");
      foreach (seen[i])
        $display("    seen %s", ds_text(seen[i]));
      model = base;
      void'(model.serve(r));
    end
    model.hold = 0;
    model.deliver();
    ds_manual = 0;
    $display("intake burst: %0d runs in %0d beats, probe sees %0d of %0d beats %0d cycles after the first block ack",
             runs_total, beats_total, matched, probe_beats, probe_offset);
  endtask

  // The run on low station numbers prints its figures under names of their own
  int figures [string];

  function automatic void report_figure(string name, int value);
    figures[name] = value;
    $display("FIGURE %s%s %0d", low_ids ? "low_ids_" : "", name, value);
  endfunction

  function automatic int figure(longint count, longint cycles);
    if (cycles <= 0)
      return 0;
    return int'((count * 1000) / cycles);
  endfunction

  task automatic descriptor_window(int sets [$][$], output longint count, output longint cycles);
    int first;
    first = ds_log.size();
    foreach (sets[i])
      serve_set(sets[i], 22'h3fffff, 0);
    settle();
    count  = ds_log.size() - first;
    cycles = ds_log[ds_log.size() - 1] - ds_log[first] + 1;
  endtask

  task automatic test_workload();
    int        runs [$];
    int        slack;
    longint    intake_runs;
    longint    intake_cycles;
    int        bursts;
    longint    count;
    longint    cycles;
    int        sets [$][$];
    longint    merge_first;
    longint    merge_last;
    int        merges;

    watchdog_cycles = 400000;
    start_engine();
    plan_stations();

    // First failed copy
    first_copy_latency();
    if (gap_min < 0)
      return;

    // Stations of the intake bursts, the same load in every bank so that no bank runs alone at the end
    setup_group(intake_stations, 12'($urandom()));
    foreach (intake_stations[i])
      runs.push_back(60);
    enqueue_frames(128, 64, 1500);
    settle();
    serve_set(intake_stations, 22'h3fffff);

    // Stations 17 to 20 carried the first-copy trials and are set up again as short users
    if (low_ids)
      foreach (gap_stations[b])
        setup_station(gap_stations[b], 12'd0, 11'd0, model.tid[gap_stations[b]], 0);
    setup_group(short_stations, 12'($urandom()), -3);
    settle();

    // Intake bursts, each drained by one request set
    slack = 0;
    intake_runs = 0;
    intake_cycles = 0;
    bursts = 0;
    while (intake_cycles < 1000 && bursts < 10) begin
      int runs_total;
      int beats_total;
      int matched;
      int probe_offset;
      intake_burst(intake_stations, runs, slack, runs_total, beats_total, matched, probe_offset);
      if (matched == (runs[15] + 3) / 4) begin
        intake_runs   += runs_total;
        intake_cycles += probe_offset - gap_min + 1;
      end
      else
        slack += 2 * ((runs[15] + 3) / 4 - matched);
      bursts++;
      settle();
      if (bursts == 1) begin
        sets.delete();
        sets.push_back(intake_stations);
        descriptor_window(sets, count, cycles);
        $display("one-copy retries from cycle %0d: %0d descriptors in %0d cycles, %0d per 1000 cycles",
                 ds_log[ds_log.size() - count], count, cycles, figure(count, cycles));
        sets.delete();
        sets.push_back(short_stations);
        descriptor_window(sets, count, cycles);
        report_figure("descriptors_per_kcycle", figure(count, cycles));
        if (figure(count, cycles) < 1000)
          fail($sformatf("%0d descriptors in %0d cycles, under one a cycle", count, cycles));
        $display("descriptor window: %0d descriptors in %0d cycles", count, cycles);
      end
      else
        serve_set(intake_stations, 22'h3fffff);
    end
    if (intake_cycles < 1000)
      fail($sformatf("only %0d intake cycles counted", intake_cycles));
    report_figure("queue_intake_per_kcycle", figure(intake_runs, intake_cycles));
    if (figure(intake_runs, intake_cycles) < 4000)
      fail($sformatf("%0d runs taken into the queues in %0d cycles, under four a cycle", intake_runs, intake_cycles));
    $display("intake: %0d runs in %0d cycles over %0d bursts", intake_runs, intake_cycles, bursts);

    // Intake with only two banks holding failures
    begin
      int two_stations [$];
      int two_runs [$];
      int runs_total;
      int beats_total;
      int matched;
      int probe_offset;
      foreach (intake_stations[i])
        if (bank_of(intake_stations[i]) < 2) begin
          two_stations.push_back(intake_stations[i]);
          two_runs.push_back(60);
        end
      for (int p = 0; p < 2; p++) begin
        intake_burst(two_stations, two_runs, p == 0 ? 0 : 120, runs_total, beats_total, matched, probe_offset);
        settle();
        serve_set(two_stations, 22'h3fffff);
        $display("two banks: probe %0d cycles after the first block ack sees %0d of 15 beats of the last station",
                 probe_offset, matched);
        if (matched == 15) begin
          $display("two banks: %0d runs in the queues within %0d cycles, at least %0d per 1000 cycles", runs_total,
                   probe_offset - gap_min + 1, figure(runs_total, probe_offset - gap_min + 1));
          break;
        end
      end
    end

    // Extraction of one bank alone, from two probes into one station's run train
    for (int b = 0; b < 4; b++) begin
      int station_runs [$];
      int stations [$];
      int seen [2];
      int offsets [2];
      int runs_total;
      int beats_total;
      stations.push_back(intake_stations[12 + b]);
      station_runs.push_back(64);
      for (int p = 0; p < 2; p++) begin
        intake_burst(stations, station_runs, p == 0 ? -12 : -3, runs_total, beats_total, seen[p], offsets[p]);
        settle();
        serve_set(stations, 22'h3fffff);
      end
      report_figure($sformatf("bank%0d_extract_per_kcycle", b), figure(4 * (seen[1] - seen[0]), offsets[1] - offsets[0]));
    end

    // Budget-limited users
    enqueue_frames(8, 64, 1500);
    settle();
    begin
      int first;
      first = ds_log.size();
      foreach (intake_stations[i])
        send_request(make_request(intake_stations[i], i, budget_for(intake_stations[i], 4), i == 15));
      settle();
      count  = ds_log.size() - first;
      cycles = ds_log[ds_log.size() - 1] - ds_log[first] + 1;
      report_figure("descriptors_budget_per_kcycle", figure(count, cycles));
      $display("budget window from cycle %0d: %0d descriptors in %0d cycles, every user offered more candidates than a slot holds",
               ds_log[first], count, cycles);

      // Same again with every user's candidates inside one slot
      first = ds_log.size();
      foreach (intake_stations[i])
        send_request(make_request(intake_stations[i], i, budget_for(intake_stations[i], 3), i == 15));
      settle();
      count  = ds_log.size() - first;
      cycles = ds_log[ds_log.size() - 1] - ds_log[first] + 1;
      $display("budget window from cycle %0d, short users: %0d descriptors in %0d cycles, %0d per 1000 cycles", ds_log[first],
               count, cycles, figure(count, cycles));
    end

    // Block acks to one bank with the ingest never empty
    for (int i = 0; i < 4; i++)
      merge_stations.push_back(intake_stations[4 * i]);
    ba_accept_log.delete();
    for (int i = 0; i < 640; i++) begin
      int s;
      s = merge_stations[(i / 3 + (i % 3 == 2 ? 1 : 0)) % 4];
      send_ba(model.make_ba(s, model.ws[s], i % 2, model.ack_bitmap(s, model.ws[s], i % 2, '0)));
    end
    wait_links(20000);
    merge_first = ba_accept_log[64];
    merge_last  = ba_accept_log[63 + 512];
    merges = 512;
    report_figure("ba_merges_per_kcycle", figure(merges, merge_last - merge_first + 1));
    settle();

    // Block acks to one station with the ingest never empty
    ba_accept_log.delete();
    for (int i = 0; i < 200; i++) begin
      int s;
      s = merge_stations[1];
      send_ba(model.make_ba(s, model.ws[s], i % 2, model.ack_bitmap(s, model.ws[s], i % 2, '0)));
    end
    wait_links(20000);
    $display("one station: %0d block acks in %0d cycles, %0d per 1000 cycles", 128, ba_accept_log[191] - ba_accept_log[64] + 1,
             figure(128, ba_accept_log[191] - ba_accept_log[64] + 1));
    if (ba_accept_log[191] - ba_accept_log[64] + 1 > 256)
      fail("block acks to one station merged at less than one every two cycles");
    if (merge_last - merge_first + 1 > 1024)
      fail("block acks to one bank merged at less than one every two cycles");
    if (figures["ba_merges_per_kcycle"] > 520)
      fail("the block acks of the bank 0 figure merged faster than one bank can, so they reached more than one bank");
    settle();

    // Block acks of every workload station in turn, the rate of the whole engine
    begin
      int stations [$];
      stations = {intake_stations, short_stations};
      ba_accept_log.delete();
      for (int i = 0; i < 640; i++) begin
        int s;
        s = stations[i % stations.size()];
        send_ba(model.make_ba(s, model.ws[s], i % 2, model.ack_bitmap(s, model.ws[s], i % 2, '0)));
      end
      wait_links(20000);
      report_figure("engine_ba_per_kcycle", figure(512, ba_accept_log[575] - ba_accept_log[64] + 1));
      if (figures["engine_ba_per_kcycle"] < 900)
        fail($sformatf("block acks of %0d stations over four banks at %0d per 1000 cycles, under 900", stations.size(),
                       figures["engine_ba_per_kcycle"]));
      settle();
    end
    reg_check(REG_BA_DROPPED);
    serve_set(merge_stations, 22'h3fffff);

    // Users of one long fresh run each, which needs no report room after its first copy
    enqueue_frames(64, 64, 1500);
    settle();
    begin
      int set [$][$];
      set.push_back('{short_stations[0], short_stations[1], short_stations[2], short_stations[3]});
      descriptor_window(set, count, cycles);
      $display("long fresh runs: %0d descriptors in %0d cycles", count, cycles);
      if (figure(count, cycles) < 1000)
        fail($sformatf("%0d descriptors of long fresh runs in %0d cycles, under one a cycle", count, cycles));
    end
    check_figure_banks();
    check_counters();
    if (low_ids)
      $display("stations 1 to 30: engine block acks %0d and queue intake %0d per 1000 cycles; merges of one bank %0d, descriptors %0d, first-copy latency %0d cycles",
               figures["engine_ba_per_kcycle"], figures["queue_intake_per_kcycle"], figures["ba_merges_per_kcycle"],
               figures["descriptors_per_kcycle"], figures["first_copy_latency_cycles"]);
  endtask

  // TEST: WINDOW RULES
  task automatic race_retry_after_ahead(int s, int delay);
    sr_word_t   r;
    ba_word_t   ahead;
    ds_word_t   words [$];
    mre_model   ba_first;
    mre_model   query_first;
    expect_q    expect_ba_first;
    expect_q    expect_query_first;
    bit [255:0] fails;

    // Window 100 to 150 with retry 100 queued
    setup_at_head(s, 12'd100);
    enqueue_frames(50, 100, 400);
    settle();
    serve_set('{s}, 22'h3fffff);
    fails = '0;
    fails[0] = 1;
    send_ba(model.make_ba(s, 12'd100, 0, model.ack_bitmap(s, 12'd100, 0, fails)));
    settle();

    // Request and an ahead block ack at SSN 150 racing its report
    r = make_request(s, 1, 22'h3fffff, 1);
    ahead = model.make_ba(s, 12'd150, 0, '0);
    ba_first = new model;
    ba_first.block_ack(ahead);
    expect_ba_first = ba_first.serve(r);
    query_first = new model;
    expect_query_first = query_first.serve(r);
    query_first.block_ack(ahead);
    ds_manual = 1;
    sr_fifo.push_back(r);
    step(delay);
    ba_fifo.push_back(ahead);
    collect_user(words, 1000);
    ds_manual = 0;
    if (same_user(expect_query_first, words))
      model = query_first;
    else if (same_user(expect_ba_first, words))
      model = ba_first;
    else begin
      fail($sformatf("station %0d: user matches neither order of the ahead block ack", s));
      foreach (words[i])
        $display("    seen %s", ds_text(words[i]));
      model = query_first;
    end
    settle();

    // Fresh copies from 150, then a long block ack over the whole new window
    enqueue_frames(30, 100, 400);
    settle();
    serve_set('{s}, 22'h3fffff);
    fails = '0;
    fails[3]  = 1;
    fails[10] = 1;
    send_ba(model.make_ba(s, model.ws[s], 1, model.ack_bitmap(s, model.ws[s], 1, fails)));
    settle();
    serve_set('{s}, 22'h3fffff);
  endtask

  task automatic race_report_then_ba(int s, int other, int delay);
    // Window 100 to 180, then four fresh copies race a block ack over 100 to 163
    setup_at_head(s, 12'd100);
    enqueue_frames(84, 100, 400);
    settle();
    send_request(make_request(s, 0, budget_for(s, 80), 1));
    settle();
    send_request(make_request(s, 0, 22'h3fffff, 1));
    step(delay);
    send_ba(model.make_ba(s, 12'd100, 0, model.ack_bitmap(s, 12'd100, 0, '0)));
    settle();

    // Another user closes the station, then its next fresh copy must be 184
    serve_set('{other}, 0);
    enqueue_frames(4, 100, 400);
    settle();
    serve_set('{s}, 22'h3fffff);
  endtask

  task automatic ba_ahead_beyond_next();
    int s;

    // Ahead beyond the next SN at zero and at the wrap
    s = 70;
    setup_at_head(s, 12'd0);
    send_ba(model.make_ba(s, 12'd1500, 0, '0));
    enqueue_frames(20, 100, 900);
    settle();
    send_request(make_request(s, 2, budget_for(s, 10), 1));
    settle();
    s = 71;
    setup_at_head(s, 12'd4000);
    enqueue_frames(60, 100, 900);
    settle();
    send_request(make_request(s, 2, budget_for(s, 50), 1));
    settle();
    send_ba(model.make_ba(s, 12'd100, 0, '0));
    reg_check(REG_BA_DROPPED);

    // SSN exactly at the next SN is still ahead and legal
    send_ba(model.make_ba(s, 12'd4050, 1, '0));
    settle();
    if (model.ws[s] != 12'd4050)
      fail($sformatf("station %0d: block ack at the next SN left window start %0d", s, model.ws[s]));
    serve_set('{s, 70}, 22'h3fffff);
    reg_check(REG_BA_DROPPED);
  endtask

  task automatic ahead_then_ba();
    int         s;
    bit [255:0] fails;

    // Window 1000 to 1200, ahead to 1164 with 1164 missing, then SSN 1120 right behind it
    s = 130;
    setup_at_head(s, 12'd1000);
    enqueue_frames(300, 50, 300);
    settle();
    send_request(make_request(s, 0, budget_for(s, 200), 1));
    settle();
    fails = '0;
    fails[0] = 1;
    send_ba(model.make_ba(s, 12'd1164, 0, model.ack_bitmap(s, 12'd1164, 0, fails)));
    send_ba(model.make_ba(s, 12'd1120, 0, model.ack_bitmap(s, 12'd1120, 0, '0)));
    settle();
    if (model.ws[s] != 12'd1164)
      fail($sformatf("station %0d: model window start %0d after the ahead block ack", s, model.ws[s]));
    send_request(make_request(s, 0, budget_for(s, 60), 1));
    settle();
  endtask

  task automatic ba_behind_window();
    int         s;
    bit [255:0] bitmap;
    bit [255:0] fails;

    // Behind block ack merged over its whole coverage
    s = 200;
    setup_at_head(s, 12'd200);
    enqueue_frames(260, 50, 300);
    settle();
    serve_set('{s}, 22'h3fffff);
    bitmap = model.ack_bitmap(s, 12'd190, 0, '0);
    bitmap[9:0] = '1;
    send_ba(model.make_ba(s, 12'd190, 0, bitmap));
    settle();
    fails = '0;
    fails[0]   = 1;
    fails[5]   = 1;
    fails[6]   = 1;
    fails[100] = 1;
    fails[195] = 1;
    send_ba(model.make_ba(s, model.ws[s], 1, model.ack_bitmap(s, model.ws[s], 1, fails)));
    settle();
    serve_set('{s}, 22'h3fffff);

    // Same-station block acks back to back over retiring prefixes
    for (int i = 0; i < 12; i++) begin
      fails = '0;
      fails[(i * 7) % 64] = i % 3 == 0;
      send_ba(model.make_ba(s, model.ws[s], i % 2, model.ack_bitmap(s, model.ws[s], i % 2, fails)));
    end
    settle();
    serve_set('{s}, 22'h3fffff);
  endtask

  task automatic ingest_checks();
    int       s;
    ba_word_t w;

    // Inactive station, TID mismatch, foreign and malformed words
    s = 131;
    setup_at_head(s, 12'd40);
    enqueue_frames(4, 100, 300);
    settle();
    serve_set('{s}, 22'h3fffff);
    send_ba(model.make_ba(5, 12'd0, 0, '0));
    w = model.make_ba(s, model.ws[s], 0, '0);
    w.tid = w.tid ^ 4'd1;
    send_ba(w);
    w = model.make_ba(s, model.ws[s], 0, '0);
    w.link_id = w.link_id ^ 6'd1;
    send_ba(w);
    w.fragment = 4'b0001;
    send_ba(w);
    w = model.make_ba(s, model.ws[s], 0, '0);
    w.fragment = 4'b0001;
    send_ba(w);
    w.fragment = 4'b1000;
    send_ba(w);
    w.fragment = 4'b0010;
    send_ba(w);
    w.fragment = 4'b0110;
    send_ba(w);
    settle();
    check_counters();
    serve_set('{s}, 22'h3fffff);
  endtask

  task automatic same_station_report();
    for (int d = 0; d < 8; d++)
      race_report_then_ba(100 + d, 99, d);
    check_counters();
  endtask

  task automatic query_and_ahead_ba();
    for (int d = 0; d < 8; d++)
      race_retry_after_ahead(16 + d, d);
  endtask

  // Reports whose SNs cross the window start at the 4095 wrap, racing the block ack that moves it
  task automatic report_window_bits();
    int         s;
    bit [255:0] fails;
    bit [255:0] bitmap;
    sr_word_t   r;
    longint     limit;

    s = 150;
    setup_at_head(s, 12'd4080);
    enqueue_frames(30, 100, 300);
    settle();
    serve_set('{s}, 22'h3fffff);

    // Run 4090 to 5 fails, then is retried while a block ack acks everything sent
    fails = '0;
    for (int i = 10; i < 22; i++)
      fails[i] = 1;
    send_ba(model.make_ba(s, 12'd4080, 1, model.ack_bitmap(s, 12'd4080, 1, fails)));
    settle();
    if (model.ws[s] != 12'd4090 || model.queued_runs(s) != 1)
      fail($sformatf("station %0d: model window start %0d with %0d runs", s, model.ws[s], model.queued_runs(s)));
    for (int d = 0; d < 3; d++) begin
      int first;
      first = ds_transfers;
      r = make_request(s, 0, 22'h3fffff, 1);
      send_request(r);
      limit = cycle + 400;
      while (ds_transfers < first + 1 + 3 * d && cycle < limit)
        step(1);
      bitmap = '0;
      bitmap[19:0] = '1;
      send_ba(model.make_ba(s, model.ws[s], 0, bitmap));
      settle();

      // Any sent bit set behind the window shows up here as a failure past the next SN
      enqueue_frames(20, 100, 300);
      settle();
      serve_set('{s}, 22'h3fffff);
      fails = '0;
      fails[3] = 1;
      fails[4] = 1;
      send_ba(model.make_ba(s, model.ws[s], 1, model.ack_bitmap(s, model.ws[s], 1, fails)));
      settle();
      serve_set('{s}, 22'h3fffff);

      // Fail the wrap again for the next round
      if (d < 2) begin
        setup_station(s, 12'd0, 11'd0, model.tid[s], 0);
        setup_at_head(s, 12'd4080 + 12'(d));
        enqueue_frames(30, 100, 300);
        settle();
        serve_set('{s}, 22'h3fffff);
        fails = '0;
        for (int i = 10; i < 22; i++)
          fails[i] = 1;
        send_ba(model.make_ba(s, model.ws[s], 1, model.ack_bitmap(s, model.ws[s], 1, fails)));
        settle();
      end
    end
  endtask

  // TEST: FULL WINDOWS
  int full_stations [4];

  task automatic full_window_start();
    for (int b = 0; b < 4; b++) begin
      full_stations[b] = station_of(b, 60);
      setup_at_head(full_stations[b], 12'($urandom()));
    end
  endtask

  task automatic full_window_send();
    int stations [$];
    foreach (full_stations[b])
      stations.push_back(full_stations[b]);
    enqueue_frames(256, 1, 40);
    settle();
    serve_set(stations, 22'h3fffff);
    foreach (full_stations[b])
      if (model.outstanding(full_stations[b]) != 12'd256)
        fail($sformatf("station %0d: %0d copies outstanding, a full window expected", full_stations[b],
                       model.outstanding(full_stations[b])));
  endtask

  task automatic full_window_fail(bit [255:0] fails [4]);
    int stations [$];
    int beats [4];
    foreach (full_stations[b]) begin
      int s;
      s = full_stations[b];
      stations.push_back(s);
      send_ba(model.make_ba(s, model.ws[s], 1, model.ack_bitmap(s, model.ws[s], 1, fails[b])));
      beats[bank_of(s)] += (model.last_runs.size() + LANES - 1) / LANES;
    end
    wait_links(20000);
    wait_extraction(beats);
    serve_set(stations, 22'h3fffff);
    foreach (full_stations[b]) begin
      int s;
      s = full_stations[b];
      send_ba(model.make_ba(s, model.ws[s], 1, model.ack_bitmap(s, model.ws[s], 1, '0)));
    end
    settle();
  endtask

  // Runs of random length and gap, at most 60 of them so that one queue holds them all
  function automatic bit [255:0] run_pattern(int longest_run, int longest_gap, int phase);
    bit [255:0] fails;
    int         position;
    int         runs;
    fails    = '0;
    position = phase;
    runs     = 0;
    while (position < 256 && runs < 60) begin
      int length;
      length = $urandom_range(longest_run, 1);
      for (int i = position; i < position + length && i < 256; i++)
        fails[i] = 1;
      position += length + $urandom_range(longest_gap, 1);
      runs++;
    end
    return fails;
  endfunction

  // Extractor beats that end on the first of two starts in a group's last nibble, after an empty
  // nibble and a starts earlier in the group. Filler groups bring the count of starts before each such
  // group to 3 - a, modulo the four lanes.
  function automatic bit [255:0] nibble_pattern(int a, int phase, int groups);
    bit [255:0] fails;
    int         count;
    fails = '0;
    count = 0;
    for (int g = 0; g < groups; g++) begin
      int base;
      base = 16 * g;
      if ((g + phase) % 2 == 1 && count % 4 == (7 - a) % 4) begin
        for (int i = 0; i < a; i++)
          fails[base + 2 * i] = 1;
        fails[base + 12] = 1;
        fails[base + 14] = 1;
        count += a + 2;
      end
      else begin
        int filler;
        filler = (7 - a - count % 4) % 4;
        for (int i = 0; i < filler; i++)
          fails[base + 1 + 4 * i] = 1;
        count += filler;
      end
    end
    return fails;
  endfunction

  // Five runs, one more than the lanes. Four single copies lie in the 32 positions from 32 x span, and
  // the fifth run starts in the next 32 and ends past them, so the second beat holds only that run.
  function automatic bit [255:0] fifth_run_pattern(int span);
    bit [255:0] fails;
    int         base;
    fails = '0;
    base  = 32 * span;
    for (int i = 0; i < 4; i++)
      fails[base + 2 + 8 * i] = 1;
    for (int i = base + 60; i < base + 68; i++)
      fails[i] = 1;
    return fails;
  endfunction

  // Full windows failed in nibble patterns, dense runs, random runs and a fifth run after four
  task automatic full_window_patterns();
    bit [255:0] fails [4];
    full_window_start();
    for (int p = 0; p < 4; p++) begin
      full_window_send();
      foreach (fails[b])
        case (p)
          0:       fails[b] = nibble_pattern((2 + b) % 4, 1, 16);
          1:       fails[b] = {16'd0, {60{4'b0111}}};
          3:       fails[b] = fifth_run_pattern(b + 1);
          default: fails[b] = b == 0 ? nibble_pattern(3, 1, 8) | (run_pattern(8, 3, 130) & {{126{1'b1}}, 130'd0})
                                     : run_pattern(8, 3, b);
        endcase
      full_window_fail(fails);
    end
  endtask

  // Sixty runs of three copies in every bank
  task automatic dense_runs();
    bit [255:0] fails [4];
    full_window_start();
    full_window_send();
    foreach (fails[b])
      fails[b] = {16'd0, {60{4'b0111}}};
    full_window_fail(fails);
  endtask

  // Ahead block acks at the next SN clear every position of a full window but the hole at its start,
  // which a later block ack that fails the whole refilled window reads back
  task automatic ahead_clears_window();
    bit [255:0] fails [4];
    full_window_start();
    full_window_send();
    foreach (full_stations[b]) begin
      int         s;
      bit [255:0] hole;
      s = full_stations[b];
      hole = '0;
      hole[0] = 1;
      send_ba(model.make_ba(s, model.ws[s], 1, model.ack_bitmap(s, model.ws[s], 1, hole)));
      send_ba(model.make_ba(s, model.next[s], 0, '0));
    end
    settle();
    foreach (full_stations[b])
      if (model.outstanding(full_stations[b]) != 0)
        fail($sformatf("station %0d: the ahead block ack left %0d copies outstanding", full_stations[b],
                       model.outstanding(full_stations[b])));
    full_window_send();
    foreach (fails[b])
      fails[b] = '1;
    full_window_fail(fails);
  endtask

  // WINDOW EDGES
  // The fresh copies that fit a window show its start exactly, so every user below gets more enqueued
  // frames than the window has room for.
  int edge_stations [4];

  task automatic edge_frames();
    int needed;
    needed = 0;
    foreach (edge_stations[b]) begin
      int s;
      int room;
      int available;
      s = edge_stations[b];
      room = 256 - int'(model.outstanding(s));
      available = int'(11'(model.gft_head - model.frame_of(s, model.next[s])));
      if (room + 2 - available > needed)
        needed = room + 2 - available;
    end
    enqueue_frames(needed, 1, 40);
  endtask

  task automatic edge_serve();
    int stations [$];
    foreach (edge_stations[b])
      stations.push_back(edge_stations[b]);
    edge_frames();
    settle(16);
    serve_set(stations, 22'h3fffff, 0);
    settle(32);
  endtask

  // Upper half of the next group of four positions
  function automatic bit [11:0] next_group_upper(bit [11:0] sn);
    bit [7:0] group;
    group = (sn[7:0] | 8'd3) + 8'd1;
    return sn + 12'(group - sn[7:0]) + 12'd2 + 12'(group[2] ^ group[4]);
  endfunction

  // Ahead block ack with holes in the next three groups, repeating no ack
  function automatic ba_word_t edge_ahead(int s);
    bit [11:0]  ssn;
    bit [11:0]  holes [3];
    bit [255:0] bitmap;
    ssn = next_group_upper(model.ws[s]);
    holes[0] = next_group_upper(ssn);
    holes[1] = next_group_upper(holes[0]);
    holes[2] = next_group_upper(holes[1]);
    bitmap = '0;
    for (int i = 1; i < 64; i++) begin
      bit [11:0] sn;
      sn = ssn + 12'(i);
      bitmap[i] = !(sn inside {holes}) && !model.acked[s][sn[7:0]];
    end
    return model.make_ba(s, ssn, 0, bitmap);
  endfunction

  // Retire to the second hole, past acks that earlier block acks left
  function automatic ba_word_t edge_retire(int s);
    bit [11:0]  target;
    bit [255:0] bitmap;
    target = next_group_upper(next_group_upper(model.ws[s]));
    bitmap = '0;
    for (int i = 0; i < int'(12'(target - model.ws[s])); i++) begin
      bit [11:0] sn;
      sn = model.ws[s] + 12'(i);
      bitmap[i] = !model.acked[s][sn[7:0]];
    end
    return model.make_ba(s, model.ws[s], 0, bitmap);
  endfunction

  task automatic window_edges(int rounds);
    bit [255:0] bitmap;

    // Windows of 30 copies near position 0
    edge_stations[0] = station_of(0, 40);
    edge_stations[1] = station_of(1, 46);
    edge_stations[2] = station_of(2, 42);
    edge_stations[3] = station_of(3, 38);
    foreach (edge_stations[b])
      setup_at_head(edge_stations[b], {4'($urandom()), 8'($urandom_range(15))});
    enqueue_frames(300, 1, 40);
    settle();
    foreach (edge_stations[b])
      send_request(make_request(edge_stations[b], b, budget_for(edge_stations[b], 30), b == 3));
    settle();

    // Acks past the next SN
    foreach (edge_stations[b]) begin
      int s;
      int beyond;
      s = edge_stations[b];
      beyond = $urandom_range(8, 1);
      bitmap = '0;
      for (int i = 0; i < 30 + beyond; i++)
        bitmap[i] = 1;
      send_ba(model.make_ba(s, model.ws[s], 1, bitmap));
    end
    edge_serve();

    // Reports over positions acked ahead leave the window start alone
    edge_serve();
    foreach (edge_stations[b])
      if (model.outstanding(edge_stations[b]) != 12'd256)
        fail($sformatf("station %0d: %0d copies outstanding, a full window expected", edge_stations[b],
                       model.outstanding(edge_stations[b])));

    // Group by group, every fourth round a retire
    for (int round = 0; round < rounds; round++) begin
      foreach (edge_stations[b]) begin
        int s;
        s = edge_stations[b];
        send_ba(round % 4 == 3 ? edge_retire(s) : edge_ahead(s));
      end
      edge_serve();
    end
  endtask

  task automatic test_window();
    ba_ahead_beyond_next();
    ahead_then_ba();
    ba_behind_window();
    ingest_checks();
    report_window_bits();
    query_and_ahead_ba();
    same_station_report();
    ahead_clears_window();
    full_window_patterns();
    window_edges(56);
  endtask

  // TEST: REQUESTS
  task automatic consecutive_pair(int s, bit [255:0] fails);
    int budget;
    budget = 10 * 100;
    if (fails != 0) begin
      send_ba(model.make_ba(s, model.ws[s], 0, model.ack_bitmap(s, model.ws[s], 0, fails)));
      settle();
    end
    send_request(make_request(s, 0, budget, 0));
    send_request(make_request(s, 1, budget, 1));
    settle();
  endtask

  task automatic test_requests();
    bit [255:0] fails;
    int         set [$];

    watchdog_cycles = 400000;
    start_engine();

    // Station 5 alone, next SN 200, two users of ten frames each
    setup_at_head(5, 12'd200);
    for (int i = 0; i < 120; i++)
      send_gq(model.gft_head, 11'd100, 28'($urandom()));
    settle();
    consecutive_pair(5, '0);
    fails = '0;
    for (int i = 1; i < 10; i += 2)
      fails[i] = 1;
    consecutive_pair(5, fails);
    fails = '0;
    fails[5:0]  = '1;
    fails[15:8] = '1;
    consecutive_pair(5, fails);
    consecutive_pair(5, '1);
    fails = '0;
    fails[0] = 1;
    fails[20:12] = '1;
    send_ba(model.make_ba(5, model.ws[5], 0, model.ack_bitmap(5, model.ws[5], 0, fails)));
    settle();
    for (int i = 0; i < 3; i++)
      send_request(make_request(5, i, 700, i == 2));
    settle();

    // Users with nothing to send: window full, no frame, retries behind, inactive
    setup_at_head(6, 12'd3900);
    setup_at_head(7, 12'd17, 300);
    setup_at_head(8, 12'd640, 260);
    setup_station(10, 12'd5, 11'd9, 4'd3, 0);
    for (int i = 0; i < 280; i++)
      send_gq(model.gft_head, 11'($urandom_range(200, 40)), 28'($urandom()));
    settle();
    serve_set('{6, 8}, 22'h3fffff);
    fails = '0;
    fails[2] = 1;
    fails[3] = 1;
    send_ba(model.make_ba(8, model.ws[8], 0, model.ack_bitmap(8, model.ws[8], 0, fails)));
    settle();
    send_ba(model.make_ba(8, model.ws[8] + 12'd8, 0, model.ack_bitmap(8, model.ws[8] + 12'd8, 0, '0)));
    settle();
    serve_set('{6}, 22'h3fffff);
    serve_set('{7}, 22'h3fffff);
    serve_set('{8}, 22'h3fffff);
    serve_set('{9}, 22'h3fffff);
    serve_set('{10}, 22'h3fffff);
    serve_set('{7, 6, 9, 8, 10}, 22'h3fffff);
    serve_set('{6, 9, 7, 10, 8}, 22'h3fffff);
    setup_at_head(11, 12'd77);
    enqueue_frames(6, 100, 200);
    settle();
    serve_set('{7, 11, 6, 9, 8, 10}, 22'h3fffff);

    // Budget edges
    enqueue_frames(30, 100, 200);
    settle();
    serve_set('{11}, 0);
    send_request(make_request(11, 4, budget_for(11, 3), 0));
    send_request(make_request(11, 5, budget_for(11, 3) - 1, 1));
    settle();
    fails = '0;
    fails[7:1] = '1;
    send_ba(model.make_ba(11, model.ws[11], 0, model.ack_bitmap(11, model.ws[11], 0, fails)));
    settle();
    send_request(make_request(11, 6, budget_for(11, 4), 0));
    send_request(make_request(6, 7, 22'h3fffff, 0));
    send_request(make_request(11, 8, budget_for(11, 2), 1));
    settle();

    // Sixteen users in one PPDU, several naming one station
    for (int i = 0; i < 16; i++)
      set.push_back(i % 3 == 0 ? 11 : 5 + i % 7);
    foreach (set[i])
      send_request(make_request(set[i], i, 22'($urandom_range(1500, 0)), i == 15));
    settle();
    check_counters();
  endtask

  // Sixteen requests outstanding, each filled from its own window reply
  task automatic query_burst();
    int stations [$];
    int stall;

    for (int i = 0; i < 8; i++) begin
      stations.push_back(station_of(2, 48 + i));
      stations.push_back(station_of(3, 48 + i));
    end

    // Rows behind GFT_HEAD count as enqueued even right after reset, so they must hold real frames
    enqueue_frames(20, 100, 300);
    settle();
    foreach (stations[i])
      setup_at_head(stations[i], 12'($urandom()), -(i + 1));
    settle();
    stall = ds_stall;
    ds_stall = 85;
    serve_set(stations, 22'h3fffff);
    enqueue_frames(4, 100, 300);
    settle();
    stations.shuffle();
    serve_set(stations, 22'h3fffff);
    ds_stall = stall;
  endtask

  // A request takes the table entry of the request sixteen before it. With no other query to its bank
  // in between, the bank's last reply still carries that entry's tag when the new request arrives.
  task automatic reply_reuse();
    hazard.delete("reply_reuse");
    for (int b = 0; b < 4; b++) begin
      int first;
      int second;
      int others [$];
      first  = station_of(b, 56);
      second = station_of(b, 57);
      setup_at_head(first, 12'($urandom()));
      setup_at_head(second, 12'($urandom()), 5);
      enqueue_frames(12, 100, 300);
      settle();
      send_request(make_request(first, 0, budget_for(first, 2), 0));
      for (int i = 1; i < 16; i++)
        others.push_back(station_of((b + 1 + i % 3) % 4, 58 + i % 4));
      foreach (others[i])
        send_request(make_request(others[i], i, 22'h3fffff, 0));
      settle();

      // The table is empty, so the new request is filled at once and would take a stale reply
      send_request(make_request(second, 0, 22'h3fffff, 1));
      settle();
    end
    expect_hazard("reply_reuse");
  endtask

  // Short runs of one bank while block acks slow its report stream. A lost report shows as a missed
  // extraction or a repeated fresh SN.
  task automatic report_pressure();
    int         stations [$];
    int         busy [$];
    bit [255:0] fails;
    for (int i = 0; i < 8; i++)
      stations.push_back(station_of(1, 30 + i));
    for (int i = 0; i < 2; i++)
      busy.push_back(station_of(1, 50 + i));
    hazard.delete("descriptors_behind_block_acks");
    setup_group(stations, 12'($urandom()));
    setup_group(busy, 12'($urandom()));
    enqueue_frames(40, 20, 60);
    settle();
    serve_set(stations, 22'h3fffff);
    serve_set(busy, 22'h3fffff);
    for (int round = 0; round < 3; round++) begin
      foreach (stations[i]) begin
        int s;
        int c;
        s = stations[i];
        fails = '0;
        c = 0;
        for (int k = 0; k < int'(model.outstanding(s)) && c < 30; k++) begin
          bit [11:0] sn;
          sn = model.ws[s] + 12'(k);
          if (model.sent[s][sn[7:0]] && !model.acked[s][sn[7:0]]) begin
            fails[k] = (c + i + round) % 3 != 2;
            c++;
          end
        end
        send_ba(model.make_ba(s, model.ws[s], 1, model.ack_bitmap(s, model.ws[s], 1, fails)));
      end
      enqueue_frames(6, 20, 60);
      settle();
      foreach (stations[i])
        send_request(make_request(stations[i], i, 22'h3fffff, i == 7));
      step(2 * round);
      for (int i = 0; i < 200; i++) begin
        int s;
        s = busy[i % 2];
        send_ba(model.make_ba(s, model.ws[s], 0, model.ack_bitmap(s, model.ws[s], 0, '0)));
      end
      settle();
    end
    expect_hazard("descriptors_behind_block_acks");
    check_counters();
  endtask

  // Users of one fresh copy each behind users of many one-copy retry runs, all in one bank, while
  // block acks slow that bank's report stream. The retry users fill the stream, so every fresh user
  // has to wait for room for its report, and a lost report shows as a repeated fresh SN. Two long
  // users of another bank go first, so that every query reaches the bank before the stream fills.
  task automatic report_room();
    int         long_users [$];
    int         retry_users [$];
    int         fresh_users [$];
    int         busy [$];
    long_users.push_back(station_of(2, 20));
    long_users.push_back(station_of(2, 21));
    retry_users.push_back(station_of(3, 20));
    retry_users.push_back(station_of(3, 21));
    retry_users.push_back(station_of(3, 22));
    retry_users.push_back(station_of(3, 23));
    for (int i = 0; i < 10; i++)
      fresh_users.push_back(station_of(3, 24 + i));
    busy.push_back(station_of(3, 36));
    busy.push_back(station_of(3, 37));
    hazard.delete("fresh_behind_block_acks");
    setup_group({long_users, retry_users}, 12'($urandom()));
    setup_group(busy, 12'($urandom()));
    enqueue_frames(16, 20, 60);
    settle();
    serve_set({long_users, retry_users, busy}, 22'h3fffff);
    setup_group(fresh_users, 12'($urandom()));
    for (int round = 0; round < 3; round++) begin
      int stations [$];
      foreach (long_users[i])
        send_ba(model.make_ba(long_users[i], model.ws[long_users[i]], 0,
                              model.ack_bitmap(long_users[i], model.ws[long_users[i]], 0, unacked_fails(long_users[i], 16, 1))));
      foreach (retry_users[i])
        send_ba(model.make_ba(retry_users[i], model.ws[retry_users[i]], 0,
                              model.ack_bitmap(retry_users[i], model.ws[retry_users[i]], 0, unacked_fails(retry_users[i], 8, 2))));
      enqueue_frames(1, 20, 60);
      settle();
      stations = {long_users, retry_users, fresh_users};
      foreach (stations[i])
        send_request(make_request(stations[i], i, 22'h3fffff, i == stations.size() - 1));
      step(30);
      for (int i = 0; i < 200; i++) begin
        int s;
        s = busy[i % 2];
        send_ba(model.make_ba(s, model.ws[s], 0, model.ack_bitmap(s, model.ws[s], 0, '0)));
      end
      settle();
    end
    expect_hazard("fresh_behind_block_acks");
    check_counters();
  endtask

  // Every stride-th sent copy not yet acked
  function automatic bit [255:0] unacked_fails(int s, int count, int stride);
    bit [255:0] fails;
    int         picked;
    int         seen;
    fails  = '0;
    picked = 0;
    seen   = 0;
    for (int i = 0; i < int'(model.outstanding(s)) && picked < count; i++) begin
      bit [11:0] sn;
      sn = model.ws[s] + 12'(i);
      if (model.sent[s][sn[7:0]] && !model.acked[s][sn[7:0]]) begin
        if (seen % stride == 0) begin
          fails[i] = 1;
          picked++;
        end
        seen++;
      end
    end
    return fails;
  endfunction

  // Budget stops while the next user already offers its retries, at every request-table entry. The
  // queues differ in length, so no user's records can stand in for another's. A round is four stopped
  // users and two with nothing to send, so every stopped user has a successor, and the six rounds put
  // a stopped user on each of the 16 entries.
  task automatic budget_stop_retries();
    int stations [$];
    int idle [$];
    int sent [$];
    stations.push_back(station_of(2, 22));
    stations.push_back(station_of(3, 18));
    stations.push_back(station_of(0, 30));
    stations.push_back(station_of(1, 45));
    idle.push_back(station_of(2, 46));
    idle.push_back(station_of(3, 46));
    sent = '{2, 3, 4, 2};
    setup_group({stations, idle}, 12'($urandom()));
    enqueue_frames(20, 40, 200);
    settle();
    serve_set({stations, idle}, 22'h3fffff);
    foreach (stations[i])
      send_ba(model.make_ba(stations[i], model.ws[stations[i]], 0,
                            model.ack_bitmap(stations[i], model.ws[stations[i]], 0, unacked_fails(stations[i], 5 + i, 2))));
    settle();

    // Stopped users, sent copies failed again
    for (int round = 0; round < 6; round++) begin
      foreach (stations[i])
        send_request(make_request(stations[i], i, budget_for(stations[i], sent[i]), 0));
      foreach (idle[i])
        send_request(make_request(idle[i], 4 + i, 22'h3fffff, i == 1));
      settle();
      foreach (stations[i])
        send_ba(model.make_ba(stations[i], model.ws[stations[i]], 0,
                              model.ack_bitmap(stations[i], model.ws[stations[i]], 0, unacked_fails(stations[i], sent[i], 1))));
      settle();
    end
    serve_set(stations, 22'h3fffff);
  endtask

  // Two users in a row for each bank, each with four one-copy retry runs and one fresh copy. Every
  // bank's report stream then runs at its room limit with no slot to spare, yet the set must keep one
  // descriptor a cycle, so a report reservation held too high for a bank costs cycles. Users with
  // nothing to send go between the rounds, so that each round's candidates take other places in the
  // repacker.
  task automatic report_room_rate();
    int         stations [$];
    int         idle [$];
    int         sets [$][$];
    bit [255:0] fails;
    longint     count;
    longint     cycles;

    for (int k = 0; k < 2; k++)
      for (int b = 0; b < 4; b++) begin
        stations.push_back(station_of(b, 40 + 2 * k));
        stations.push_back(station_of(b, 41 + 2 * k));
      end
    for (int b = 0; b < 4; b++)
      idle.push_back(station_of(b, 44));
    setup_group(stations, 12'($urandom()));
    enqueue_frames(8, 40, 200);
    settle();
    serve_set(stations, 22'h3fffff);
    sets.push_back(stations);

    // Retries at offsets 0, 2, 4 and 6 and one new frame in every round
    fails = '0;
    for (int j = 0; j < 4; j++)
      fails[2 * j] = 1;
    for (int round = 0; round < 4; round++) begin
      if (round > 0)
        serve_set(idle, 22'h3fffff);
      foreach (stations[i])
        send_ba(model.make_ba(stations[i], model.ws[stations[i]], 0, model.ack_bitmap(stations[i], model.ws[stations[i]], 0, fails)));
      enqueue_frames(1, 40, 200);
      settle();
      descriptor_window(sets, count, cycles);
      $display("report room rate, round %0d: %0d descriptors in %0d cycles, %0d per 1000 cycles", round, count, cycles,
               figure(count, cycles));
      if (figure(count, cycles) < 1000)
        fail($sformatf("round %0d: %0d descriptors of users with short retry runs in %0d cycles, under one a cycle", round,
                       count, cycles));
    end
  endtask

  // RUNS BEHIND THE WINDOW START AT A BUDGET STOP
  // Serve one user, with the whole budget unless a number of copies is given, and count its retries
  // against the runs that the queue must hold
  task automatic serve_retries(int s, int due, string label, int copies = -1);
    sr_word_t r;
    expect_q  e;
    ds_word_t words [$];
    int       retries;

    r = make_request(s, 0, copies < 0 ? 22'h3fffff : budget_for(s, copies), 1);
    e = model.serve(r);
    retries = 0;
    foreach (e[i])
      retries += e[i].word.copy && e[i].word.retry;
    if (retries != due)
      fail($sformatf("%s: the model offers %0d retries to station %0d, %0d are due", label, retries, s, due));
    ds_manual = 1;
    sr_fifo.push_back(r);
    collect_user(words, 6000);
    ds_manual = 0;
    retries = 0;
    foreach (words[i])
      retries += words[i].copy && words[i].retry;
    $display("%s: station %0d got %0d of its %0d retries", label, s, retries, due);
    if (retries != due)
      fail($sformatf("%s: station %0d got %0d of its %0d retries", label, s, retries, due));
    else if (!same_user(e, words)) begin
      fail($sformatf("%s: station %0d got its retries in another form than the model's", label, s));
      foreach (words[i])
        $display("    seen %s", ds_text(words[i]));
    end
    settle();
  endtask

  // Every sent copy acked, so the window moves to the next SN
  task automatic ack_all(int s);
    send_ba(model.make_ba(s, model.ws[s], 1, '1));
  endtask

  // Sixteen stations whose runs fall behind the window start and whose users then stop on the budget
  // after two fresh copies. Each of those users must free its queue, so that the runs of a
  // seventeenth station find one.
  task automatic behind_runs_free_queues();
    int stations [$];
    int w;

    if (model.bound_count() != 0)
      fail($sformatf("%0d queues still bound before the behind-run cases", model.bound_count()));
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++)
        stations.push_back(station_of(b, 20 + i));
    w = station_of(1, 24);
    setup_group({stations, w}, 12'($urandom()));
    enqueue_frames(24, 100, 300);
    settle();
    foreach (stations[i])
      send_request(make_request(stations[i], i, budget_for(stations[i], 8), i == 15));
    send_request(make_request(w, 0, 22'h3fffff, 1));
    settle();
    foreach (stations[i])
      fail_two(stations[i]);
    settle();
    if (model.bound_count() != 16)
      fail("the behind-run stations did not bind every queue");
    foreach (stations[i])
      ack_all(stations[i]);
    settle();
    foreach (stations[i])
      send_request(make_request(stations[i], i, budget_for(stations[i], 2), i == 15));
    settle();
    if (model.bound_count() != 0)
      fail("budget-stopped users left queues bound in the model");
    fail_at(w, '{0, 2, 4, 6, 8, 10, 12, 14, 16});
    settle();
    serve_retries(w, 9, "queues freed by budget-stopped users");
  endtask

  // 41 runs fall behind a move of 256, a user stops on the budget in its fresh copies, then 30 new
  // runs must all be retried. 41 kept entries and 30 new ones would not fit in the queue.
  task automatic behind_runs_fresh_stop(int s);
    bit [255:0] fails;

    serve_set('{s}, 22'h3fffff);
    if (model.outstanding(s) != 256)
      fail($sformatf("station %0d: window holds %0d sent copies, 256 expected", s, model.outstanding(s)));
    fails = '0;
    for (int i = 0; i <= 80; i += 2)
      fails[i] = 1;
    send_ba(model.make_ba(s, model.ws[s], 1, model.ack_bitmap(s, model.ws[s], 1, fails)));
    settle();
    if (model.queued_runs(s) != 41)
      fail($sformatf("station %0d: %0d runs queued in the model, 41 expected", s, model.queued_runs(s)));
    ack_all(s);
    settle();
    send_request(make_request(s, 0, budget_for(s, 60), 1));
    settle();
    fails = '0;
    for (int i = 0; i < 30; i++)
      fails[2 * i + 1] = 1;
    send_ba(model.make_ba(s, model.ws[s], 1, model.ack_bitmap(s, model.ws[s], 1, fails)));
    settle();
    serve_retries(s, 30, "behind runs before a fresh budget stop");
  endtask

  // 32 runs fall behind an ahead move of 64 whose 36 runs fill the queue, so the last beat waits.
  // A user stops at its first retry, and the next one must get all 36.
  task automatic behind_runs_retry_stop(int t);
    bit [255:0] fails;

    serve_set('{t}, 22'h3fffff);
    fails = '0;
    for (int i = 0; i < 32; i++)
      fails[2 * i] = 1;
    send_ba(model.make_ba(t, model.ws[t], 0, model.ack_bitmap(t, model.ws[t], 0, fails)));
    settle();
    fails = '0;
    for (int i = 0; i < 36; i++)
      fails[2 * i + 1] = 1;
    send_ba(model.make_ba(t, model.ws[t] + 12'd64, 1, model.ack_bitmap(t, model.ws[t] + 12'd64, 1, fails)));
    settle();
    hazard.delete("beat_waits_for_room");
    if (model.pending[bank_of(t)].size() == 1 && model.queued_runs(t) == 64)
      hazard_seen("beat_waits_for_room");
    expect_hazard("beat_waits_for_room");
    send_request(make_request(t, 0, budget_for(t, 1) - 1, 1));
    settle();
    if (model.pending_beats() != 0)
      fail("the budget stop at the first retry left the beat waiting in the model");
    serve_retries(t, 36, "behind runs before a retry budget stop");
  endtask

  // Ten runs fall behind and budget-stopped users move the window on. Once it has moved 2048 past
  // them they would count as ahead again, so any one kept in the queue comes out as a retry.
  task automatic behind_runs_far(int u);
    bit [255:0] fails;
    bit [11:0]  oldest;
    int         rounds;

    serve_set('{u}, 22'h3fffff);
    fails = '0;
    for (int i = 0; i < 10; i++)
      fails[2 * i + 1] = 1;
    send_ba(model.make_ba(u, model.ws[u], 1, model.ack_bitmap(u, model.ws[u], 1, fails)));
    settle();
    oldest = model.queue[u][0].sn;
    ack_all(u);
    settle();
    rounds = 0;
    while (12'(model.ws[u] - oldest) < 12'd2100 && rounds < 12) begin
      enqueue_frames(250, 40, 120);
      settle();
      send_request(make_request(u, rounds % 16, budget_for(u, 240), 1));
      settle();
      ack_all(u);
      settle();
      rounds++;
    end
    $display("behind runs far: window start %0d after %0d rounds, %0d past the oldest kept run at SN %0d", model.ws[u],
             rounds, 12'(model.ws[u] - oldest), oldest);
    enqueue_frames(8, 40, 120);
    settle();
    serve_retries(u, 0, "runs 2048 behind the window start", 4);
  endtask

  task automatic behind_runs_at_budget_stop();
    int s;
    int t;
    int u;

    start_engine();
    s = station_of(2, 30);
    t = station_of(3, 30);
    u = station_of(0, 30);
    setup_group('{s, t, u}, 12'($urandom()));
    enqueue_frames(360, 100, 300);
    settle();
    behind_runs_fresh_stop(s);
    behind_runs_retry_stop(t);
    behind_runs_far(u);
    check_counters();

    // Queues that a kept run would leave bound are cleared by the reset
    start_engine();
    behind_runs_free_queues();
    check_counters();
  endtask

  task automatic test_requests_all();
    test_requests();
    query_burst();
    reply_reuse();
    report_pressure();
    report_room();
    budget_stop_retries();
    report_room_rate();
    behind_runs_at_budget_stop();
  endtask

  // TEST: QUEUE BINDING
  task automatic fail_two(int s);
    bit [255:0] fails;
    fails = '0;
    fails[0] = 1;
    fails[2] = 1;
    send_ba(model.make_ba(s, model.ws[s], 0, model.ack_bitmap(s, model.ws[s], 0, fails)));
  endtask

  task automatic test_queues();
    int     holders [$];
    int     others [$];
    int     waiting;
    int     jobs [4];
    int     idle;
    int     late;
    int     spare;
    longint stalled;

    watchdog_cycles = 400000;
    start_engine();

    // Every queue bound to bank 0, a seventeenth station of bank 0 waits
    for (int i = 0; i < 16; i++)
      holders.push_back(station_of(0, i));
    waiting = station_of(0, 20);
    for (int i = 0; i < 4; i++)
      jobs[i] = station_of(0, 22 + i);
    idle    = station_of(0, 26);
    late    = station_of(0, 30);
    spare   = station_of(0, 31);
    setup_group(holders, 12'($urandom()));
    setup_group('{waiting, jobs[0], jobs[1], jobs[2], jobs[3]}, 12'($urandom()));
    enqueue_frames(8, 100, 300);
    settle();
    serve_set(holders, 22'h3fffff);
    serve_set('{waiting, jobs[0], jobs[1], jobs[2], jobs[3]}, 22'h3fffff);
    foreach (holders[i])
      fail_two(holders[i]);
    settle();
    if (model.bound_count() != 16)
      fail("queue set-up did not bind every queue");
    fail_two(waiting);
    step(40);
    if (model.pending_beats() == 0)
      fail("the seventeenth station's runs were not held in the model");

    // A set-up and a request pass the held bank
    setup_at_head(late, 12'd9);
    send_ba(model.make_ba(station_of(1, 6), 12'd0, 0, '0));
    enqueue_frames(4, 100, 300);
    settle();

    // Four more stations without a queue fill the extractor's places behind the held beat, so block
    // acks for an idle station of bank 0 can only wait at the ingest while the requests pass
    hazard.delete("request_to_held_bank");
    hazard.delete("held_bank_refuses_block_acks");
    foreach (jobs[i])
      fail_at(jobs[i], '{1, 3});
    for (int i = 0; i < 8; i++)
      send_ba(model.make_ba(idle, 12'd0, 0, '0));
    stalled = 0;
    for (int i = 0; i < 40; i++) begin
      step(1);
      if (ba_valid && !ba_ready)
        stalled++;
    end
    $display("all queues bound: the ingest waited %0d of 40 cycles with %0d beats held in bank 0", stalled, model.pending[0].size());
    if (stalled > 30 && model.pending[0].size() == 5)
      hazard_seen("held_bank_refuses_block_acks");
    expect_hazard("held_bank_refuses_block_acks");
    for (int i = 0; i < 5; i++)
      send_request(make_request(holders[3 + i], i, 22'h3fffff, i == 4));
    expect_hazard("request_to_held_bank");
    wait_descriptors(4000);
    settle();
    serve_set('{waiting, jobs[0], jobs[1], jobs[2], jobs[3], late}, 22'h3fffff);
    serve_set(holders, 22'h3fffff);

    // Sixteen stations outside bank 0 hold every queue and are deactivated through the ring
    for (int i = 0; i < 16; i++)
      others.push_back(station_of(1 + i % 3, 2 * i));
    setup_group(others, 12'($urandom()));
    enqueue_frames(8, 100, 300);
    settle();
    serve_set(others, 22'h3fffff);
    serve_set('{waiting}, 22'h3fffff);
    foreach (others[i])
      fail_two(others[i]);
    settle();
    fail_two(waiting);
    step(40);
    setup_at_head(spare, 12'd3);
    foreach (others[i])
      setup_station(others[i], 12'd0, 11'd0, 4'd0, 0);
    settle();
    if (model.pending_beats() != 0)
      fail("the seventeenth station's runs are still held in the model");
    serve_set('{waiting, others[0], others[5], spare}, 22'h3fffff);
    setup_group(others, 12'($urandom()));
    enqueue_frames(3, 100, 300);
    settle();
    serve_set(others, 22'h3fffff);
    check_counters();
  endtask

  // Serve a request set whose outcome is one of two model states, and keep the one that matches
  task automatic serve_either(int stations [$], inout mre_model other);
    sr_word_t  requests [$];
    expect_q   mine [$];
    expect_q   theirs [$];
    ds_word_t  words [$];
    bit        mine_ok;
    bit        theirs_ok;

    foreach (stations[i]) begin
      requests.push_back(make_request(stations[i], i % 16, 22'h3fffff, i == stations.size() - 1));
      mine.push_back(model.serve(requests[i]));
      theirs.push_back(other.serve(requests[i]));
    end
    ds_manual = 1;
    foreach (requests[i])
      sr_fifo.push_back(requests[i]);
    mine_ok = 1;
    theirs_ok = 1;
    foreach (requests[i]) begin
      collect_user(words, 2000);
      mine_ok &= same_user(mine[i], words);
      theirs_ok &= same_user(theirs[i], words);
      if (!mine_ok && !theirs_ok) begin
        fail($sformatf("station %0d: user matches neither order of a late block ack", stations[i]));
        foreach (words[j])
          $display("    seen %s", ds_text(words[j]));
        break;
      end
    end
    ds_manual = 0;
    $display("late block ack: users match the order %0s", mine_ok && theirs_ok ? "either" : mine_ok ? "report first" : "block ack first");
    if (!mine_ok && theirs_ok) begin
      model = other;
      other = new model;
    end
    settle();
  endtask

  // A block ack waits behind a held extractor while a newer user of its station reports
  task automatic late_block_ack();
    int         holders [$];
    int         held;
    int         y;
    bit [255:0] fails;
    ba_word_t   late;
    sr_word_t   r;
    mre_model   ba_first;

    for (int i = 32; i < 48; i++)
      holders.push_back(station_of(0, i));
    held = station_of(0, 50);
    setup_group(holders, 12'($urandom()));
    setup_at_head(held, 12'($urandom()));
    enqueue_frames(12, 100, 300);
    settle();
    serve_set(holders, 22'h3fffff);
    serve_set('{held}, 22'h3fffff);
    foreach (holders[i])
      fail_two(holders[i]);
    settle();

    // The held station fails 12 runs with no queue free, which holds the extractor of bank 0
    fails = '0;
    for (int j = 0; j < 12; j++)
      fails[2 * j] = 1;
    send_ba(model.make_ba(held, model.ws[held], 0, model.ack_bitmap(held, model.ws[held], 0, fails)));
    step(40);

    // The late block ack covers copies that the next user of a holder in the same bank is about to send
    y = holders[1];
    enqueue_frames(6, 100, 300);
    settle();
    late = model.make_ba(y, model.ws[y], 1, model.ack_bitmap(y, model.ws[y], 1, '0));
    hazard.delete("late_block_ack_behind_hold");
    ba_accept_log.delete();
    ba_fifo.push_back(late);
    step(20);
    if (ba_accept_log.size() > 0) begin
      $display("late block ack accepted at cycle %0d", ba_accept_log[0]);
      if (model.pending[bank_of(y)].size() > 0)
        hazard_seen("late_block_ack_behind_hold");
    end
    expect_hazard("late_block_ack_behind_hold");
    r = make_request(y, 0, 22'h3fffff, 1);
    ba_first = new model;
    ba_first.block_ack(late);
    void'(ba_first.serve(r));
    send_request(r);
    model.block_ack(late);
    settle();
    if (model.pending_beats() == 0)
      fail($sformatf("station %0d: the late block ack extracted no duplicates in the model", y));

    // Serving another holder frees a queue for any duplicates, which are then retried
    serve_either('{holders[2]}, ba_first);
    serve_either('{y, held}, ba_first);
    send_ba(model.make_ba(y, model.ws[y], 1, model.ack_bitmap(y, model.ws[y], 1, '0)));
    settle();
    serve_set(holders, 22'h3fffff);
    check_counters();
  endtask

  // Deactivation with runs queued and while the station's user is in service
  task automatic station_release();
    int         s;
    bit [255:0] fails;
    longint     limit;
    int         first;

    s = station_of(0, 52);
    setup_at_head(s, 12'd600);
    enqueue_frames(60, 100, 300);
    settle();
    serve_set('{s}, 22'h3fffff);
    for (int round = 0; round < 2; round++) begin
      fails = '0;
      for (int j = 0; j < 20; j++)
        fails[2 * j] = 1;
      send_ba(model.make_ba(s, model.ws[s], 0, model.ack_bitmap(s, model.ws[s], 0, fails)));
      settle();
      if (round == 1) begin
        first = ds_transfers;
        send_request(make_request(s, 0, 22'h3fffff, 1));
        limit = cycle + 400;
        while (ds_transfers == first && cycle < limit)
          step(1);
      end
      setup_station(s, 12'd0, 11'd0, model.tid[s], 0);
      settle();
      if (model.queued_runs(s) != 0)
        fail($sformatf("station %0d: model still holds runs after the release", s));

      // Only fresh copies after the restart, so an old run left behind would show as a retry
      setup_at_head(s, 12'd590 - 12'(round), -2);
      settle();
      serve_set('{s}, 22'h3fffff);
      enqueue_frames(40, 100, 300);
      settle();
      serve_set('{s}, 22'h3fffff);
    end
  endtask

  // Deactivation races block acks of its station, the outcome is read back from the counters
  task automatic setup_mid_traffic();
    int         s;
    int         other;
    bit [255:0] fails;
    bit [31:0]  dropped;
    int         sent_acks;

    s = station_of(0, 54);
    other = station_of(0, 55);
    setup_at_head(s, 12'd300);
    setup_at_head(other, 12'd10);
    enqueue_frames(80, 100, 300);
    settle();
    serve_set('{s, other}, 22'h3fffff);
    for (int delay = 0; delay < 12; delay += 2) begin
      bit [31:0] dropped_before;
      enqueue_frames(8, 100, 300);
      settle();
      dropped_before = model.ba_dropped;
      sent_acks = 0;

      // Block acks with failures for the station and reports of another station of its bank
      for (int i = 0; i < 3; i++) begin
        fails = '0;
        fails[4 * i + 1] = 1;
        fails[4 * i + 2] = 1;
        ba_fifo.push_back(model.make_ba(s, model.ws[s], 1, model.ack_bitmap(s, model.ws[s], 1, fails)));
        sent_acks++;
      end
      send_request(make_request(other, 1, budget_for(other, 6), 1));
      step(delay);
      setup_station(s, 12'd0, 11'd0, model.tid[s], 0);
      settle();

      // Each block ack is applied and released, stale, or meets the inactive station
      reg_read_raw(REG_BA_DROPPED, dropped);
      if (dropped < dropped_before || dropped > dropped_before + 32'(sent_acks))
        fail($sformatf("set-up race at delay %0d: BA_DROPPED %0d, expected %0d to %0d", delay, dropped, dropped_before, dropped_before + sent_acks));
      model.ba_dropped = dropped;
      setup_at_head(s, 12'd300 + 12'(delay), -3);
      enqueue_frames(6, 100, 300);
      settle();
      serve_set('{s, other}, 22'h3fffff);
    end
  endtask

  // One-copy runs keep arriving from three banks while a user streams its retries
  task automatic intake_while_serving();
    int         served;
    int         feeders [$];
    bit [255:0] fails;
    longint     start;
    longint     stalled;
    int         taken;
    int         runs;

    served = station_of(0, 60);
    feeders.push_back(station_of(1, 20));
    feeders.push_back(station_of(2, 20));
    feeders.push_back(station_of(3, 20));
    feeders.push_back(station_of(1, 21));
    feeders.push_back(station_of(2, 21));
    feeders.push_back(station_of(3, 21));
    setup_at_head(served, 12'd900);
    foreach (feeders[i])
      setup_at_head(feeders[i], 12'($urandom()));
    enqueue_frames(200, 64, 200);
    settle();
    serve_set('{served}, 22'h3fffff);
    serve_set(feeders, 22'h3fffff);
    fails = '0;
    for (int j = 0; j < 60; j++)
      fails[2 * j] = 1;
    send_ba(model.make_ba(served, model.ws[served], 1, model.ack_bitmap(served, model.ws[served], 1, fails)));
    settle();

    // Every feeder fails 48 one-copy runs, then more block acks queue behind them at the ingest
    send_request(make_request(served, 0, 22'h3fffff, 1));
    step(20);
    start = cycle;
    stalled = 0;
    taken = ba_accepted;
    runs = 0;
    foreach (feeders[i]) begin
      int f;
      f = feeders[i];
      fails = '0;
      for (int j = 0; j < 48; j++)
        fails[2 * j] = 1;
      send_ba(model.make_ba(f, model.ws[f], 1, model.ack_bitmap(f, model.ws[f], 1, fails)));
      runs += model.last_runs.size();
    end
    for (int round = 0; round < 4; round++)
      foreach (feeders[i])
        send_ba(model.make_ba(feeders[i], model.ws[feeders[i]], 0, model.ack_bitmap(feeders[i], model.ws[feeders[i]], 0, '0)));
    while ((ba_fifo.size() > 0 || ba_valid) && cycle < start + 600) begin
      step(1);
      if (ba_valid && !ba_ready)
        stalled++;
    end
    if (cycle >= start + 600)
      fail("block acks were not taken while a user streamed one-copy retries");
    $display("intake while serving: %0d block acks with %0d runs taken in %0d cycles, %0d cycles not ready, %0d descriptors of the user still to come",
             ba_accepted - taken, runs, cycle - start, stalled, ds_expected.size());
    if (ds_expected.size() == 0)
      fail("the served user ended before the intake finished, so intake and reads never met");
    settle();
    serve_set(feeders, 22'h3fffff);
  endtask

  // Failures at the listed offsets
  task automatic fail_at(int s, int offsets [$]);
    bit [255:0] fails;
    fails = '0;
    foreach (offsets[i])
      fails[offsets[i]] = 1;
    send_ba(model.make_ba(s, model.ws[s], 1, model.ack_bitmap(s, model.ws[s], 1, fails)));
  endtask

  // Run beats waiting for a queue at the intake of banks 2 and 0
  task automatic held_intake();
    int        holders [$];
    int        stations [$];
    int        z;
    int        y;
    int        w;
    int        q;
    int        s;
    int        v;
    int        job_stations [2];
    int        idle;
    longint    stalled;
    bit [11:0] ssn;

    if (model.bound_count() != 0)
      fail($sformatf("%0d queues still bound before the intake cases", model.bound_count()));
    for (int i = 0; i < 8; i++)
      holders.push_back(station_of(2, 32 + i));
    for (int i = 0; i < 8; i++)
      holders.push_back(station_of(0, 21 + i));
    z = station_of(2, 42);
    y = station_of(0, 16);
    w = station_of(2, 44);
    v = station_of(2, 45);
    q = station_of(0, 29);
    s = station_of(0, 56);
    job_stations[0] = station_of(0, 62);
    job_stations[1] = station_of(0, 63);
    idle = station_of(0, 17);
    stations = holders;
    stations.push_back(z);
    stations.push_back(y);
    stations.push_back(w);
    stations.push_back(v);
    stations.push_back(q);
    stations.push_back(job_stations[0]);
    stations.push_back(job_stations[1]);
    setup_group(stations, 12'($urandom()));
    setup_station(s, 12'd0, 11'd0, 4'($urandom()), 0);
    enqueue_frames(8, 20, 200);
    settle();
    serve_set(stations, 22'h3fffff);
    enqueue_frames(12, 20, 200);
    settle();
    serve_set('{z, q}, 22'h3fffff);

    // First bank 0 holder past its binding coverage
    setup_station(holders[8], 12'd0, 11'(12'(model.gft_head) - 12'd70), model.tid[holders[8]], 0);
    setup_station(holders[8], 12'd0, 11'(12'(model.gft_head) - 12'd70), model.tid[holders[8]], 1);
    settle();
    serve_set('{holders[8]}, 22'h3fffff);

    // Bind every queue, bank 0 last
    for (int i = 0; i < 8; i++)
      fail_two(holders[i]);
    settle();
    for (int i = 8; i < 16; i++)
      fail_two(holders[i]);
    settle();
    if (model.bound_count() != 16)
      fail("the holders did not bind every queue");

    // Bank 2 waits, bank 0 goes on
    fail_at(z, '{0, 2, 4, 6, 8});
    step(40);
    fail_at(holders[8], '{64, 66});
    settle();
    if (model.pending[2].size() != 2 || model.pending_beats() != 2)
      fail($sformatf("%0d beats held in the model, two of bank 2 expected", model.pending_beats()));
    serve_set('{holders[8]}, 22'h3fffff);
    if (model.pending_beats() != 0)
      fail("the queue freed by the first bank 0 holder did not take the waiting beats in the model");

    // RELEASE passing a waiting beat
    fail_at(y, '{0, 2});
    step(40);
    setup_station(holders[13], 12'd0, 11'd0, model.tid[holders[13]], 0);
    settle();
    if (model.pending_beats() != 0)
      fail("the RELEASE did not pass the waiting beat in the model");
    serve_set('{y, holders[13]}, 22'h3fffff);

    // RELEASE discarding its own waiting beat
    fail_two(v);
    settle();
    fail_at(w, '{0, 2});
    step(40);
    setup_station(w, 12'd0, 11'd0, model.tid[w], 0);
    settle();
    setup_at_head(w, 12'($urandom()), -2);
    settle();
    serve_set('{w}, 22'h3fffff);

    // Extractor of bank 0 held, job places full
    fail_at(q, '{0, 2, 4, 6, 8, 10, 12, 14, 16});
    step(40);
    fail_at(job_stations[0], '{1, 3});
    fail_at(job_stations[1], '{1, 3});
    step(30);

    // Stale block acks in both buffer entries. Block acks for an idle station of bank 0 behind them
    // can then only wait at the ingest, which shows that the bank's buffer was full at the set-up.
    ssn = 12'($urandom());
    send_ba(model.make_ba(s, ssn, 1, '1));
    send_ba(model.make_ba(s, ssn, 0, '1));
    for (int i = 0; i < 4; i++)
      send_ba(model.make_ba(idle, 12'd0, 0, '0));
    stalled = 0;
    for (int i = 0; i < 30; i++) begin
      step(1);
      if (ba_valid && !ba_ready)
        stalled++;
    end
    hazard.delete("stale_block_acks_buffered");
    if (stalled > 20)
      hazard_seen("stale_block_acks_buffered");
    $display("held intake: the ingest waited %0d of 30 cycles before the set-up of station %0d", stalled, s);
    setup_station(s, ssn, 11'(12'(model.gft_head) - ssn), model.tid[s], 1);
    expect_hazard("stale_block_acks_buffered");
    serve_set('{holders[11], holders[12], holders[14]}, 22'h3fffff);
    settle();
    reg_check(REG_BA_DROPPED);
    if (model.pending_beats() != 0)
      fail("beats still held in the model after queues were freed");
    enqueue_frames(4, 20, 200);
    settle();
    stations.delete();
    stations.push_back(s);
    stations.push_back(q);
    stations.push_back(job_stations[0]);
    stations.push_back(job_stations[1]);
    for (int i = 0; i < 16; i++)
      if (!(i inside {8, 11, 12, 13, 14}))
        stations.push_back(holders[i]);
    stations.push_back(z);
    stations.push_back(v);
    serve_set(stations, 22'h3fffff);
    check_counters();
  endtask

  // Request examined at once while a RELEASE waits for the station in service
  task automatic release_during_service();
    int         x;
    int         y;
    int         stall;
    int         first;
    longint     limit;
    sr_word_t   r;
    ba_word_t   w;
    expect_q    e;
    bit [255:0] fails;

    x = station_of(0, 53);
    y = station_of(3, 41);
    setup_at_head(y, 12'($urandom()), -8);
    setup_at_head(x, 12'($urandom()), -8);
    settle();
    serve_set('{x, y}, 22'h3fffff);

    // Queue of x bound through its user
    fail_at(x, '{1, 3});
    enqueue_frames(160, 1, 40);
    settle();

    // Deactivation during a slow user
    stall = ds_stall;
    ds_stall = 50;
    first = ds_transfers;
    send_request(make_request(x, 0, 22'h3fffff, 0));
    limit = cycle + 400;
    while (ds_transfers < first + 4 && cycle < limit)
      step(1);
    setup_station(x, 12'd0, 11'd0, model.tid[x], 0);
    if (ds_expected.size() < 16)
      fail($sformatf("station %0d: its user ended before its RELEASE reached the repacker", x));

    // Request for y, then its failures
    fails = '0;
    fails[0] = 1;
    fails[2] = 1;
    w = model.make_ba(y, model.ws[y], 0, model.ack_bitmap(y, model.ws[y], 0, fails));
    model.hold = 1;
    model.block_ack(w);
    r = make_request(y, 1, budget_for(y, 3), 1);
    e = model.serve(r);
    foreach (e[i])
      ds_expected.push_back(e[i]);
    model.hold = 0;
    sr_accept_log.delete();
    sr_fifo.push_back(r);
    while (sr_accept_log.size() == 0)
      step(1);
    ba_fifo.push_back(w);
    model.deliver();
    settle();
    ds_stall = stall;
    serve_set('{y}, 22'h3fffff);
  endtask

  // Set-ups into a bank busy with block acks
  task automatic setup_under_traffic();
    int busy;
    int set [$];
    busy = station_of(0, 57);
    set.push_back(station_of(0, 48));
    set.push_back(station_of(0, 49));
    set.push_back(station_of(0, 51));
    set.push_back(station_of(0, 58));
    set.push_back(station_of(0, 59));
    set.push_back(station_of(0, 61));
    setup_at_head(busy, 12'($urandom()));
    enqueue_frames(4, 20, 200);
    settle();
    serve_set('{busy}, 22'h3fffff);
    foreach (set[i]) begin
      for (int n = 0; n < 100; n++)
        send_ba(model.make_ba(busy, model.ws[busy], n % 2, model.ack_bitmap(busy, model.ws[busy], n % 2, '0)));
      step(20);
      setup_at_head(set[i], 12'($urandom()));
    end
    enqueue_frames(3, 20, 200);
    settle();
    serve_set(set, 22'h3fffff);
  endtask

  // RELEASE BEHIND RUN BEATS
  // Queues bound to every station of banks 0 and 1 from 0 to 29, so that a station of bank 0 with
  // no queue fills the intake entries that run beats may take. Each deactivation must then be
  // answered by SETUP_GO well inside the ring's own time-out.
  localparam int RELEASE_WATCHDOG = 1500;

  task automatic bind_low_banks(output int holders [$], input int filler);
    holders.delete();
    for (int s = 0; s <= 28; s += 4)
      holders.push_back(s);
    for (int s = 1; s <= 29; s += 4)
      holders.push_back(s);
    setup_group({holders, filler}, 12'($urandom()));
    enqueue_frames(20, 100, 300);
    settle();
    serve_set(holders, 22'h3fffff);
    serve_set('{filler}, 22'h3fffff);
    foreach (holders[i])
      fail_two(holders[i]);
    settle();
    if (model.bound_count() != 16)
      fail("the holders did not bind every queue");
  endtask

  task automatic timed_release(int s);
    longint start;
    start = cycle;
    setup_station(s, 12'd0, 11'd0, model.tid[s], 0);
    $display("release behind runs: deactivation of station %0d answered after %0d cycles", s, cycle - start);
    if (cycle - start > RELEASE_WATCHDOG)
      fail($sformatf("deactivation of station %0d took %0d cycles, over the watchdog of %0d", s, cycle - start, RELEASE_WATCHDOG));
  endtask

  task automatic release_behind_runs();
    int holders [$];
    int filler;

    watchdog_cycles = 400000;
    start_engine();
    filler = 32;
    bind_low_banks(holders, filler);

    // Five runs of the station with no queue, in two beats
    hazard.delete("release_behind_two_beats");
    fail_at(filler, '{0, 2, 4, 6, 8});
    step(40);
    if (model.pending[0].size() == 2 && model.pending[0][0].station == filler && model.pending[0][1].station == filler)
      hazard_seen("release_behind_two_beats");
    expect_hazard("release_behind_two_beats");

    // Station 0 frees its queue for the waiting beats, which the filler's next user must carry,
    // then station 1 is let go. SETUP_GO answers when a RELEASE leaves its bank, so the user shows
    // that the repacker applied it.
    timed_release(0);
    step(40);
    if (model.pending_beats() != 0)
      fail("beats still held in the model after the first RELEASE");
    serve_set('{filler}, 22'h3fffff);
    timed_release(1);
    settle();
    holders = holders.find(x) with (x > 1);
    serve_set(holders, 22'h3fffff);
    check_counters();
  endtask

  // The same with a third beat of the waiting station still in its bank, and the host letting that
  // station go. Its RELEASE follows its own runs, which wait for a credit.
  task automatic release_of_waiting_station();
    int holders [$];
    int filler;

    watchdog_cycles = 400000;
    start_engine();
    filler = 32;
    bind_low_banks(holders, filler);
    hazard.delete("release_behind_own_beats");
    fail_at(filler, '{0, 2, 4, 6, 8, 10, 12, 14, 16});
    step(40);
    if (model.pending[0].size() == 3)
      hazard_seen("release_behind_own_beats");
    expect_hazard("release_behind_own_beats");
    timed_release(filler);
    timed_release(1);
    settle();
    if (model.pending_beats() != 0)
      fail("beats still held in the model after the RELEASE");
    setup_at_head(filler, 12'($urandom()));
    enqueue_frames(2, 100, 300);
    settle();
    holders = holders.find(x) with (x != 1);
    serve_set({holders, filler}, 22'h3fffff);
    check_counters();
  endtask

  // RELEASES BESIDE SIBLING STATIONS
  // Every queue is bound to a station below 64 or to its sibling 64 higher, two pairs in each bank,
  // so that the two differ only in bit 6. Each low station is let go in turn while a beat of its
  // bank waits for a queue. Its RELEASE passes that beat and must free its own queue for the beat
  // and keep its sibling's, whichever queues the two hold. The beat's station is served at once and
  // takes a queue again, so that every queue is bound for the next RELEASE.
  task automatic release_beside_sibling();
    int low [$];
    int high [$];
    int fillers [$];

    watchdog_cycles = cycle + 400000;
    start_engine();
    for (int i = 0; i < 2; i++)
      for (int b = 0; b < 4; b++) begin
        low.push_back(station_of(b, i));
        high.push_back(station_of(b, 16 + i));
        fillers.push_back(station_of(b, 40 + i));
      end
    setup_group({low, high, fillers}, 12'($urandom()));
    enqueue_frames(20, 100, 300);
    settle();
    serve_set({low, high}, 22'h3fffff);
    serve_set(fillers, 22'h3fffff);
    foreach (low[i]) begin
      fail_two(low[i]);
      fail_two(high[i]);
    end
    settle();
    if (model.bound_count() != 16)
      fail("the pairs did not bind every queue");

    // One filler beat waits, then the low station of its bank is let go
    hazard.delete("release_beside_sibling");
    foreach (low[i]) begin
      fail_at(fillers[i], '{0, 2});
      step(40);
      if (model.pending[bank_of(low[i])].size() == 1 && model.bound[low[i]] && model.bound[high[i]])
        hazard_seen("release_beside_sibling");
      setup_station(low[i], 12'd0, 11'd0, model.tid[low[i]], 0);
      settle();
      if (model.pending_beats() != 0 || !model.bound[high[i]])
        fail($sformatf("the RELEASE of station %0d did not pass the waiting beat in the model", low[i]));
      serve_set('{fillers[i]}, 22'h3fffff);
      fail_two(fillers[i]);
      settle();
    end
    expect_hazard("release_beside_sibling");
    serve_set({high, fillers}, 22'h3fffff);
    check_counters();
  endtask

  // RELEASE BEHIND ANOTHER STATION'S HELD BEAT
  // Every queue is bound, four of them to bank 0, and station a of bank 0 fails 64 one-copy runs:
  // two of its beats wait in the intake buffer for a queue and the third waits in the bank for
  // credit, so the intake stays full until a queue is freed. Jobs of other stations of bank 0 that
  // come behind that beat must not hold their own station's RELEASE back, and their runs must not
  // reach a queue after it. Each case starts from a core reset, so that one RELEASE held back
  // cannot hide the next.
  int held_holders [$];
  int held_a;
  int held_c;

  task automatic hold_bank_zero(bit long_holder);
    bit [255:0] fails;

    watchdog_cycles = cycle + 400000;
    start_engine();
    held_holders.delete();
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++)
        held_holders.push_back(station_of(b, 10 + i));
    held_a = station_of(0, 3);
    held_c = station_of(0, 40);

    // Holders with a few copies, the first with 140, a with a full window and c with 100
    setup_group(held_holders, 12'($urandom()));
    enqueue_frames(4, 100, 300);
    settle();
    serve_set(held_holders, 22'h3fffff);
    if (long_holder) begin
      enqueue_frames(136, 100, 300);
      settle();
      serve_set('{held_holders[0]}, 22'h3fffff);
    end
    setup_group('{held_a, held_c}, 12'($urandom()));
    enqueue_frames(256, 100, 300);
    settle();
    serve_set('{held_a}, 22'h3fffff);
    send_request(make_request(held_c, 1, budget_for(held_c, 100), 1));
    settle();
    foreach (held_holders[i])
      fail_two(held_holders[i]);
    settle();
    if (model.bound_count() != 16)
      fail("the holders did not bind every queue");

    // 64 runs of a
    fails = '0;
    for (int i = 1; i < 128; i += 2)
      fails[i] = 1;
    ba_accept_log.delete();
    send_ba(model.make_ba(held_a, model.ws[held_a], 1, model.ack_bitmap(held_a, model.ws[held_a], 1, fails)));
  endtask

  // One failed SN in three of c's 100
  task automatic fail_third(int s, int first);
    bit [255:0] fails;
    fails = '0;
    for (int i = first; i < 100; i += 3)
      fails[i] = 1;
    send_ba(model.make_ba(s, model.ws[s], 1, model.ack_bitmap(s, model.ws[s], 1, fails)));
  endtask

  task automatic release_of_job_behind(int s, string label);
    if (model.pending[0].size() < 3)
      fail($sformatf("%s: %0d beats of bank 0 wait in the model, so the RELEASE would not meet a full intake", label,
                     model.pending[0].size()));
    timed_release(s);
  endtask

  // Two holders of bank 1 free their queues, so that a can take one and any run of the released
  // station that still reached the repacker the other. That station then comes back at its old
  // window, where such a run would be retried.
  task automatic released_runs_gone(int s, bit [11:0] start_sn, bit [10:0] group_offset, string label, int block_acks);
    bit [31:0] dropped;

    for (int i = 0; i < 2; i++)
      send_request(make_request(held_holders[4 + i], i, budget_for(held_holders[4 + i], 3), i == 1));
    settle();
    if (model.pending_beats() != 0)
      fail($sformatf("%s: a's beats still wait in the model after a queue was freed", label));

    // Block acks of the station that waited in the bank at its set-up are dropped, as stale or for
    // the inactive station, and the model cannot tell which were applied first
    reg_read_raw(REG_BA_DROPPED, dropped);
    $display("%s: %0d of %0d block acks of station %0d dropped", label, dropped - model.ba_dropped, block_acks, s);
    if (dropped < model.ba_dropped || dropped > model.ba_dropped + 32'(block_acks))
      fail($sformatf("%s: BA_DROPPED %0d, expected %0d to %0d", label, dropped, model.ba_dropped, model.ba_dropped + block_acks));
    model.ba_dropped = dropped;
    serve_retries(held_a, 64, {label, ", runs of the held station"});
    setup_station(s, start_sn, group_offset, model.tid[s], 1);
    settle();
    serve_retries(s, 0, {label, ", runs of the released station"}, 4);
    check_counters();
  endtask

  // Two fails of a 64-bit block ack at distance ahead of the window start
  task automatic fail_two_ahead(int s, int distance, int first);
    bit [255:0] fails;
    bit [11:0]  ssn;
    fails = '0;
    fails[first] = 1;
    fails[first + 4] = 1;
    ssn = model.ws[s] + 12'(distance);
    send_ba(model.make_ba(s, ssn, 0, model.ack_bitmap(s, ssn, 0, fails)));
  endtask

  task automatic release_behind_held_beat();
    bit [11:0]  c_start;
    bit [10:0]  c_offset;
    bit [11:0]  x_start;
    bit [10:0]  x_offset;
    int         x;

    // c's block ack right behind a's, before the extractor holds
    hold_bank_zero(0);
    hazard.delete("job_behind_held_beat");
    fail_third(held_c, 1);
    step(90);
    if (ba_accept_log.size() == 2 && ba_accept_log[1] - ba_accept_log[0] <= 2 && model.pending[0].size() >= 16)
      hazard_seen("job_behind_held_beat");
    expect_hazard("job_behind_held_beat");
    c_start  = model.ws[held_c];
    c_offset = model.offset[held_c];
    release_of_job_behind(held_c, "release behind a started job");
    released_runs_gone(held_c, c_start, c_offset, "release behind a started job", 1);

    // c's block ack 60 cycles after a's, when the extractor holds
    hold_bank_zero(0);
    step(60);
    fail_third(held_c, 1);
    step(30);
    c_start  = model.ws[held_c];
    c_offset = model.offset[held_c];
    release_of_job_behind(held_c, "release behind a held extractor");
    released_runs_gone(held_c, c_start, c_offset, "release behind a held extractor", 1);

    // Two block acks of x, a holder of bank 0, then x is let go. Its RELEASE frees the queue that
    // a's beats are waiting for.
    hold_bank_zero(1);
    step(60);
    x = held_holders[0];
    x_start  = model.ws[x];
    x_offset = model.offset[x];
    fail_two_ahead(x, 64, 1);
    fail_two_ahead(x, 64, 2);
    step(30);
    release_of_job_behind(x, "release of a bound station behind a held beat");
    settle();
    if (model.pending_beats() != 0)
      fail("a's beats still wait in the model after x's queue was freed");
    released_runs_gone(x, x_start, x_offset, "release of a bound station behind a held beat", 2);
  endtask

  task automatic test_queues_all();
    test_queues();
    late_block_ack();
    station_release();
    setup_mid_traffic();
    intake_while_serving();
    held_intake();
    release_during_service();
    setup_under_traffic();
    release_behind_runs();
    release_of_waiting_station();
    release_beside_sibling();
    release_behind_held_beat();
  endtask

  // TEST: RANDOM TRAFFIC
  int pool [$];

  task automatic random_block_acks(int count, int fail_percent);
    for (int n = 0; n < count; n++) begin
      int         s;
      int         kind;
      bit [11:0]  ssn;
      bit         long_bitmap;
      bit [255:0] fails;
      bit [255:0] bitmap;
      ba_word_t   w;
      mre_model   trial;
      s = pool[$urandom_range(pool.size() - 1)];
      kind = $urandom_range(99);
      long_bitmap = $urandom_range(1);
      fails = '0;
      for (int i = 0; i < 256; i++)
        fails[i] = $urandom_range(99) < fail_percent;
      if (kind < 70)
        ssn = model.ws[s];
      else if (kind < 85)
        ssn = model.ws[s] + 12'($urandom_range(model.outstanding(s)));
      else if (kind < 95)
        ssn = model.ws[s] - 12'($urandom_range(40, 1));
      else
        ssn = model.ws[s] + 12'($urandom_range(2047, 300));
      bitmap = model.ack_bitmap(s, ssn, long_bitmap, fails);
      w = model.make_ba(s, ssn, long_bitmap, bitmap);
      if ($urandom_range(99) < 3)
        w.tid = w.tid ^ 4'd2;
      if ($urandom_range(99) < 2)
        w.link_id = w.link_id ^ 6'd4;
      if ($urandom_range(99) < 2)
        w.fragment[3] = 1;
      trial = new model;
      trial.block_ack(w);
      if (trial.pending_beats() == 0)
        send_ba(w);
    end
  endtask

  int last_users [$];

  task automatic random_round(int users);
    // Frames, some of them refused
    for (int i = 0; i < $urandom_range(40, 0); i++) begin
      if ($urandom_range(99) < 4)
        send_gq(model.gft_head + 11'd1, 11'd100, 28'($urandom()));
      else if ($urandom_range(99) < 3)
        send_gq(model.gft_head, 11'd100, 28'($urandom()), 14'($urandom_range(16383, 1)));
      else
        send_gq(model.gft_head, 11'($urandom_range(1600, 1)), 28'($urandom()));
    end
    random_block_acks($urandom_range(12, 1), $urandom_range(40, 0));
    settle();

    // One PPDU
    for (int i = 0; i < users; i++) begin
      int s;
      longint budget;
      s = $urandom_range(99) < 8 ? $urandom_range(255) : pool[$urandom_range(pool.size() - 1)];
      case ($urandom_range(3))
        0:       budget = 0;
        1:       budget = $urandom_range(3000);
        2:       budget = budget_for(s, $urandom_range(20));
        default: budget = 22'h3fffff;
      endcase
      send_request(make_request(s, i, budget, i == users - 1));
      last_users.push_back(s);
    end
    settle();
  endtask

  task automatic random_traffic(int rounds);
    for (int r = 0; r < rounds; r++) begin
      last_users.delete();
      random_round($urandom_range(16, 1));

      // Restart a station that the last PPDU left alone
      if ($urandom_range(99) < 15) begin
        int s;
        s = pool[$urandom_range(pool.size() - 1)];
        if (!(s inside {last_users})) begin
          setup_station(s, 12'($urandom()), 11'(12'(model.gft_head) - 12'($urandom())), 4'($urandom()), 0);
          if ($urandom_range(3) != 0)
            setup_at_head(s, 12'($urandom()), $urandom_range(10));
          settle();
        end
      end
      if ($urandom_range(99) < 10)
        check_counters();
    end
  endtask

  task automatic random_pool(int count);
    pool.delete();
    while (pool.size() < count) begin
      int s;
      s = $urandom_range(255);
      if (!(s inside {pool}))
        pool.push_back(s);
    end
    foreach (pool[i])
      setup_at_head(pool[i], 12'($urandom()), $urandom_range(20));
  endtask

  task automatic test_random(int rounds);
    watchdog_cycles = 400000;
    start_engine();
    random_pool(12);
    enqueue_frames(40, 1, 1600);
    settle();
    random_traffic(rounds);
    check_counters();
  endtask

  task automatic test_stalls();
    ba_stall = 40;
    gq_stall = 40;
    sr_stall = 40;
    ds_stall = 40;
    test_random(30);
  endtask

  // TEST: RING
  task automatic expect_forward(ring_word_t w, ring_word_t expected);
    ring_word_t response;
    bit         lost;
    ring_transfer(w, response, lost, 200);
    if (lost)
      fail($sformatf("ring word %h was not forwarded", w));
    else if (response != expected)
      fail($sformatf("ring word %h forwarded as %h, expected %h", w, response, expected));
  endtask

  task automatic test_ring();
    ring_word_t w;
    ring_word_t busy;
    ring_word_t response;
    bit         lost;
    bit [31:0]  data;

    watchdog_cycles = 400000;
    start_engine();

    // Register map
    for (int i = 0; i < 12; i++)
      reg_check(8'(i));
    reg_check(8'd100);
    reg_check(8'd255);
    reg_write(REG_CONFIG, 32'h0000_0015);
    reg_check(REG_CONFIG);
    reg_write(REG_CONFIG, 32'hffff_ffea);
    reg_check(REG_CONFIG);
    reg_write(REG_SETUP_DATA, 32'hffff_ffff);
    reg_check(REG_SETUP_DATA);
    reg_write(REG_SETUP_DATA, 32'h0123_4567);
    reg_check(REG_SETUP_DATA);
    for (int i = 0; i < 12; i++)
      if (!(i inside {1, 2, 3}))
        reg_write(8'(i), $urandom());
    reg_write(8'd77, 32'h1);
    for (int i = 0; i < 12; i++)
      reg_check(8'(i));

    // Counters from the ports
    setup_at_head(3, 12'd10);
    setup_at_head(200, 12'd4090);
    enqueue_frames(10, 10, 20);
    send_gq(model.gft_head + 11'd3, 11'd10, 28'd1);
    send_gq(model.gft_head, 11'd10, 28'd1, 14'd1);
    send_gq(model.gft_head, 11'd10, 28'd1, 14'h2000);
    begin
      ba_word_t b;
      b = model.make_ba(3, 12'd10, 0, '0);
      b.link_id = b.link_id ^ 6'd1;
      send_ba(b);
      b.fragment = 4'b1000;
      send_ba(b);
      b = model.make_ba(3, 12'd10, 0, '0);
      b.fragment = 4'b0110;
      send_ba(b);
      send_ba(model.make_ba(4, 12'd10, 0, '0));
      send_ba(model.make_ba(3, 12'd11, 0, '0));
    end
    settle();
    serve_set('{3, 200, 9}, 22'h3fffff);
    check_counters();
    reg_check(REG_DESCRIPTORS);

    // Forwarding
    w = '0;
    w.hop = 5'd3;
    w.index = 8'd4;
    w.data = 32'hdead_beef;
    response = w;
    response.hop = 5'd2;
    expect_forward(w, response);
    w.done = 1;
    w.error = 1;
    expect_forward(w, w);
    w.hop = 0;
    w.error = 0;
    expect_forward(w, w);
    w = '0;
    w.hop = 5'd31;
    w.write = 1;
    w.data = 32'h1234_5678;
    response = w;
    response.hop = 5'd30;
    expect_forward(w, response);

    // Busy node, and forwarding while serving
    for (int gap = 0; gap < 4; gap++) begin
      ring_word_t first;
      ring_word_t through;
      ring_word_t busy_out;
      ring_word_t through_out;
      int         busy_at;
      int         through_at;
      int         answer_at;
      first = '0;
      first.index = REG_ID;
      busy = '0;
      busy.index = REG_CONFIG;
      busy.write = 1;
      busy.data = 32'h3f;
      through = '0;
      through.hop = 5'd1;
      through.index = 8'd2;
      busy_out = busy;
      busy_out.done = 1;
      busy_out.error = 1;
      through_out = through;
      through_out.hop = 0;
      ring_fifo.push_back(first);
      repeat (gap) @(negedge ring_clk);
      ring_fifo.push_back(busy);
      ring_fifo.push_back(through);
      repeat (60) @(negedge ring_clk);
      busy_at = -1;
      through_at = -1;
      answer_at = -1;
      foreach (ring_seen[i]) begin
        if (ring_seen[i] == busy_out)
          busy_at = i;
        else if (ring_seen[i] == through_out)
          through_at = i;
        else if (ring_seen[i].done && ring_seen[i].index == REG_ID) begin
          answer_at = i;
          check_response(first, ring_seen[i], 0, 1, ENGINE_ID);
        end
      end
      if (ring_seen.size() != 3 || busy_at < 0 || through_at < busy_at || answer_at < 0)
        fail($sformatf("busy case %0d: %0d words came back, busy at %0d, forwarded at %0d, answer at %0d",
                       gap, ring_seen.size(), busy_at, through_at, answer_at));
      ring_seen.delete();
    end
    reg_check(REG_CONFIG);

    // An answer waits for a gap in forwarded traffic
    w = '0;
    w.index = REG_GFT_HEAD;
    ring_fifo.push_back(w);
    for (int i = 0; i < 30; i++) begin
      ring_word_t through;
      through = '0;
      through.hop = 5'd2;
      through.data = 32'(i);
      ring_fifo.push_back(through);
    end
    repeat (80) @(negedge ring_clk);
    if (ring_seen.size() != 31)
      fail($sformatf("stream case: %0d words came back, expected 31", ring_seen.size()));
    else begin
      int index;
      index = 0;
      foreach (ring_seen[i]) begin
        if (ring_seen[i].done) begin
          check_response(w, ring_seen[i], 0, 1, {21'd0, model.gft_head});
          if (i != 30)
            fail($sformatf("stream case: the answer left at word %0d, inside the forwarded stream", i));
        end
        else begin
          if (ring_seen[i].hop != 1 || ring_seen[i].data != 32'(index))
            fail($sformatf("stream case: word %0d is %h", i, ring_seen[i]));
          index++;
        end
      end
    end
    ring_seen.delete();
    check_counters();
  endtask

  // Fresh copies only from the newest 1024 frames, across the wrap of the 2048-row table
  task automatic gft_wrap();
    int lags [$];
    int stations [$];

    enqueue_frames(2100, 1, 40);
    settle();
    reg_check(REG_GFT_HEAD);
    lags = '{100, 1023, 1024, 1025, 1500, 0, -4};
    foreach (lags[i]) begin
      stations.push_back(160 + i);
      setup_at_head(160 + i, 12'(500 * i), -lags[i]);
    end
    settle();
    serve_set(stations, 22'h3fffff);
    enqueue_frames(6, 1, 40);
    settle();
    serve_set(stations, 22'h3fffff);
    reg_check(REG_GFT_HEAD);
  endtask

  // Enqueue words wait while descriptor reads use the table, and every one of them lands
  task automatic enqueue_checks();
    int     s;
    int     later;
    longint waited;
    longint limit;

    s = 170;
    later = 171;
    setup_at_head(s, 12'd2000);
    enqueue_frames(56, 1, 40);
    settle();
    serve_set('{s}, 22'h3fffff);
    enqueue_frames(200, 1, 40);
    settle();
    setup_at_head(later, 12'd50);

    // The window of the first station is full after this user, so new frames give it nothing
    send_request(make_request(s, 0, 22'h3fffff, 1));
    step(12);
    enqueue_frames(120, 1, 1600);
    waited = 0;
    limit = cycle + 4000;
    while ((gq_fifo.size() > 0 || gq_valid) && cycle < limit) begin
      step(1);
      if (gq_valid && !gq_ready)
        waited++;
    end
    if (waited == 0)
      fail("enqueue never waited while a user read the table every cycle");
    $display("enqueue checks: enqueue not ready for %0d cycles during the descriptor stream", waited);
    settle();
    serve_set('{later}, 22'h3fffff);

    // Frame other than the head and reserved bits set
    send_gq(model.gft_head + 11'd1, 11'd10, 28'd1);
    send_gq(model.gft_head - 11'd1, 11'd10, 28'd1);
    send_gq(model.gft_head, 11'd10, 28'd1, 14'h0001);
    send_gq(model.gft_head, 11'd10, 28'd1, 14'h2000);
    settle();
    check_counters();
  endtask

  task automatic test_ring_all();
    test_ring();
    gft_wrap();
    enqueue_checks();
  endtask

  // TEST: RESETS
  // Requested stations stop by budget before any copy that the other traffic could change
  task automatic launch_traffic();
    int requested [$];
    int others [$];
    foreach (pool[i])
      if (i % 2 == 0)
        requested.push_back(pool[i]);
      else
        others.push_back(pool[i]);
    foreach (requested[i]) begin
      int available;
      available = model.copies_available(requested[i]);
      if (available >= 2)
        send_request(make_request(requested[i], i, budget_for(requested[i], available - 1), i == requested.size() - 1));
    end
    for (int n = 0; n < 6; n++) begin
      int         s;
      bit [255:0] fails;
      ba_word_t   w;
      mre_model   trial;
      s = others[$urandom_range(others.size() - 1)];
      fails = '0;
      for (int i = 0; i < 256; i++)
        fails[i] = $urandom_range(99) < 20;
      w = model.make_ba(s, model.ws[s], $urandom_range(1), model.ack_bitmap(s, model.ws[s], 1, fails));
      trial = new model;
      trial.block_ack(w);
      if (trial.pending_beats() == 0)
        send_ba(w);
    end
    for (int i = 0; i < 10; i++)
      send_gq(model.gft_head, 11'($urandom_range(800, 1)), 28'($urandom()));
  endtask

  // Core reset: held port words are taken after the sweep, against the reset state
  task automatic core_reset_begin();
    #($urandom_range(900) * period_ns / 1000.0);
    rst_n = 0;
    ds_ignore_until = cycle + RESET_ACT + 1;
    ba_fifo.delete();
    gq_fifo.delete();
    sr_fifo.delete();
  endtask

  task automatic core_reset_end();
    #($urandom_range(900) * period_ns / 1000.0);
    ba_fifo.delete();
    gq_fifo.delete();
    sr_fifo.delete();
    forget_queries();
    rst_n = 1;
    model.reset_core();
    ds_expected.delete();
    for (int s = 0; s < 256; s++)
      fresh_known[s] = 0;
    if (ba_valid)
      model.block_ack(ba_data);
    if (gq_valid)
      void'(model.enqueue(gq_data));
    if (sr_valid) begin
      expect_q e;
      e = model.serve(sr_data);
      foreach (e[i])
        ds_expected.push_back(e[i]);
    end
  endtask

  task automatic after_core_reset();
    longint released;
    released = cycle;
    wait_ready(90);
    if (cycle - released > 81)
      fail($sformatf("core inputs ready %0d cycles after rst_n rose", cycle - released));
    settle();
    check_counters();
    reg_check(REG_CONFIG);
    reg_write(REG_CONFIG, 32'($urandom_range(63, 1)));
    foreach (pool[i])
      setup_at_head(pool[i], 12'($urandom()), $urandom_range(8));
    enqueue_frames(20, 1, 1600);
    settle();
    random_traffic(2);
  endtask

  task automatic core_reset_mid_traffic(int length);
    ring_word_t w;
    longint     start;
    launch_traffic();
    step($urandom_range(60, 5));
    core_reset_begin();
    step(length);
    w = '0;
    w.index = REG_CONFIG;
    ring_fifo.push_back(w);
    core_reset_end();
    start = cycle;
    while (ring_seen.size() == 0 && cycle < start + RING_TIMEOUT)
      step(1);
    if (ring_seen.size() == 0)
      fail("ring read during a core reset got no answer");
    else
      check_response(w, ring_seen.pop_front(), 0, 1, 32'd0);
    after_core_reset();
  endtask

  // Ring reset: the core keeps working, an access in flight may be lost
  task automatic ring_reset_pulse(int length);
    @(negedge ring_clk);
    #($urandom_range(4000) / 1000.0);
    ring_rst_n = 0;
    repeat (length) @(posedge ring_clk);
    #($urandom_range(4000) / 1000.0 + 1.0);
    ring_rst_n = 1;
  endtask

  task automatic first_ring_word_after_release();
    ring_word_t w;
    ring_word_t response;
    bit         lost;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_fifo.delete();
    ring_seen.delete();
    w = '0;
    w.index = REG_ID;
    ring_transfer(w, response, lost);
    if (lost)
      fail("ring word at the third edge after ring_rst_n rose got no answer");
    else
      check_response(w, response, 0, 1, ENGINE_ID);
  endtask

  task automatic ring_reset_mid_traffic(int length);
    ring_word_t w;
    bit [31:0]  prior;
    bit [31:0]  data;
    bit [31:0]  value;
    prior = {5'd0, model.setup_data};
    value  = 32'($urandom_range(32'h7ff_ffff));
    launch_traffic();
    w = '0;
    w.write = 1;
    w.index = REG_SETUP_DATA;
    w.data  = value;
    ring_fifo.push_back(w);
    repeat ($urandom_range(8)) @(negedge ring_clk);
    ring_reset_pulse(length);
    first_ring_word_after_release();
    settle();
    reg_read_raw(REG_SETUP_DATA, data);
    if (data != value && data != prior)
      fail($sformatf("SETUP_DATA %h after a ring reset, expected %h or %h", data, prior, value));
    model.setup_data = 27'(data);
    ring_seen.delete();
    check_counters();
    random_traffic(2);
  endtask

  task automatic reset_start();
    watchdog_cycles = 400000;
    start_engine();
    random_pool(8);
    enqueue_frames(40, 1, 1600);
    settle();
    random_traffic(3);
  endtask

  task automatic test_core_reset();
    reset_start();
    for (int i = 0; i < 3; i++)
      core_reset_mid_traffic(CORE_RESET_CYCLES + $urandom_range(20));
  endtask

  task automatic test_ring_reset();
    reset_start();
    for (int i = 0; i < 3; i++)
      ring_reset_mid_traffic(RING_RESET_CYCLES + $urandom_range(4));
  endtask

  task automatic test_min_resets();
    reset_start();
    core_reset_mid_traffic(CORE_RESET_CYCLES);
    ring_reset_mid_traffic(RING_RESET_CYCLES);

    // Both together at their minimum lengths
    for (int i = 0; i < 2; i++) begin
      launch_traffic();
      step($urandom_range(40));
      fork
        begin
          core_reset_begin();
          step(CORE_RESET_CYCLES);
          core_reset_end();
        end
        ring_reset_pulse(RING_RESET_CYCLES);
      join
      first_ring_word_after_release();
      after_core_reset();
    end
  endtask

  // Resets in each cycle of one ring access
  task automatic crossing_case(int kind, int delay, int duration, bit read_back);
    ring_word_t w;
    bit [31:0]  prior;
    bit [31:0]  value;
    bit [31:0]  data;
    longint     start;
    prior = {26'd0, model.link_id};
    value  = prior ^ 32'h15;
    w = '0;
    w.write = 1;
    w.index = REG_CONFIG;
    w.data  = value;
    if (ring_seen.size() != 0)
      fail($sformatf("%0d ring answers came after the access of the case before had its answer", ring_seen.size()));
    ring_seen.delete();
    ring_fifo.push_back(w);
    start = cycle;
    step(delay);
    if (kind == 0) begin
      core_reset_begin();
      step(CORE_RESET_CYCLES);
      core_reset_end();
    end
    else if (kind == 1)
      ring_reset_pulse(RING_RESET_CYCLES);
    else
      fork
        begin
          core_reset_begin();
          step(CORE_RESET_CYCLES);
          core_reset_end();
        end
        ring_reset_pulse(RING_RESET_CYCLES);
      join
    if (kind != 0)
      first_ring_word_after_release();
    wait_ready(90);

    // Wait for the answer
    start = cycle;
    while (ring_seen.size() == 0 && cycle < start + duration + 20)
      step(1);
    if (kind == 0 && ring_seen.size() == 0)
      fail($sformatf("core reset %0d cycles into an access: no answer", delay));
    if (ring_seen.size() > 0)
      check_response(w, ring_seen.pop_front(), 0, 1, value);

    // After a core reset CONFIG is 0 or the written value, which the next case accepts either way, so
    // it is read back only now and then
    if (read_back) begin
      reg_read_raw(REG_CONFIG, data);
      if (kind == 2 && data != 0)
        fail($sformatf("both resets at %0d cycles: CONFIG %h, no access may be performed", delay, data));
      if (data != value && data != prior && data != 0)
        fail($sformatf("reset kind %0d at %0d cycles: CONFIG %h", kind, delay, data));
      model.link_id = 6'(data);
    end
    else
      model.link_id = 6'(value);

    // Counters after a few core resets only, because six ring reads cost more than the case itself
    if (kind != 1) begin
      if (delay % 24 == 0)
        check_counters();
      for (int s = 0; s < 256; s++)
        fresh_known[s] = 0;
    end
  endtask

  task automatic test_crossing_reset();
    ring_word_t w;
    ring_word_t response;
    bit         lost;
    longint     start;
    int         duration;
    watchdog_cycles = 400000;
    start_engine();

    // Length of one access in clk cycles
    w = '0;
    w.index = REG_ID;
    start = cycle;
    ring_transfer(w, response, lost);
    duration = int'(cycle - start);
    $display("one ring access takes %0d clk cycles", duration);
    step(200);
    for (int d = 0; d <= duration + 10; d++)
      crossing_case(0, d, duration, d % 4 == 0 || d == duration + 10);
    for (int d = 0; d <= duration + 10; d += 6)
      crossing_case(1, d, duration, 1);
    for (int d = 0; d <= duration + 10; d += 6)
      crossing_case(2, d, duration, 1);
    step(200);
    if (ring_seen.size() != 0)
      fail($sformatf("%0d ring answers came after the last case had its answer", ring_seen.size()));
  endtask

  task automatic finish_test();
    settle();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    errors      = 0;
    cycle       = 0;
    model       = new();
    ds_manual   = 0;
    ba_stall    = 0;
    gq_stall    = 0;
    sr_stall    = 0;
    ds_stall    = 0;
    ds_ignore_until = 64'h7fff_ffff_ffff_ffff;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s seed %0d clk %f ns ring phase %f ns", test_name, seed, period_ns, ring_phase_ns);
    case (test_name)
      "sustained_workload", "workload", "ba_back_to_back", "queue_intake", "descriptor_rate", "first_copy_latency":
        test_workload();
      "low_station_ids":        begin low_ids = 1; test_workload(); end
      "window":                 begin start_engine(); test_window(); end
      "ba_ahead_beyond_next":   begin start_engine(); ba_ahead_beyond_next(); end
      "ahead_then_ba":          begin start_engine(); ahead_then_ba(); end
      "ba_behind_window":       begin start_engine(); ba_behind_window(); end
      "ingest_checks":          begin start_engine(); ingest_checks(); end
      "report_window_bits":     begin start_engine(); report_window_bits(); end
      "same_station_report":    begin start_engine(); same_station_report(); end
      "requests":               test_requests_all();
      "same_station_requests", "budget_stop", "empty_user":
        test_requests();
      "query_burst":            begin start_engine(); query_burst(); end
      "reply_reuse":            begin start_engine(); reply_reuse(); end
      "report_pressure":        begin start_engine(); report_pressure(); end
      "report_room":            begin start_engine(); report_room(); end
      "budget_stop_retries":    begin start_engine(); budget_stop_retries(); end
      "report_room_rate":       begin start_engine(); report_room_rate(); end
      "behind_runs_at_budget_stop": behind_runs_at_budget_stop();
      "full_window_patterns":   begin start_engine(); full_window_patterns(); end
      "ahead_clears_window":    begin start_engine(); ahead_clears_window(); end
      "dense_runs":             begin start_engine(); dense_runs(); end
      "window_edges":           begin start_engine(); window_edges(56); end
      "queues":                 test_queues_all();
      "all_queues_bound":       test_queues();
      "late_block_ack":         begin start_engine(); late_block_ack(); end
      "station_release":        begin start_engine(); station_release(); end
      "setup_mid_traffic":      begin start_engine(); setup_mid_traffic(); end
      "intake_while_serving":   begin start_engine(); intake_while_serving(); end
      "held_intake":            begin start_engine(); held_intake(); end
      "release_during_service": begin start_engine(); release_during_service(); end
      "setup_under_traffic":    begin start_engine(); setup_under_traffic(); end
      "release_behind_runs":    release_behind_runs();
      "release_of_waiting_station": release_of_waiting_station();
      "release_beside_sibling": release_beside_sibling();
      "release_behind_held_beat": release_behind_held_beat();
      "random":                 test_random(40);
      "stalls":                 test_stalls();
      "ring":                   test_ring_all();
      "ring_registers":         test_ring();
      "gft_wrap":               begin start_engine(); gft_wrap(); end
      "enqueue_checks":         begin start_engine(); enqueue_checks(); end
      "core_reset_mid_traffic", "core_reset":
        test_core_reset();
      "ring_reset_mid_traffic", "ring_reset":
        test_ring_reset();
      "both_resets":            begin test_min_resets(); test_crossing_reset(); end
      "min_resets":             test_min_resets();
      "crossing_reset":         test_crossing_reset();
      default:                  fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

endmodule
