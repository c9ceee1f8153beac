##############################
Boarfish-MRE integration notes
##############################

The engine
==========

The SoC carries three engines, one for each radio. They are three placements of the same hardened
``mre_top``, with the same GDS, netlist and constraints. Each engine is configured and read through its
own node on the register ring, which the host addresses by hop count. ``ID`` reads the same value in all
three, so the host tells them apart by their ring position. ``CONFIG`` holds the link ID of the MAC
receive link whose block acks the engine accepts, and each engine must be given its own.

The block is a rectangle of 392.256 x 241.380 um, frozen with the floorplan (Boarfish-MRE
specification, section Floorplan). It routes signals on M2 to M7, and its power grid takes M7 to M9.

The figures that a build measures are collected in the table Measured figures at the end, each with
the run that made it. The sections before it give the targets.

Ports
=====

Every port is registered next to its pin, so no path runs through the block from one port to another.
A budget is an external delay that the SoC must meet at the pin. For an input it is the time after the
clock edge at which the data arrives, and for an output the time that the receiver needs before the
next edge. Budgets count from the mean clock arrival at the block's registers. The resolved SDC of each
mode states this with a ``-reference_pin`` on a register clock pin near that mean.

.. list-table:: Ports by edge
   :header-rows: 1

   * - ports
     - edge
     - neighbour
     - clock
     - budget
   * - ``ba_valid``, ``ba_data`` in, ``ba_ready`` out
     - west
     - MAC receive
     - ``clk``
     - 470 ps
   * - ``gq_valid``, ``gq_data`` in, ``gq_ready`` out
     - west
     - host DMA
     - ``clk``
     - 570 ps
   * - ``sr_valid``, ``sr_data`` in, ``sr_ready`` out
     - east
     - transmit scheduler
     - ``clk``
     - 420 ps
   * - ``ds_valid``, ``ds_data`` out, ``ds_ready`` in
     - east
     - transmit scheduler
     - ``clk``
     - 520 ps
   * - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``, ``ring_out_data`` out
     - north
     - register ring
     - ``ring_clk``
     - 4 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - tester
     - ``clk``, bit 7 ``ring_clk``
     - 40% of the period
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - south
     - clock and reset control
     - 
     - 

The words on each port, the handshake and the register map are given in the Boarfish-MRE interface.
The SDC assumes a BUFx2 driving each input and clock and 5 fF on each output.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - insertion delay
     - skew
   * - ``clk``
     - 960 MHz (1041.6 ps)
     - 100 MHz
     - at most 595 ps
     - at most 100 ps
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - 
     - 

* The insertion delay of ``clk`` runs from the ``clk`` pin to every flop and SRAM clock pin of every
  level, at SS with the 5% late derate. The MAC and PHY-interface neighbours are balanced to 595 ps, so
  this is the figure that the SoC's tree must match at their pins.
* ``ring_clk`` clocks only the ring node and its side of the crossing. Every crossing between the two
  clocks is a two-flop synchronizer (``mre_sync``) inside the block, and the SDC bounds those paths with
  a maximum delay of 1000 ps instead of a false path.
* Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in both modes.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each is synchronized inside the block
in its own domain, and the two can be asserted and released in any order.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum low time
     - ready after release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``ba_ready``, ``gq_ready`` and ``sr_ready`` rise within 80 ``clk`` cycles, after the banks' sweep
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the first ring word is taken at the third rising ``ring_clk`` edge

A ready output can stay high for up to three ``clk`` cycles after ``rst_n`` falls, and a transfer taken
then is discarded. After a core reset every station is inactive and ``CONFIG`` is 0, so the host must
write ``CONFIG`` and set up its stations again before traffic starts. What each reset does to the other
domain is given in the interface, section Resets at the ports.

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
     - the top's core flops and the 20 chains of the four banks and the repacker
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``ring_clk``
     - the ring node and the ring side of the crossing

* Shift runs at 100 MHz on both clocks with ``scan_en`` at 1. The mode ``shift`` holds the scan flops'
  SE pins at 1 by case analysis and times ``scan_en`` itself to the clock gates' test enables, because
  with the gates' own SE held constant their Liberty passes no rising clock edge.
* No chain crosses clocks, and no chain ends on the first stage of a synchronizer.
* ASAP7's scan flop has only an inverted output, so a chain can invert its data. Each chain's length
  and polarity are in the table Measured figures, and the top's chain list is handed over with the
  views.
* Clock gates are ASAP7 integrated clock gates whose test enable is ``scan_en``, so every gated register
  shifts. Only the repacker has clock gates.

Power
=====

VDD and VSS come in on the top's M9 straps, which run north to south, 1.6 um wide, with VDD at x = 5,
15, 25 um and so on and VSS at x = 10, 20, 30 um. M8 runs east to west with the same pitch. The SoC
feeds them from a bump array over the block, with 16 um pads, each centred on a strap of its own rail.

.. list-table:: Bumps (block origin at its lower left corner)
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - bumps
   * - VDD
     - 25 + 50i, i = 0 to 7
     - 25 + 50j, j = 0 to 4
     - 40
   * - VSS
     - 50 + 50i, i = 0 to 6
     - 50 + 50j, j = 0 to 3
     - 28

Static IR drop is at most 3% per rail from the bumps to every cell, with 2.2% for the top's grid and
0.8% for the grid inside each partition. The drop up to the bumps is the SoC's. The derivation of the
pitch is in the specification, section Bump pitch. We planned the engine at about 80 mW at TT, but
the partitions' own measured power already exceeds that (table Measured figures), so the SoC's supply
must be sized from the measured figures.

Hand-off views
==============

``make views`` collects the views in ``build/handoff/`` from the levels' final files. It builds no
level and never reruns a stage, so every level must be built first (``make signoff``, or ``make
LEVEL-views`` for one level). A view that is missing or empty stops it, and so does a top GDS older
than a partition GDS that it holds. The ECO changes the bank and the top built on it, and their views
stand in folders of their own. The repacker is the same before and after.

.. list-table:: Folders
   :header-rows: 1

   * - folder
     - contents
   * - ``mre_top/``, ``mre_top_eco/``
     - the engine before and after the ECO
   * - ``mre_bank/``, ``mre_bank_eco/``
     - the station bank before and after the ECO
   * - ``mre_repacker/``
     - the repacker
   * - ``budgets.txt``
     - port delays of the partitions' SDC and the locked limits of every level, generated
   * - ``SHA256SUMS``
     - a checksum of every file, which also shows the views that the ECO left unchanged

.. list-table:: Files of a level (CELL is ``mre_top``, ``mre_bank`` or ``mre_repacker``)
   :header-rows: 1

   * - file
     - content
   * - ``CELL.gds``
     - layout. The top's GDS contains the partitions' layouts.
   * - ``CELL.v``
     - netlist after scan insertion and routing, without taps, fill and decaps
   * - ``CELL.spef``
     - extracted parasitics. The kit has one set of extraction rules, so one file serves SS and FF.
   * - ``CELL_func.sdc``, ``CELL_shift.sdc``
     - constraints of each mode, resolved on the final layout. They need no environment variable and
       no other file.
   * - ``CELL.lef``
     - abstract of a partition, with pins and obstructions to M6 and supply pins on M6
   * - ``CELL_slow.lib``, ``CELL_typical.lib``, ``CELL_fast.lib``
     - timing model of a partition at SS, TT and FF, each written in a session of its own from the
       mode ``view``, which is ``func`` without a driving cell on the clock port
   * - ``mre_top_scan_chains.txt``
     - the top's chains, one line each: chain and number of flops

The port delays of a resolved SDC count from one register clock pin, the one nearest the mean clock
arrival at SS and FF together. Sign-off resolves the same constraints in one session a corner and can
pick another register, so port slack read with the hand-off SDC can differ from sign-off's by a fraction
of a picosecond (repacker-10's outputs read -6.8 ps against sign-off's -7.3 ps).

The top is handed over without an abstract or a timing model of its own, so the SoC times the engine
from its netlist, SPEF and SDC, with the partitions by their timing models.

The SRAM views are the kit's fakeram models, with Liberty at the typical corner only. Timing through them
is derated by 10%, and the figures that rest on them are estimates.

Partition budgets
=================

The partitions are hardened blocks inside the top and are not placed in the SoC on their own, but
their budgets are part of the top's timing. ``budgets.txt`` gives the port delays as the partitions'
SDC sets them and the locked limits of every level.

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

ECO record
==========

The late change fixes an erratum in the bank. A block ack whose starting sequence number lies behind the
window start (modulo 4096) was rotated over its whole coverage, so its bits behind the window start
landed at the far end of the window. There they acked copies that the block ack does not cover and
failed copies still in flight. After the change only the bits that overlap the window merge.

* The change is in ``mre_bank_align``, the mask logic in the channel between the bank's bitmap
  memories. The merge mask and the failed-copy mask of a block ack that is not ahead of the window
  start take the overlap that the module already forms for reports, which adds one AND-OR cell to
  each of the 256 mask bits.
* The bank is one hardened block, so all four instances (``u_bank0`` to ``u_bank3``) take the change.
  Outline, pins, macro placement and targets are unchanged.
* The change may touch at most 3% of the bank's instances. It touched 0.73% (below).
* The ECO stage (``make mre_bank_eco-views``) works on the routed bank: it adds the 256 AND-OR cells
  beside their mask bits and a buffer tree for their shared select, and also mends the one net of the
  signed-off bank that broke the slew limit (146 loads, split among three more buffers). Every
  frozen cell stays where it was; the whole bank is routed again in detail, and cells on the changed
  paths take faster threshold flavours of the same footprint. Last, the route mend
  (``make mre_bank_eco-mend``) routes the nets of the bank's 16 V1 corner-spacing sites again, where
  a routed via stood 18 nm from a V1 inside a scan flop's own layout; it adds and moves no cell.
* Sign-off before and after: bank-16 reads OPEN with one DRC marker (one of those sites) and 45 slew
  pins on that net; the ECO'd bank (bank-eco-4) reads SIGNOFF PASS.
* The RTL change, the bench's reference model and its directed cases are patches on the frozen sources,
  so the frozen sources still rebuild the signed-off database.

The instance count and sign-off of the changed database are in the column after the ECO of the table
below.

Measured figures
================

Runs are named as in the table of runs of the repository. SS is 0.63 V and 100 C, FF the fast corner
with minimum RC. A row without a figure after the ECO was not run on it.

Release 1.0 is commit 5aa16e3, and it is not signed off (the README lists what is open). Its
``make signoff`` from a clean checkout rebuilt every level as the runs named below, with the same
netlists, DEF, abstracts and Liberty views byte for byte and GDS and SPEF equal apart from their time
stamps, and ``make views`` collected the release's views from that build; the figures below are
those of the release build too (the runs' record Release 1.0).

The tables below are release 1.0's, and they describe the RTL and constraints of that release.
Since then the bank and the repacker have had two design faults repaired (review rows B6 and B7),
and the shift mode's case analysis has moved to the scan flops' SE pins (row L33), because with the
case on ``scan_en`` the registers behind the repacker's clock gates had no clock in ``shift``. The
release's shift figures therefore time only the ungated registers. Every level is being laid out
again on the repaired RTL (the repository's run records, Thirteenth pass), and the README gives the
state of each level. ``make views`` collects the views of whatever runs the build folder holds, and
brings each level up to date first.

.. list-table:: Views and the runs that made them
   :header-rows: 1

   * - folder
     - run
     - note
   * - ``mre_bank/``
     - bank-16
     - the RTL of record (commit 0348264)
   * - ``mre_repacker/``
     - repacker-10
     - 
   * - ``mre_top/``
     - top-9
     - built on bank-16's and repacker-10's final views
   * - ``mre_bank_eco/``
     - bank-eco-4
     - the late change on bank-16 (bank-eco-3), with the route mend of its V1 corner-spacing sites;
       its abstract equals bank-16's byte for byte
   * - ``mre_top_eco/``
     - top-9 on bank-eco-4
     - top-9's database, its GDS streamed with the ECO'd bank's layout

.. list-table:: Figures before and after the ECO
   :header-rows: 1

   * - figure
     - target
     - before the ECO
     - after the ECO
   * - top setup at SS and hold at FF, both modes (in ``shift``, ungated registers only)
     - 0 ps or more
     - +12.7 ps, +3.4 ps (top-9)
     - +12.7 ps, +3.4 ps (top-9 on bank-eco-4)
   * - bank setup at SS and hold at FF
     - 0 ps or more
     - +5.5 ps, +6.7 ps (bank-16)
     - +5.6 ps, +5.3 ps (bank-eco-4)
   * - repacker setup at SS, output budgets
     - 0 ps or more
     - setup passes, outputs -7.3 ps at 2 of 228 (repacker-10)
     - unchanged
   * - flat setup at SS and hold at FF
     - 0 ps or more
     - +5.4 ps, +6.7 ps (top-9 with bank-16 and repacker-10)
     - +5.4 ps, +5.3 ps (top-9 with bank-eco-4 and repacker-10)
   * - flat insertion delay of ``clk`` at SS and FF
     - at most 595 ps
     - 527.7 ps, 334.4 ps (top-9 with bank-16 and repacker-10)
     - 527.7 ps, 334.4 ps (the same)
   * - flat skew of ``clk`` at SS and FF
     - at most 100 ps
     - 103.6 ps (a miss), 78.1 ps (top-9 with bank-16 and repacker-10)
     - 103.6 ps (a miss), 78.1 ps (the same)
   * - static IR drop in the top's grid, VDD and VSS
     - at most 2.2%
     - 0.97% at ``u_bank0``, 2.15% at a spine clock buffer (top-9)
     - 0.97% at ``u_bank0``, 2.15% at the same buffer (top-9 on bank-eco-4)
   * - static IR drop in a partition
     - at most 0.8%
     - bank 0.44% (bank-16), repacker 0.23% and 0.22% (repacker-10)
     - bank 0.44% (bank-eco-4)
   * - power of the sustained workload
     - 
     - bank 28.9 mW (bank-16), repacker 26.2 mW (repacker-10), engine 158.8 mW (top-9)
     - bank 28.9 mW (bank-eco-4), engine 158.9 mW (top-9 on bank-eco-4)
   * - detailed-route violations and LVS shorts
     - none
     - top 0 and 0 (top-9), bank 0 and 0 (bank-16), repacker 2 and 1 (repacker-10)
     - bank 0 and 0 (bank-eco-4), top 0 and 0 (top-9 on bank-eco-4)
   * - scan chains, flops and polarity
     - every chain shifts
     - chains 0 to 6: 3,987 each, inverted. Chain 7: 190, not inverted (scan shift simulation of
       top-9 with bank-16 and repacker-10)
     - the same chains pass on top-9 with bank-eco-4's netlist (the ECO adds no flop)
   * - bank instances changed by the ECO
     - at most 3%
     - 
     - 354 of 48,413 (0.73%): 276 added (256 gates, 17 select-tree buffers, 3 slew-mend buffers), 78
       resized, none removed; fill and taps left out (``scripts/eco_instances.tcl`` on bank-eco-4's
       sign-off)
   * - bank function on the RTL (bench, line and branch coverage, mutants)
     - every run passes, 90% of lines and branches, 85% of mutants and 70% in control
     - 
     - 16 items pass, 100% and 100%, 29 of 30 and 17 of 20 (``signoff/mre_bank_eco.toml`` on the
       patched RTL of record)
