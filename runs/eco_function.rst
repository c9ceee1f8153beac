##########################################
ECO function: block acks behind the window
##########################################

The erratum is that a block ack whose SSN lies behind the window start is merged over its whole
coverage. The rotation by SSN mod 256 carries its bits from behind the window start round to the far
end of the window, where they ack copies that the block ack does not cover and fail copies still in
flight. The fix clips the merge and failed-copy masks of a behind block ack to its overlap with the
window (interface specification, section Block acks behind the window start). It is ``eco/rtl.patch``
on ``mre_bank_align``, and ``eco/bench.patch`` carries the reference model's rule and the directed cases.
``make eco-src`` applies both to a copy in ``build/eco/src``, which ``signoff/mre_bank_eco.toml`` reads.

Directed cases
==============

The window run ends with 25 cases from a fresh reset. Each one first checks, on two copies of the model,
that the version-1 rule and the new rule give different descriptors. The two cases at the window start
and the two ahead cases must give the same. We ran the window run with the patched bench on the frozen RTL and on the patched
RTL. The frozen bank also fails the older window case ``ba_behind_window``, whose model outcome the new
rule changes.

.. list-table:: Errors per case, patched bench
   :header-rows: 1

   * - case (station)
     - frozen RTL
     - patched RTL
   * - 64-bit, 1 behind, bit 0 clear (200)
     - 2
     - 0
   * - 256-bit, 1 behind, bit 0 set (201)
     - 2
     - 0
   * - 64-bit, 63 behind, one-bit overlap acked (202)
     - 67
     - 0
   * - 256-bit, 255 behind, one-bit overlap failed (203)
     - 180
     - 0
   * - 64-bit, 64 behind, no overlap (204)
     - 67
     - 0
   * - 256-bit, 64 behind, 192-bit overlap (205)
     - 67
     - 0
   * - 256-bit, 256 behind, no overlap (206)
     - 179
     - 0
   * - 256-bit, 2048 behind (207)
     - 163
     - 0
   * - 64-bit, 1000 behind (208)
     - 235
     - 0
   * - 256-bit, 257 behind (209)
     - 179
     - 0
   * - 64-bit and 256-bit at the window start (210, 211)
     - 0, 0
     - 0, 0
   * - retire to 620, then 610 in the next operation (212)
     - 2
     - 0
   * - behind block ack retiring to 620, then 610 in the next operation (213)
     - 18
     - 0
   * - 256-bit ahead to 700 and 64-bit ahead to 820, acks past the next SN (214, 215)
     - 0, 0
     - 0, 0
   * - ahead to 1164, then 1120 in the next operation (216)
     - 22
     - 0
   * - fresh copies racing a block ack 180 behind, 8 delays from 0 to 200 cycles (220 to 227)
     - 86 to 142 each
     - 0

Errors after the first mismatch of a case include the descriptors that follow from it, so the counts
only show that each case fails. The first error on the frozen bank::

    BENCH FAIL cycle 4925 (behind_window_start): descriptor
        seen     st 200 user 14 tag 3315 sn 59 frame 255 addr d49c757 len 136 tid 6 retry 1 copy 1 end 0 ppdu 0 stop 0
        expected st 200 user 14 tag 3315 sn 0 frame 0 addr 0000000 len 0 tid 6 retry 0 copy 0 end 1 ppdu 1 stop 0

That is copy 59 (window start 3900 plus 255) retried, which the bit behind the window start failed.
The patched bench lengthens the window run from 5.5 s to 7.8 s of simulation on one core.

Two hand-made variants of the patched module were also run. With the failed-copy mask left at the
whole span, 19 of the 21 behind cases fail, and the older window case fails first at cycle 3100. With the merge mask
left without its ahead term, an ahead block ack loses its acks past the old window end, and the window,
random and requests runs of the first 23 cases all passed. The two ahead cases (214, 215) were added for
it and fail on that variant with 37 and 41 errors, while all 25 cases pass on the patched module.

Sign-off function groups
========================

``signoff run signoff/mre_bank_eco.toml --only design,bench,coverage,mutants`` took 10.5 min on four
cores and ends SIGNOFF PARTIAL, with bench, coverage and mutants open on the pending list. Design
passes. The bench passes 9 of 11 runs, window included with all 25 cases. ``sustained_workload`` and ``queues``
fail exactly as on the frozen bank at the same commit, on the intake after the R15 credit change,
before any behind-window case. Coverage and mutants then do not run, since each needs every run to
pass.

We ran both groups again with those two runs left out, on the frozen bank and the patched copy.

.. list-table:: Coverage and mutants without ``sustained_workload`` and ``queues``
   :header-rows: 1

   * - figure
     - frozen bank
     - patched copy
   * - lines
     - 99.64% (560 of 562)
     - 99.64% (560 of 562)
   * - branches
     - 99.49% (195 of 196)
     - 99.49% (195 of 196)
   * - mutants, all
     - 28 of 30
     - 28 of 30
   * - mutants, control
     - 17 of 20, one equivalent
     - 17 of 20, one equivalent

The draw is the same on both, and holds two mutants in ``mre_bank_align`` and ``mre_bank_merge``,
both caught, but none in the changed line. The five survivors are the same on both:

* ``su_word[4]`` held at 0 once the set-up waits in its register. The ``setup_under_traffic`` case of the
  queues run catches it (16 errors), so it survives only because that run was left out.
* ``u_ba_buffer.stale[1]`` read as 0, a stale block ack in the second buffer entry applied.
* A bit of ``u_release.earlier``, the order of a RELEASE beat behind older runs.
* A term of ``reach_past`` in the extractor's run-start count.
* The load enable of ``fc_data`` held at 1. The repacker reads ``fc_data`` only with ``fc_valid``, so no
  run of the whole engine can see it.

None lies in the changed logic, and none got a new test here. The stale and RELEASE cases belong with
the queue cases that are being reworked for review rows R14 and R15.

After the R14 and R15 rework
============================

With the reworked bench and model (R14, R15) and the B5 fix in the bank, ``eco/bench.patch`` still
applies (offsets only), and ``signoff run signoff/mre_bank_eco.toml --only
design,bench,coverage,mutants -j 4`` on the patched copy gives:

* bench: every run passes, ``sustained_workload`` and ``queues`` included (16 items);
* coverage: 100% of 564 lines and 100% of 196 branches;
* mutants: 29 of 30 caught, and 17 of 20 in control logic.

The survivors are the ``u_release.earlier`` bit above, a term of ``ba_pipe_three`` and the
``fc_data`` load enable held at 1, none in the changed logic. The four pending rows of the patched
bank were removed after this run.

Not checked
===========

* Gate-level simulation, equivalence and every layout group of the patched bank. They wait for the
  ECO stage on a bank built from the RTL of record.
