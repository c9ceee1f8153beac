package mre_ref_model;

  import mre_pkg::*;

  localparam int STATIONS    = 256;
  localparam int QUEUES      = 16;
  localparam int QUEUE_DEPTH = 64;
  localparam int WINDOW      = 256;
  localparam int LANES       = 4;

  typedef struct {
    bit [11:0] sn;
    bit [10:0] frame;
    int        length;
  } run_t;

  typedef struct {
    ds_word_t word;
    bit       tid_free;                   // station never set up since reset
  } expect_t;

  typedef run_t    run_q[$];
  typedef expect_t expect_q[$];

  class mre_beat;
    bit   is_release;
    int   station;
    run_t runs[$];
  endclass

  class mre_model;

    // STATION STATE
    bit         active    [STATIONS];
    bit         tid_known [STATIONS];
    bit [3:0]   tid       [STATIONS];
    bit [11:0]  ws        [STATIONS];
    bit [11:0]  next      [STATIONS];
    bit [10:0]  offset    [STATIONS];
    bit [255:0] sent      [STATIONS];
    bit [255:0] acked     [STATIONS];

    // RETRY QUEUES
    run_t       queue     [STATIONS][$];
    bit         bound     [STATIONS];
    mre_beat    pending   [4][$];
    bit         hold;                     // leave extracted beats in the banks

    // GROUP-FRAME TABLE
    bit [27:0]  gft_address [2048];
    bit [10:0]  gft_length  [2048];
    bit [10:0]  gft_head;

    // REGISTERS AND COUNTERS
    bit [5:0]   link_id;
    bit [26:0]  setup_data;
    bit [31:0]  ba_foreign;
    bit [31:0]  ba_malformed;
    bit [31:0]  ba_dropped;
    bit [31:0]  gq_dropped;
    bit [31:0]  descriptors;

    // OUTCOME OF THE LAST BLOCK ACK
    int         last_kind;                // 0 routed, 1 foreign, 2 malformed, 3 dropped in the bank
    run_t       last_runs [$];
    int         runs_extracted [4];

    function new();
      reset_core();
    endfunction

    function void reset_core();
      for (int s = 0; s < STATIONS; s++) begin
        active[s]    = 0;
        tid_known[s] = 0;
        tid[s]       = 0;
        ws[s]        = 0;
        next[s]      = 0;
        offset[s]    = 0;
        sent[s]      = '0;
        acked[s]     = '0;
        bound[s]     = 0;
        queue[s].delete();
      end
      for (int b = 0; b < 4; b++) begin
        pending[b].delete();
        runs_extracted[b] = 0;
      end
      hold         = 0;
      gft_head     = 0;
      link_id      = 0;
      setup_data   = 0;
      ba_foreign   = 0;
      ba_malformed = 0;
      ba_dropped   = 0;
      gq_dropped   = 0;
      descriptors  = 0;
      last_kind    = 0;
      last_runs.delete();
    endfunction

    // WINDOW ARITHMETIC
    function bit [11:0] outstanding(int s);
      return 12'(next[s] - ws[s]);
    endfunction

    function bit in_window(int s, bit [11:0] sn);
      bit [11:0] distance;
      distance = sn - ws[s];
      return distance < WINDOW;
    endfunction

    function bit enqueued(bit [10:0] frame);
      bit [10:0] age;
      age = gft_head - frame;
      return age >= 1 && age <= 1024;
    endfunction

    function bit [10:0] frame_of(int s, bit [11:0] sn);
      return 11'(sn + 12'(offset[s]));
    endfunction

    function int bound_count();
      int count;
      count = 0;
      for (int s = 0; s < STATIONS; s++) count += bound[s];
      return count;
    endfunction

    function int queued_runs(int s);
      return queue[s].size();
    endfunction

    function int queued_copies(int s);
      int count;
      count = 0;
      foreach (queue[s][i]) count += queue[s][i].length;
      return count;
    endfunction

    // Station bits [1:0] select the bank
    function int bank_of(int s);
      return s % 4;
    endfunction

    function int pending_beats();
      int count;
      count = 0;
      for (int b = 0; b < 4; b++) count += pending[b].size();
      return count;
    endfunction

    // INGEST
    function int classify(ba_word_t w);
      if (w.link_id != link_id)
        return 1;
      if (w.fragment[0] || w.fragment[3] || (w.fragment[2:1] != BITMAP_64 && w.fragment[2:1] != BITMAP_256))
        return 2;
      return 0;
    endfunction

    function void block_ack(ba_word_t w);
      last_runs.delete();
      last_kind = classify(w);
      if (last_kind == 1) begin
        ba_foreign++;
        return;
      end
      if (last_kind == 2) begin
        ba_malformed++;
        return;
      end
      bank_block_ack(int'(w.station), w.tid, w.ssn, w.fragment[2:1] == BITMAP_256, w.bitmap);
    endfunction

    // BANK BLOCK ACK
    function void bank_block_ack(int s, bit [3:0] ba_tid, bit [11:0] ssn, bit long_bitmap, bit [255:0] bitmap);
      bit [11:0]  distance;
      bit [255:0] coverage;
      bit [255:0] failed;
      bit [11:0]  start;
      int         limit;
      int         prefix;
      int         size;

      if (!active[s] || ba_tid != tid[s]) begin
        ba_dropped++;
        last_kind = 3;
        return;
      end

      // Ahead of the window start
      distance = ssn - ws[s];
      if (distance != 0 && distance < 2048) begin
        if (distance > outstanding(s)) begin
          ba_dropped++;
          last_kind = 3;
          return;
        end
        for (int i = 0; i < int'(distance) && i < WINDOW; i++) begin
          sent[s][8'(ws[s] + 12'(i))]  = 0;
          acked[s][8'(ws[s] + 12'(i))] = 0;
        end
        ws[s] = ssn;
      end

      // Merge over the coverage; behind block acks merge whole in this version
      size = long_bitmap ? 256 : 64;
      coverage = '0;
      for (int i = 0; i < size; i++) begin
        coverage[8'(ssn + 12'(i))] = 1;
        if (bitmap[i])
          acked[s][8'(ssn + 12'(i))] = 1;
      end
      failed = sent[s] & coverage & ~acked[s];

      // Retire the acked prefix
      start  = ws[s];
      limit  = int'(outstanding(s));
      prefix = 0;
      while (prefix < limit && prefix < WINDOW && acked[s][8'(start + 12'(prefix))])
        prefix++;
      for (int i = 0; i < prefix; i++) begin
        sent[s][8'(start + 12'(i))]  = 0;
        acked[s][8'(start + 12'(i))] = 0;
      end
      ws[s] = start + 12'(prefix);
      sent[s] &= ~failed;

      // Failed runs in sequence-number order
      for (int i = 0; i < WINDOW; i++) begin
        if (failed[8'(start + 12'(i))]) begin
          if (i > 0 && failed[8'(start + 12'(i - 1))] && last_runs.size() > 0)
            last_runs[last_runs.size() - 1].length++;
          else begin
            run_t run;
            run.sn     = start + 12'(i);
            run.frame  = frame_of(s, run.sn);
            run.length = 1;
            last_runs.push_back(run);
          end
        end
      end

      // Beats of up to LANES runs
      for (int i = 0; i < last_runs.size(); i += LANES) begin
        mre_beat beat = new();
        beat.station = s;
        for (int j = i; j < i + LANES && j < last_runs.size(); j++)
          beat.runs.push_back(last_runs[j]);
        pending[bank_of(s)].push_back(beat);
      end
      runs_extracted[bank_of(s)] += last_runs.size();
      deliver();
    endfunction

    // REPACKER INTAKE
    function bit take_beat(int b);
      mre_beat beat;
      beat = pending[b][0];
      if (beat.is_release) begin
        queue[beat.station].delete();
        bound[beat.station] = 0;
      end
      else begin
        if ((!bound[beat.station] && bound_count() >= QUEUES) ||
            queue[beat.station].size() + beat.runs.size() > QUEUE_DEPTH)
          return pass_release(b);
        bound[beat.station] = 1;
        foreach (beat.runs[i])
          queue[beat.station].push_back(beat.runs[i]);
      end
      void'(pending[b].pop_front());
      return 1;
    endfunction

    // A RELEASE behind waiting run beats is applied first, and passed runs of its own station are
    // discarded with the queue. Run beats leave one intake entry free, so the RELEASE always gets
    // past them into the repacker.
    function bit pass_release(int b);
      mre_beat release_beat;
      int      position;
      position = -1;
      for (int i = 1; i < pending[b].size() && position < 0; i++)
        if (pending[b][i].is_release)
          position = i;
      if (position < 0)
        return 0;
      release_beat = pending[b][position];
      queue[release_beat.station].delete();
      bound[release_beat.station] = 0;
      pending[b].delete(position);
      for (int i = position - 1; i >= 0; i--)
        if (pending[b][i].station == release_beat.station)
          pending[b].delete(i);
      return 1;
    endfunction

    function void deliver();
      bit moved;
      if (hold)
        return;
      do begin
        moved = 0;
        for (int b = 0; b < 4; b++)
          if (pending[b].size() > 0 && take_beat(b))
            moved = 1;
      end while (moved);
    endfunction

    function void deliver_partial(int b, int count);
      for (int i = 0; i < count && pending[b].size() > 0; i++)
        if (!take_beat(b))
          return;
    endfunction

    // STATION SET-UP
    function void setup(int s, bit [11:0] start_sn, bit [10:0] group_offset, bit [3:0] setup_tid, bit setup_active);
      ws[s]        = start_sn;
      next[s]      = start_sn;
      offset[s]    = group_offset;
      tid[s]       = setup_tid;
      tid_known[s] = 1;
      active[s]    = setup_active;
      sent[s]      = '0;
      acked[s]     = '0;
      if (!setup_active) begin
        mre_beat beat = new();
        beat.is_release = 1;
        beat.station = s;
        pending[bank_of(s)].push_back(beat);
        deliver();
      end
    endfunction

    // GROUP-FRAME ENQUEUE
    function bit enqueue(gq_word_t w);
      if (w.frame != gft_head || w.reserved != 0) begin
        gq_dropped++;
        return 0;
      end
      gft_address[w.frame] = w.address;
      gft_length[w.frame]  = w.length;
      gft_head++;
      return 1;
    endfunction

    // TRANSMIT REPORT
    function void report(int s, bit [11:0] sn, bit fresh);
      if (in_window(s, sn))
        sent[s][sn[7:0]] = 1;
      if (fresh && sn == next[s])
        next[s] = sn + 1;
    endfunction

    // DESCRIPTOR WORDS
    function expect_t end_word(sr_word_t r, bit budget_stop);
      expect_t e;
      e.word             = '0;
      e.word.station     = r.station;
      e.word.user        = r.user;
      e.word.tag         = r.tag;
      e.word.tid         = tid[r.station];
      e.word.end_user    = 1;
      e.word.end_ppdu    = r.last_user;
      e.word.budget_stop = budget_stop;
      e.tid_free         = !tid_known[r.station];
      return e;
    endfunction

    function expect_t copy_word(sr_word_t r, bit [11:0] sn, bit [10:0] frame, bit retry);
      expect_t e;
      e.word         = '0;
      e.word.station = r.station;
      e.word.user    = r.user;
      e.word.tag     = r.tag;
      e.word.tid     = tid[r.station];
      e.word.sn      = sn;
      e.word.frame   = frame;
      e.word.address = gft_address[frame];
      e.word.length  = gft_length[frame];
      e.word.retry   = retry;
      e.word.copy    = 1;
      e.tid_free     = 0;
      return e;
    endfunction

    // ONE USER OF A REQUEST
    function expect_q serve(sr_word_t r);
      expect_q   out;
      int        s;
      longint    remaining;
      bit        stop;
      int        stop_entry;
      int        stop_copy;
      bit [11:0] sn;
      bit [10:0] frame;
      run_t      rest [$];

      s          = int'(r.station);
      remaining  = longint'(r.budget);
      stop       = 0;
      stop_entry = queue[s].size();
      stop_copy  = 0;

      if (!active[s]) begin
        out.push_back(end_word(r, 0));
        descriptors += 1;
        return out;
      end

      // Retries in queue order
      for (int i = 0; i < queue[s].size() && !stop; i++) begin
        for (int j = 0; j < queue[s][i].length; j++) begin
          sn    = queue[s][i].sn + 12'(j);
          frame = queue[s][i].frame + 11'(j);
          if (!in_window(s, sn))
            continue;
          if (longint'(gft_length[frame]) > remaining) begin
            stop       = 1;
            stop_entry = i;
            stop_copy  = j;
            break;
          end
          remaining -= longint'(gft_length[frame]);
          out.push_back(copy_word(r, sn, frame, 1));
          report(s, sn, 0);
        end
      end

      // Fresh copies
      while (!stop && outstanding(s) < WINDOW && enqueued(frame_of(s, next[s]))) begin
        frame = frame_of(s, next[s]);
        if (longint'(gft_length[frame]) > remaining) begin
          stop = 1;
          break;
        end
        remaining -= longint'(gft_length[frame]);
        out.push_back(copy_word(r, next[s], frame, 0));
        report(s, next[s], 1);
      end
      out.push_back(end_word(r, stop));

      // Rewind the queue to the first copy not sent
      if (stop_entry < queue[s].size()) begin
        run_t head;
        head        = queue[s][stop_entry];
        head.sn     = head.sn + 12'(stop_copy);
        head.frame  = head.frame + 11'(stop_copy);
        head.length = head.length - stop_copy;
        rest.push_back(head);
        for (int i = stop_entry + 1; i < queue[s].size(); i++)
          rest.push_back(queue[s][i]);
      end
      queue[s] = rest;
      if (rest.size() == 0)
        bound[s] = 0;
      descriptors += out.size();
      deliver();
      return out;
    endfunction

    // Copies that a user would get with an unlimited budget
    function int copies_available(int s);
      int        count;
      bit [11:0] sn;
      if (!active[s])
        return 0;
      count = 0;
      foreach (queue[s][i])
        for (int j = 0; j < queue[s][i].length; j++)
          count += in_window(s, queue[s][i].sn + 12'(j));
      sn = next[s];
      while (12'(sn - ws[s]) < WINDOW && enqueued(frame_of(s, sn))) begin
        count++;
        sn++;
      end
      return count;
    endfunction

    // STIMULUS HELPERS
    function ba_word_t make_ba(int s, bit [11:0] ssn, bit long_bitmap, bit [255:0] bitmap);
      ba_word_t w;
      w.link_id  = link_id;
      w.bitmap   = bitmap;
      w.ssn      = ssn;
      w.fragment = {1'b0, long_bitmap ? BITMAP_256 : BITMAP_64, 1'b0};
      w.tid      = tid[s];
      w.station  = 8'(s);
      if (!long_bitmap)
        w.bitmap[255:64] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      return w;
    endfunction

    // Bitmap from SSN: bit i set when SN ssn+i is already acked or is sent and not chosen to fail
    function bit [255:0] ack_bitmap(int s, bit [11:0] ssn, bit long_bitmap, bit [255:0] fail_positions);
      bit [255:0] bitmap;
      bit [11:0]  sn;
      bitmap = '0;
      for (int i = 0; i < (long_bitmap ? 256 : 64); i++) begin
        sn = ssn + 12'(i);
        if (12'(sn - ws[s]) < 12'(outstanding(s))) begin
          if (acked[s][sn[7:0]] || (sent[s][sn[7:0]] && !fail_positions[i]))
            bitmap[i] = 1;
        end
      end
      return bitmap;
    endfunction

    // Bytes of the next copies of a user, spent on this model
    function longint spend(int s, int copies);
      expect_q  e;
      longint   total;
      sr_word_t r;
      r = '0;
      r.budget  = 22'h3fffff;
      r.station = 8'(s);
      e = serve(r);
      total = 0;
      for (int i = 0; i < copies && i < e.size(); i++)
        if (e[i].word.copy)
          total += e[i].word.length;
      return total;
    endfunction

    // RING REGISTERS
    function void ring_read(bit [7:0] index, output bit error, output bit [31:0] data);
      error = 0;
      data  = 0;
      case (index)
        REG_ID:           data = ENGINE_ID;
        REG_CONFIG:       data = {26'd0, link_id};
        REG_SETUP_DATA:   data = {5'd0, setup_data};
        REG_SETUP_GO:     data = 0;
        REG_BA_FOREIGN:   data = ba_foreign;
        REG_BA_MALFORMED: data = ba_malformed;
        REG_BA_DROPPED:   data = ba_dropped;
        REG_GQ_DROPPED:   data = gq_dropped;
        REG_GFT_HEAD:     data = {21'd0, gft_head};
        REG_DESCRIPTORS:  data = descriptors;
        default:          error = 1;
      endcase
    endfunction

    function bit ring_write(bit [7:0] index, bit [31:0] data);
      case (index)
        REG_CONFIG:     link_id = data[5:0];
        REG_SETUP_DATA: setup_data = data[26:0];
        REG_SETUP_GO:   setup(int'(data[7:0]), setup_data[11:0], setup_data[22:12], setup_data[26:23], data[8]);
        default:        return 1;
      endcase
      return 0;
    endfunction

  endclass

endpackage
