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

Protocol models
===============

``make model`` runs both Murphi models (see the models' notes): the message model explores 5.4 million
states in 156 to 196 s, the pipeline model 1.1 million in 6 s. Each rule taken from a counterexample
fails its model when switched off.
