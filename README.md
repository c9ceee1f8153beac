# Boarfish-MRE

Boarfish-MRE is the multicast retry and block-ack repacking engine of a Wi-Fi 7 access point MAC. It
tracks block acks for 256 stations in four identical station banks, turns the copies that a station
missed into retries, and packs retries and fresh group frames into A-MPDU descriptors for the transmit
scheduler. It is built in ASAP7 at 960 MHz as a top level (`mre_top`) with a station bank (`mre_bank`)
hardened once and placed four times, a repacker partition (`mre_repacker`) and 17 SRAM macros. The SoC
carries one engine per radio.

<img src="runs/pictures/mre_top_route.png" width="560" alt="mre_top routed (run top-15, on bank-19 and repacker-14): four banks about the spine, the repacker and the group-frame table at the east end">

**Status: release 1.0 is commit 5aa16e3, and it is not signed off.** One `make signoff` from a
clean checkout of that commit rebuilt every level as its run of record (bank-16, repacker-10, top-9
and, after the ECO, bank-eco-4) and read the ECO'd bank's **SIGNOFF PASS** and every other level OPEN
on listed misses (`runs/release.rst`).

Since the release, two design faults and one constraint fault were repaired (review rows B6, B7 and
L33): a deactivation no longer waits for the repacker to take another station's runs, a budget stop
no longer leaves discarded runs in the queue (RTL and tests at commit 1201e0c), and in `shift` the
case analysis sits on the scan flops' SE pins, so that the registers behind the repacker's clock
gates are clocked and timed (commit b30fdf0). Every level is therefore laid out again in the
thirteenth pass (`runs/route.rst`, Thirteenth pass), by make stage by stage in one build folder,
and the layouts and figures of earlier passes no longer describe the design. The fourteenth pass
(`runs/route.rst`, Fourteenth pass) made the repacker's build fit a session again and closed it. The
levels stand as follows:

- **mre_bank** (bank-19, on the repaired RTL, with the memory clock buffers on a ground strap,
  review row L34): **SIGNOFF PASS**, 28 passed: setup +5.9 ps, hold +6.8 ps, IR 0.39%, 28.9 mW.
  Bank-18 before that change failed only IR (VSS 0.823% against 0.8%).
- **mre_bank_eco** (bank-eco-6, the late change on bank-19): **SIGNOFF PASS**, 29 passed: setup
  +5.8 ps, hold +5.0 ps, IR 0.39%, 28.9 mW, [frozen] passes against bank-19, 413 changed cells
  (0.86% of the bank, limit 3%).
- **mre_repacker** (repacker-14): **SIGNOFF PASS**, 28 passed: setup +6.3 ps (func) and +12.0 ps
  (`shift`) at SS, hold +4.7 ps at FF, IR 0.23%, 26.2 mW, with every gated register clocked in
  `shift` and the clock gates' SE pins timed against 30% of the shift period (review row L35).
  Repacker-13 before the route mend's port-buffer merge failed one output by 1.6 ps.
- **mre_top** (top-15, on bank-19 and repacker-14): **SIGNOFF PASS**, 29 passed: setup +18.2 ps at SS, hold +8.8 ps at FF in both modes, IR 1.45%, 158.6 mW, DRC clean. Top-13 before it
  failed on static IR drop (VSS 2.39%) and one clock pin's slew at TT (61.5 ps against 60 ps); the
  top's straps now run one row nearer above and below each partition, and a leaf pad buffer stands
  at its sinks. (Top-14 took the IR mend as cut rows instead; its global route's setup repair did
  not converge and it was stopped.)
- **mre_top_eco** (top-15 on bank-eco-6): SIGNOFF OPEN, 29 passed, open only on [frozen], the `tool:` row below (signoff stops the check with "frozen.start is the final layout itself"; retried on top-15, the same message).
- Flat timing, both modes at SS and FF, before and after the late change: **PASS** in all eight runs
  (func SS setup +5.9 ps, +5.8 ps after the ECO; hold +3.1 ps at FF; insertion 520.8 ps, skew
  98.7 ps), with 28,127 of 28,127 scan flops clocked in each, so every register behind a clock gate
  is timed in `shift`.
- Own scripts on the current RTL and runs: the four-state reset passes (500 cycles, commit d13ec96),
  scan shift passes on bank-19, repacker-14 and top-15 (8 chains, before and after the ECO), the
  SLVT share is 4.1% (limit 28%), the ECO's instance count is 0.86%, and the bank's
  floorplan utilization reads 54.6% before the scan swap and 55.3% after it, against 54% within a point (a listed miss). The flat timing
  script's count of clocked scan flops passes and was seen to fail with the case back on `scan_en`
  (`runs/checks.rst`).

The misses that stand are listed in `signoff/pending` and below, each after the attempts named.


| listed miss | best figure (run) | cause, as far as read | attempts that did not close it |
|---|---|---|---|
| one bank's extraction rate | one bank alone: 1,333 runs per 1000 cycles with full beats, and block acks that fail a copy taken at 331 per 1000 cycles (one beat) or 167 (two beats), against four failed copies a cycle and 500 block acks per 1000 cycles in each bank (port probe on commit 1201e0c, `runs/bench.rst`) | a run beat needs two of the intake buffer's three credits, so one bank alone sends a pair of beats every 6 cycles (review row B1); four banks together reach the 4000 runs per 1000 cycles of the queue intake | none: a deeper intake buffer would cost about 280 flops per bank per entry |
| bank: starting utilization | 55.3% after the scan swap, 54.6% before it, against 54% within a point (bank-19) | the RTL grew after the outline froze (rows R15, B5, B6, `mre_bank_align` kept whole) | none: the outline is a locked goal |
| top on the ECO'd bank: [frozen] | not judged (top-15 on bank-eco-6: signoff stops the check; the other 29 checks pass) | `tool:` signoff stops with "frozen.start is the final layout itself", since the ECO leaves the top's database as it is | retried with signoff 1.6d (ninth to fourteenth passes); make's byte comparison of the ECO'd bank's abstract with the frozen one stands in |
| repacker mutant 91 | survives the draw (`mre_repacker_reports.sv:68`, bit 0 of the open run's expected SN) | it splits one transmit report into two that leave the bank in the same state; two trial cases did not show the extra report (`runs/bench.rst`) | `report_room` with two-copy runs, long fresh runs at 50% `ds` stalls |

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1041.6 ps (960 MHz) at SS, within 5% at placement | sign-off, SS, extracted: bank setup +5.9 ps, hold +6.8 ps at FF (bank-19, SIGNOFF PASS, RTL 1201e0c); ECO'd bank +5.8 ps, +5.0 ps (SIGNOFF PASS) (bank-eco-6); repacker +6.3 ps, +4.7 ps (repacker-14, SIGNOFF PASS); top +18.2 ps, +8.8 ps (top-15, SIGNOFF PASS); flat +5.9 ps, hold +3.1 ps at FF (+5.8 ps after the ECO) | runs/route.rst (Thirteenth and Fourteenth passes) |
| block acks merged per bank | at least 500 per 1000 cycles | 500 | bench `sustained_workload` |
| queue intake | at least 4000 runs per 1000 cycles | 4000 (all four banks loaded) | bench `sustained_workload` |
| descriptors | at least 1000 per 1000 cycles | 1000 (16 users of 3 copies) | bench `sustained_workload` |
| first failed copy to a queue | at most 13 cycles | 10 (rests on the stated request-path constant) | bench `sustained_workload` |
| bank size | about 20,000 cells | 40,112 cells after synthesis (bank-19, with `mre_bank_align` kept whole), 47,805 placed and routed | runs/route.rst, review rows L11, L12 and L16 |
| repacker size | about 20,000 cells | 29,865 cells | repacker-14 |
| top logic size | about 12,000 cells | 14,144 cells | top-15 |
| starting utilization | 54% bank, 56% repacker | bank 54.6% before the scan swap and 55.3% after it (listed miss), repacker 56.5% in the frozen outlines | `scripts/utilization.tcl` on bank-19 and repacker-14 (final 65.5%), `scripts/check_floorplan.tcl` on bank-19's placement |
| die aspect | about 1.6:1 | 1.63:1 (392.3 x 241.4 um) | top-6 |
| plain channels | at most 12 um | 5.6 and 10.8 um | runs/placement.rst |
| static IR drop | 2.2% at the top, 0.8% in a partition | bank 0.39% (bank-19, 28.9 mW), ECO'd bank 0.39%, 28.9 mW (bank-eco-6), repacker 0.23%, 26.2 mW (repacker-14); top 1.45%, 158.6 mW (top-15; top-13 read 2.39% on VSS) | `signoff run` of each |
| insertion delay, skew | 595 ps, 100 ps in the flat design | 520.8 ps, 98.7 ps at SS (bank-19, repacker-14, top-15; the same after the ECO) | `scripts/flat_timing.tcl` |
| SLVT share | at most 28% | 4.1% of 247,942 cells, every clock tree LVT (4.1% after the ECO) | `scripts/vt_share.tcl` |
| scan chains | every chain shifts | passes: bank 4 chains (bank-19), repacker 4 chains (repacker-14), top 8 chains, 28,127 flops (top-15, and on bank-eco-6) | `scripts/scan_shift.sh` |
| coverage | 90% of lines and branches | passes at every level | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | bank 29 of 30 and 19 of 20, repacker 28 of 30 and 18 of 20, top 27 of 30 (bench at commit 0e2f635) | `signoff run --only mutants`, runs/bench.rst |
| four-state reset | no control output unknown after reset | passes (500 cycles, commit d13ec96) | `scripts/xreset.sh` |
| ECO instance count | at most 3% of the bank | 413 of 47,805 cells, 0.86%: 273 added, 140 resized, none removed, fill and taps left out, no frozen cell moved (bank-eco-6 on bank-19) | `scripts/eco_instances.tcl` on bank-eco-6's and bank-19's sign-off |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file; `mre_pkg.sv` holds every word layout |
| `tb/` | testbench `mre_tb.sv`, reference model `mre_ref_model.sv`, run list, macro models, the four-state reset and scan shift benches |
| `model/` | Murphi models of the messages and of the bank pipeline (`make model`) |
| `constraints/` | one SDC per level; the mode (`func`, `shift`, and `view` for partition timing models) comes from `SIGNOFF_MODE` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the designed floorplan of each level |
| `signoff/` | sign-off configurations, the locked limits and `pending` |
| `designs/` | the design description of each level for sign-off |
| `scripts/` | the project's own checks: floorplan targets, flat timing, utilization, SLVT share, scan shift, four-state reset |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, run records and layout pictures |

## Tools and commands

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform under `$FLOW_HOME`.
`make model` also needs Debian's `rumur`.

- **Test command: `make ci`** (what `.ci/run` calls): `signoff run --only lock,design,bench,coverage,mutants`
  on every level, the bank through placement with its entry checks, `signoff run --early` on every
  level, and `scripts/check_floorplan.tcl` on the placed bank.
- `make signoff` rebuilds every level from a clean checkout to GDS, the ECO and the top on it, and
  runs `signoff run` on each and the own scripts. A step waits only for the steps whose results it
  reads, and `SIGNOFF_JOBS` (default 3) steps run side by side. It runs outside CI. The release
  build ran it whole from a clean checkout in 4 hours 22 minutes (`runs/release.rst`): the repacker's build (2
  hours 29 minutes), then the top's (51 minutes) and the top's two sign-offs are its longest chain.
  The estimate in `mk/signoff.mk` (about 7 hours, from older stage times) was higher than measured
  then. On the repaired RTL the repacker builds in about 3 hours 20 minutes at four threads
  (repacker-13 and -14: tree stage 4 minutes, detailed route 59 minutes, route mend 80 minutes
  with its DRT-1231 retry); no `make signoff` from a clean checkout has run on it.
- `make views` collects the hand-off views of the built levels, before and after the ECO, in
  `build/handoff/`: GDS, netlist, SPEF and each mode's resolved SDC of every level, LEF and Liberty
  per corner of the partitions, and the partition budgets. It builds no level and stops at a missing
  view (integration notes, section Hand-off views).
- `make LEVEL-synth`, `LEVEL-place`, `LEVEL-cts`, `LEVEL-grt` (global route, repair and fill),
  `LEVEL-route` (detailed route, at most 14 passes), `LEVEL-swap` (faster threshold flavours on
  setup-critical cells of the routed database, wires kept), `LEVEL-mend` (the route mend of V1
  corner-spacing sites and left route violations, for the levels in `MEND_LEVELS` of `mk/flow.mk`;
  on the repacker it also moves the inverters of output paths over their flow budget, or merges
  such an inverter with the port buffer that it alone drives; the bank's ECO runs it as
  `mre_bank_eco-mend`) and `LEVEL-final` run one level's stages; `THREADS`
  (default 4) pins the thread count so that runs repeat, and `ROUTE_THREADS` (default 8) that of the
  detailed route, which takes most of a level's time. A level may have its own tree or global
  route script (`flow/LEVEL_cts.tcl`, `flow/LEVEL_route.tcl`): the top's global route stage repairs
  slew again after a stop in the repair's own legalization (DPL-0036). Level settings in
  `flow/LEVEL.tcl` choose the ABC script and delay target of synthesis (`synth_abc_script`,
  `synth_abc_delay`; the repacker maps from structural choices at 600 ps) and the setup margin of
  placement's repair (`place_setup_margin`, 30 ps on the repacker).
- `make PARTITION_VIEW_DIR=build/early mre_top-route` builds the top on views written from the
  partitions' tree-stage databases, so that it can be routed while they are; its timing is then an
  estimate. `make pictures` draws each level's routed layout into `runs/pictures/`.

`build/` is where every result goes. Keep it as a link to a folder outside the checkout.

## What is open

- The route mend's session ended with a non-zero status after its last report and with its database
  written on top-13, as on repacker-11; run again under gdb it ended normally and wrote the same
  database. The cause is not known, and a `make` that meets it stops at that stage.
- DRC: the V1 corner spacings (V1.S.2) of review row L28 are mended at each level by the route mend
  stage (`flow/mend.tcl`): bank-19, bank-eco-6, repacker-14 and top-15 have none.
- The bank's starting utilization (55.3% after the scan swap) misses the frozen outline's 54%
  within a point, because the RTL grew after the freeze.
- Top on the ECO'd bank: [frozen] could not be judged on any top, top-15 included (`signoff` stops
  the check with "frozen.start is the final layout itself", since the ECO leaves the top's database
  unchanged by design), so `mre_top_eco` reads SIGNOFF OPEN with its 29 other checks passing. That
  row of `signoff/pending` starts with `tool:`, and make's byte comparison of the ECO'd bank's
  abstract with the frozen one stands in for it.
- The message model holds the rule of review row B5 (a held beat of a released station is dropped)
  and passes. It has not been updated for row B6, under which a deactivation drops every job of its
  station in the extractor and the RELEASE waits for none; the bench alone covers B6.
- Mutants: repacker survivor 91 has no test that catches it (`runs/bench.rst`); the other survivors
  cannot be seen at any port, for the reasons given there.
- Release 1.0 is commit 5aa16e3 with the misses of its table listed; the design is not signed off.
  Its `make signoff` from a clean checkout and the `--release` runs of every level are in
  `runs/release.rst`. No `make signoff` from a clean checkout has run on the repaired RTL.
- The bank is about twice and the repacker about 1.5 times their planned size. `FAIL_LANES` stays at
  4, because the locked queue-intake goal needs four runs a beat with one beat a cycle.
- Open findings of the bench and the layout are in `doc/design_review.rst`; the surviving mutants
  are explained in `runs/bench.rst`.
