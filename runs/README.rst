####
Runs
####

Each row is one run that decided something. Timing is at SS (0.63 V, 100 C) with the 5% late derate,
10% on the SRAM macros and 30 ps of setup uncertainty, in the functional mode unless the row says
otherwise. Figures before routing use placement or global-route wire estimates. The records beside
this table give the tool's lines, the cause and what followed.

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 14 12 10 12 8 10 6 14

   * - run
     - level and RTL
     - stage reached
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - area um2
   * - bank-1
     - bank, first RTL
     - 3_place
     - -610
     - -710
     - 
     - 
     - 
     - 8,784
   * - bank-2
     - bank, first RTL
     - 4_cts
     - -335
     - -1,447
     - +4.0
     - 
     - 
     - 9,183
   * - bank-3
     - bank, 7a93d0c
     - 3_place, global route probe
     - -337
     - -383
     - 
     - 25 edges
     - 
     - 9,336
   * - bank-4
     - bank, 7a93d0c
     - 4_cts and global route (trial)
     - -174
     - -180
     - +9.4
     - 0
     - 
     - 9,594
   * - bank-5
     - bank, 51b8708
     - 3_place
     - -341
     - -260
     - 
     - 
     - 
     - 8,927
   * - bank-6
     - bank, d79071f (gated input buffer)
     - 3_place
     - -255
     - -82
     - 
     - 
     - 
     - 8,829
   * - bank-7
     - bank, 690b521 RTL, f0abd3f flow
     - 3_place
     - -36
     - -0.9
     - 
     - 
     - 
     - 8,802
   * - bank-7
     - bank, 690b521 RTL, f0abd3f flow
     - 4_cts
     - -46
     - -1.2
     - +8.4
     - 
     - 
     - 9,014
   * - bank-7
     - bank, 690b521 RTL, f0abd3f flow
     - 5_route, global route and repair
     - -57
     - -0.3
     - +8.2
     - 0
     - 
     - 
   * - repacker-1
     - repacker, first RTL
     - 3_place
     - -876
     - -3,073
     - 
     - 
     - 
     - 7,355
   * - repacker-2
     - repacker, 9db99ce
     - global placement, repair_timing
     - +0.06
     - 0
     - 
     - 
     - 
     - 
   * - repacker-3
     - repacker, 003effa
     - global placement, no repair_timing
     - -151
     - -66
     - 
     - 
     - 
     - 
   * - repacker-4
     - repacker, 003effa
     - 3_place
     - -235
     - -129
     - 
     - 
     - 
     - 6,508
   * - repacker-5
     - repacker, 003effa RTL, f0abd3f flow
     - 3_place
     - -25
     - -1.0
     - 
     - 
     - 
     - 6,448
   * - repacker-5
     - repacker, 003effa RTL, f0abd3f flow
     - 4_cts
     - -130
     - -30.3
     - +9.2
     - 
     - 
     - 6,972
   * - top-1
     - top on placed-partition views
     - 3_place, global route probe
     - -401
     - -104
     - -8.2
     - 0
     - 
     - 
   * - top-2
     - top 70fefa9 on placed-partition views
     - 3_place
     - +26.1
     - 0
     - -6.0
     - 
     - 
     - 
   * - bank-8
     - bank, 690b521 RTL, f0d1bf6 flow (bank-7's tree)
     - 5_route, global route and repair
     - -57
     - -0.3
     - +8.2
     - 0
     - 
     - 
   * - repacker-6
     - repacker, 2188a55 RTL (L1), f0abd3f flow
     - 3_place (flow mode)
     - -53
     - -6.3
     - 
     - 
     - 
     - 6,703
   * - repacker-6
     - repacker, 2188a55 RTL (L1), f0abd3f flow
     - 4_cts (flow mode)
     - -97
     - -14.6
     - +7.3
     - 
     - 
     - 7,156
   * - repacker-6
     - repacker, 2188a55 RTL (L1), f0d1bf6 flow
     - 5_route, global route and repair (flow mode)
     - -71
     - -15.1
     - +0.3
     - 0
     - 
     - 
   * - top-3
     - top 1413770 on tree-stage partition views
     - 4_cts
     - -30
     - -0.7
     - +10.0 (flow)
     - 
     - 
     - 
   * - top-3
     - top 1413770 on tree-stage partition views
     - 5_route, global route and repair (flow mode)
     - -159
     - -15.7
     - +1.1
     - 0
     - 
     - 
   * - bank-9
     - bank, f10d582 RTL (LVT gate), 50 ps input hold budget
     - 4_cts
     - -41.5
     - -0.7
     - +8.5
     - 
     - 
     - 8,964
   * - bank-9
     - bank, same
     - 6_final, signoff (func, SS and FF)
     - -73.6
     - -3.8
     - +8.2
     - 0
     - 31
     - 8,974
   * - repacker-7
     - repacker, f10d582 RTL, 50 ps input hold budget
     - 4_cts
     - -33.7
     - -3.1
     - +9.6
     - 
     - 
     - 7,006
   * - repacker-7
     - repacker, same (memory clocks behind a gate, L7)
     - 6_final, signoff (func, SS and FF)
     - -33.2
     - -3.2
     - +4.5
     - 0
     - 12
     - 7,043
   * - top-4
     - top on early views of bank-9 and repacker-7
     - 4_cts (flow mode)
     - +1.9
     - 0.0
     - +10.0
     - 
     - 
     - 68,322
   * - top-4
     - top, same, judged on the final partition views
     - 6_final, signoff (func, SS and FF)
     - -83.7
     - -2.3
     - -33.5
     - 0
     - 16
     - 68,448
   * - bank-10
     - bank, f10d582 RTL, input and output port buffers, 20 ps repair margin
     - 5_1_grt before repair (stopped in repair)
     - -104.4
     - -12.1
     - +2.3
     - 0
     - 
     - 
   * - repacker-8
     - repacker, same flow as bank-10
     - 5_1_grt (stopped before detailed route)
     - -145.5
     - -12.2
     - -17.7
     - 0
     - 
     - 7,043
   * - bank-11
     - bank, f10d582 RTL, narrow-memory straps, input port buffers
     - 4_cts
     - -41.1
     - -0.1
     - +8.6
     - 
     - 
     - 8,989
   * - bank-11
     - bank, same, threshold swap stage
     - 6_final, signoff (func, SS and FF)
     - -50.6
     - -0.1
     - +6.9
     - 0
     - 24
     - 8,994
   * - repacker-9
     - repacker, f10d582 RTL, memory clock fix (L7), same flow as bank-11
     - 4_cts
     - -34.7
     - -7.7
     - +9.7
     - 
     - 
     - 7,046
   * - repacker-9
     - repacker, same, threshold swap stage
     - 6_final, signoff (func, SS and FF)
     - -53.9
     - -5.3
     - +6.2
     - 0
     - 31
     - 7,085
   * - top-5
     - top on early views of bank-11 and repacker-9, new tree script
     - 5_1_grt (flow mode) before repair, stopped
     - -516.5
     - -59.6
     - -190.6
     - 0
     - 
     - 
   * - bank-12
     - bank, 6c2a9bf RTL (ungated input buffer entries, L11)
     - 3_place, stopped
     - -83.1
     - -40.70
     - 
     - 
     - 
     - 9,013
   * - bank-13
     - bank, 8325016 RTL (entries loaded while empty, L12)
     - 6_final, signoff (func, SS and FF)
     - -23.5
     - -0.11
     - +8.3
     - 0
     - 528
     - 9,120
   * - top-5b
     - top on early views of bank-11 and repacker-9, east tree and trunks (L13)
     - 5_1_grt (flow mode), after repair
     - -68.7
     - -0.11
     - +10.1
     - 0
     - 
     - 
   * - bank-14
     - bank, same RTL, one pin stretch a port (L14), trial
     - 5_1_grt, after repair; route stopped at pass 2
     - -6.7
     - -0.01
     - +10.0
     - 0
     - 
     - 
   * - top-6
     - top on final views of bank-13 and repacker-9 (L13 tree)
     - 6_final, signoff (func, SS and FF)
     - -9.3
     - -0.01
     - -1.0
     - 0
     - 0
     - 69,138
   * - bank-15
     - bank, 0a043d9 RTL (R15 credit rule), align kept whole, ECO room, port margins (L16, L20)
     - 6_final, signoff (func, SS and FF)
     - -24.5
     - -0.03
     - +7.7
     - 0
     - 121
     - 9,206
   * - repacker-10
     - repacker, 0a043d9 RTL (R14, R15, intake load enables), link pins spread (L15)
     - 6_final (flow mode, after the swap)
     - -20.6
     - -0.19
     - +6.2
     - 0
     - 2
     - 
   * - top-7a
     - top, 0a043d9 RTL, on early views of bank-15 and repacker-10 (L17 to L19), trial
     - 5_1_grt, after repair (flow mode)
     - -14.3
     - -0.03
     - +15.2
     - 0
     - 
     - 
   * - top-7
     - top, same RTL, on bank-15's final and repacker-10's tree-stage views
     - 6_final; sign-off groups against the final views (func, SS and FF)
     - +20.6
     - 0.00
     - +4.2
     - 0
     - 33
     - 
   * - bank-eco-0
     - ECO stage on a copy of bank-13, stand-in port map (``eco.rst``)
     - 5_route, stopped in pass 1
     - -28.3
     - -1.38
     - +8.8
     - 
     - 86,780 after pass 0
     - 
   * - bank-eco-1
     - ECO trial on bank-15, repair's chain on the select, whole-block swap (``eco.rst``)
     - 6_final, signoff (func, SS and FF)
     - -96.4
     - -5.95
     - +7.8
     - 
     - 2
     - 9,188
   * - bank-eco-2
     - ECO trial on bank-15, select tree, swap on the ECO's paths (``eco.rst``)
     - 5_1_eco, global route; detailed route stopped in pass 15 (DRT-1231)
     - +11.2
     - 0.00
     - -13.9
     - 
     - 9 at 90% of pass 15
     - 
   * - bank-16b
     - bank, 0348264 RTL (B5), no input margin, no pin band, trial
     - 3_1_global, stopped there (pin corner as crowded as bank-15's)
     - -258.9
     - -47.96
     - 
     - 
     - 
     - 
   * - bank-16a
     - bank, 0348264 RTL, pin band (L21), no input margin, trial
     - 5_1_grt, after repair (first stage stopped on DPL-0036, row L24)
     - -15.9
     - -0.04
     - +10.0
     - 0
     - 
     - 
   * - bank-16
     - bank, 0348264 RTL, pin band (L21), input margin kept, 100 um legalization reach (L24)
     - 6_final, signoff (func, SS and FF)
     - +5.5
     - 0.00
     - +6.7
     - 0
     - 0
     - 9,222
   * - top-8
     - top, partition grid halo (L22), M8/M9 mesh every 5 um a rail (L23), on bank-15's and
       repacker-10's final views
     - 6_final, signoff (func, SS and FF)
     - +28.5
     - 0.00
     - -0.015
     - 0
     - 0
     - 
   * - top-9
     - top, same flow, on bank-16's final views; no pin access ahead of the global route (L27)
     - 6_final, signoff (func, SS and FF)
     - +12.7
     - 0.00
     - +3.4
     - 0
     - 0
     - 69,178
   * - bank-eco-3
     - ECO on bank-16: select tree, slew mend (L25), swap one cell at a time (``eco.rst``)
     - 6_final, signoff (func, SS and FF); 354 changed cells, 0.73%
     - +5.6
     - 0.00
     - +5.3
     - 
     - 0
     - 9,247
   * - repacker-10 mend trial
     - route mend, first version (sites' own cuts only), on repacker-10: 4 V1 sites, 2 shorts,
       89 nets (L28)
     - detailed route stopped after 75 minutes
     - 
     - 
     - 
     - 
     - 26
     - 
   * - top-10a
     - top, 458a8ff: partition pin groups balanced (L29), wires over 80 um split at placement and
       global route (L30), trial
     - 5_1_grt
     - -377.0
     - -1.04
     - +19.9
     - 0
     - 
     - 
   * - top-10b
     - top, the same with wires over 150 um split at global route only, trial
     - 5_1_grt, stopped on GRT-0116 (congestion)
     - -101.9
     - -15.04
     - +20.1
     - 
     - 
     - 
   * - bank-eco-4
     - route mend on bank-eco-3 (L28): 16 V1 sites, V1 of 588 cells obstructed, 208 nets,
       retry after DRT-1231 (L26)
     - 6_final, signoff (func, SS and FF): SIGNOFF PASS
     - +5.6
     - 0.00
     - +5.3
     - 
     - 0
     - 9,247
   * - top-9m
     - route mend on top-9 (L28): 1 V1 site, V1 of 74 cells obstructed, 17 nets, retry after DRT-1231
     - 6_final, signoff (func, SS and FF): SIGNOFF OPEN, 27 passed, 29 V1 markers (all inside
       the partitions), 3 slew pins
     - +12.8
     - 0.00
     - +3.3
     - 
     - 0
     - 
   * - release-1.0
     - every level from a clean checkout of 5aa16e3 (``make signoff``), see ``release.rst``
     - 6_final of each level, the ECO, every sign-off and own step: bank-eco SIGNOFF PASS, the
       others OPEN; the same files and figures as bank-16, repacker-10, top-9 and bank-eco-4
     - 
     - 
     - 
     - 
     - 
     - 
   * - repacker-11
     - route mend on repacker-10 (L28, L31): 4 V1 sites and 2 shorts, only their named nets, and
       19 output-path inverters moved; 67 nets
     - 6_final, signoff (func, SS and FF): SIGNOFF PASS
     - +5.4
     - 0.00
     - +4.6
     - 
     - 0
     - 
   * - top-11a
     - top, repacker-10's views: the register tree padded to lead the partitions' sinks by 20 ps
       (L29), trial
     - 5_1_grt, after repair (flow mode); stopped
     - -108.1
     - -22.18
     - +20.1
     - 0
     - 
     - 
   * - top-11b
     - top on repacker-11's views, every stage's stamp hashing them (L32), top-9's constraints
     - 5_1_grt, stopped on GRT-0116 (congestion) after repair (flow mode)
     - -93.7
     - -16.03
     - +20.1
     - 
     - 
     - 
   * - top-11c
     - route mend on top-9's database with slew buffers (L30), on repacker-10's views, fallback
     - 5_3_mend: 6 route violations left (a buffer's net across ``u_repacker``); not kept
     - 
     - 
     - 
     - 
     - 6
     - 
   * - top-11
     - top on repacker-11's views with the scan-enable constraint of L32; route mend with 9 slew
       buffers (L28, L30)
     - 6_final, signoff (func, SS and FF): SIGNOFF FAIL on 8 slew pins (listed after the run
       started), open routing (1 marker), drc (bank-16's sites) and levels
     - +16.0
     - 0.00
     - +5.6
     - 0
     - 1
     - 69,173
   * - top-11 on bank-eco-4
     - top-11's database, its GDS streamed with bank-eco-4's layout (``mre_top_eco``)
     - signoff (func, SS and FF): SIGNOFF FAIL on the same 8 slew pins, open frozen (tool:) and the
       routing marker; DRC and levels pass; flat timing passes before and after the ECO
     - +16.0
     - 0.00
     - +5.6
     - 
     - 1
     - 
   * - top-12
     - route mend on top-11's swapped database, each slew buffer halfway along its net's guide route
       and driving every load beyond it (L30)
     - 6_final, signoff (func, SS and FF): SIGNOFF OPEN on drc (bank-16's sites) and levels;
       electrical and routing pass
     - +16.3
     - 0.00
     - +5.5
     - 0
     - 0
     - 69,173
   * - top-12 on bank-eco-4
     - top-12's database, its GDS streamed with bank-eco-4's layout (``mre_top_eco``)
     - signoff (func, SS and FF): SIGNOFF OPEN on frozen (tool:) only; 29 passed
     - +16.3
     - 0.00
     - +5.5
     - 
     - 0
     - 
   * - bank-17
     - route mend on bank-16 (L25, L28): its 16 V1 sites with the nets around them, and its net of
       146 loads split in four (3 BUFx12f); 209 nets
     - 6_final, signoff (func, SS and FF): SIGNOFF PASS
     - +5.6
     - 0.00
     - +6.7
     - 
     - 0
     - 
   * - bank-eco-5
     - the late change on bank-17 (no slew split left to the ECO)
     - 6_final, signoff (func, SS and FF): SIGNOFF PASS; 355 changed cells (0.73%)
     - +5.5
     - 0.00
     - +6.6
     - 
     - 0
     - 
   * - bank-18
     - bank, 1201e0c (B6), shift case on the SE pins (L33)
     - 6_final, signoff (func and shift, SS and FF): SIGNOFF FAIL on IR only (VSS 0.823%)
     - +5.3
     - 0.00
     - +4.9
     - 0
     - 0
     - 5,761
   * - bank-19
     - bank-18 from its tree stage, memory clock buffers on a ground strap (L34)
     - 6_final, signoff (func and shift, SS and FF): SIGNOFF PASS, IR 0.39%
     - +5.9
     - 0.00
     - +6.8
     - 0
     - 0
     - 5,765
   * - bank-eco-6
     - the late change on bank-19
     - 6_final, signoff (func and shift, SS and FF): SIGNOFF PASS; 413 changed cells (0.86%)
     - +5.8
     - 0.00
     - +5.0
     - 
     - 0
     - 5,789
   * - repacker-12
     - repacker, 1201e0c (B7), shift case on the SE pins (L33)
     - 4_cts (flow mode); later stages still running when the pass landed
     - -28.9
     - -1.61
     - +9.7
     - 
     - 
     - 7,095
   * - repacker-13
     - repacker, the same RTL; ABC maps from structural choices, placement repairs with a 30 ps
       margin, ``scan_en`` has 30% of the shift period (L35)
     - 6_final, signoff (func and shift, SS and FF): FAIL on one output, ``rq_data[12]`` -1.6 ps
     - -1.6
     - -0.00
     - +4.7
     - 0
     - 0
     - 5,531
   * - repacker-14
     - repacker-13 from its swap stage on, with the route mend's port-buffer merge
     - 6_final, signoff (func and shift, SS and FF): SIGNOFF PASS, IR 0.23%, 26.2 mW
     - +6.3
     - 0.00
     - +4.7
     - 0
     - 0
     - 5,528
   * - top-13
     - top on bank-19 and repacker-13
     - 6_final, signoff: FAIL on IR (VSS 2.39%), one clock pin's slew at TT (61.5 ps), and the
       repacker's level
     - +19.5
     - 0.00
     - +9.8
     - 0
     - 0
     - 
   * - top-14
     - top on bank-19 and repacker-14, one more row cut at each macro edge, pads at their sinks
     - 5_1_grt, stopped in its setup repair after 35 minutes (overflow handling of the incremental
       router)
     - -445.6
     - -46.54
     - -31.1
     - 0
     - 
     - 
   * - top-15
     - top on bank-19 and repacker-14, straps one row nearer the partitions, pads at their sinks
     - 6_final, signoff (func and shift, SS and FF): SIGNOFF PASS, IR 1.45%; on bank-eco-6 OPEN only
       on [frozen] (the ``tool:`` row); flat timing passes before and after
     - +18.2
     - 0.00
     - +8.8
     - 0
     - 0
     - 3,010

Records: ``synthesis.rst`` (sizes and the RTL reworks), ``placement.rst`` (bank, repacker and top
placement), ``route.rst`` (clock trees and routing), ``bench.rst`` (testbench and sign-off of the
sources), ``checks.rst`` (the own checks against bad inputs), ``eco_function.rst`` (the ECO's directed cases,
bench, coverage and mutants on the patched bank), ``eco.rst`` (the ECO on the routed bank), ``release.rst`` (the release build of 1.0 and its release bars). Pictures
are in ``pictures/``.

The DRC column counts the detailed router's own violations (DRT) where a detailed route finished.

RTL freeze
==========

The RTL is frozen at commit 6c2a9bf. Its last change, the bank's input buffer entries on the
ungated clock (review row L11), was called for by the sign-off of run bank-11; the routed bank of
that run still has the gated entries. The 117 registers that the RTL check of run top-4 could not
match in the top's descriptor stage were traced to synthesis, which had merged each two-slot array
into one word named after slot 0. A miter of the top's RTL against top-4's synthesized and final
netlists, with that mapping and ``scan_en`` at 0, reduced to a constant 0 in ABC (RTL X taken as 0,
the two clocks taken as one), and top synthesis now keeps one register per array element. Later
RTL changes need a reason from a report, a review finding or a failing test.

One change followed, at commit 8325016: the placement report of run bank-12 showed ``ba_valid``
driving the load enables of all 558 block-ack entry registers (1,893 failing endpoints), and the
entry at the write pointer now loads whenever it is empty (review row L12). The bank and top benches,
coverage and the bank's mutants pass on it.

The review's rows R14 and R15 then called for four more, with the bench and model reworked beside
them by another author: a bank's run beat leaves one intake credit for a RELEASE (23d2829), the
bank is taken from station bits [1:0] at the top and in the repacker (a4f01c6), the repacker's
intake buffer has a third entry and returns three credits (8aa19b3), and its entries load the input
word whenever they are free, so ``fc_valid`` is no longer the load enable of 140 data flops
(0a043d9, from the repacker-9 sign-off report, row L20). The reworked bench found review row B5,
and the bank now drops a deactivated station's beat that waits for credit (0348264). The top and
bank benches, coverage, the bank's mutants and the message model pass on it. The RTL of record is
commit 0348264.
