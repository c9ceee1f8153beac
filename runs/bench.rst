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
release. A private test with 60 three-copy runs in every bank (``dense_runs``, not in the run list)
gave station 60 no retries at all; whether that is the settle time of the test or a fault is not
settled.

The bar is 85%, so the mutant check is open at every level and listed in ``signoff/pending``. Among
the survivors are single bit positions of the positions cleared by an ahead block ack and of the failed
rotator, the release guard and release-passing paths of the repacker (covered only by the repacker's
own directed cases so far), and register outputs that change while their valid is low.

Four-state reset
================

``scripts/xreset.sh`` runs the whole engine in Icarus with every data input unknown, both resets at
their minimum length, and checks the handshake outputs for 500 cycles after the sweep::

    XRESET PASS 500 cycles checked

With the reset of ``ba_ready`` removed in a copy of the RTL it failed::

    XRESET FAIL 500 of 500 cycles unknown, ba_ready=x gq_ready=1 sr_ready=1

The bank needed flat vectors in its extractor and field-by-field struct assignments before Icarus
would elaborate it.

Protocol models
===============

``make model`` runs both Murphi models (see the models' notes): the message model explores 5.4 million
states in 156 to 196 s, the pipeline model 1.1 million in 6 s. Each rule taken from a counterexample
fails its model when switched off.
