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

Second pass: bank-8, repacker-6 and the trial top-3
===================================================

Bank-8 is bank-7's route stage again from the same 4_cts.odb (the flow now writes 5_1_grt.odb before
detailed routing, and detailed routing runs on eight threads, ``ROUTE_THREADS``, f0d1bf6). Its global
route and repair gave bank-7's figures to the digit (-70.9 ps before repair, -56.5 ps after, overflow
0), and its first detailed passes the same violation counts (28116, 9926, 9287, 2179).

Repacker-6 (2188a55 RTL) takes the intake entries off their clock gates (review row L1). Synthesis
gave 30,142 cells (27,795 before), the load-enable multiplexers taking the place of the gates::

    3_1_global  worst slack max -153.4  (before repair; u_binding and the pop into the head entries)
    3_place     worst slack max -52.5   tns -6.3 ns   area 6,703 um2 (67%)
    4_cts       CLOCK sinks 6339, latency at slow mean 276.3, min 230.3, max 305.5, spread 75.2 ps
                worst slack max -97.1   hold +7.3   tns -14.6 ns   area 7,156 um2 (72%)
    5_route GR  overflow 0 at the first convergence; -108.1 ps before repair, -70.5 ps after, hold +0.3

The global route now converges, but hold repair after the tree still left 3,342 cells named hold* in
the database (the tool's summary line says "Inserted 10 hold buffers"; the database count is the
figure used here), about 1,060 of them in front of the intake entries' load-enable multiplexers. The
intake registers are no longer behind a gate, so the remaining cause is the zero minimum input delay
at the partition pins against a tree that spreads 75 ps (review row L2). The worst setup path after
the tree is a window reply input behind four hold buffers::

    wr_data[83] (in)                      1075.8
    hold12423/Y .. hold11597/Y (4 x BUFx2) 1299.1
    u_requests.reply[83]_reg/D            slack -94.5   (its register clocked at 233 ps, mean 275)

Top-3 is a trial of the top on partition views written from the tree-stage databases (bank-7
4_cts.odb, repacker-6 4_cts.odb; LEF, and Liberty one corner a session), so that the top's tree and
routing can be tried while the partitions route. Its timing is an estimate until the final views are
read. The top's own tree script (flow/mre_top_cts.tcl, f0d1bf6) feeds the partitions' clock pins by a
repeated trunk and pads the early side::

    CLOCK partition pins mean 259.6 ps (242.4 to 273.6), partition sinks 248.0 ps behind them,
          top sinks mean 432.1 ps (374.7 to 489.7)
    CLOCK padding 2 buffers on the top register tree, top sinks mean 476.0 ps, partition sinks mean 486.7 ps
    CLOCK sinks 3604, latency at slow mean 476.0, min 418.6, max 533.5, spread 115.0 ps
    CLOCK partition pins, latency at slow mean 238.7, min 221.5, max 252.6 ps

The top's own sinks spread 115 ps, more than the whole 100 ps skew budget, from the ingest registers
in the west strip (418.6 ps) to the descriptor outputs beside u_gft (533.5 ps); those outputs are also
the worst setup endpoints. The first try of this tree placed the partition branch's root beside the
clock pin with no repeaters: the pins came 275 ps late and the padding loop could not find the
renamed buffers, so the script now repeats the trunk and follows the driver.

A first top-3 route stage showed the flow mode chasing scan-enable paths at global route (-837 ps,
review row L4); after 1413770 the top was placed again::

    3_place    flow mode -22.4 ps
    4_cts      flow mode +19.6 ps, hold +10.0; func mode -30.2 ps, tns -0.74 ns (59 of ds_data)
    5_route GR overflow 0 after 14 extra iterations; flow mode -595.1 ps before repair,
               -159.1 ps after (hold +1.1); func mode on placement estimates -61.3 ps

Detailed routing in this pass
=============================

Bank-8 detailed route, eight threads, violations after each pass (21:22, pass 41 of at most 64)::

    28116 9926 9287 2179 1451 1155 963 804 623 519 479 375 345 274 217 212 135 280 102 68
    31 26 26 26 26 46 25 20 20 7 7 7 6 6 6 6 6 6 6 6 6

The first four passes took 17, 25, 23 and 18 minutes, the later ones one to twelve minutes each on
about one core (cpu time equal to elapsed time), and since pass 33 six violations stay put::

    Viol/Layer          M2     M3
    Metal Spacing        0      2
    Short                3      1

Repacker-6 detailed route, eight threads, passes of 31, 38, 31 and 28 minutes and then 11 to 15::

    20600 5834 5074 1098 679 582 493 449 421 365 306

Neither route had ended when this pass had to land, and a stop ends every run, so neither level has
a routed database from this pass; both keep their global-route checkpoint (5_1_grt.odb) outside the
repository. The next pass should not spend four hours in one detailed route again: the route stage
is to be split at that checkpoint so that a detailed route can be restarted alone, with a pass limit
and the last violations left to a scripted repair on the routed database, and the rebuild for review
row L2 (fewer hold buffers at the partition inputs) also takes cells out of the crowded input bands.

The trial top's detailed route was stopped before it began, to leave the memory and cores to the
two partitions (the three routes together held 44 GB of the machine's 47).

Third pass: bank-9, repacker-7 and top-4, the first whole route
================================================================

This pass rebuilt every level from synthesis with the LVT clock gate (review row L3) and a 50 ps
minimum input delay on the partitions' inputs (row L2). The flow now routes in two stages: global
route, repair and fill end at ``5_1_grt.odb``, and detailed routing (``flow/drt.tcl``) starts from
it with at most 14 search-and-repair passes, then writes the database with what is left, so that the
level can be finished and judged. The top was built at the same time on views written from the
partitions' tree-stage databases (``PARTITION_VIEW_DIR=build/early``).

.. list-table:: Before and after the hold budget moved to the top (slow corner, after the tree)
   :header-rows: 1

   * - level
     - run
     - hold buffers
     - WNS ps
     - TNS ns
     - hold ps
   * - repacker
     - repacker-6
     - 3,342
     - -97.1
     - -14.6
     - +7.3
   * - repacker
     - repacker-7
     - 1,066
     - -33.7
     - -3.1
     - +9.6
   * - bank
     - bank-9
     - 611
     - -41.5
     - -0.7
     - +8.5

Trees: the bank's sinks arrive at 247.1 ps mean (224.6 to 264.9), the repacker's at 267.2 ps (221.7
to 298.6), so the two partitions differ by 20 ps where the specification builds both to one target.

Detailed routing, violations after each pass::

    bank-9      26249 8230 7902 1745 928 665 454 251 224 138 104 104 46 41 31     62 min
    repacker-7  17150 3859 3310 595 369 314 282 239 163 148 114 44 18 13 12       143 min
    top-4       7474 750 468 32 22 22 16 16 16 16 16                              34 min

The bank's 31 violations (7 shorts, 15 end-of-line keep-outs, 5 spacings, 2 cut spacings, 2
end-of-line spacings) lie, but for one, within 10 um of (110, 6) um, where the spine-edge pins
crowd M2 to M4. The repacker's 12 are spacings on M3 and M5 at its west pin edge and above its
queue memories. All 16 of the top's lie on one line, y = 100.1 um on M5 and M6, the spine edge of
the lower banks, where the top's wires meet the partitions' pins.

A rip-up and reroute of the nets that the bank's violations name (a script tried outside the flow)
stopped twice with DRT-1231, a pin without access point (``a3_failed[58]_reg/SE``) on a net that was
not ripped up, once with the 21 named nets and once with 289 nets of their cells. It is not in the
flow; the next pass needs it, or the pin band widened.

Sign-off of the first whole pass
--------------------------------

Each level was finished (extraction, abstract, GDS, and Liberty one corner a session) and judged by
``signoff run signoff/LEVEL.toml -j 4 --record``, in both modes::

    mre_bank      setup/func/SS -73.6 ps (282 endpoints), hold +8.2 ps, gatesim, equiv, crossings pass;
                  routing 31, lvs 5 shorts, drc 3 x V1.S.2, slew 29 pins, IR 1.41% / 1.24%
    mre_repacker  setup/func/SS -33.2 ps (361 endpoints), hold +4.5 ps; gatesim fails every run,
                  equiv flags the clocks of u_queue0 and u_queue1 (review row L7); routing 12
    mre_top       setup/func/SS -83.7 ps (87 endpoints), hold/func/FF -33.5 ps (227 endpoints),
                  port skew 134 ps against 52 ps, routing 16, lvs 3 shorts, IR 2.67% on VSS

The repacker's fault is in the flow, not the RTL: the tree stage hung the two memory clock pins on
a buffer fed from the nearest register leaf of the port, and that leaf was behind a report stream's
clock gate. The fix (a memory takes only a leaf that carries its own clock) was confirmed by running
the repacker's tree stage alone (all four queue memories then on the port's tree, -33.1 ps, hold
+9.0 ps), but the repacker was not routed again in this pass.

The top's four crossing entries named registers by their output nets, which are inverters' outputs
here since every flop drives only QN; run top-4 found 76 unlisted crossings. With the instances named,
``signoff run signoff/mre_top.toml --only crossings`` on the same netlist passes.
