#########
Synthesis
#########

Cell counts come from ``flow/synth.tcl`` (Yosys with ``read_slang``, ABC on the ASAP7 SS libraries,
macros and, at the top, the partitions as black boxes). Every level was synthesized at full size from
its first run.

.. list-table:: Cells by RTL version
   :header-rows: 1

   * - level
     - RTL
     - cells
     - flops
     - plan
   * - bank
     - first version (0fa2e36)
     - 39,214
     - 3,994
     - 20,000
   * - bank
     - whole-vector rewrite (7a93d0c)
     - 41,114
     - 4,712
     - 20,000
   * - bank
     - first-hole tree search (51b8708)
     - 39,424
     - 4,479
     - 20,000
   * - repacker
     - first version (7cc1599)
     - 34,012
     - 6,525
     - 20,000
   * - repacker
     - registered commit, clock gates (9db99ce)
     - 27,303
     - 6,319
     - 20,000
   * - repacker
     - release passing (003effa)
     - 27,795
     - 6,331
     - 20,000
   * - top
     - first version (6f7dd87)
     - 14,758
     - 3,559
     - 12,000

The whole engine is about 200,000 cells (four banks, the repacker and the top), against the plan's
112,000. The locked size limits (40,000 a partition and 24,000 at the top, with synthesis allowed 1.5
times that) hold.

Bank size
=========

``FAIL_LANES`` stays at 4. The repacker takes one beat from one bank a cycle, so the locked
queue-intake goal of 4,000 runs per 1,000 cycles needs four runs a beat, and two lanes would halve it.
The size is in the datapath that the function needs: the two 256-bit rotators (about 4,200 cells
each), the extractor's select and encode (about 10,000 at the first version), the merge with the
mask generation (7,400) and the retire (5,200). Clock gates on the wide enabled registers would save
about 1,900 cells and are not used in the bank yet.

Simulation speed of the bank
============================

The first bank was written with bit-level loops in functions, and Verilator spent 87 of its 95 s on
one stage for the bank alone::

    Stage, Elapsed time (sec), 061_reorder      86.688263
    Verilator: Built from 1.091 MB sources in 65 modules, into 22.187 MB in 30 C++ files

The whole bench then took 1,829 s to build. The rewrite with whole-vector operations (shift-based
prefixes, masked reductions for the encoders) converts the bank in 7 s into 8.4 MB, and sign-off now
builds and runs the bench in about 150 s.

Depth
=====

.. list-table:: Bank, worst slack per stage before placement (RVT only, no repair, ps)
   :header-rows: 1

   * - RTL
     - A2 to A3
     - A3 to A4 (retire)
     - select
     - encode to fc
   * - first version
     - 
     - about -6,100 (69 cells deep)
     - 
     - 
   * - 7a93d0c
     - -140
     - -463
     - -143
     - -162
   * - 51b8708
     - +6
     - -78
     - -98
     - -74

The retire moved from a shifted prefix OR to a tree search for the first hole, with the retired
positions cleared in A4 on the way to the write and the bypass. Registers that drive hundreds of loads
are duplicated; Yosys merges duplicates with identical inputs even when they are kept, so each copy
gets a different input. The figures of this estimate move by 50 to 130 ps on untouched logic, because
ABC maps the flattened design at once.
