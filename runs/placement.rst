#########
Placement
#########

Bank
====

The bank is placed on the designed floorplan: u_sent (MY) and u_acked (R0) on the north edge with their
pin edges facing each other across a channel of about 61 um that holds the merge and mask logic,
u_wstate in that channel, the pins on the south (spine) edge, and the outline computed from the
synthesized cell area at 54%::

    FLOORPLAN core 132.19 x 97.74 um, macros 3346.3 um2, cells 5155.1 um2, utilization 53.8%

.. image:: pictures/mre_bank_place.png
   :width: 480

Runs bank-1 to bank-5 (see the table of runs). The first RTL placed at -610 ps. After the rewrite the
placed bank (run bank-3) failed in four groups, read from the worst paths:

.. list-table::
   :header-rows: 1

   * - endpoints
     - group
     - worst ps
     - cause
   * - 558
     - ``u_ba_buffer.entry``
     - -320
     - ``ba_valid`` selects every entry bit, inside the 250 ps input budget
   * - about 1,000
     - ``a3_acked``, ``a3_sent``, ``a3_failed``
     - -121 to -300
     - A2 bypass select and merge
   * - 12
     - ``a4_window``
     - -337
     - acked-prefix count in A3, 15 OR4/OR5 in a chain
   * - 221
     - ``u_select.queue``
     - -100
     - failed mask through AND chains into the extractor

The retire was then rewritten (51b8708, run bank-5, -341 ps before repair). Timing repair could not
buffer the input-buffer group inside the 250 ps input budget (-186 ps after repair at global route of
the trial run), so each buffer entry got its own clock gate (d79071f, run bank-6). That group is gone,
and the worst functional endpoint before any repair, all RVT, is::

    u_select.queue[0][135]_reg/D  -114.23   (a3_rotate[0] through 19 cells: OA21 chain, OR4, OR5)
    a4_window[3]_reg/D            -104.25

The worst endpoints of bank-6 (-255 ps) are scan-enable pins in the flow mode, where scan_en is timed
only for hold repair of the shift paths.

Global route of bank-3 overflowed on 25 edges, nearly all at the south-west corner of u_wstate::

    M5  26.49%  0 / 1 / 4
    M6  26.97%  3 / 0 / 13
    Total 43.31%  5 / 2 / 25

The register file obstructs M1 to M4, so only M6 carries horizontal wires across it, and the 25%
adjustment on M5 and M6 took capacity from the one layer that can cross. A half-density band below
u_wstate did not help (26 edges). With M5 and M6 at 0.10 and M2 to M4 at 0.25 the same placement
routes with no overflow, and that is the setting now.

Clock tree (trial run bank-4 on 7a93d0c, not a hand-off). The memory clock pins (25 fF each, about a
whole leaf of registers) had been hung straight on a leaf net, which made u_wstate the latest sink at
261 ps. Each memory clock pin now has its own LVT buffer beside the macro::

    CTS-0099  Sinks 4712    CTS-0100  Leaf buffers 513    CTS-0102  Path depth 5 - 5
    CLOCK sinks 4719, latency at slow mean 241.1, min 230.0, max 258.8, spread 28.8 ps
    final | -170.101 | -31222.0 | -190787.6 | 3098 | u_ba_buffer.entry\[1\]\[147\]_reg/D
    RSZ-0032 Inserted 246 hold buffers.

The first RTL's tree had needed 2,001 hold buffers, because scan_en was timed with the partition's
791.6 ps input delay in the flow mode. The flow mode now gives scan_en the whole period (sign-off
holds it constant in both modes), and 246 hold buffers sufficed.

Repacker
========

The first RTL placed at -876 ps. After the rework (9db99ce) global placement read -117 ps, and
``repair_timing`` on that placement reached +0.06 ps with TNS 0 (565 Vt swaps, 53 upsizes). The release
change (003effa) reads -151 ps at global placement before repair, on the existing head-beat to queue
address path. Placed in the flow (run repacker-4) it reads -234.8 ps before repair, worst in the binding
table fed from the intake head buffer (-157 ps) and on scan-enable pins in the flow mode. The four queue
memories sit in two facing pairs at the east end, with the intake logic by the west (spine) pins.

.. image:: pictures/mre_repacker_place.png
   :width: 200

The repacker has not been through the flow's tree since.

Top
===

The top was placed on abstracts and timing models written from the placed partitions (estimates:
ideal clocks, placement parasitics in the partitions, no typical corner).

.. image:: pictures/mre_top_place.png
   :width: 560

::

    TOP die 398.30 x 244.62 um, aspect 1.63, columns need 398.29 um
    FLOORPLAN core 393.98 x 240.30 um, macros 68388.4 um2, cells 2296.6 um2, utilization 8.7%
    SCAN chain 0 (clk): 4106 flops   (chains 1 to 6 the same)
    SCAN chain 7 (ring_clk): 190 flops

The die is 1.63:1 and not 1.6:1 because two bank columns and the repacker need 398.3 um; the two strips
of top logic were narrowed (west 15 to 8.6 um, descriptor strip 20 to 12 um) to come this close.
Channels are 5.6 um between the bank columns and 10.8 um to the repacker.

At placement the top misses by -401 ps, all in its own logic (u_gft read data through about 30 cells
into the descriptor stage, -401 ps; gft_head into the enqueue, -115 ps; the block-ack broadcast,
-20 ps). The spine hops have slack (bank to repacker +431 ps, ingest to bank +225 ps). Without its own
tree, repair_design chained over 30 buffers on scan_en (-1,039 ps); scan_en now has a buffer tree.

Global route (probe) cleared its overflow after 15 extra iterations. The busiest section of the spine
carries 1,047 nets against the plan's 954::

    M2  17.06%  0 / 0 / 0   M4  21.46%  0 / 0 / 0   M6  20.63%  0 / 0 / 0   M7  1.26%  0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 411808 um

.. image:: pictures/mre_top_spine_congestion.png
   :width: 560

IR estimate of the top's grid, fed at the bump array (40 VDD and 28 VSS bumps, 16 um pads on M9),
with 14 mW per partition and 6 mW on u_gft, and the top's own cells at the tool's default activity::

    Net VDD  Worstcase IR drop: 1.36e-02 V  Percentage drop : 1.94 %
    Net VSS  Worstcase IR drop: 1.17e-02 V  Percentage drop : 1.67 %

The partitions are single nodes there, so their own drop is not in these figures.

Not done
========

No level has a detail-routed database. Timing at every level is before the last repair, and the top's
figures rest on placed-partition views. Utilization after repair, SLVT share after repair, flat
insertion and skew, IR on the workload's activity and the scan shift simulation on a final netlist
have not been run.

Partitions after the flow changes (f0abd3f)
===========================================

Runs bank-7 and repacker-5 place the bank at 690b521 (bank-6 with the packed input buffer) and the repacker at 003effa with four flow changes,
each taken from the paths of those runs:

- scan_en gets a buffer tree in every level (groups of 16, then 8, at the loads' centres). Repair
  had buffered it as one chain, which put the SE pins 255 ps late in the flow mode.
- Each chain ends on the flop nearest its own scan_out pin. The output is timed in the functional
  mode too, and chains cut by location had ended up to 60 um from their pins.
- A register that drives an output port, directly or through the port buffer and an inverter, is
  moved to its pin after global placement (187 in the bank, 203 in the repacker). With 150 ps from
  the clock for an output, a register left in its fan-in cone missed by up to 28 ps.
- Setup repair runs after repair_design at the detail step, and the scan flops may be resized
  (SDFHx1 to SDFHx4), which the dont-use list had barred.

.. list-table::
   :header-rows: 1

   * - run
     - flow-mode WNS ps before repair
     - after repair
     - TNS ns
     - worst endpoints after repair
   * - bank-7
     - -105.5
     - -36.1
     - -0.94
     - ``fc_data`` registers and ports (42), ``a3_sent``/``a3_acked`` (12)
   * - repacker-5
     - -165.0
     - -25.2
     - -1.05
     - ``u_binding`` skip, head, count (117), ``rq_data`` ports (12)

Both partitions are now within 5% of the period at placement (52 ps), and both went on to the clock
tree. The func-mode figures are equal to the flow-mode ones, since scan_en no longer limits.

Top after the RTL rework (70fefa9)
==================================

Run top-2 places the top with the same flow and the same placed-partition views as top-1. The four
failing groups of top-1 were changed in the RTL: the descriptor budget is kept as bytes left, so the
table's read data meets only an 11-bit subtract; the queue keeps raw fields and one fit bit; the
enqueue word is checked at the pins (review row D2); the ring counters are split into registered
halves.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - functional WNS ps
     - TNS ps
     - failing endpoints
   * - top-1 (old RTL, no setup repair)
     - 3_place
     - -400.8
     - -104,218
     - 479
   * - old RTL, current flow
     - 3_place
     - -1.0
     - -2.5
     - 5
   * - top-2
     - 3_1_global, before repair
     - +78.3
     - 0
     - 0
   * - top-2
     - 3_place
     - +26.1
     - 0
     - 0

Setup repair at placement would nearly have closed the old RTL too, but with 416 resizes and 318
SLVT cells, against 116 resizes and 67 SLVT cells now. The worst path of top-2 is the core reset from
``core_reset_n_reg`` to the repacker's ``rst_n`` pin (+26.1 ps), whose 620 ps setup comes from the
placed repacker's view; the worst in the top's own logic is ``u_enqueue.table_ready`` at +52.9 ps.
Hold with ideal clocks reads -6.0 ps. Every figure is an estimate: ideal clocks, placement parasitics
and views of placed partitions. In the flow mode the SE pins read -150 ps, which neither sign-off mode
times. Setup repair moved between +26 and +33 ps on nearly equal netlists.
