##############################
Boarfish-MRE integration notes
##############################

Engines in the SoC
==================

The SoC carries three engines, one for each radio. They are three placements of the same hardened
``mre_top``, with the same GDS, abstracts and timing views. Each engine is configured and read through
its own node on the register ring, which the host addresses by hop count. ``ID`` reads the same value in
all three, so the host tells them apart by their ring position. ``CONFIG`` holds the link ID of the MAC
receive link whose block acks the engine accepts, and each engine must be given its own.

The block is a rectangle of 351.6 x 219.78 um (about 1.6:1). Its pins are placed by interface.

.. list-table:: Pin edges
   :header-rows: 1

   * - edge
     - ports
     - neighbour
   * - west
     - ``ba_*``, ``gq_*``
     - MAC receive and host DMA
   * - east
     - ``sr_*``, ``ds_*``
     - transmit scheduler
   * - north
     - ``ring_*``
     - register ring
   * - south
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_*``
     - clock, reset and test control

The ports, their words and their budgets are given in the Boarfish-MRE interface, section Top ports.
The budgets are external delays that the SoC must meet at the block's pins. Every port is registered
next to its pin, so no path runs through the block from one port to another.

Clocks and resets
=================

* ``clk`` is the core clock at 960 MHz, three times the baseband's 320 MHz sample clock. Its insertion
  delay inside the block is at most 595 ps from the ``clk`` pin to every flop and SRAM clock pin, the
  figure to which the MAC and PHY-interface neighbours are balanced. Skew inside the block is at most
  100 ps.
* ``ring_clk`` is 100 MHz and asynchronous to ``clk``. Only the ring node and its side of the crossing
  use it. Every crossing between the two clocks is a two-flop synchronizer (``mre_sync``) inside the
  block, and the SDC bounds those paths with a maximum delay instead of a false path.
* ``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs and are synchronized inside the block.
  They can be asserted and released in any order. Their minimum lengths and the ready time after
  ``rst_n`` are given in the interface, section Resets at the ports.
* After a core reset every station is inactive and ``CONFIG`` is 0. The host must write ``CONFIG`` and
  set up its stations again before traffic starts.

Host rules
==========

The engine cannot enforce these, and the protocol models assume them.

* Set a station up only while the scheduler names it in no request and its last user has ended.
* Deactivate a station (set-up with active 0) before setting it up again. The ``SETUP_GO`` response for
  a deactivation returns only once the repacker has the station's release. Runs waiting for a queue
  never hold it back, but it can wait for an earlier release of the same bank to be applied.
* After a core reset, table rows that were never enqueued still count as enqueued by the newest-1024
  rule until the head has passed them, so enqueue frames from the reset head before naming stations
  whose offsets point beyond it.

Scan
====

Every flop is a scan flop, stitched by location after placement. The block has eight chains.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - clock
     - contents
   * - ``scan_in[6:0]`` to ``scan_out[6:0]``
     - ``clk``
     - the top's core flops and the partitions' chains
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``ring_clk``
     - the ring node and the ring side of the crossing

* Shift runs at 100 MHz on both clocks with ``scan_en`` at 1. The mode ``shift`` holds ``scan_en`` at 1
  by case analysis.
* No chain crosses clocks, and no chain ends on the first stage of a synchronizer.
* ASAP7's scan flop has only an inverted output, so data can be inverted along a chain. The project's
  scan shift simulation of each build gives every chain's length and polarity.
* Clock gates are ASAP7 integrated clock gates whose test enable is ``scan_en``, so every gated register
  shifts. Only the repacker has clock gates. The bank's ``scan_en`` drives only the scan enables of its
  flops.

Hand-off views
==============

Every view is built from a clean checkout by make into ``build/LEVEL/``, where LEVEL is ``mre_top``,
``mre_bank`` or ``mre_repacker``. ``make views`` builds all of them, and ``make LEVEL-views`` one level.

.. list-table:: Views
   :header-rows: 1

   * - view
     - file
     - note
   * - GDS
     - ``build/LEVEL/6_final.gds``
     - the top's GDS contains the partitions
   * - LEF abstract
     - ``build/LEVEL/6_final.lef``
     - pins and obstructions, supply pins on M9 for the top and M6 for the partitions
   * - Liberty
     - ``build/LEVEL/6_final_slow.lib``, ``6_final_typical.lib``, ``6_final_fast.lib``
     - one corner per file (SS, TT, FF), each written by a tool run of its own
   * - netlist
     - ``build/LEVEL/6_final.v``
     - after scan insertion and routing
   * - SPEF
     - ``build/LEVEL/6_final_slow.spef``, ``build/LEVEL/6_final_fast.spef``
     - maximum RC for SS, minimum RC for FF
   * - SDC
     - ``constraints/LEVEL.sdc``
     - one file per level for both modes, selected by ``SIGNOFF_MODE``

The SRAM views are the kit's fakeram models, with Liberty at the typical corner only. Timing through them
is derated by 10%, and the figures that rest on them are estimates.

Partition budgets
=================

The partitions are hardened blocks inside the top and are not handed over on their own, but their
budgets are part of the top's timing.

.. list-table:: Partition budgets
   :header-rows: 1

   * - item
     - budget
   * - partition output, clock to port
     - 150 ps
   * - partition input, port to first flop
     - 250 ps
   * - top wire between partition registers
     - about 550 ps
   * - clock, top pin to partition clock pin
     - 230 ps
   * - clock, partition clock pin to sinks
     - 280 ps (536 ps in all with the 5% derate)
   * - skew within a partition
     - 40 ps
   * - static IR drop inside a partition
     - 0.8% of the supply
   * - static IR drop in the top's grid
     - 2.2% of the supply

The derivations are in the Boarfish-MRE specification, sections Port budgets between levels, Clock
tree and Power grid and IR drop.

Power
=====

We estimate that the engine draws about 80 mW at TT, of which the macros take 46 mW. The SoC grid must feed it from a
bump array on the block's M9 straps at a pitch of 50 um for each rail, with 16 um pads. The block's own
figure is the sign-off run's.

ECO record
==========

This section records each change made on the signed-off database: the erratum, the edit, the instances
changed against the 3% limit, and the sign-off results before and after. No ECO has been made yet.
