############################################
Bank ECO: block acks behind the window start
############################################

The late change makes a block ack that is behind the window start merge and check only its overlap
with the window. The RTL patch (``eco/rtl.patch``) changes ``mre_bank_align`` alone, so that
``merge_mask`` and ``check_mask`` become ``report_mask | (span & ahead)``. The frozen module already
has every term of that at its ports: ``check_mask`` is the span, ``report_mask`` the clip and
``ahead`` the class. We therefore leave the module's cells in place and drive the loads of the two
changed outputs from one new gate a bit:

* ``eco/flow/synth.tcl`` finds the changed output bits by proof against the patched module (512 of
  1,026: all of ``merge_mask`` and ``check_mask``), proves the frozen module with
  ``mre_bank_align_eco`` on its outputs equal to the patched one at all 1,026 bits, and maps the
  ECO logic as the level's synthesis maps. It gives 256 AO21x1 cells, all sharing ``ahead``.
* ``eco/flow/eco.tcl`` runs on the signed-off ``6_final.odb``. It cuts the changed outputs, inserts
  and connects the cells by odb, places each gate beside its own bit with every frozen cell LOCKED,
  builds a buffer tree for the shared select, reroutes only the touched nets, repairs, judges the
  result at global route, swaps thresholds on the ECO's own failing paths and fills.
* ``flow/drt.tcl`` routes, ``eco/flow/swap.tcl`` swaps again on the ECO's paths with extracted
  parasitics, and ``flow/finish.tcl`` finishes and writes the views, as for the bank itself.

``signoff/mre_bank_eco.toml`` judges the result whole: the function groups on the patched copy
under ``build/eco/src``, and the layout against the signed-off database with a [frozen] table and
a goal of at most 3% changed cells.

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

First ECO trial on bank-15 (bank-eco-1)
=======================================

Bank-15 keeps the align module whole (flow of commit 8656963, RTL 0a043d9). Its port map showed
that synthesis drives ``merge_mask`` from ``check_mask`` through a buffer, which the bank's own
repair had removed, so both outputs are one net. The stage follows the buffer in the frozen
netlist and cuts that net once. The module's cells are spread over about 56 by 28 um, while the
ECO room is 24 by 14 um. With the gates held in the room the worst path was 70 ps worse after a
repair that resized 641 frozen cells, so each gate starts beside the driver and loads of its own
bit.

The stage added 265 cells (256 AO21, and repair's six BUFx16f and three BUFx2) and the route left
two M3 spacing markers. The level's whole-block threshold swap then ran on the routed ECO
(1,285 cells faster), and the sign-off (``--only logic,timing,layout,decks,project``) passed
equiv, rtl, frozen (6 of 6), lvs, drc and the 3% goal (2.95%), and failed setup::

    setup/func/SS: -0.09638 ns, a2_sn[7]_reg/QN to a3_failed[82]_reg/D; 138 of 9614 endpoints miss, by 5.95 ns in all

The path runs from ``ahead`` through ``wire16447``, ``wire16445``, ``load_slew16444`` and
``load_slew16443``, four BUFx16f in a chain (270 ps), into the ECO's AO21. The frozen bank misses
by 24.5 ps on 3 endpoints in the same run.

Cause
=====

``ahead`` is one net to all 256 gates, beside their own bits across the module. Left to
``repair_design`` on placement estimates, it became a chain: each BUFx16f drives about 40 gates
and the next buffer. Placement estimates showed nothing of it (-7.3 ps after repair, the frozen
bank's own worst path), and neither did the flow's session on extracted parasitics. That session
named the ECO's cells and nets with a slash after the prefix (``u_merge.u_align_eco/_145_``),
which reads as a level of hierarchy, so ``read_spef`` annotated none of the ECO's nets
(``STA-1650 net u_merge.u_align_eco/merge_mask[2] not found``) and kept their estimates. Its
-56.1 ps after the swap therefore left out the ECO's own wires, which sign-off, reading the layout
flat, did not.

The swap hid the rest: it exchanged 1,164 frozen cells for faster flavours across the whole block,
which left the instance count 22 under the 3% limit, and still did not close the chain's paths.

Fix (bank-eco-2)
================

* ``eco/flow/eco.tcl`` gives every input that the ECO logic shares among more than 16 new gates a
  balanced buffer tree before repair. The loads are halved across the longer side of their box
  until each group has 16 at most, and each group's buffer starts at its centroid. The buffers are
  grouped the same way up to one root on the frozen net. For ``ahead`` that is 16 BUFx4f, each
  driving 16 gates, under one BUFx12f. Nothing in it names a cell or place of the bank, so the
  same stage runs on a rebuilt bank.
* New cells and nets are named with a dot after the prefix (``u_merge.u_align_eco.fanout_4``), as
  flattened names are, so that a SPEF read back annotates them.
* The level's whole-block swap no longer runs in the ECO. ``eco/flow/swap_paths.tcl`` swaps only
  the drivers on setup paths through the ECO's own cells within 10 ps, with the level's hold guard
  of 25 ps and restore. It runs in the stage at global route and again after the route on
  extracted parasitics (``eco/flow/swap.tcl``).
* The stage is judged at global route. Both stage scripts were run on bank-15 to the end of the
  insertion, the first with the global-route report added in a scratch copy::

    bank-eco-1 stage   16    41.5   33.5   73.5  941.0 v load_slew16443/Y (BUFx16f_ASAP7_75t_SL)
                        3    2.2    25.2   77.8 1018.8 v u_merge.u_align_eco/_189_/Y (AO21x1_ASAP7_75t_SL)
                                                  -6.6   slack (VIOLATED)
    bank-eco-2 stage   16   41.0   45.7   62.7  801.9 v u_merge.u_align_eco.fanout_16/Y (BUFx12f_ASAP7_75t_L)
                       16   16.2   44.2   71.1  873.0 v u_merge.u_align_eco.fanout_4/Y (BUFx4f_ASAP7_75t_L)
                        3    2.2   30.2   56.8  929.8 v u_merge.u_align_eco._145_/Y (AO21x1_ASAP7_75t_R)
                                                  80.5   slack (MET)

.. list-table:: ECO stage on bank-15, SS, before the detailed route
   :header-rows: 1

   * - figure
     - bank-eco-1 stage
     - bank-eco-2 stage
   * - cells added
     - 265
     - 273 (256 AO21, 16 BUFx4f, 1 BUFx12f)
   * - frozen cells resized by repair
     - 2
     - 2
   * - setup WNS, placement, before repair
     - -571.3 ps
     - -23.4 ps
   * - setup WNS, placement, after repair
     - -7.3 ps
     - -7.3 ps
   * - setup WNS, global route
     - -6.6 ps
     - +11.2 ps
   * - setup TNS, global route
     - -52.0 ps
     - 0
   * - worst path through the ECO's cells, global route
     - -6.6 ps
     - +80.5 ps
   * - select, driver output to gate input
     - 208 ps (four BUFx16f)
     - 134 ps (BUFx12f, BUFx4f)
   * - hold WNS, global route
     - -13.9 ps
     - -13.9 ps
   * - cells swapped at global route
     - none (no such step)
     - 0 (no ECO path within 10 ps)

The -7.3 ps after repair is the frozen bank's path into ``u_ba_buffer.entry[544]_reg``, and the
hold figure at global route is the frozen bank's inputs of ``u_sent.u_macro`` (``wd_in[151]``,
-13.9 ps), which the ECO does not touch. On paths through the ECO's cells hold is +93.6 ps at
global route. The committed stage was run twice and gave the same change list.

Route of bank-eco-2
===================

``make mre_bank_eco-route`` ran the level's route script on the stage's database at 8 threads. Pin
access took 8 minutes, and the violations after each pass fell as on bank-eco-1::

    2857 1691 1372 310 141 108 87 86 70 69 60 60 13 13

In the last pass (the fifteenth, at 90% with 9 violations left, 98.8 minutes in) the router stopped
on a frozen register that the ECO does not touch, and the stage wrote no database::

    [ERROR DRT-1231] Pin u_ba_buffer.entry\[150\]_reg/D does not have access point
    make: *** [mk/eco.mk:83: build/mre_bank_eco/5_route.odb] Error 1

The register sits in the corner of the block-ack input pins, where bank-15's own route left its
121 violations. A shorter trial route of five passes on the same database, for extracted timing
of the ECO's paths, was terminated from outside after 19 minutes (pass 0 done, 2,857 violations)
while two other levels were routing on the machine. So no part of bank-eco-2 has been routed,
extracted or signed off.

Instance count
==============

The stage's change list of bank-eco-2 holds 273 added cells and 2 resized frozen cells (threshold
flavours taken by repair), with nothing removed, which is 275 changed cells, 0.57% of bank-15's
48,377 placed cells (fill, decap and taps left out), against 1,429 (2.95%) in bank-eco-1. The swap
after the route can only add resized cells on the ECO's own paths. ``scripts/eco_instances.tcl``,
which counts added, removed and resized cells from the [frozen] figures of the ECO's sign-off
and checks them against both databases, has nothing to count until the ECO is routed and signed
off (below).

Run times (bank-15, shared machine): ECO logic and patched synthesis 87 s, insertion with tree,
repair, global route and fill about 160 s at four threads, detailed route 98.8 minutes at eight
threads until it stopped.

Sign-off
========

``signoff run signoff/mre_bank_eco.toml --only design,bench -j 4`` gave SIGNOFF PARTIAL with
design (14 of 14 items) and bench (15 of 15, 321 s) passed on the patched copy. The bench includes
the twelfth run (``low_station_ids``), which the frozen bench gained after the ECO design was
written and which the ECO designs now list too. The layout groups were not run, because the stage
has no final database, and ``scripts/eco_instances.tcl`` on that partial report stops and exits 1::

    Error: eco_instances.tcl, 41 eco_instances: .../so_eco/report.json has no figure cells_added

ECO on bank-16 (bank-eco-3)
===========================

Bank-16 is the bank of record (RTL 0348264, flow faf78cc). Its own sign-off reads OPEN with one
DRC marker and 45 slew pins on one net, which a BUFx24 drives to 146 gates (review row L25). The
stage was run on it with three additions, each from a run of this record.

* Slew mend (row L25). The ECO's detailed route runs over the whole die anyway, so the stage also
  mends that net: a frozen net with more than 128 loads keeps its driver for one group of at most
  40 loads, and each other group gets a BUFx12f driven from the driver's own input. The first
  attempt started each buffer at its group's centroid, which lay on a memory, and the legalizer
  stopped (``DPL-0036`` at ``u_merge.u_align_eco.mend_0``); the buffers now start on the load
  nearest the centroid. The mend buffers count as added cells.
* Route retry (row L26). When the route stops on DRT-1231, ``eco/flow/unroute.tcl`` takes the wires
  off every net on the cells that the log names and the route runs once more. It was not needed on
  bank-16.
* Threshold swap one cell at a time. The first swap after the route exchanged every driver on every
  path through the ECO within 10 ps: 1,561 cells for 220 endpoints, which with the 277 cells of the
  insertion would have been 3.8% of the bank. The swap now mends each failing endpoint, worst first,
  by exchanging the driver with the largest stage delay on its current worst path and timing it
  again, until the path meets the margin.

The stage's lines (``make mre_bank_eco-views``)::

    ECO 256 cells added, 512 outputs cut, 0 passed through
    ECO fan-out tree on u_merge.ahead: 256 loads, 2 levels, at most 16 loads a buffer
    ECO 17 fan-out buffers added
    ECO mend on net12297: 146 loads behind BUFx24_ASAP7_75t_L, 4 groups of at most 40
    ECO 3 mend buffers added
    ECO repair added 0 cells and resized 1 frozen cells
    (global route)  worst slack max 10.6, min -18.0 (frozen inputs of u_wstate.u_macro)
    ROUTE violations 0                       (8 passes, 32 minutes at 8 threads, after 4.5 of pin access)
    (extracted)     worst slack max -68.4, tns -3238.0
    SWAP pass 1: 220 paths through the ECO within 10 ps, 80 cells swapped
    SWAP 77 cells faster
    (extracted)     worst slack max -1.1, tns -1.3 (fc_data[58] against the flow's output budget,
                    20 ps tighter than sign-off's)

The route loses about 60 ps against the global-route estimate on the ECO's paths, as the bank's
own route does (bank-16: -10.2 ps at global route, -64.6 ps extracted before its swap). The worst
extracted path runs from ``a2_sn_last[2]_reg`` through the frozen window compare of
``u_merge.u_align`` (two BUFx2 with 11 and 12 loads and an OR2x2 with 10, slews of 116 to 174 ps)
into the ECO's AO21 and on to ``a3_failed[147]_reg``; the swap took those frozen drivers to faster
flavours first. The abstract of the ECO'd bank equals the frozen one byte for byte (``cmp``), so
the top's database stands.

Sign-off of bank-eco-3 (``signoff run signoff/mre_bank_eco.toml -j 4``)::

    PASS  frozen       6 of 6 items passed (ports, pins, pin order, outline, placement, clock tree)
    PASS  lvs, equiv, routing, electrical, slack, bench (15 of 15), coverage, mutants, gatesim,
          power (28.9 mW), ir, goals (eco_changed_pct 0.73, limit 3)
    FAIL  drc          fail rule/V1.S.2: 1 ... at (95.08, 2.10) in mre_bank
    ERROR record       runs/signoff.csv has no row for mre_bank_eco: run once with --record
    SIGNOFF FAIL mre_bank_eco (not signed off): 28 passed; failed: drc, record
    figures: setup_slack_ns=0.005619 hold_slack_ns=0.005275 power_mw=28.906 eco_changed_pct=0.73121

The slew pins of bank-16 are gone (electrical 13 of 13), and setup and hold stand where bank-16's
did (+5.5 and +6.7 ps). The one DRC marker is bank-16's own, at the same coordinates: a routed
VIA12 at (95.076, 2.106) um whose corner lies 18 nm from a V1 inside the layout of an
SDFHx4_ASAP7_75t_SL (the deck wants 23 nm between V1 corners with an M2 end cap). The flop's
abstract carries that V1 as an obstruction, but the router's rules do not hold the corner rule, and
the reroute of the whole die chose the same access again. ``record`` needs a run with
``--record``, which was made next from the same files and with the DRC marker listed in
``signoff/pending`` (``signoff run signoff/mre_bank_eco.toml -j 4 --record``)::

    SIGNOFF OPEN mre_bank_eco (not signed off): 28 passed; open: drc

Change list: 276 added cells (256 gates, 17 tree buffers, 3 mend buffers), 1 frozen cell resized by
repair and 77 by the swap after the route, nothing removed: 354 cells, 0.73% of bank-16's 48,413
placed cells. ``scripts/eco_instances.tcl`` reads the [frozen] figures of the sign-off run:

    kind            added    removed    resized
    logic             276          0         78
    fill              184        321        564
    sign-off          276          0         78
    frozen cells moved 0
    ECO instances 354 (added, removed and resized cells, fill and taps left out) of 48413 in the
    signed-off bank: 0.73%, limit 3.0% (1452)
    PASS

(The sign-off counts 78 resized cells where the stage's lists hold 1 and 77: one cell that repair
resized was also swapped.)

Top on the ECO'd bank
=====================

The ECO leaves the bank's abstract equal to bank-16's byte for byte, which make checks before the
top's GDS is streamed again with the ECO'd bank's layout (``make mre_top_eco-gds``). The top's
database is top-9's, copied into ``build/mre_top_eco``. ``signoff run signoff/mre_top_eco.toml -j 4
--record``, with the ECO'd bank's Liberty at each corner and its whole run for power::

    SIGNOFF OPEN mre_top_eco (not signed off): 26 passed; open: frozen, drc, electrical, levels
    slack       setup +12.7 ps at SS, hold +3.4 ps at FF, both modes (as top-9 on bank-16)
    lvs, routing, macros, equiv, rtl, bench (16 of 16), coverage, mutants, gatesim pass
    power       158.86 mW; ir 0.97% VDD, 2.15% VSS
    frozen      error run: frozen.start is the final layout itself
    drc, electrical, levels  top-9's 30 V1 corner spacings and 3 slew pins, the partitions' runs

The tool will not judge a [frozen] table whose start has the content of the layout it judges, and
the late change leaves the top's database unchanged by design. That item is listed with a
``tool:`` reason, and make's comparison of the abstracts stands in for it. The first attempt named
the top's own database in [files] and stopped the same way; the copy did not change that, since
the tool compares content.

Route mend (bank-eco-4)
=======================

The marker above was one of 16 such sites in the bank (``flow/v1_space.py``). The route mend stage
(``flow/mend.tcl``, run by ``make mre_bank_eco-mend`` after the ECO's swap) routed their nets again
around V1 obstructions, with one retry on DRT-1231, and left no site and no route violation; it adds,
removes and moves no cell, so the instance count stands. ``signoff run signoff/mre_bank_eco.toml``
on the result reads SIGNOFF PASS (run bank-eco-4; record in ``route.rst``, Ninth pass). The top on
it is below.

Not done or not checked
=======================

* The ECO's own route retry on DRT-1231 (``eco/flow/unroute.tcl``) has not been exercised:
  bank-16's ECO routed without it. The mend's retry, which works the same way, ran in bank-eco-4.
* The top on the ECO'd bank is the top's own database (top-9) with the ECO'd bank's GDS and Liberty.
  Its [frozen] table cannot be judged by the tool when the database has not changed (pending row
  ``mre_top_eco:frozen``).
