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

Fourth pass: bank-11, repacker-9 and top-5
==========================================

This pass rebuilt both partitions from their power grids and the top from synthesis, with the
memory clock fix of review row L7 and these flow changes:

* Memories narrower than two core strap pitches carry their own M5 straps at 1.08 um (review row L9).
* Every switching input gets a buffer at its pin before repair (sign-off's ``port_buffers``).
* A new stage, ``5_2_swap``, exchanges cells on paths within 5 ps of setup for their faster
  threshold flavour on the routed database, which keeps every wire. Cells on hold paths within
  25 ps are left alone, and a swap that ends in a hold miss is undone.
* The top's tree builder runs without its obstruction handling, pads the top's registers to the
  partitions' sink latency as their slow views give it, and offers only LVT cells to the clock net
  repair (rows L8 and L10).
* The top's synthesis maps its arrays to flops before generic synthesis, so that every register
  keeps its RTL name (the RTL check of top-4 could not pair the descriptor stage's merged words).

Two runs were stopped at global route. Bank-10 and repacker-8 also buffered every output and
repaired setup at global route to a 20 ps margin. The repacker's repair upsized 903 cells, and
legalization then grew the wire length by 6% (16.8 um at most)::

    final |  0 | 1668 | 114 | 40 | 35 | +0.8% | -53.639 | -3575.0 | -8085.9 | 1078 | rq_data[4]
    delta HPWL                    6 %
    worst slack max -145.5
    worst slack min -17.7

A second buffer on the outputs cost ``rq_data`` 25 ps of its 150 ps budget, and sign-off had found
only four outputs a level without a buffer. Both runs were stopped, and the flow went back to a 5 ps
margin with input buffers alone, leaving to the swap stage what the estimate misses.

.. list-table:: Bank-11 and repacker-9 by stage (slow corner, flow mode)
   :header-rows: 1

   * - stage
     - bank-11 WNS ps
     - bank-11 TNS ns
     - bank-11 hold ps
     - repacker-9 WNS ps
     - repacker-9 TNS ns
     - repacker-9 hold ps
   * - placement
     - -37.2
     - -0.92
     -
     - -37.7
     - -0.72
     -
   * - tree (593 and 1,008 hold buffers)
     - -41.1
     - -0.09
     - +8.6
     - -34.7
     - -7.71
     - +9.7
   * - global route, after repair
     - -63.0
     - -0.12
     - +10.0
     - -48.4
     - -5.16
     - +9.7
   * - detailed route, extracted
     - -64.4
     - -2.71
     - +6.9
     - -55.5
     - -7.24
     - +6.2
   * - threshold swap
     - -58.9
     - -0.11
     - +6.9
     - -55.5
     - -6.04
     - +6.2

Detailed routing, violations after each pass::

    bank-11     22004 8439 7813 1658 785 585 456 381 228 153 111 91 54 36 24     76 min
    repacker-9  15415 5133 4155 1095 842 738 571 438 430 322 196 80 47 32 31   157 min

In the bank the swap stage exchanged 1,652 cells (2,066 swaps, some cells twice) and left only the
two enables of the block-ack buffer's entry clock gates and two ``fc_data`` outputs under 0 ps
(5,112 SLVT cells of 82,825). The clock gates are clocked near the root of the tree, at about
60 ps, while the input budget counts from the mean sink arrival of about 250 ps (review row L11).

The swap stage's first version failed twice, each time found by sign-off on the finished bank:

* It ran the swaps inside an incremental global route, which the resizer's crash on the first
  swapped cell seemed to call for. The global route took the wires off every net of a swapped
  cell: 4,090 open nets (routing, LVS and parasitics failed). The swaps are now plain cell
  replacements, and the stage stops if the count of routed nets changes.
* It extracted parasitics in its own session and then wrote the database, and extraction drops the
  router's patches. The router's own checker then found 63,781 markers in a 20 um square at the
  pin band where the routed database had 75, and sign-off's routing check found 9,828 corner
  spacings on M2 to M6. Extraction now runs in a session of its own, and the stage only reads its
  SPEF.

Top-5 was built on views written from the two partitions' tree-stage databases while they routed.
It placed at +2.9 ps in the flow mode, so every level of this pass placed within 5% of the period
(bank -37.2 ps, repacker -37.7 ps).
Its tree stage put the top's sinks at 386 to 535 ps (mean 434 ps), so the spread was back at 149 ps
on this placement, against 80 ps on top-4's. The global route of the flow mode then read::

    worst slack max -516.5
    worst slack min -190.6
    u_descriptor.fifo_entry[1][18]_reg/D   required 546.65   actual 354.16   -192.49 (hold, FF)
    u_ring_reset.u_sync.stage[0]_reg/SE    required 947.61   actual 1032.01  -84.39  (setup)

The descriptor FIFO entries were clocked at 532 ps at FF, late against the repacker outputs that
feed them, and hold repair on about 1,300 entry bits had not ended after 90 minutes. The run was
stopped there, so this pass has no routed top on the new partitions. The top of record stays
top-4, whose views are now out of date.

A global route of top-5's tree-stage database alone shows why. The branch to the descriptor stage
takes about 100 ps a level at FF on loads of only 40 to 47 fF::

    4   42.1   20.3  111.7  307.0 ^ clkbuf_3_7_1_clk/Y (BUFx12_ASAP7_75t_L)
    7   47.0   18.8  100.1  407.1 ^ clkbuf_5_29_0_clk/Y (BUFx12_ASAP7_75t_L)
    9    7.5   18.3  124.5  531.6 ^ clkbuf_leaf_240_clk/Y (BUFx8_ASAP7_75t_L)

With its obstruction handling off (review row L8), the tree builder runs these nets straight across
``u_repacker``, which the top cannot route over, so the router takes them round the partition. The
fix of row L8 was judged at the tree stage, on straight-line estimates, and does not hold after
routing. The next top needs the east branch taken round the repacker by design (its own trunk of
buffers in a channel beside the partition), and its ring clock (387 ps at the reset synchronizer at
FF) looked at.

Sign-off of bank-11 and repacker-9
----------------------------------

``signoff run signoff/LEVEL.toml -j 4 --record`` on the finished partitions::

    mre_bank      setup/func/SS -50.6 ps (2 endpoints, the entry clock gate enables), hold +6.9 ps,
                  output_setup -10.6 ps (43 fc_data outputs); gatesim, equiv, rtl, crossings, power,
                  bench and coverage pass; routing 24, lvs 5 shorts, drc 9 markers in the pin band,
                  slew 124 pins (worst 0.368 ns), IR 0.88% on VSS (VDD passes), port_buffers 4 (scan_out)
    mre_repacker  setup/func/SS -53.9 ps (289 endpoints, -5.27 ns), hold +6.2 ps, output_setup -43.2 ps
                  (49 rq_data outputs); gatesim, equiv, rtl, crossings, power, IR (0.20% and 0.23%),
                  bench and coverage pass; routing 31 (3 shorts to VDD at the west edge), lvs 1 short,
                  drc 7 markers, slew 14 pins (worst 0.337 ns), port_buffers 4 (scan_out)

The memory clock fix of review row L7 holds: the repacker's final netlist passes every bench run,
equivalence with its synthesized netlist and the RTL check, and its power and IR were measured for
the first time (26.1 mW; the narrow-memory straps keep the queue memories at 0.20% on VDD). The
narrow-memory straps took the bank's register file from 1.41% to 0.43% on VDD; VSS still reads
0.88% at the clock buffer beside it.

Both partitions now miss setup only at their ports. In the bank these are the entry clock gate
enables of review row L11, fixed in the RTL since. In the repacker the intake's spare entries are
loaded from ``fc_valid`` behind its new input buffer (-53.9 ps, against -33.2 ps in repacker-7
without the buffer), and the swap stage may not touch the data path's cells, which the input's
50 ps hold budget keeps slow. The outputs miss their 150 ps budget by 11 ps (bank) and 43 ps
(repacker): the output registers sit at the pins, but clock-to-output of the scan flop (about
130 ps at SS on its only output, QN) leaves almost nothing for the wire.

Figures of the own scripts on these finals::

    UTILIZATION PASS mre_bank floorplan 54.0% (target 54% +/- 1), 37971 cells, 4881.6 of 9040.9 um2
    UTILIZATION REPORT mre_bank final 62.0%, 45439 cells, 5605.9 of 9040.9 um2
    UTILIZATION PASS mre_repacker floorplan 55.8% (target 56% +/- 1), 30149 cells, 4710.1 of 8437.5 um2
    UTILIZATION REPORT mre_repacker final 65.4%, 37406 cells, 5517.7 of 8437.5 um2
    VT PASS mre_bank SLVT 7.5% (limit 28%), 45439 cells: RVT 34884, LVT 7154, SLVT 3401
    VT PASS mre_repacker SLVT 6.8% (limit 28%), 37406 cells: RVT 29248, LVT 5601, SLVT 2557
    VT FAIL mre_top clock tree: 12 of 502 cells are not LVT (top-4, built before review row L10)
    SCAN PASS all 4 chains (bank-11 and repacker-9 final netlists)

Flat timing, flat insertion and skew were not run again, because this pass has no routed top.

With the pending rows brought up to these runs, a second whole run of each gives
``SIGNOFF OPEN mre_bank`` (21 passed; open: routing, ir, drc, lvs, slack, electrical) and
``SIGNOFF OPEN mre_repacker`` (22 passed; open: routing, drc, lvs, slack, electrical). The bank's
run read the frozen RTL, with the input buffer entries ungated, and its RTL check still passes on
bank-11's gated netlist, since sign-off proves a clock gate as an enable.

Fifth pass: bank-12, bank-13, top-5b and top-6
==============================================

Bank-12 rebuilt the bank from synthesis on the frozen RTL of review row L11 (entries of the input
buffers on the ungated clock with a load enable). Its placement repair ended far worse than
bank-11's, with the clock still ideal::

    [INFO RSZ-0094] Found 1893 endpoints with setup violations.
    worst slack max -83.1
    tns max -40695.0

    ba_valid (in)                          797.0
    input13803/Y (BUFx12f_ASAP7_75t_SL)    817.2
    load_slew1264 .. 1261 (BUFx16f)        892.9
    _42521_/Y (AND2x6_ASAP7_75t_SL)        925.2   7 loads
    place12028, place12027 (BUFx12f, x24) 1006.7
    u_ba_buffer.entry[544]_reg/D          1033.7   required 971.4, slack -62.3

``ba_valid`` now reached the load enables of all 558 entry registers inside its 250 ps input
budget. The run was stopped in its tree stage, and the entry at the write pointer now loads the
input word whenever it is empty, so the enable comes from the buffer's own registers (review row
L12, commit 8325016, the only RTL change after the freeze). Bank-13 is the bank on that RTL.

The top's tree script was rewritten for review row L13 and judged on top-5's early partition views
(run top-5b, a trial: views of bank-11 and repacker-9 at their tree stage). Its tree stage::

    CLOCK channels: banks x 145.4, spine y 120.2, repacker west x 285.3, south y 20.1, east x 361.1
    CLOCK 1577 sinks east of the repacker, root at 361.1 60.0
    [INFO CTS-0098] Clock net "clk"           Sinks 2026   Path depth 7 - 8
    [INFO CTS-0098] Clock net "clknet_east"   Sinks 1577   Path depth 4 - 4
    [INFO CTS-0098] Clock net "ring_clk"      Sinks 190    Path depth 2 - 2
    CLOCK trunk clkbuf_east_trunk: 478.2 um, 5 repeaters
    CLOCK trunk clkbuf_ring_trunk: 375.9 um, 4 repeaters
    CLOCK east balance 0: east sinks mean 520.0 ps, other top sinks mean 456.5 ps
    CLOCK east balance 3: east sinks mean 464.9 ps, other top sinks mean 460.5 ps
    CLOCK sinks 3604, latency at slow mean 464.4, min 424.5, max 526.1, spread 101.6 ps

Two first tries of the script failed and are the reason for two of its lines. Marked as one of the
tree builder's own buffers (source type TIMING), the east root stopped the builder on both nets::

    [WARNING CTS-0105] Net "clk" already has clock buffer clkbuf_east_root. Skipping...

and, as an ordinary cell, it made the builder fork the registers behind a buffer of their own, a
level deeper (42 ps at SS), until the tree was built without insertion delays. The first trunks had
a repeater every 50 um, at 33 ps a stage at SS (east sinks 588 ps); they now have one every 100 um.
A placement region for the ring synchronizer stopped the global placer (GPL-0304, a four-bin region)
and, drawn round the ring registers, the detailed placer (DPL-0036, which keeps other cells out of
a region), so the tree script moves the two stages instead.

A global route of top-5b's tree-stage database alone, before any repair, now clocks the top's own
sinks without the detours of top-5::

    LAT slow clk n=3603 mean 478.0 min 436.6 max 544.0 (u_core_reset.u_sync.stage[0]_reg/CLK)
    LAT slow ring_clk n=190 mean 314.0 min 310.6 max 318.0
    LAT fast clk n=3603 mean 263.3 min 235.1 max 302.0
    LAT fast ring_clk n=190 mean 180.6 min 178.5 max 182.6
    worst slack min -15.3   (top-5 at this point: -190.6)

Its route stage then repaired setup from -412.6 ps (TNS -38.2 ns, long unbuffered nets; 232 buffers
for 130 slew violations) to -68.7 ps (-0.11 ns) and hold to +10.1 ps with 797 hold buffers, in about
ten minutes, with no overflow. The worst setup paths left run through the descriptor stage, whose
registers the global placer spread on both sides of ``u_repacker`` (1,312 FIFO entry bits: 884
east of it, 386 west, 42 beside it), so that a path crosses the partition, by its south passage,
once or twice::

    u_descriptor.head_seq[0][1]_reg/QN                          556.5
    place4626/Y (285.6,111.0)   west channel                   614.1
    _13986_/A   (356.3,110.4)   east strip                      748.1
    _14098_/Y   (357.4,110.7)                                  1233.6
    _14188_/C   (282.8,105.8)   west channel                   1382.2
    _14189_/B   (356.6,105.8)   east strip                     1740.1   (before repair)

The placer's wire model passes straight through the partition. The top's placement is left as it
is in this pass; the split is listed as open.

Top-5b was then routed (14 passes on six threads, 16 violations left, all M5 spacings between
signal wires that leave the south banks' pins at y = 100.1 um and the ends of the top's M5 VDD
straps there, as in top-4), swapped and finished. Extracted, its flow report read -33.4 ps of
setup before the swap stage and +11.2 ps after it (46 cells), with -8.2 ps of hold. Sign-off's
timing groups on it, with the tree-stage partition views (``signoff run --only
parasitics,slack,clocks,electrical,crossings,sdc,constrained,exceptions`` on a copy of the top's
configuration that names the trial's files)::

    FAIL  slack        setup/func/SS: -15.8 ps, ds_ready to ds_data[75]_reg/D; 9 of 9879 endpoints
                       hold +3.7 ps at every corner and mode
    FAIL  clocks       port_skew/func/SS/clk: 55.0 ps (at most 52.1), one of 930 port registers
    FAIL  electrical   slew/func/SS: 99 pins over 320 ps, worst 461 ps; port_buffers: scan_out[0], scan_out[6]
    PASS  crossings, parasitics, constrained, exceptions, sdc

Two of these were mended in the top's own files before its build on the final views: the flow
mode of the top's constraints repairs slew to 250 ps, and the tree script buffers any scan_out
port that a chain end drives directly.

Bank-13
-------

Bank-13 is the bank on the RTL of record (8325016), with the flow of bank-11:

.. list-table:: Bank-13 by stage (slow corner, flow mode)
   :header-rows: 1

   * - stage
     - WNS ps
     - TNS ns
     - hold ps
   * - placement (ideal clock)
     - -75.9
     - -9.42
     -
   * - tree (424 hold buffers)
     - -3.2
     - -0.01
     - +8.7
   * - global route, after repair
     - -17.9
     - -0.05
     - +9.1
   * - detailed route, extracted
     - -72.8
     - -18.95
     - +8.1
   * - threshold swap (4,605 cells; 7,811 SLVT of 94,734)
     - -25.3
     - -0.13
     - +8.3

Detailed routing, violations after each pass (eight threads, about 130 minutes, beside the top's trial
routes)::

    bank-13  30944 10468 9727 2539 1941 1697 1564 1549 1541 1354 983 809 744 569   528 left

All 528 lie in the pin band at (95 to 115, 5 to 15) um, the same band as bank-11's 24. The pins
explain it: the floorplan gave each pin group a stretch of the south edge in proportion to its
size, but the pin placer packed each group at its minimum distance of two tracks, so the 545 pins
took x = 40.9 to 110.6 um of the 128 um edge, and the 138 ``fc_data`` outputs, with their
registers moved to the pins, took 13 um (97.1 to 110.5 um)::

    bin x 110.0 y 5.0 pins 1021 util 83.3%        (5 um bins of the routed database, cells
    bin x 105.0 y 5.0 pins  984 util 104.6%        and their pins, fill left out)
    bin x 100.0 y 5.0 pins  926 util 97.6%

The bank's floorplan now gives every port a stretch of its own, an equal share of the edge; on
the same netlist the pins then run from 3.2 to 129.4 um and ``fc_data`` takes 31.6 um. A trial build
with it in a folder of its own (bank-14, three threads beside the top's runs) placed at -26.7 ps
(TNS -0.39 ns) against bank-13's -75.9 ps (-9.42 ns), met setup after its tree (+4.5 ps), and read
-6.7 ps (-0.01 ns) after the global route's repair against -17.9 ps. Its detailed route, on four
threads, left 23,071 and 6,035 violations after its first two passes (bank-13: 30,944 and 10,468)
and was stopped there, since the pass had to land. Routing the bank with the new pins is the first
step of the next pass; bank-13, with the packed pins, stays the bank of record.

A slip in this pass: the top's build was started again after that floorplan change, and make,
which holds the top to the partitions' stamps, rebuilt the bank's synthesis to placement stages
and began its tree stage in ``build/mre_bank`` before it was stopped. Bank-13's final database,
GDS, netlist, parasitics, views and scan chain list were not touched (the synthesized netlist came
out byte-identical, sha256 386a1ba7...); its stage logs before the route stage, and those stage
databases, are now the new floorplan's. The top of record was then built through make on views
named by ``PARTITION_VIEW_DIR`` (links to bank-13's and repacker-9's final views), which keeps
make away from the partitions' stages.

``signoff run signoff/mre_bank.toml -j 4 --record`` on bank-13::

    SIGNOFF FAIL mre_bank (not signed off): 21 passed; failed: ir; open: routing, drc, lvs, slack, electrical
    ir          drop/VDD 0.39% at u_wstate, drop/VSS 0.75% at the register file's clock buffer: both
                pass, and the pending row for VSS failed because nothing failed under it
    slack       setup/func/SS -19.2 ps (ba_data[232] to u_ba_buffer.entry[232]_reg/D, 8 of 9,614),
                output_setup -23.5 ps (15 of 192 fc_data outputs), hold +8.3 ps
    routing     655 markers, 127 shorts, all in the pin band; lvs 43 shorts; drc 19 markers
    electrical  551 pins over 0.32 ns at SS (worst 0.605 ns at _41346_/A2, mid-bank); port_buffers 4
    pass        bench, coverage, mutants, gatesim, equiv, rtl, crossings, power (28.9 mW), clocks,
                corners, constrained, exceptions, sdc, placement, grid, macros, structure, size

With the pending rows brought up to this run (the VSS row removed), ``signoff run --only
ir,routing,drc,lvs,slack,electrical`` gives those groups OPEN or PASS.

Own scripts on bank-13: ``UTILIZATION PASS mre_bank floorplan 53.9% (target 54% +/- 1), 39511
cells``, final 62.3% (47,538 cells); ``SCAN PASS all 4 chains``.

Top-6
-----

Top-6 is the top on bank-13's and repacker-9's final views (die 392.3 x 241.4 um, aspect 1.63),
with the tree script of review row L13, the 250 ps slew target of the flow mode and buffered
scan_out ports. Its tree stage::

    CLOCK east balance 0: east sinks mean 504.2 ps, other top sinks mean 450.2 ps
    CLOCK east balance 3: east sinks mean 468.0 ps, other top sinks mean 468.2 ps
    CLOCK padding 1 buffers on the partition branch, top sinks mean 471.8 ps, partition sinks mean 480.1 ps
    CLOCK sinks 3604, latency at slow mean 471.8, min 441.9, max 520.8, spread 79.0 ps

Its first route stage stopped in legalization after the slew repair::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  wire9039
    [INFO DPL-0035]  wire9016
    [ERROR DPL-0036] Detailed placement failed.

The repair puts a long net's repeaters along its route, and a route across a partition puts them
on it, up to 66 um from a row; the legalizer looks 27 um round a cell (500 sites, 100 rows). The
top's level file now widens that to 100 um for every stage script of the top, and the stage ran
through. (The trial top-5b had not met it, nor had a rehearsal of this build on views written from
bank-13's tree stage, top-6e, which routed clean and whose sign-off timing groups read +5.1 ps of
setup, -19.1 ps of hold at FF on one scan hop in the descriptor stage, 6 slew pins and a port
register 150 ps late; the hold and port-skew misses did not come back in top-6.)

.. list-table:: Top-6 by stage (slow corner, flow mode)
   :header-rows: 1

   * - stage
     - WNS ps
     - TNS ns
     - hold ps
   * - tree (after repair)
     - -7.6
     - -0.01
     - +10.0
   * - global route, before repair
     - -364.6
     - -67.0
     - -14.0
   * - global route, after repair (290 buffers on 152 nets for slew, 640 hold buffers)
     - -24.1
     - -0.22
     - +6.6
   * - detailed route, extracted
     - -61.9
     - -1.69
     - -1.0
   * - threshold swap (178 cells; 356 SLVT of 114,721)
     - +18.5
     - 0.00
     - -1.0

Detailed routing ended clean, on eight threads in about 25 minutes::

    top-6    7423 832 433 6 1 1 0

The 16 strap-end spacings of top-4 and top-5b at the south banks' edge did not come back with
bank-13's abstract.

``signoff run signoff/mre_top.toml -j 8 --record`` on top-6::

    SIGNOFF FAIL mre_top (not signed off): 18 passed; failed: equiv, rtl, macros, routing, ir,
      clocks, electrical; open: drc, lvs, slack, levels
    slack       setup/func/SS -9.3 ps (ds_ready to ds_data[10]_reg/D, 1 of 9,879 endpoints);
                hold/FF -1.0 ps (repacker_sr_data[23]_reg to u_repacker/sr_data[23], 1 endpoint)
    ir          drop/VDD 2.31%, drop/VSS 2.79% at u_bank3 (215.4, 52.6) um, against 2.2%
    lvs         5 shorts: VDD to net6701, and four groups of three bank_fc_data nets
    drc         14 V1 corner spacings (top-4: 4 M5 bends and 18 V1 corner spacings)
    electrical  13 pins over 0.32 ns at SS, worst 0.407 ns at wire7770/A (top-4: 146)
    pass        bench, coverage, mutants, gatesim, equiv, rtl, crossings, corners, constrained,
                exceptions, sdc, placement, grid, structure, size, parasitics, power, goals;
                clocks (port skew and clock slew), routing, macros and port buffers now pass

The failures of equiv, rtl, macros, routing, clocks and electrical are pending rows of top-4 under
which nothing fails any more: the partitions' scan_in pins declared as inserted (equiv and RTL
checks), the abstracts from the final databases (macros), a clean route, the new tree (port skew,
clock slew) and the buffered scan_out ports. Those rows are removed, and the rest brought up to
this run. The ``levels`` check reads each partition's own last report: bank-13's whole run had
failed on its stale IR row, and repacker-9's report predates the RTL change of row L12 (the check
names rtl/mre_bank_inbuf.sv as changed since), so both partitions were judged again by whole runs after this one:
``SIGNOFF OPEN mre_bank`` (22 passed; open: routing, drc, lvs, slack, electrical) and ``SIGNOFF OPEN
mre_repacker`` (23 passed; same open groups), after which the top's ``levels`` check reads both as
OPEN, as its pending row says. (The shift run at FF of the flat script was started while these runs
emptied their folders, failed to read the bank's parasitics, and was run again after them.)

Own scripts on the flat design (``scripts/flat_timing.tcl``, both netlists from the sign-off runs,
``read_spef -path`` for each partition copy)::

    FLAT FAIL func slow setup -46.3 ps (TNS -661.9), hold 10.3 ps (TNS 0.0)
    FLAT PASS insertion 521.3 ps at u_repacker/rq_data[4]_reg/CLK (limit 595), earliest 408.3 ps
              at u_registers.counter[3].upper[1]_reg/CLK, over 27890 pins
    FLAT FAIL skew 113.0 ps (limit 100)
    FLAT FAIL func fast setup 195.7 ps (TNS 0.0), hold -8.4 ps (TNS -51.0)
    FLAT PASS insertion 327.4 ps at u_repacker/u_queue0.u_macro/clk (limit 595), earliest 250.1 ps
    FLAT PASS skew 77.3 ps (limit 100)
    FLAT FLAT TIMING PASS shift slow          (setup 319.2 ps, hold 10.3 ps)
    FLAT FAIL shift fast setup 534.0 ps (TNS 0.0), hold -8.4 ps (TNS -51.0)

Against top-4 (628.1 ps insertion and 242.6 ps skew at SS, -83.7 ps setup, -42.5 ps hold at FF)
the flat design now meets the insertion limit at both corners and the skew limit at FF. The flat
setup miss is the top's ds_ready input into the ds_data registers (-9.3 ps against the top's
view-based timing, -46.3 ps flat, where the port budget counts from a different mean arrival), and
the flat hold miss is inside the repacker, at the request registers behind its sr_data inputs,
which the top's own run sees at -1.0 ps.

Other own scripts on bank-13, repacker-9 and top-6::

    VT PASS mre_bank clock tree: 599 cells, all LVT
    VT PASS mre_repacker clock tree: 973 cells, all LVT
    VT PASS mre_top clock tree: 512 cells, all LVT
    VT PASS design SLVT 8.9% (limit 28%), 247169 cells: RVT 177961, LVT 47267, SLVT 21941
    SCAN PASS all 8 chains                      (top-6 final netlist with the partitions')
    XRESET PASS 500 cycles checked              (RTL of record)

With the top's pending rows brought up to top-6 and the partitions judged again, a second whole run
of the top (``signoff run signoff/mre_top.toml -j 6``) gives ``SIGNOFF OPEN mre_top`` (24 passed;
open: ir, drc, lvs, slack, electrical, levels). CI on a clean clone of commit 3ef8ee5 with an empty
HOME: 8 passed, 0 failed, 1,066 s (beside that sign-off run).

Sixth pass
==========

This pass rebuilt every level on the RTL changes of review rows R14 and R15 and on the flow changes
of rows L14 to L20, with the outlines frozen at bank-13, repacker-9 and top-6.

Bank-15
-------

Bank-15 is the bank on commit 0a043d9 (the bank's RTL of R15: a run beat leaves one intake credit
for a RELEASE), with ``mre_bank_align`` kept whole in synthesis, the ECO room below the window
register file, one pin stretch a port (row L14), and the flow's port margins and slew target (row
L20). Synthesis gives 40,114 cells (bank-13: 39,484); the kept module has 4,361 of them and costs
630 cells against flat synthesis. Starting utilization is 54.6%, final 63.3%.

.. table:: Bank-15 against bank-13 and the trial bank-14 (flow mode, which adds 20 ps to each port
   budget from bank-15 on)

   ============================  ===============  ==============  ================================
   stage                         bank-13          bank-14 trial   bank-15
   ============================  ===============  ==============  ================================
   placement WNS / TNS           -75.9 / -9.42    -26.7 / -0.39   -49.9 / -5.63 (fc_data outputs)
   tree WNS / hold               -3.2 / +8.7      +4.5            -14.5 / +10.0
   global route WNS / hold       -17.9            -6.7            -32.6 / +9.4
   global route wire             -                404,787 um      503,711 um
   detailed route, passes 1, 2   30,944, 10,468   23,071, 6,035   31,381, 11,696
   violations left               528              (stopped)       121 after 14 passes
   ============================  ===============  ==============  ================================

The detailed route's violations after each pass were 31,381, 11,696, 11,465, 2,914, 1,723, 1,473,
1,097, 876, 581, 540, 324, 204, 172, 160 and 121 (eight threads, 140 minutes beside the repacker's
build and the top's trial). All but one of the 121 lie at (7 to 20, 2 to 18) um, the south-west
corner where the block-ack input pins and their entry registers stand::

    121 [('Lef58EolKeepOut', 43), ('Metal', 34), ('Short', 19), ('Lef58SpacingEndOfLine', 11), ...]
    by 10 um bin: (10..20, 10..20) 61, (10..20, 0..10) 53

The global route wire grew by a quarter against the trial, most of it (about 40,000 um of
half-perimeter at placement) in the same corner. The flow's 20 ps input margin draws the 290 input
registers to their pins, where the trial had left them spread. That margin stays for the outputs,
which now pass; for the inputs it is to be judged again at placement.

``signoff run signoff/mre_bank.toml -j 4 --record`` on bank-15::

    SIGNOFF FAIL mre_bank (not signed off): 17 passed; failed: bench, coverage, mutants, gatesim,
      power, ir, drc, slack, electrical; open: routing, lvs
    slack       setup/func/SS -24.5 ps, ba_data[265] to u_ba_buffer.entry[544]_reg/D, 3 of 9,614
                endpoints (bank-13: -19.2 ps, 8 endpoints); output budgets pass (bank-13: -23.5 ps)
    hold        +7.7 ps
    electrical  slew 32 pins over 0.32 ns at SS, worst 0.359 ns (bank-13: 551, worst 0.605 ns);
                port buffers pass
    routing     117 markers and 17 shorts, in the corner above; lvs 11 shorted nets (bank-13: 43)
    drc         passes (bank-13: 19 markers)
    bench       sustained_workload failed on the bench of that moment, which still chose stations
                as 64b + x; power and IR, which run on it, could not run

The failures of drc, output setup and port buffers are stale pending rows of bank-13. The bench,
coverage, mutants, gatesim, power and IR items ran on the bench from before the R14 rework. A
second run of power and IR alone with the reworked bench (``--only power,ir``) passes: 29.1 mW,
IR 0.79% against the partition's 0.8% (bank-13: 0.75%).

After this build the bank's RTL changed once more, for review row B5 (commit 0348264: a deactivated
station's beat held for credit is dropped in the bank). Bank-15 is therefore not the bank of the
RTL of record, and its equivalence and RTL checks will fail until the bank is built again.

The pdn script changed for the top grid (row L18) after bank-15's grid stage had run. The change
lies inside the top's branch of the script, so the bank's stamp of that stage was brought up to the
new script by hand; every other stamp of bank-15 matches its inputs.

Own scripts on bank-15: ``UTILIZATION PASS mre_bank floorplan 54.6% (target 54% +/- 1), 40141
cells``; final 63.3%.

Repacker-10
-----------

Repacker-10 is the repacker on commit 0a043d9: stations by bits [1:0] (R14), the third intake
entry and three credits (R15), and intake entries that load the input word whenever they are free,
so that ``fc_valid`` sets only the valid bits (row L20; in repacker-9 it was the load enable of 140
data flops behind its input buffer, -53.9 ps). The floorplan gives each of the 888 link ports a
stretch of its own over 110 um of the west edge (row L15). Synthesis gives 30,247 cells (repacker-9:
30,142), and the starting utilization is 56.4%.

.. table:: Repacker-10 (flow mode, with the 20 ps port margins)

   ============================  ======================================
   stage                         repacker-10
   ============================  ======================================
   placement WNS / TNS           -65.7 ps / -8.41 ns (rq_data outputs)
   tree WNS / TNS / hold         -17.3 ps / -0.36 ns / +9.9 ps
   global route, before repair   -63.0 ps / -9.37 ns, no overflow
   global route, after repair    -16.2 ps / -0.15 ns / +9.9 ps
   ============================  ======================================

At placement with ideal clocks the inputs missed by -31.7 ps at worst and the outputs by -65.7 ps,
both with the 20 ps margin. The rq_data registers sit behind the clock gate ``u_data_gate``, so
their clock arrives about 28 ps after the mean that the output budget counts from.

Detailed routing, violations after each pass (eight threads, about 125 minutes beside the bank's
route and sign-off and the top's build): 16,549, 3,527, 3,383, 658, 333, 260, 150, 136, 80, 80, 34,
12, 5, 5 and 2 (repacker-9: 31 left). The threshold swap ends at -20.6 ps and +6.2 ps of hold in
the flow mode, with its 20 ps margins. Starting utilization 56.4% (target 56% within a point),
final 65.6%. Its abstract differs from the tree-stage abstract that top-7 was built on only in the
lower edge of the obstruction on some layers (y = 1.021 um against 1.057 um).

Top-7
-----

Top-7 is the top on commit 0348264 (R14 at the top: the ingest routes a block ack by station bits
[1:0], and the failed-copy bus carries the station as index and bank), with the frozen outline, M7
straps every 5.4 um (row L18), the leaf padding of its tree (row L17) and 20 ps of hold margin (row
L19). Its synthesis started before the B5 commit, which changes only the bank. It was first built to
global route on views written from the tree-stage databases of bank-15 and repacker-10 (trial
top-7a), and then to GDS on bank-15's final views and repacker-10's tree-stage views, since the
repacker was still in detailed routing. The repacker's abstract from that stage has its final
outline, pins and grid, so the layout stands; the top's timing against its view is an estimate.

.. table:: Top-7 against top-6 (flow mode)

   ==========================  ==================  =============================  ===============
   stage                       top-6               top-7a (early views)           top-7
   ==========================  ==================  =============================  ===============
   own sinks at SS, spread     471.8 ps, 79.0 ps   473.5 ps, 37.9 ps (9 leaves)   470.1, 40.9 ps
   tree WNS / hold                                 -11.6 / +20.0                  -13.7 / +20.0
   global route WNS / hold     -24.1 / +6.6        -14.3 / +15.2                  -92.6 / +20.0
   detailed route violations   0                   -                              33
   final WNS / hold (flow)     +18.5                                              -24.6 / +4.2
   ==========================  ==================  =============================  ===============

The leaf padding takes the earliest of the top's own sinks up to within 15 ps of their mean in one
round (2 to 9 leaves), and halves their spread. At top-7's global route the worst paths left after
repair end at the scan-enable pins of the ring domain's registers (``u_crossing.request_hold[*]_reg/SE``),
which only the flow mode times; sign-off holds scan_en constant in both modes.

The 33 detailed-route violations are all at the repacker's east edge, x = 355.96 to 356.10 um, in
four groups 5.4 um apart (y = 110.8, 116.3, 121.8 and 127.2 um) on M4 to M6: where the top's M6
straps end at the repacker's halo beside its east pins. They came with the denser M7 straps and are
not yet mended.

An own probe of the IR drop on top-7 (sign-off's script of top-6's VSS run, pointed at top-7's final
database with top-6's instance powers, so an estimate and not a sign-off figure) reads 16.6 mV on
VSS at ``u_bank2`` (2.37%), 15.6 mV at ``u_bank0``, 13.9 mV at ``u_bank3`` and 13.0 mV at
``u_bank1``, against 19.6 mV at ``u_bank3`` in top-6's sign-off, and at most 7.2 mV at the top's own
cells. The current file of top-6's run shows how the tool feeds a partition: each bank's current
enters at the node of each of its 18 M6 pins that lies at the bank's centre in x (215.352 um for
``u_bank3``), and runs along the pin to the nearest M7 straps. The banks whose centre falls midway
between two straps (``u_bank0`` and ``u_bank2``, 2.7 um from each) keep the most drop. A partition's
real current enters along the whole of each pin, so the figure at the banks rests on that model;
an own check that spreads each partition's current along its pins was not written in this pass.
