diff --git a/tb/mre_ref_model.sv b/tb/mre_ref_model.sv
index ec098f9..fd95a6a 100644
--- a/tb/mre_ref_model.sv
+++ b/tb/mre_ref_model.sv
@@ -45,6 +45,7 @@ package mre_ref_model;
     bit         bound     [STATIONS];
     mre_beat    pending   [4][$];
     bit         hold;                     // leave extracted beats in the banks
+    bit         behind_whole = 0;         // version-1 rule: a behind block ack merges its whole coverage
 
     // GROUP-FRAME TABLE
     bit [27:0]  gft_address [2048];
@@ -199,10 +200,13 @@ package mre_ref_model;
         ws[s] = ssn;
       end
 
-      // Merge over the coverage; behind block acks merge whole in this version
+      // Merge over the coverage inside the window, which leaves out the bits of a behind block ack
+      // that lie behind the window start
       size = long_bitmap ? 256 : 64;
       coverage = '0;
       for (int i = 0; i < size; i++) begin
+        if (!behind_whole && !in_window(s, ssn + 12'(i)))
+          continue;
         coverage[8'(ssn + 12'(i))] = 1;
         if (bitmap[i])
           acked[s][8'(ssn + 12'(i))] = 1;
diff --git a/tb/mre_tb.sv b/tb/mre_tb.sv
index fe38b5f..2264a44 100644
--- a/tb/mre_tb.sv
+++ b/tb/mre_tb.sv
@@ -1583,6 +1583,7 @@ module mre_tb;
     ahead_clears_window();
     full_window_patterns();
     window_edges(56);
+    behind_window_start();
   endtask
 
   // TEST: REQUESTS
@@ -3081,6 +3082,259 @@ module mre_tb;
       fail($sformatf("%0d ring answers came after the last case had its answer", ring_seen.size()));
   endtask
 
+  // TEST: BLOCK ACKS BEHIND THE WINDOW START
+  // Each case runs its steps and serves one user, then sends a 256-bit block ack at the window start
+  // that acks nothing and serves a user that retries every copy still sent and not acked. A copy that
+  // the version-1 rule fails wrongly is retried by the first user, and one that it acks wrongly is
+  // missing from the second. A group takes consecutive stations, which bits [1:0] spread over the banks.
+  typedef struct {
+    bit       request;
+    int       delay;       // cycles after the step before, or -1 to let the engine settle first
+    ba_word_t ba;
+    sr_word_t sr;
+  } behind_step_t;
+
+  function automatic behind_step_t ba_step(ba_word_t w, int delay = -1);
+    behind_step_t step_word;
+    step_word.request = 0;
+    step_word.delay   = delay;
+    step_word.ba      = w;
+    step_word.sr      = '0;
+    return step_word;
+  endfunction
+
+  function automatic behind_step_t request_step(sr_word_t r, int delay = -1);
+    behind_step_t step_word;
+    step_word.request = 1;
+    step_word.delay   = delay;
+    step_word.ba      = '0;
+    step_word.sr      = r;
+    return step_word;
+  endfunction
+
+  // Block ack from b before the window start of a model: bits below b from the pattern, the
+  // overlap acking every outstanding copy but the given failures
+  function automatic ba_word_t behind_word(mre_model m, int s, int behind, bit long_bitmap, bit [255:0] below,
+                                           bit [255:0] fails);
+    bit [11:0]  ssn;
+    bit [255:0] bitmap;
+    ssn = m.ws[s] - 12'(behind);
+    bitmap = m.ack_bitmap(s, ssn, long_bitmap, fails);
+    for (int i = 0; i < behind && i < 256; i++)
+      bitmap[i] = below[i];
+    return m.make_ba(s, ssn, long_bitmap, bitmap);
+  endfunction
+
+  // Blocks of 16 set and 16 clear, so that wrapped bits both ack and fail copies in a few runs
+  function automatic bit [255:0] behind_pattern(int phase);
+    bit [255:0] pattern;
+    for (int i = 0; i < 256; i++)
+      pattern[i] = ((i + phase) / 16) % 2 == 0;
+    return pattern;
+  endfunction
+
+  function automatic expect_q behind_trial(behind_step_t steps [$], sr_word_t follow_user, sr_word_t probe_user,
+                                           bit whole);
+    mre_model trial;
+    expect_q  out;
+    expect_q  user;
+    int       s;
+    trial = new model;
+    trial.behind_whole = whole;
+    foreach (steps[i]) begin
+      if (steps[i].request) begin
+        user = trial.serve(steps[i].sr);
+        foreach (user[j])
+          out.push_back(user[j]);
+      end
+      else
+        trial.block_ack(steps[i].ba);
+    end
+    user = trial.serve(follow_user);
+    foreach (user[j])
+      out.push_back(user[j]);
+    s = int'(probe_user.station);
+    trial.block_ack(trial.make_ba(s, trial.ws[s], 1, '0));
+    user = trial.serve(probe_user);
+    foreach (user[j])
+      out.push_back(user[j]);
+    return out;
+  endfunction
+
+  task automatic behind_case(string label, int s, behind_step_t steps [$], bit reaches = 1);
+    sr_word_t follow_user;
+    sr_word_t probe_user;
+    expect_q  clipped;
+    expect_q  whole;
+    bit       same;
+    int       errors_before;
+
+    // The version-1 rule must give other descriptors, else the case does not reach the erratum
+    follow_user = make_request(s, 14, 22'h3fffff, 1);
+    probe_user  = make_request(s, 15, 22'h3fffff, 1);
+    clipped = behind_trial(steps, follow_user, probe_user, 0);
+    whole   = behind_trial(steps, follow_user, probe_user, 1);
+    same = clipped.size() == whole.size();
+    for (int i = 0; same && i < clipped.size(); i++)
+      same = clipped[i].word == whole[i].word;
+    if (same == reaches)
+      fail($sformatf("%s, station %0d: both merge rules give %s descriptors", label, s, same ? "the same" : "other"));
+
+    errors_before = errors;
+    foreach (steps[i]) begin
+      if (steps[i].delay < 0)
+        settle();
+      else
+        step(steps[i].delay);
+      if (steps[i].request)
+        send_request(steps[i].sr);
+      else
+        send_ba(steps[i].ba);
+    end
+    settle();
+    send_request(follow_user);
+    settle();
+    send_ba(model.make_ba(s, model.ws[s], 1, '0));
+    settle();
+    send_request(probe_user);
+    settle();
+    $display("%s, station %0d: window start %0d, next %0d, %0d descriptors expected, %0d errors", label, s,
+             model.ws[s], model.next[s], clipped.size(), errors - errors_before);
+  endtask
+
+  // Stations with copies start_sn to start_sn + count - 1 sent
+  task automatic behind_group(int stations [$], bit [11:0] start_sn, int count, int frames);
+    setup_group(stations, start_sn);
+    enqueue_frames(frames, 50, 300);
+    settle();
+    foreach (stations[i])
+      send_request(make_request(stations[i], i % 16, budget_for(stations[i], count), i == stations.size() - 1));
+    settle();
+  endtask
+
+  task automatic behind_distances();
+    int         stations [$];
+    bit [255:0] fails;
+    bit [255:0] below;
+
+    // Full windows across the wrap, 3900 to 59
+    stations = '{200, 201, 202, 203, 204, 205, 206, 207, 208, 209, 210, 211};
+    behind_group(stations, 12'd3900, 256, 256);
+
+    fails = '0;
+    fails[5]  = 1;
+    fails[40] = 1;
+    below = '0;
+    behind_case("64-bit, 1 behind, bit 0 clear", 200, '{ba_step(behind_word(model, 200, 1, 0, below, fails))});
+    below[0] = 1;
+    behind_case("256-bit, 1 behind, bit 0 set", 201,
+                '{ba_step(behind_word(model, 201, 1, 1, below, fails | (256'd1 << 200)))});
+    behind_case("64-bit, 63 behind, one-bit overlap acked", 202,
+                '{ba_step(behind_word(model, 202, 63, 0, behind_pattern(3), '0))});
+    behind_case("256-bit, 255 behind, one-bit overlap failed", 203,
+                '{ba_step(behind_word(model, 203, 255, 1, behind_pattern(5), 256'd1 << 255))});
+    behind_case("64-bit, 64 behind, no overlap", 204, '{ba_step(behind_word(model, 204, 64, 0, behind_pattern(0), '0))});
+    fails = '0;
+    for (int i = 64; i < 256; i += 13)
+      fails[i] = 1;
+    behind_case("256-bit, 64 behind, 192-bit overlap", 205,
+                '{ba_step(behind_word(model, 205, 64, 1, behind_pattern(7), fails))});
+    behind_case("256-bit, 256 behind, no overlap", 206,
+                '{ba_step(behind_word(model, 206, 256, 1, behind_pattern(9), '0))});
+    behind_case("256-bit, 2048 behind", 207, '{ba_step(behind_word(model, 207, 2048, 1, behind_pattern(2), '0))});
+    behind_case("64-bit, 1000 behind", 208, '{ba_step(behind_word(model, 208, 1000, 0, behind_pattern(11), '0))});
+    behind_case("256-bit, 257 behind", 209, '{ba_step(behind_word(model, 209, 257, 1, behind_pattern(4), '0))});
+
+    // Whole bitmaps at the window start, which the erratum leaves alone
+    fails = '0;
+    fails[9]  = 1;
+    fails[30] = 1;
+    fails[31] = 1;
+    behind_case("64-bit at the window start", 210,
+                '{ba_step(model.make_ba(210, model.ws[210], 0, model.ack_bitmap(210, model.ws[210], 0, fails)))}, 0);
+    fails[200] = 1;
+    behind_case("256-bit at the window start", 211,
+                '{ba_step(model.make_ba(211, model.ws[211], 1, model.ack_bitmap(211, model.ws[211], 1, fails)))}, 0);
+  endtask
+
+  task automatic behind_order();
+    int         stations [$];
+    bit [255:0] fails;
+    bit [255:0] bitmap;
+    ba_word_t   first;
+    ba_word_t   second;
+    mre_model   after;
+
+    // Full windows 600 to 855, then 40 more frames, so that the first user sends the copies past the
+    // next SN on which the version-1 rule puts wrapped acks
+    stations = '{212, 213, 214, 215};
+    behind_group(stations, 12'd600, 256, 256);
+    enqueue_frames(40, 50, 300);
+    settle();
+
+    // Retire 600 to 619, then 610 in the next operation is 10 behind
+    fails = '0;
+    fails[20] = 1;
+    first = model.make_ba(212, 12'd600, 0, model.ack_bitmap(212, 12'd600, 0, fails));
+    after = new model;
+    after.block_ack(first);
+    second = behind_word(after, 212, 10, 0, behind_pattern(6), '0);
+    behind_case("retire to 620, then 610 in the next operation", 212, '{ba_step(first), ba_step(second, 0)});
+
+    // Behind block ack that retires 600 to 619, then 610 in the next operation
+    fails = '0;
+    fails[30] = 1;
+    first = behind_word(model, 213, 10, 0, behind_pattern(1), fails);
+    after = new model;
+    after.block_ack(first);
+    second = behind_word(after, 213, 10, 0, behind_pattern(12), '0);
+    behind_case("behind block ack retiring to 620, then 610 in the next operation", 213,
+                '{ba_step(first), ba_step(second, 0)});
+
+    // Ahead block acks whose coverage passes the old window end keep their acks past the next SN,
+    // which the next user then sends
+    bitmap = model.ack_bitmap(214, 12'd700, 1, 256'd1 << 30) | (behind_pattern(0) & ({256{1'b1}} << 156));
+    behind_case("256-bit ahead to 700 with acks past the next SN", 214,
+                '{ba_step(model.make_ba(214, 12'd700, 1, bitmap))}, 0);
+    bitmap = model.ack_bitmap(215, 12'd820, 0, '0) | (behind_pattern(4) & ({256{1'b1}} << 36));
+    behind_case("64-bit ahead to 820 with acks past the next SN", 215,
+                '{ba_step(model.make_ba(215, 12'd820, 0, bitmap))}, 0);
+
+    // Window 1000 to 1199, ahead to 1164 with 1164 missing, then 1120 in the next operation
+    stations = '{216};
+    behind_group(stations, 12'd1000, 200, 420);
+    fails = '0;
+    fails[0] = 1;
+    first = model.make_ba(216, 12'd1164, 0, model.ack_bitmap(216, 12'd1164, 0, fails));
+    after = new model;
+    after.block_ack(first);
+    second = behind_word(after, 216, 44, 0, behind_pattern(8), '0);
+    behind_case("ahead to 1164, then 1120 in the next operation", 216, '{ba_step(first), ba_step(second, 0)});
+
+    // Fresh copies 2080 to 2255 racing a block ack 180 behind that acks 2000 to 2075. The reported
+    // copies lie outside its overlap, so either order gives the same result.
+    stations = '{220, 221, 222, 223, 224, 225, 226, 227};
+    behind_group(stations, 12'd2000, 80, 256);
+    foreach (stations[i]) begin
+      int delays [8];
+      delays = '{0, 8, 16, 24, 40, 80, 120, 200};
+      first = behind_word(model, stations[i], 180, 1, behind_pattern(i), '0);
+      behind_case($sformatf("fresh copies, then 180 behind %0d cycles later", delays[i]), stations[i],
+                  '{request_step(make_request(stations[i], 0, 22'h3fffff, 1)), ba_step(first, delays[i])});
+    end
+  endtask
+
+  // Runs from a fresh reset, also inside the window run. A frozen bank leaves users waiting for
+  // descriptors that never come, so the watchdog allows for those waits and every case is reached.
+  task automatic behind_window_start();
+    settle();
+    watchdog_cycles = cycle + 600000;
+    start_engine();
+    behind_distances();
+    behind_order();
+    check_counters();
+  endtask
+
   task automatic finish_test();
     settle();
     if (errors == 0)
@@ -3147,6 +3401,7 @@ module mre_tb;
       "both_resets":            begin test_min_resets(); test_crossing_reset(); end
       "min_resets":             test_min_resets();
       "crossing_reset":         test_crossing_reset();
+      "behind_window_start":    behind_window_start();
       default:                  fail({"unknown test ", test_name});
     endcase
     finish_test();
