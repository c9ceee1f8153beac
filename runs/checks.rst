###########################################
The project's own checks against bad inputs
###########################################

Each check that the project writes must be seen to fail once on a bad input. This record holds the
runs made so far; a check not listed here has not yet been seen to fail.

Utilization (``scripts/utilization.tcl``)
=========================================

On the bank's own floorplan and tree-stage databases (run bank-7) it passes; given the placed
database as the floorplan, where scan flops and repair have already grown the cell area, it fails
and exits 1::

    UTILIZATION PASS mre_bank floorplan 54.0% (target 54% +/- 1), 37971 cells, 4881.6 of 9040.9 um2
    UTILIZATION FAIL mre_bank floorplan 59.9% (target 54% +/- 1), 43893 cells, 5414.0 of 9040.9 um2

SLVT share (``scripts/vt_share.tcl``)
=====================================

On the tree-stage databases of bank-7, repacker-6 and the trial top-3 it passes; with a copy of the
bank in which every RVT and LVT cell was swapped for its SLVT twin (46,094 swaps, a script outside the
repository) it fails and exits 1::

    VT PASS design SLVT 2.5% (limit 28%), 239721 cells: RVT 203038, LVT 30614, SLVT 6069
    VT FAIL mre_bank SLVT 100.0% (limit 28%), 45744 cells: RVT 0, LVT 0, SLVT 45744
    VT FAIL design SLVT 77.0% (limit 28%), 239721 cells: RVT 49022, LVT 6006, SLVT 184693

These are tree-stage figures. On the final databases of bank-9, repacker-7 and top-4 it passes::

    VT PASS design SLVT 3.5% (limit 28%), 236505 cells: RVT 197714, LVT 30591, SLVT 8200

The script also walks ``clk`` and ``ring_clk`` from their ports through buffers, inverters and clock
gates, and holds every cell on the way to LVT (review row L10). On a top tree stage built with the
LVT-only clock repair it passes; on the same stage before that fix it fails and exits 1::

    VT PASS mre_top clock tree: 497 cells, all LVT
    VT FAIL mre_top clock tree: 8 of 497 cells are not LVT, wire5090 (BUFx6f_ASAP7_75t_SL), wire5089 (BUFx6f_ASAP7_75t_SL), ...

Utilization on the same final databases (the script judges the floorplan figure and reports the final
one)::

    UTILIZATION PASS mre_bank floorplan 54.0% (target 54% +/- 1), 37971 cells, 4881.6 of 9040.9 um2
    UTILIZATION REPORT mre_bank final 61.8%, 45157 cells, 5585.3 of 9040.9 um2
    UTILIZATION PASS mre_repacker floorplan 55.8% (target 56% +/- 1), 30149 cells, 4710.1 of 8437.5 um2
    UTILIZATION REPORT mre_repacker final 64.9%, 36838 cells, 5475.5 of 8437.5 um2

Four-state reset (``scripts/xreset.sh``)
========================================

Seen to fail with the reset of ``ba_ready`` removed in a copy of the RTL (``runs/bench.rst``).

Flat timing (``scripts/flat_timing.tcl``)
=========================================

Its first run, on the final netlists and sign-off parasitics of top-4, bank-9 and repacker-7, fails
in three of its four runs and exits 1, on real misses of this pass::

    FLAT FAIL func slow setup -83.7 ps (TNS -12259.9), hold 11.2 ps (TNS 0.0)
    FLAT FAIL insertion 628.1 ps at sent_valid_reg/CLK (limit 595), earliest 385.5 ps at setup_valid[2]_reg/CLK, over 27890 pins
    FLAT FAIL skew 242.6 ps (limit 100)
    FLAT FAIL func fast setup 201.2 ps (TNS 0.0), hold -42.5 ps (TNS -3793.5)
    FLAT FAIL shift fast setup 676.0 ps (TNS 0.0), hold -43.7 ps (TNS -3874.5)
    FLAT FLAT TIMING PASS shift slow

Every loaded net was annotated in all four runs. The repacker's netlist in these runs carries the
memory clock fault of review row L7, so its figures change once the repacker is rebuilt.

Scan shift (``scripts/scan_shift.sh``)
======================================

On a netlist written from the bank's tree-stage database (run bank-9, after the fixes of review rows
L5 and L6) every chain shifts 256 random bits; in a copy whose chain 0 input was cut (``.SI(scan_in[0])``
of its first flop replaced by ``1'b0``, a sed line outside the repository) the script fails and exits 1::

    SCAN mre_bank: 4484 scan flops on 4 chains
    SCAN PASS chain 0: 1122 flops, 256 bits shifted, not inverted
    ...
    SCAN PASS all 4 chains

    SCAN FAIL chain 0: 129 of 256 bits wrong, and the output repeats the input at no delay
    SCAN PASS chain 1: 1122 flops, 256 bits shifted, not inverted
    ...
    SCAN FAIL mre_bank: a chain lost or inverted bits

Before those fixes the same netlist did not compile (a scan enable buffer named like its net) and
then failed on every chain (a second driver on each ``scan_out``): real faults, both found by this
script. On the final netlists of bank-9, repacker-7 and top-4 every chain shifts: 4 chains of 1,118
to 1,122 flops in the bank, 4 in the repacker, and 8 in the top with 28,059 scan flops in all.

Floorplan and scan targets (``scripts/check_floorplan.tcl``)
============================================================

Two broken copies of the trial top's placed database (chain 0 cut after its first flops, and a chain
re-stitched so that a synchronizer's first stage is followed by an ordinary flop) failed it::

    FAIL flop core_reset_n_reg is on no chain
    FAIL clk chain lengths 0 4106 4106 4106 4106 4106 4106 differ by more than 2%
    check_floorplan: 2 failures

    FAIL chain 6: synchronizer stage u_crossing.u_request_sync.stage\[0\]_reg is followed by
         core_access_word\[23\]_reg, not by its second stage
    FAIL flop core_access_word\[12\]_reg is on no chain
    check_floorplan: 2 failures

Routed nets kept by the swap stage (``flow/swap.tcl``)
=======================================================

The threshold swap stage counts the nets that have wires before and after its swaps and stops if
the count changed. On bank-11's routed database it passes (46,348 nets before and after). A copy of
the stage with the incremental global route of its first version put back around the swaps, run on
the same database, stops::

    Error: swap_bad_tmp.tcl, 145 swap: 46348 nets had wires before the swaps and 42258 after

ECO sources (``make eco-src``)
==============================

With ``eco/bench.patch`` and ``eco/rtl.patch`` it builds ``build/eco/src``. In an exported copy of the
repository whose ``eco/rtl.patch`` expected ``spam`` where ``mre_bank_align`` has ``span``, it stops and
exits 2 without marking the copy applied::

    applying eco/rtl.patch
    patching file rtl/mre_bank_align.sv
    Hunk #1 FAILED at 86.
    1 out of 1 hunk FAILED -- saving rejects to file rtl/mre_bank_align.sv.rej
    make: *** [mk/eco.mk:18: build/eco/src/.applied] Error 1

Floorplan check, utilization listed as open
===========================================

The floorplan check counts a utilization miss as open only while ``signoff/pending`` lists it under
``floorplan_utilization``. On the placed bank of a clean clone of commit 3c027dc (after the B5 fix),
with the pending file of that commit, which has no such row, it fails::

    utilization 55.8% of netlist cells, 61.3% placed, free area 9193.9 um2
    FAIL netlist utilization 55.8%, target 54% within 1 point
    check_floorplan: 1 failures

With the row, the same database reads::

    OPEN netlist utilization 55.8%, target 54% within 1 point (signoff/pending, floorplan_utilization)
    check_floorplan: pass

ECO instance count (``scripts/eco_instances.tcl``)
==================================================

On the ECO of bank-15 (run bank-eco-1) it passes, with the sign-off's [frozen] figures equal to what the two
databases show::

    ECO instances 1429 (added, removed and resized cells, fill and taps left out) of 48377 in
    the signed-off bank: 2.95%, limit 3.0% (1451)
    PASS

With a database that does not exist it stops and exits 1::

    Error: eco_instances.tcl, 73 eco_instances: cannot read /nonexistent/6_final.odb

On a hand-edited copy of bank-13 (all fill removed, one unconnected OA21 added, one INVx1 resized
and one hold buffer removed) the sign-off's frozen check counts no added cell, because the new
cell has no connection, and the script fails on the difference and exits 1::

    logic               1          1          1
    fill                0      45749          0
    sign-off            0          1          1
    FAIL cells added: sign-off counts 0 and the databases show 1 logic cells

The same run shows that the sign-off's figures leave the 45,749 fill and decap cells out.

Flat timing after the ECO (``scripts/flat_timing.tcl`` with ``FLAT_BANK`` and ``FLAT_TOP``)
===========================================================================================

The script takes each level's sign-off folder by name, so that the run after the ECO reads the
ECO'd bank's (``mre_bank_eco``) and the top's on it (``mre_top_eco``). Named after a folder that
does not exist, it fails on every file it misses and exits 1 (``FLAT_BANK=mre_bank_missing``,
func, slow, on this pass's build)::

    FLAT sign-off folders: mre_bank_missing, mre_repacker, mre_top under build/signoff
    FLAT FAIL netlist build/signoff/mre_bank_missing/layout/final.v is missing
    FLAT FAIL 4 instances have no Liberty cell or netlist
    FLAT FAIL SPEF build/signoff/mre_bank_missing/parasitics/SS.spef for u_bank0 is missing
    FLAT FLAT TIMING FAIL func slow: 7 failed

Clocked scan flops in flat timing (``scripts/flat_timing.tcl``)
===============================================================

The script counts the scan flops whose clock pin sees a clock edge and fails if any has none. On
the sign-off folders of bank-19, repacker-14 and top-15 it reads 28,127 of 28,127 in all four runs.
Run from a scratch folder whose ``constraints/mre_top.sdc`` is a copy with the ``shift`` case put back
on the ``scan_en`` port in place of the flops' SE pins (the fault of review row L33; the other
folders are links to the repository's), in ``shift`` at the slow corner, it fails and exits 1::

    FLAT FAIL 24556 of 28127 scan flops receive a clock
    FLAT FLAT TIMING FAIL shift slow: 1 failed

Route retry of the ECO (``eco/flow/unroute.tcl``)
=================================================

The retry must never route again unchanged. Given a log with no DRT-1231 line it stops and exits
1::

    Error: unroute.tcl, 25 unroute: /tmp/route_ok.log names no pin under DRT-1231

Given the two DRT-1231 lines of the stopped route of run bank-eco-2, on bank-eco-3's inserted
database, it takes the wires off that pin's net (the first version took the pin's name without the
log's escapes and stopped with ``no instance for pin``; it now tries both forms)::

    unroute: wires of _04342_ taken off (pin u_ba_buffer.entry\[150\]_reg/D)
    unroute: 1 pins named, wires of 1 nets taken off

V1 corner-spacing sites (``flow/v1_space.py``)
==============================================

This is the route mend's list of sites, not a layout check (sign-off judges the layout), but the mend
rests on it finding every site. On bank-eco-3's final DEF, where sign-off's deck flagged one V1.S.2
marker at (95.08, 2.10) um, its first version read no site at under 23 nm: it counted only cuts apart
on both axes, and that cut's edges lie in line with the flop's own cut. The version of record lists
it with 15 more::

    scan_enable_0_21 95085 2115 wr_data\[10\]_reg SDFHx4_ASAP7_75t_SL 95058 2070 95076 2088 18.0
    cuts 162366 checked in 4488 cells with V1 shapes, 791 within 30 nm diagonally

On bank-eco-4, after the mend, it reads no cut under 23 nm. A DEF or LEF that it cannot read, or a
DEF with no routed V1 cut, stops it with an error, and the mend stage stops when its summary line is
missing.
