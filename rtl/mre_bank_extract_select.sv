// First extractor stage that queues failed-copy jobs and selects the next run starts and ends.
module mre_bank_extract_select #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [255:0]                 push_mask,      // bit j is the window start plus j
  input  logic [11:0]                  push_start,
  input  logic [10:0]                  push_base,      // frame index of the window start
  input  logic [5:0]                   push_station,
  input  logic                         hold,           // stage 2 keeps its beat this cycle
  input  logic                         drop,           // a deactivation is written this cycle
  input  logic [5:0]                   drop_station,
  output logic                         take,           // head job enters selection this cycle
  output logic [1:0]                   queued,
  output logic                         beat_valid,
  output logic                         beat_dropped,   // the beat's station was deactivated
  output logic [LANES-1:0]             lane_valid,
  output logic [LANES-1:0][3:0]        lane_start_group,
  output logic [LANES-1:0][LANES-1:0]  lane_start_rank,
  output logic [LANES-1:0][15:0]       lane_start_bits,
  output logic [LANES-1:0][3:0]        lane_end_group,
  output logic [LANES-1:0][LANES-1:0]  lane_end_rank,
  output logic [LANES-1:0][15:0]       lane_end_bits,
  output logic [11:0]                  beat_start,
  output logic [10:0]                  beat_base,
  output logic [5:0]                   beat_station
);

  localparam int COUNT = LANES + 1;   // run counts saturate at one past the lanes

  localparam logic [255:0] PAST_FIRST  = {64{4'b1110}};   // second to fourth bit of each nibble
  localparam logic [255:0] PAST_SECOND = {64{4'b1100}};   // third and fourth bit of each nibble
  localparam logic [255:0] FOURTH      = {64{4'b1000}};   // fourth bit of each nibble

  typedef struct packed {
    logic [255:0]     mask;
    logic [15:0][7:0] runs;       // run starts in each group of 16 positions, as thermometers
    logic [11:0]      start;
    logic [10:0]      base;
    logic [5:0]       station;
  } job_t;

  job_t                    queue [2];
  logic [1:0]              queue_valid;
  logic [1:0]              queue_dropped;
  logic [1:0]              queue_marked;
  job_t                    work;
  logic                    source_dropped;
  logic                    source_marked;
  logic                    beat_marked;
  logic                    working;
  logic                    work_dropped;
  logic                    idle_low;       // copies of working that share the source select
  logic                    working_high;
  logic                    idle_runs;
  logic                    more_busy;
  job_t                    source;
  logic                    advance;
  logic [255:0]            push_starts;
  logic [255:0]            push_pairs;
  logic [255:0]            push_one;
  logic [255:0]            push_two;
  logic [15:0][7:0]        push_runs;
  logic [127:0]            remaining;      // eight bits a group
  logic [255:0]            starts;
  logic [255:0]            ends;
  logic [255:0]            starts_pairs;
  logic [255:0]            starts_wide_pairs;
  logic [255:0]            at_least_one;
  logic [255:0]            at_least_two;

  // Counts and lane fields sit one after another in flat vectors, because Icarus rejects loop
  // indices into arrays with more than one packed dimension.
  logic [64*COUNT-1:0]     nibble_before;
  logic [16*COUNT-1:0]     group_runs;
  logic [16*COUNT-1:0]     runs_through;
  logic [16*COUNT-1:0]     runs_before;
  logic [16*LANES-1:0]     ends_before;
  logic [16*LANES-1:0]     ends_through;
  logic [255:0]            reach_past;
  logic [255:0]            reach_last;
  logic [255:0]            reach_one_short;
  logic [255:0]            keep;
  logic                    more;
  logic [LANES-1:0]        select_valid;
  logic [4*LANES-1:0]      select_start_group;
  logic [LANES*LANES-1:0]  select_start_rank;
  logic [16*LANES-1:0]     select_start_bits;
  logic [4*LANES-1:0]      select_end_group;
  logic [LANES*LANES-1:0]  select_end_rank;
  logic [16*LANES-1:0]     select_end_bits;

  // Saturating sum of two counts kept as thermometers (bit i set for a count above i).
  function automatic logic [COUNT-1:0] count_add(input logic [COUNT-1:0] a, input logic [COUNT-1:0] b);
    logic [COUNT:0] a_at_least;
    logic [COUNT:0] b_at_least;
    a_at_least = {a, 1'b1};
    b_at_least = {b, 1'b1};
    count_add  = '0;
    for (int k = 1; k <= COUNT; k++) begin
      for (int i = 0; i <= k; i++) begin
        count_add[k-1] = count_add[k-1] | (a_at_least[i] & b_at_least[k-i]);
      end
    end
  endfunction

  // Sum of two run counts of up to eight, kept as thermometers like count_add.
  function automatic logic [7:0] group_add(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] a_at_least;
    logic [8:0] b_at_least;
    a_at_least = {a, 1'b1};
    b_at_least = {b, 1'b1};
    group_add  = '0;
    for (int k = 1; k <= 8; k++) begin
      for (int i = 0; i <= k; i++) begin
        group_add[k-1] = group_add[k-1] | (a_at_least[i] & b_at_least[k-i]);
      end
    end
  endfunction

  function automatic logic count_is(input logic [COUNT-1:0] count, input int value);
    logic [COUNT:0] at_least;
    at_least = {count, 1'b1};
    count_is = at_least[value] & ~at_least[value+1];
  endfunction

  function automatic logic end_count_is(input logic [LANES-1:0] count, input int value);
    logic [LANES+1:0] at_least;
    at_least = {1'b0, count, 1'b1};
    end_count_is = at_least[value] & ~at_least[value+1];
  endfunction

  // RUN COUNTS OF A NEW JOB
  // Run starts are never next to each other, so a nibble holds at most two of them, and a pair
  // is bits 0 and 2, 0 and 3, or 1 and 3. The counts travel with the job, so that selection
  // starts from them instead of counting the mask again every cycle.
  assign push_starts = push_mask & ~(push_mask << 1);
  assign push_pairs  = push_starts & (push_starts << 2) & PAST_SECOND;
  assign push_one    = push_starts | ((push_starts << 1) & PAST_FIRST) | ((push_starts << 2) & PAST_SECOND) | ((push_starts << 3) & FOURTH);
  assign push_two    = push_pairs | (push_starts & (push_starts << 3) & FOURTH) | ((push_pairs << 1) & FOURTH);

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [3:0][7:0] nibble;
      for (int n = 0; n < 4; n++) begin
        nibble[n] = {6'd0, push_two[16*g+4*n+3], push_one[16*g+4*n+3]};
      end
      push_runs[g] = group_add(group_add(nibble[0], nibble[1]), group_add(nibble[2], nibble[3]));
    end
  end

  // JOB QUEUE
  assign take    = ~hold & ~working & queue_valid[0];
  assign advance = ~hold & (working | queue_valid[0]);
  assign queued  = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (take) begin
      queue_valid <= {push & queue_valid[1], push | queue_valid[1]};
    end else if (push) begin
      queue_valid <= {queue_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      queue[0] <= queue_valid[1] ? queue[1] : {push_mask, push_runs, push_start, push_base, push_station};
      queue[1] <= {push_mask, push_runs, push_start, push_base, push_station};
    end else if (push) begin
      if (queue_valid[0]) begin
        queue[1] <= {push_mask, push_runs, push_start, push_base, push_station};
      end else begin
        queue[0] <= {push_mask, push_runs, push_start, push_base, push_station};
      end
    end
  end

  // SOURCE
  // Four copies of working split the source select, because one flop would drive over 400
  // multiplexers. Two copies hold the inverse, and two load on every cycle without a hold
  // from the same value gated by a job being present, which gives each copy its own input,
  // so that synthesis keeps them apart.
  job_t             queue_head;
  logic [255:0]     source_mask;
  logic [127:0]     source_runs;

  assign queue_head = queue[0];

  assign source_mask[95:0]    = working ? work.mask[95:0] : queue_head.mask[95:0];
  assign source_mask[191:96]  = idle_low ? queue_head.mask[191:96] : work.mask[191:96];
  assign source_mask[255:192] = working_high ? work.mask[255:192] : queue_head.mask[255:192];
  assign source_runs[63:0]    = working_high ? work.runs[7:0] : queue_head.runs[7:0];
  assign source_runs[127:64]  = idle_runs ? queue_head.runs[15:8] : work.runs[15:8];
  assign source.mask          = source_mask;
  assign source.runs          = source_runs;
  assign source.start         = working ? work.start : queue_head.start;
  assign source.base          = working ? work.base : queue_head.base;
  assign source.station       = working ? work.station : queue_head.station;
  assign starts = source.mask & ~{source.mask[254:0], 1'b0};
  assign ends   = source.mask & ~{1'b0, source.mask[255:1]};

  // DROPPED JOBS
  // A deactivation marks every job of its station in the extractor, wherever the job waits, and
  // the mark travels with the job until stage 2 throws its beats away. The RELEASE therefore need
  // not wait for a job stuck behind another station's beat. No job of the station is pushed while
  // its RELEASE is pending, so a new job starts unmarked.
  job_t queue_tail;

  assign queue_tail      = queue[1];
  assign queue_marked[0] = queue_dropped[0] | (drop & (queue_head.station == drop_station));
  assign queue_marked[1] = queue_dropped[1] | (drop & (queue_tail.station == drop_station));
  assign source_dropped  = working ? work_dropped : queue_dropped[0];
  assign source_marked   = source_dropped | (drop & (source.station == drop_station));
  assign beat_marked     = beat_dropped | (drop & (beat_station == drop_station));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_dropped <= '0;
    end else if (take) begin
      queue_dropped <= {1'b0, queue_valid[1] & queue_marked[1]};
    end else if (push) begin
      queue_dropped <= {1'b0, queue_valid[0] & queue_marked[0]};
    end else begin
      queue_dropped <= queue_marked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_dropped <= 1'b0;
      beat_dropped <= 1'b0;
    end else begin
      work_dropped <= source_marked;
      if (advance) begin
        beat_dropped <= source_marked;
      end else begin
        beat_dropped <= beat_marked;
      end
    end
  end

  // STARTS UP TO EACH POSITION WITHIN ITS NIBBLE
  assign starts_pairs      = starts & (starts << 2) & PAST_SECOND;
  assign starts_wide_pairs = starts & (starts << 3) & FOURTH;
  assign at_least_one      = starts | ((starts << 1) & PAST_FIRST) | ((starts << 2) & PAST_SECOND) | ((starts << 3) & FOURTH);
  assign at_least_two      = starts_pairs | starts_wide_pairs | ((starts_pairs << 1) & FOURTH);

  // NIBBLE COUNTS AND GROUP PREFIX
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [3*COUNT-1:0] nibble_runs;
      for (int n = 0; n < 3; n++) begin
        nibble_runs[COUNT*n +: COUNT] = '0;
        nibble_runs[COUNT*n]          = at_least_one[16*g+4*n+3];
        nibble_runs[COUNT*n+1]        = at_least_two[16*g+4*n+3];
      end
      nibble_before[COUNT*4*g +: COUNT]     = '0;
      nibble_before[COUNT*(4*g+1) +: COUNT] = nibble_runs[0 +: COUNT];
      nibble_before[COUNT*(4*g+2) +: COUNT] = count_add(nibble_runs[0 +: COUNT], nibble_runs[COUNT +: COUNT]);
      nibble_before[COUNT*(4*g+3) +: COUNT] = count_add(nibble_before[COUNT*(4*g+2) +: COUNT], nibble_runs[2*COUNT +: COUNT]);
      for (int i = 0; i < COUNT; i++) begin
        group_runs[COUNT*g+i] = (i < 8) ? source_runs[8*g+i] : 1'b0;
      end
    end
    runs_through = group_runs;
    for (int level = 0; level < 4; level++) begin
      for (int g = 0; g < 16; g++) begin
        if (((g >> level) & 1) == 1) begin
          runs_through[COUNT*g +: COUNT] = count_add(runs_through[COUNT*g +: COUNT], runs_through[COUNT*(((g >> level) << level) - 1) +: COUNT]);
        end
      end
    end
    runs_before[0 +: COUNT] = '0;
    for (int g = 1; g < 16; g++) begin
      runs_before[COUNT*g +: COUNT] = runs_through[COUNT*(g-1) +: COUNT];
    end
  end

  // A run open across a group boundary has its start before the group and its end in or after it.
  always_comb begin
    ends_before[0 +: LANES] = '0;
    for (int g = 1; g < 16; g++) begin
      if (source_mask[16*g] && source_mask[16*g-1]) begin
        ends_before[LANES*g +: LANES] = runs_before[COUNT*g+1 +: LANES];
      end else begin
        ends_before[LANES*g +: LANES] = runs_before[COUNT*g +: LANES];
      end
    end
    for (int g = 0; g < 15; g++) begin
      ends_through[LANES*g +: LANES] = ends_before[LANES*(g+1) +: LANES];
    end
    ends_through[LANES*15 +: LANES] = runs_through[COUNT*15 +: LANES];
  end

  // LANE SELECTION
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      select_valid[k]                   = runs_through[COUNT*15+k];
      select_start_group[4*k +: 4]      = '0;
      select_start_rank[LANES*k +: LANES] = '0;
      select_start_bits[16*k +: 16]     = '0;
      select_end_group[4*k +: 4]        = '0;
      select_end_rank[LANES*k +: LANES] = '0;
      select_end_bits[16*k +: 16]       = '0;
      for (int g = 0; g < 16; g++) begin
        logic start_here;
        logic end_here;
        start_here                    = ~runs_before[COUNT*g+k] & runs_through[COUNT*g+k];
        end_here                      = ~ends_before[LANES*g+k] & ends_through[LANES*g+k];
        select_start_group[4*k +: 4]  = select_start_group[4*k +: 4] | ({4{start_here}} & 4'(g));
        select_start_bits[16*k +: 16] = select_start_bits[16*k +: 16] | ({16{start_here}} & starts[16*g +: 16]);
        select_end_group[4*k +: 4]    = select_end_group[4*k +: 4] | ({4{end_here}} & 4'(g));
        select_end_bits[16*k +: 16]   = select_end_bits[16*k +: 16] | ({16{end_here}} & ends[16*g +: 16]);
        for (int m = 0; m <= k; m++) begin
          select_start_rank[LANES*k+m] = select_start_rank[LANES*k+m] | (start_here & count_is(runs_before[COUNT*g +: COUNT], k - m));
          select_end_rank[LANES*k+m]   = select_end_rank[LANES*k+m] | (end_here & end_count_is(ends_before[LANES*g +: LANES], k - m));
        end
      end
    end
  end

  // REMAINDER AFTER THE SELECTED RUNS
  // A position is kept once the run starts up to it, counted from the window start, pass the
  // lanes. Each nibble adds its own starts to the count before it.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      for (int n = 0; n < 4; n++) begin
        logic [COUNT-1:0] reach;
        reach = count_add(runs_before[COUNT*g +: COUNT], nibble_before[COUNT*(4*g+n) +: COUNT]);
        reach_past[16*g+4*n +: 4]      = {4{reach[COUNT-1]}};
        reach_last[16*g+4*n +: 4]      = {4{reach[COUNT-2]}};
        reach_one_short[16*g+4*n +: 4] = {4{reach[COUNT-3]}};
      end
    end
  end

  assign keep = reach_past | (at_least_one & reach_last) | (at_least_two & reach_one_short);

  assign more      = runs_through[16*COUNT-1];
  assign more_busy = more & (working | queue_valid[0]);

  // A group keeps its count once the lanes are used up before it, and otherwise loses the starts
  // that the lanes took from it, which empties every group before the last one taken.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      remaining[8*g +: 8] = {8{runs_before[COUNT*g+COUNT-1]}} & source_runs[8*g +: 8];
      for (int j = 0; j <= LANES; j++) begin
        remaining[8*g +: 8] = remaining[8*g +: 8] | ({8{count_is(runs_before[COUNT*g +: COUNT], j)}} & (source_runs[8*g +: 8] >> (LANES - j)));
      end
    end
  end

  // WORKING JOB
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working      <= 1'b0;
      idle_low     <= 1'b1;
      working_high <= 1'b0;
      idle_runs    <= 1'b1;
    end else begin
      if (advance) begin
        working  <= more;
        idle_low <= ~more;
      end
      if (!hold) begin
        working_high <= more_busy;
        idle_runs    <= ~more_busy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      work.mask    <= source.mask & keep;
      work.runs    <= remaining;
      work.start   <= source.start;
      work.base    <= source.base;
      work.station <= source.station;
    end
  end

  // STAGE 1 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (!hold) begin
      beat_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      lane_valid       <= select_valid;
      lane_start_group <= select_start_group;
      lane_start_rank  <= select_start_rank;
      lane_start_bits  <= select_start_bits;
      lane_end_group   <= select_end_group;
      lane_end_rank    <= select_end_rank;
      lane_end_bits    <= select_end_bits;
      beat_start       <= source.start;
      beat_base        <= source.base;
      beat_station     <= source.station;
    end
  end

endmodule
