###########################
Testbench and source checks
###########################

Bench
=====

The testbench runs the whole engine, four banks and the repacker as RTL, and checks every descriptor,
counter and ring response against the reference model. Its eleven runs pass under
``signoff run --only lock,design,bench`` at every level (about 150 s each, most of it the build), and
they take about 11 s together on one core. The workload run prints::

    FIGURE first_copy_request_gap_cycles 7
    FIGURE first_copy_latency_cycles 10
    FIGURE descriptors_per_kcycle 1000
    FIGURE queue_intake_per_kcycle 4000
    FIGURE bank0_extract_per_kcycle 888
    FIGURE descriptors_budget_per_kcycle 571
    FIGURE ba_merges_per_kcycle 500

The first-copy figure is the measured request gap plus the stated request-path constant of three
cycles (interface specification, First-copy latency), because the queue write cannot be seen at the
ports.

A planted fault (bit 6 of the descriptor's SN flipped in the descriptor stage, in a private copy) failed
the workload run with ``BENCH FAIL 21 errors``, the first being "station 7 fresh SN 3064, the next
unused is 3000".

The first build under sign-off failed to compile::

    Vbench___024root__0_long0.cpp:7:6: error: declaration of 'void Vbench___024root::__VnoInFunc_mre_tb__DOT__ds_text_TOP(...)' outside of class is not definition

Sign-off compiles a bench coroutine of over 200,000 characters in a file of its own and copies the other
definitions there as declarations. Functions of the bench that carried a no-inline directive became
members of the root class, whose out-of-class declarations are not valid C++. The bench now has no such
directive, and it builds.

Coverage and mutants
====================

.. list-table:: ``signoff run --only mutants,coverage`` on the first passing bench
   :header-rows: 1

   * - level
     - coverage
     - mutants caught of 30
     - control mutants
   * - top
     - passes
     - 24 (80%), then 25 (83%)
     - passes
   * - bank
     - passes
     - 23 (77%), then 24 (80%)
     - passes
   * - repacker
     - passes
     - 20 (67%)
     - passes

The second figures are with the added window and request tests (an ahead block ack that clears a
whole window, six full-window failure patterns, a request that reuses the table entry of the one
sixteen before it, and short users under report pressure). With them the runs took 42 s together on
a loaded machine, over the 40 s aim, and sign-off noted it; the full-window patterns are the first to
trim. Three survivors cannot be seen at any port: an idle read enable held high, the register file's
write on the other clock edge (the A1 overlay hides it), and a false release block that only delays a
release. A private test with 60 three-copy runs in every bank (``dense_runs``) once gave station 60 no retries.
That was the test, not the design: it waited a fixed 48 cycles before the request, while bank 0's 15
beats shared the repacker with three other banks, so only 48 runs were queued when the request
arrived. The repacker sent their 144 retries, then the end, and kept the other 12 runs for the next
request, as the retry rule says. The pattern is now part of ``full_window_patterns``, which waits for
the computed extraction time.

Mutants, after the bench additions
==================================

New and stronger tests: ``window_edges`` (window starts read back through the number of fresh copies,
56 rounds of ahead block acks round the whole bitmap), ``held_intake`` (a held bank beside a running
one, a release passing a waiting beat, and the M3 case of stale block acks dropped after a new
set-up), ``release_during_service``, ``setup_under_traffic``, ``budget_stop_retries``, a heavier
``report_pressure``, equal first-copy gaps in all four banks, and failure of the workload run when a
goal is missed. Every test has a watchdog. The runs list still has 11 runs.

.. list-table:: ``signoff run --only lock,design,bench,mutants`` on 89ee1ae
   :header-rows: 1

   * - level
     - caught of 30
     - control, of 20
     - before
   * - bank
     - 29
     - 18 (one proved equivalent)
     - 24
   * - repacker
     - 27
     - 17 (one proved equivalent)
     - 20
   * - top
     - 26 (two more proved equivalent)
     - 18
     - 25

The top sits exactly on the bar, and its draw moves with the RTL. The survivors and why they stay:

- bank 2, the lowest-station prefix of the release: only one set-up is ever outstanding, so at most
  one release is pending and no port can see it.
- bank 95 (control), ``fc_data`` loaded without ``accept``: the data changes only while ``fc_valid``
  is low.
- bank 96 (control) and the same term in the top's ``u_bank3``, one term of ``reach_past``: five of
  the six terms are caught by directed patterns; the sixth cannot be reached, since a nibble holds at
  most three starts.
- top 15, a bit of the release's busy station in ``u_bank0``: while the working job is valid, the beat
  stage holds the same station.
- top 29 and 30, macro pins while idle (``ce_in``, ``wclk``), which no port can see.
- repacker 5, 17 and 19, top 2, controls 92 and 100: the report reservation shifted or miscounted by
  about one slot. The heaviest report case peaks at 7 of the 10 report-stream words, so these change
  timing and never a result.
- repacker 94 and top 91 (controls): not examined.

The bench's own simulation time fell from 42.7 s to 24 to 29 s a level (``rtl_simulation_s``).

Four-state reset
================

``scripts/xreset.sh`` runs the whole engine in Icarus with every data input unknown, both resets at
their minimum length, and checks the handshake outputs for 500 cycles after the sweep::

    XRESET PASS 500 cycles checked

With the reset of ``ba_ready`` removed in a copy of the RTL it failed::

    XRESET FAIL 500 of 500 cycles unknown, ba_ready=x gq_ready=1 sr_ready=1

The bank needed flat vectors in its extractor and field-by-field struct assignments before Icarus
would elaborate it.

Mutants after the LVT clock gate
================================

The clock gate wrapper's one changed line (review row L3) moved the top's draw, and the top now
catches 25 of 30 where 26 are needed (the CI run of 39aa4e0, and run top-4)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    survivor 2: mre_repacker_generator.sv:221 'issue && want_fresh' inverted (user_fresh_started)
    survivor 15: mre_bank_release.sv:35 busy_station[14] inverted in the blocked mask
    survivor 28: u_bank2.u_sent.enable stuck at 1 at the macro's ce_in
    survivors 29 and 30: a clock inverted at an ICG's CLK pin and at the register file's wclk

The bank's and the repacker's draws still pass, and control mutants pass at every level. Survivor 2
leaves a user's first fresh copy after its retries without a reserved place in the repacker's queue
of reports and queries to the bank, so under report pressure a fresh report can be lost and the same
fresh SN offered again, which the specification forbids (Repacker, Requests). The added sequence
``report_room`` (inside the ``requests`` run) fills bank 3's report queue with one-copy retry runs,
then asks ten users for one fresh copy each while block acks slow that bank's report stream. On the
RTL it passes with the queue at 7 or 8 of its 10 entries; with the mutant switched in by hand the queue
overflows and the run fails (``station 224 fresh SN 2594, the next unused is 2595``). The top then
catches 26 of 30::

    PASS  mutants      2 of 2 items passed, 768 s
    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)

The bench's runs take 23.8 s together, up from 19.5 s. Survivors 15 and 28 stay: the first only
holds back a RELEASE for another station while a job is worked, for which the specification sets no
deadline, and the second adds reads to an idle memory whose data nothing uses. The queue of reports
and queries has no overflow guard of its own and rests on the reservation count alone, and the
specification does not give its depth; both are weaknesses of the design record, listed here.

Repacker mutants on the RTL of record
=====================================

On the RTL of record (commit 0348264) the repacker's check caught 25 of 30 (710 s)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    survivor 2: mre_repacker_intake_buffer.sv:70: g_intake[2].u_buffer.kept[1] inverted in 'kept == 2'd3' (back_hold)
    survivor 6: mre_repacker_sent.sv:229: 'records[i].bank == 2'(b)' stuck at 1 (u_sent.counting)
    survivor 17: mre_repacker_sent.sv:237: u_sent.quad_sum[15] inverted
    survivor 26: mre_repacker_binding.sv:287: u_binding.pass_station[6] stuck at 1 in 'station[q] == pass_station'
    survivor 29: mre_repacker_sent.sv:241: u_sent.quad_sum[4] stuck at 1

Each drawn mutant changes one cell of the netlist. Survivor 26 is the compare of queue 13 alone,
survivor 6 the count of bank 1 for record 10 alone, and survivors 17 and 29 one partial sum each of
bank 1 and bank 0.

We added two cases:

- ``release_beside_sibling`` (last in the ``queues`` run) binds the 16 queues to two stations below
  64 in each bank and their siblings 64 higher. Each low station is let go in turn while a beat of
  its bank waits for a queue, so that its RELEASE passes the beat. The waiting station is served at
  once and must get its retries from the freed queue, and the siblings keep theirs, whatever queue
  each holds. A first version that let only station 0 go missed survivor 26, because station 0 did
  not sit on queue 13.
- ``report_room_rate`` (last in the ``requests`` run) serves 16 users, two in a row for each bank,
  each with four one-copy retry runs and one fresh copy, in four rounds shifted by users with nothing
  to send. Each bank's report stream then runs at its reservation limit, and the set must still run
  at one descriptor a cycle (Throughput and latency in the specification).

Each mutant was also applied by hand in a private copy of the RTL, beside a copy that widens it:

.. list-table:: Hand-applied mutants against the new cases
   :header-rows: 1

   * - mutant
     - case
     - RTL of record
     - mutant
   * - 26, queue 13 only
     - ``release_beside_sibling``
     - passes
     - station 167 gets only its end descriptor, its retries never come
   * - 26, every queue
     - ``release_beside_sibling``
     - passes
     - 31 failures
   * - 17
     - ``report_room_rate``
     - 1000 per 1000 cycles in all four rounds
     - 905, 905, 960, 960
   * - 29
     - ``report_room_rate``
     - as above
     - 905, 872, 872, 923
   * - 6, record 10 only
     - ``report_room_rate``
     - as above
     - 1000 in all four rounds, survives
   * - 6, every record
     - ``report_room_rate``
     - as above
     - 806 in all four rounds
   * - 2, all four buffers
     - all 12 runs
     - passes
     - passes, survives

The rerun catches 28 of 30 (631 s), and the pending row is removed::

    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

With the row removed, ``signoff run --only bench,coverage,mutants`` passes all three groups: bench
15 of 15 items, coverage 98.97% of lines and 98.36% of branches, mutants as above. The twelve runs
take 32.1 s together (``rtl_simulation_s``, 23.3 s before). The machine was loaded, and the
unchanged runs took about 40% longer than in the last CI run, so the cases added here cost about
2 s of it.

The two survivors and why they stay:

- Survivor 2 cannot be seen at any port. The back entry's station register loads ``fc_data`` while
  the mutant holds it with all three entries kept. The bank loads ``fc_data`` only when it sends,
  and a beat that lands in the back entry uses the last credit, so while the three entries stay the
  bank's output register still holds the back entry's own beat, and the reload writes the same
  station. The top adds only the bank number on the way. With one entry kept the mutant holds the
  register instead, but the back entry is empty in the next cycle. The widened copy passed all 12
  runs.
- Survivor 6 only adds one to bank 1's reservation while record 10 holds a live run start of
  another bank, so it can only delay candidates and never changes a result. In 270 request sets tried in a
  private bench (bank orders, three or four retry runs, up to 16 record offsets) it never slowed a set that
  the RTL runs at one descriptor a cycle. It changed the rate only in sets that overload two banks,
  where the RTL reaches 761 to 792 per 1000 cycles and the mutant 768 to 824, and the specification
  gives no rate for those.

A set of 16 users of one bank with one fresh copy each runs at 457 per 1000 cycles, because every
user costs the bank a query and a report at one operation every two cycles. The specification's
one descriptor a cycle therefore holds only for users spread over the banks.

Repairs of the thirteenth pass
==============================

Two faults found at the engine's ports were repaired in commit 1201e0c (review rows B6 and B7), each
with a sequence in an existing run. Both runs fail on the RTL before the repair:

.. code-block:: text

    queues    BENCH FAIL ... ring write of register 3 got no response
              ... deactivation of station 160 took 4076 cycles, over the watchdog of 1500
    requests  BENCH FAIL cycle 25914 (requests): behind runs before a fresh budget stop:
              station 122 got 20 of its 30 retries

.. table:: The new sequences before and after the repair

   ===========================================================  ======================  =============
   sequence                                                     before                  after
   ===========================================================  ======================  =============
   c's block ack 2 cycles behind a's held beat, c deactivated   no ``SETUP_GO`` answer  answered in
                                                                                        161 cycles
   c's block ack 60 cycles behind, c deactivated                4076 cycles             161 cycles
   top form: bound station x of a's bank deactivated            4077 cycles             162 cycles
   41 runs behind, budget stop in fresh copies, then 30 runs    20 of 30 retries        30 of 30
   32 behind, stop at the first retry, then 36 runs             32 of 36                36 of 36
   10 runs kept while the window start moves 2,175 past them    retry SN outside the    none
                                                                window
   16 queues bound by behind runs, a 17th station with 9 runs   0 of 9                  9 of 9
   ===========================================================  ======================  =============

Every run also checks now that a retry's SN lies within 256 below the station's next fresh SN. The
ports show neither ``fc`` nor ``su_ack``, so the RELEASE's leaving is judged by the ``SETUP_GO`` answer
while the model still holds a's beats waiting. The top-level form fails a fixed pattern of 64 runs for
the waiting station, not half of its copies at random, and the wrong-data case stops at 2,175 SNs.

With the repairs, ``signoff run --only lock,design,bench,coverage,mutants`` passes at all three
levels: bench 15, 15 and 16 items, and the mutant bars at each level. The survivors of that draw are
bank 2, 95 and 96, repacker 2, 6, 91, 94 and 104, and top 28, 29 and 30.

Survivors of that draw
----------------------

We repeated the bank and repacker draws on d13ec96 (``signoff run signoff/mre_bank.toml --only
lock,design,bench,coverage,mutants -j 3``, and the same for the repacker). They gave the same survivors,
with these changes (repacker 2 and 6 are explained above):

.. list-table:: The new survivors
   :header-rows: 1

   * - survivor
     - change
     - outcome
   * - bank 2
     - ``mre_bank_release.sv:38``, bit 56 of ``earlier | (earlier << 1)`` stuck at 0 in the next prefix step
     - stays, no port can see it
   * - bank 95
     - ``mre_bank_extract_encode.sv:152``, ``accept`` stuck at 1 as the load condition of ``fc_data``
     - stays, no port can see it
   * - bank 96
     - ``mre_bank_extract_select.sv:104``, one term ``a_at_least[i] & b_at_least[k-i]`` of ``count_add`` stuck at 0
     - caught by the fifth-run window
   * - repacker 91
     - ``mre_repacker_reports.sv:68``, bit 0 of the open run's expected SN stuck at 0 whenever the run is not extended
     - stays, no test found
   * - repacker 94
     - ``mre_repacker_generator.sv:160``, ``user_valid`` stuck at 1 in ``user_valid && dead_stripe``
     - stays, no port can see it
   * - repacker 104
     - ``mre_repacker_requests.sv:351``, ``prepared_index == 4'(e)`` inverted for entry 5
     - caught by ``budget_stop_retries``

Two cases were changed in commit 0c2e76b:

- Bank 96 sits in the count of run starts through position 127. It drops the sum 1 + 4, so a block
  ack whose failed copies have no run start below position 64, four in 64 to 95 and one in 96 to 127
  is taken as four runs, and its fifth run is never sent. ``full_window_patterns`` (``window`` run)
  now fails a fourth full window with four single copies in the 32 positions from 32(b + 1) and a
  fifth run that starts in the next 32 and ends past them, so bank 1 meets exactly that case. In a
  private build with the mutant switched on, the case fails at station 241, whose retry SN 3441 comes
  where 3474 is expected.
- Repacker 104 loads the first record of the user handed over into every request-table entry but its
  own, and entry 5 keeps a stale value. A budget stop of the user on entry 4, while the user on entry
  5 is already handed over, then rewinds the record read pointer to the stopped user's first record,
  and the next user's copies take the wrong records. ``budget_stop_retries`` stopped users with a
  successor on only 11 of the 16 entries, and in the ``requests`` run none of the bench's stops fell
  on entry 4 with its successor handed over. Each of its six rounds now has four stopped users and
  then two users with nothing to send, so every stopped user has a successor and the stops cover all
  16 entries from any starting entry. In a private build with the mutant switched on, the
  ``requests`` run fails 31 times, the first at a descriptor of the user after the stop.

The survivors that stay, and why:

- Bank 2 drops stations 54 and 55 from the prefix that stations 58 and 62 see, so the lowest-station
  pick goes wrong only when one of 54 and 55 and one of 58 and 62 wait for a RELEASE in the same bank.
  A station is pending from the write of its deactivation until its RELEASE leaves, which is when
  ``su_ack`` returns. The registers start the next set-up only after that answer, and the ring
  crossing takes no new access before it, so a bank never holds more than one pending RELEASE.
- Bank 95 loads ``fc_data`` in every cycle without a send, and ``fc_valid`` is low in each such cycle.
  The repacker reads ``fc_data`` only in its intake buffers. An entry loaded while ``fc_valid`` is low
  stays invalid until it is loaded again, and every reader of an entry is gated by its valid bit, so
  nothing behind the buffer changes.
- Repacker 94 would pop a stripe with no usable entry while no user is in service. A stripe in the
  head buffers belongs to the user in service or to the prepared request, which holds the next table
  entry. A user ends only when no stripe, read or cursor of its own is left, an abort drops its
  stripes and its read in flight in the same cycle, and a prepared request whose cursor has started
  is handed over in the cycle in which the user ends. After a reset the buffers are empty, and the
  first user is handed over in the cycle its cursor starts. No stripe of the last user is therefore
  held while no user is in service.
- Repacker 91 splits reports. A run that starts on an even SN, and a run that meets a gap on ``tx``
  after an even SN, leave as two reports. The two reports set the same sent bits and move ``next``
  the same way, so the bank's state is unchanged. The extra report holds no reservation, so it could
  show only as an overflow of the 10-word report stream or as a slower set. Two private cases, each
  run with the mutant in a private build, did not show it: ``report_room`` with runs of two copies
  instead of one, and four bank 0 users of 64 fresh copies each at 50% ``ds`` stalls while 300 block
  acks go to the same bank. At 50% stalls the mutant adds about one report every 8 cycles by our count,
  and the bank still takes one every 4 cycles under block acks. It stays open.

On commit 0c2e76b the same commands pass bench (15 of 15 items at each level), coverage and
mutants. The ``window`` run catches bank 96 and the ``requests`` run catches repacker 104::

    bank      all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
              control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    repacker  all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
              control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

.. list-table:: Mutants caught, d13ec96 and 0c2e76b
   :header-rows: 1

   * - level
     - all, of 30
     - control, of 20
     - ``rtl_simulation_s``
   * - bank
     - 29, then 29
     - 18, then 19
     - 25.2, then 21.1
   * - repacker
     - 28, then 28
     - 17, then 18
     - 25.7, then 22.3

The fourth full window adds 2 us of simulated time to the ``window`` run (45 to 47 us), and the
requests of users with nothing to send add under 1 us to ``requests``. The lower
``rtl_simulation_s`` comes from a less loaded machine. The top's draw on the same bench (commit
0e2f635, ``signoff run signoff/mre_top.toml --only lock,design,bench,coverage,mutants -j 3``) passes
bench (16 of 16), coverage and mutants, with the old survivors 28, 29 and 30 alone.

One bank's extraction rate
--------------------------

A probe at the ports (a copy of the bench with added tests, outside the repository, on the RTL of
commit 1201e0c, ``FAIL_LANES`` 4) measured one bank alone. Block acks for 16 stations of bank 0 were
sent back to back with ``ba_valid`` always high, each failing isolated copies, and the rate was taken
over 110 intervals after the first eight acceptances:

.. table:: One bank alone (port probe)

   =====================  =====  ==========================  ======================  ==================
   runs per block ack     beats  gaps between acceptances    block acks per 1000     runs per 1000
   =====================  =====  ==========================  ======================  ==================
   0                      0      2                           500                     0
   1 to 4                 1      2 and 4 in turn             331                     331 to 1,325
   5 to 8                 2      6                           167                     833 to 1,333
   12                     3      7 and 11 in turn            111                     1,327
   16                     4      12                          83                      1,333
   =====================  =====  ==========================  ======================  ==================

One bank alone sends two run beats per credit round trip of 6 cycles, one beat every 3 cycles, so it
keeps 500 block acks per 1000 cycles only when they fail no copy (review row B1, a listed miss). The
bench's ``bank0_extract_per_kcycle`` (888) comes from two probes 9 cycles apart into one station's run
train, which fall unevenly on that pattern. The same probe timed the last run of a block ack into its
queue with the first-copy method: 10, 10, 11, 17 and 53 cycles for 1, 4, 8, 16 and 64 isolated failed
copies, and found that a block ack accepted one cycle or more after a user's end descriptor sees that
user's reports (one trial at each offset from -4 to +22, a user of two fresh copies, also with a
budget stop). These figures are in the specification (Extraction) and the interface specification
(Figures at the ports, Where requests meet).

Protocol models
===============

``make model`` runs both Murphi models (see the models' notes): the message model explores 5.4 million
states in 156 to 196 s, the pipeline model 1.1 million in 6 s. Each rule taken from a counterexample
fails its model when switched off. With the rule of review row B5 the message model explores
5,255,777 states in 137 s (``make model-mre_messages`` alone), and it fails with "retry offered
outside the window" when a release may leave ahead of its own station's held beat.
