##########################
Clock trees and routing
##########################

Runs bank-7 and repacker-5 continue from their placements (f0abd3f flow, bank RTL 690b521,
repacker RTL 003effa) through the clock tree and into routing with ``make LEVEL-views``. Timing is
in the flow mode (scan_en free, so shift paths are repaired for hold), at SS for setup and FF for hold,
with placement or global-route estimates.

Clock trees
===========

Both partitions are built to a mean sink latency of 240 ps. The memory clock pins hang on the
register tree through their own LVT buffers::

    bank-7      CLOCK sinks 4491, latency at slow mean 248.2, min 233.0, max 264.9, spread 31.9 ps
    repacker-5  CLOCK sinks 6339, latency at slow mean 287.8, min 259.1, max 311.0, spread 51.9 ps
                WARNING cts: mean latency 287.8 ps exceeds the target of 240.0 ps

The repacker's 119 clock gates put two more buffer levels behind each gate, so its tree comes out
48 ps longer than the target and 40 ps longer than the bank's. Padding only lengthens a tree, so
the bank was not raised to match. The top therefore sees the two partitions 40 ps apart, which the
flat skew budget of 100 ps must absorb.

.. list-table:: After the tree and its repair
   :header-rows: 1

   * - run
     - setup WNS ps
     - TNS ns
     - hold WNS ps
     - hold buffers
     - area um2
     - utilization
   * - bank-7
     - -46.2
     - -1.18
     - +8.4
     - 1,295
     - 9,014
     - 73%
   * - repacker-5
     - -130.1
     - -30.3
     - +9.2
     - 2,191
     - 6,972
     - 73%

.. image:: pictures/mre_bank_cts.png
   :width: 480

The bank after its tree (``scripts/picture.tcl`` on 4_cts.odb). The band along the south edge holds
the output registers, moved to their pins at placement.

In the bank the worst setup endpoints are the enables of the input buffer's clock gates
(``u_ba_buffer.g_entry[*].u_gate.u_icg/ENA``). A gate is clocked about two buffer levels before its
registers, and its enable comes from ``ba_valid`` inside the 250 ps input budget.

In the repacker, setup repair reached -36.1 ps, and hold repair then took it to -130.1 ps. Hold
repair found 2,805 endpoints short by up to 57.8 ps, put 2,191 buffers in, and legalizing them grew
the wire length by 33% (HPWL 180,637 to 240,076 um, cells moved up to 29.9 um). The worst paths
are the intake buffers' inputs, where up to four BUFx2 hold buffers (22 ps each at FF, 55 ps at SS)
now sit inside the 250 ps input budget::

    fc_data[451] (in)                      1085.3
    hold12115/Y .. hold9071/Y (4 x BUFx2)  1325.6
    g_intake[3].u_buffer.spare_data[31]_reg/D   slack -120.9

Without them that input would meet hold at FF by about 2 ps, 8 ps short of the flow's 10 ps hold
margin. The intake registers sit behind the gate of their buffer entry and are clocked 18 ps after
the reference register at FF but 42 ps before it at SS, so the two corners pull the same path both
ways. The cause is the spread of the gated branches, not
the budget, and it is the repacker's next change: fewer levels behind each clock gate, or the
intake registers on the ungated tree with a load enable.

Routing
=======

Bank-7 global route, after repair on the routed estimates::

    worst slack max -56.5   (u_ba_buffer.g_entry[1].u_gate.u_icg/ENA, 4 endpoints failing)
    worst slack min 8.2
    tns max -272.6
    ANT-0002 Found 0 net violations.

Repacker-5 global route did not converge. At the stock 0.25 on M5 and M6 the first pass overflowed
and the run was still in its extra iterations after about 25 minutes, so it was stopped. The rebuild
with M5 and M6 at 0.10 (89ee1ae, the bank's setting) gave the same tree and repair figures and fared
no better: after about 90 minutes global route had run 467 extra iterations in rounds, and had taken
the non-default rule off nine clock nets to make room (GRT-0273), without a result::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_intake[3].u_buffer.spare_clk
    [INFO GRT-0101] Running extra iterations to remove overflow.

That run was stopped too, so the repacker has no routed database. The placement is too full for
M2 to M6 beside four memories that block M1 to M4: 67% after placement, 73% after 2,191 hold buffers,
which the tree's gated branches caused (row L1). The next repacker run needs that fix first, and the
core sized for the area after the tree rather than at synthesis.

Bank-7 detailed route was still converging when this record was written, on four threads at about
ten minutes a pass. Violations after each pass::

    28116  9926  9287  2179  1451  1155  963  804  623  519

The bank therefore has no routed database, GDS or views yet, and none of the layout, timing or power
checks of a whole sign-off run has been made on any level. Four threads for detailed routing were too
few at this size, since most of the run's four hours went there, and ``make signoff`` keeps four for
repeatable figures.
