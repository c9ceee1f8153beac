############################################
Bank ECO: block acks behind the window start
############################################

The late change makes a block ack that is behind the window start merge and check only its overlap
with the window. The RTL patch (``eco/rtl.patch``) changes ``mre_bank_align`` alone, so that
``merge_mask`` and ``check_mask`` become ``report_mask | (span & ahead)``. The frozen module already
has every term of that at its ports: ``check_mask`` is the span, ``report_mask`` the clip and
``ahead`` the class. We therefore leave the module's 4,361 cells in place and drive the loads of
the two changed outputs from one new gate a bit:

* ``eco/flow/synth.tcl`` finds the changed output bits by proof against the patched module (512 of
  1,026: all of ``merge_mask`` and ``check_mask``), proves the frozen module with
  ``mre_bank_align_eco`` on its outputs equal to the patched one at all 1,026 bits, and maps the
  ECO logic as the level's synthesis maps. It gives 256 AO21x1 cells.
* ``eco/flow/eco.tcl`` runs on the signed-off ``6_final.odb``. It cuts the changed outputs, inserts
  and connects the cells by odb, places them with every frozen cell LOCKED, reroutes only the
  touched nets, repairs and fills. ``flow/drt.tcl`` and ``flow/finish.tcl`` then route, finish and
  write the views, as for the bank itself.

Trial on bank-13
================

Bank-13 has no kept module, so we tried the stage on a copy of its database with a stand-in port
map (256 mask nets of the merge) and an ECO room added by hand. Two faults came out of it.

* Global routing from a routed database. ``global_route -end_incremental`` on the 2,028 touched
  nets sat in ``FastRouteCore::mazeRouteMSMD`` for more than ten minutes, also with three
  congestion iterations and ``-allow_congestion``, and also with no layer adjustment. The loaded
  guides read as overflowed. With ``-infinite_cap`` the same nets routed in under a second, so the
  ECO's nets are routed that way and the detailed router resolves what they cross.
* Repair on global-route estimates stopped with
  ``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_66032_/Y'``, and with every
  frozen instance dont_touch it stopped with ``[ERROR RSZ-3006] Failed to insert buffer before
  loads``. Repair now uses placement estimates, and only the frozen cells away from the touched nets
  and the untouched nets are dont_touch.

With all fill removed and placed again, the trial's detailed route started from 86,780 violations,
and an OpenROAD session checking the same database was killed for memory. The stage now takes
fill out only around the cells that it places, so the frozen wires keep the fill they were routed
beside. The trial route was stopped there.

Rebuilt bank
============

On the rebuilt bank (kept align module, commit 8656963) the port map showed one more thing:
synthesis drives ``merge_mask`` from ``check_mask`` through a buffer, and the bank's own timing
repair had removed those 256 buffers, so both outputs are one net. The stage follows the buffer
in the frozen netlist and cuts that net once. The align module's cells had also been spread over
about 56 by 28 um, while the ECO room is 24 by 14 um. With the gates held in the room the worst path
was 70 ps worse after a repair that resized 641 frozen cells, so each gate now starts beside the
driver and loads of its own bit.

::

    ECO 256 cells added, 512 outputs cut, 0 passed through
    ECO 0 frozen cells swept
    ECO 6431 fill cells removed around 256 cells
    ECO repair added 9 cells and resized 2 frozen cells

The detailed route kept every untouched wire through its first three passes and ended with two
M3 spacing markers beside a VDD strap at (17.8, 5.7 and 6.2) um, where the signed-off bank's
route had left 121. Extraction then showed what the placement estimates had not: the AO21 adds
41 ps to the span path into the failed-copy registers::

    worst slack max -76.5        (6_final of the ECO before the swap, extracted, SS)
    u_merge.u_align_eco/_5_/Y (AO21x1_ASAP7_75t_R)   41.1 ps   ->  a3_failed[249]_reg/D

The level's threshold swap (``flow/swap.tcl``) now runs on the routed ECO as it does on the bank,
and brought the figures back to the signed-off bank's::

    SWAP pass 1: 265 endpoints within 5 ps, 1549 cells swapped
    SWAP 1285 cells faster, 0 restored for hold
    worst slack max -56.1
    tns max -505.8

.. list-table:: Signed-off bank and ECO (extracted, SS)
   :header-rows: 1

   * - figure
     - signed-off bank
     - ECO before swap
     - ECO
   * - setup WNS
     - -55.4 ps
     - -76.5 ps
     - -56.1 ps
   * - setup TNS
     - -0.50 ns
     - -5.96 ns
     - -0.51 ns
   * - hold WNS
     - 7.7 ps
     - 7.8 ps
     - 7.8 ps
   * - detailed routing violations
     - 121
     - 2
     - 2
   * - placed cells (no fill, decap or tap)
     - 48,377
     -
     - 48,642

``scripts/eco_instances.tcl`` takes the [frozen] figures of the ECO's sign-off run against the
signed-off database, and checks them against both databases by instance name::

    kind            added    removed    resized
    logic             265          0       1164
    fill              213        309        620
    tap                 0          0          0
    sign-off          265          0       1164
    ECO instances 1429 (added, removed and resized cells, fill and taps left out) of 48377 in
    the signed-off bank: 2.95%, limit 3.0% (1451)

The threshold swaps are 1,162 of the 1,429, so the count is only 22 under the limit. A swap
confined to the paths through the ECO's own cells, or the ECO logic mapped on the SLVT flavour,
would leave more room.

Run times on the shared machine (four threads): ECO logic 21 s, insertion with repair and fill
140 s, detailed route 7,599 s (of which pin access 391 s), swap, finish and views 465 s, GDS 7 s.
A first detailed route was killed for memory at 15.5 GB while two other levels were routing.

Sign-off
========

``signoff run signoff/mre_bank_eco.toml --only logic,timing,layout,decks,project`` on the ECO gave 18
checks passed. Among them are equiv (the ECO's netlist against the patched bank synthesized
whole), rtl (against the patched RTL), frozen (ports, pins, pin order, outline, placement and
clock tree, 6 of 6), structure, lvs, drc, clocks, sdc and the goal of at most 3% changed cells
(``eco_changed_pct=2.9539``). What failed:

* slack: ``setup/func/SS: -0.09638 ns``, ``a2_sn[7]_reg/QN`` to ``a3_failed[82]_reg/D``, 138 of
  9,614 endpoints. The path runs from ``ahead`` through ``wire16447``, ``wire16445``,
  ``load_slew16444`` and ``load_slew16443`` (four BUFx16f in a chain, 270 ps) into the ECO's
  AO21. The frozen bank misses by 24.5 ps on 3 endpoints in the same run, so the ECO costs 72 ps.
* routing: the two M3 spacings above.
* electrical: 32 pins over the slew limit at SS, the same pins and figures as the frozen bank.
* power and ir: the workload run fails on the final netlist ("only 0 intake cycles counted"), as
  the bench does on the frozen bank at this commit.
* record: no row for mre_bank_eco in ``runs/signoff.csv`` yet.

Not done or not checked
=======================

* The ECO's setup miss is not mended. The next round builds a fanout tree for ``ahead`` by gain
  (``repair_design -buffer_gain``) or by clusters of the AO21 cells, and routes again, about two
  hours on this machine.
* The top on the ECO'd bank is not built or signed off here: its GDS rule and
  ``signoff/mre_top_eco.toml`` need the top's routed database on the rebuilt bank. The ECO'd
  bank's abstract is byte for byte the signed-off one, so the top's database stands.
* The function groups (bench, gate simulation, coverage, mutants) were not run in this run.
* ``make signoff`` from a clean checkout was not run. The stages were run by their make targets
  on a copy of the rebuilt bank's build, with the frozen files held by ``make -o``.
