# Boarfish-MRE

Boarfish-MRE is the multicast retry and block-ack repacking engine of a Wi-Fi 7 access point MAC. It
tracks block acks for 256 stations in four identical station banks, turns the copies that a station
missed into retries, and packs retries and fresh group frames into A-MPDU descriptors for the transmit
scheduler. It is built in ASAP7 at 960 MHz as a top level (`mre_top`) with a station bank (`mre_bank`)
hardened once and placed four times, a repacker partition (`mre_repacker`) and 17 SRAM macros. The SoC
carries one engine per radio.

<img src="runs/pictures/mre_top_route.png" width="560" alt="mre_top routed (run top-6): four banks about the spine, the repacker and the group-frame table at the east end">

**Status: not signed off.** This pass took the review's R14 and R15 changes (bank by station bits
[1:0], a third intake entry so that a RELEASE never waits behind runs) and the B5 fix found by the
reworked bench, froze the outlines, and rebuilt every level. The bank was built to GDS as run
bank-15 and judged by a whole `signoff run`: output budgets, port buffers, DRC and IR now pass, and
setup misses by 24.5 ps at 3 input endpoints, with 121 routing violations, 17 shorts and 32 slew
pins left in the corner of its block-ack input pins. Bank-15 predates the B5 fix (commit 0348264),
so the bank must be built once more on the RTL of record. The repacker (repacker-10) routes with 2
violations left, and its input setup, slew and port buffers now pass. The top (top-7) meets setup
and hold against both partitions' final views, but was built on the repacker's tree-stage abstract
and left 33 routing violations. The partial sign-off runs are in `runs/route.rst`.
The late change is specified, its RTL, bench and model patches are in `eco/`, and the patched
bank's function passes (bench, 100% coverage, mutants). The RTL of record is commit 0348264
(`runs/README.rst`). Open items stand in `signoff/pending` and below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1041.6 ps (960 MHz) at SS, within 5% at placement | placed (flow mode, ports 20 ps tighter): bank -49.9 ps (bank-15), repacker -65.7 ps (repacker-10), both at output ports. Signoff, SS, extracted: bank -24.5 ps at 3 input endpoints, outputs pass (bank-15); repacker setup passes, outputs -7.3 ps at 2 (repacker-10); top +20.6 ps setup, +4.2 ps hold at FF (top-7); flat across levels, last run -46.3 ps setup at SS and -8.4 ps hold at FF (top-6 with bank-13 and repacker-9) | runs/route.rst, runs/checks.rst |
| block acks merged per bank | at least 500 per 1000 cycles | 500 | bench `sustained_workload` |
| queue intake | at least 4000 runs per 1000 cycles | 4000 (all four banks loaded) | bench `sustained_workload` |
| descriptors | at least 1000 per 1000 cycles | 1000 (16 users of 3 copies) | bench `sustained_workload` |
| first failed copy to a queue | at most 13 cycles | 10 (rests on the stated request-path constant) | bench `sustained_workload` |
| bank size | about 20,000 cells | 40,114 cells (bank-15, with `mre_bank_align` kept whole) | runs/synthesis.rst, runs/route.rst, review rows L11, L12 and L16 |
| repacker size | about 20,000 cells | 30,247 cells | repacker-10 |
| top logic size | about 12,000 cells | 14,184 cells | top-6 |
| starting utilization | 54% bank, 56% repacker | 54.6% (final 63.3%), 56.4% in the frozen outlines | `scripts/utilization.tcl` on bank-15; floorplan report of repacker-10 |
| die aspect | about 1.6:1 | 1.63:1 (392.3 x 241.4 um) | top-6 |
| plain channels | at most 12 um | 5.6 and 10.8 um | runs/placement.rst |
| static IR drop | 2.2% at the top, 0.8% in a partition | bank 0.79% (bank-15, 29.1 mW); repacker 0.23% VDD, 0.22% VSS (repacker-10); top 2.31% VDD, 2.79% VSS at u_bank3 (top-6); top-7's run counted no partition power and is no measure, and an own probe of top-7 with top-6's powers reads 2.37% on VSS at u_bank2 | signoff `ir` |
| insertion delay, skew | 595 ps, 100 ps in the flat design | flat at SS: 521.3 ps, 113.0 ps (skew fails); at FF: 327.4 ps, 77.3 ps | `scripts/flat_timing.tcl` on top-6 with bank-13 and repacker-9 |
| SLVT share | at most 28% | 8.9% of 247,169 cells (bank 10.1%, repacker 6.8%, top 0.6%); every clock tree cell LVT at every level | `scripts/vt_share.tcl` on bank-13, repacker-9 and top-6 |
| scan chains | every chain shifts | passes at every level (4, 4 and 8 chains) | `scripts/scan_shift.sh` on bank-13, repacker-9 and top-6 |
| coverage | 90% of lines and branches | passes at every level, now in CI | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | bank passes; repacker 28 of 30 on the RTL of record with `release_beside_sibling` and `report_room_rate` (25 before them); top 26 of 30 with the added `report_room` sequence (25 before it) | `signoff run --only mutants`, runs/bench.rst |
| four-state reset | no control output unknown after reset | passes (500 cycles, RTL of record) | `scripts/xreset.sh` |
| ECO instance count | at most 3% of the bank | not measured by sign-off: the ECO stage's route on bank-15 stopped (DRT-1231); its change list reads 275 cells, 0.57% (the first trial signed off 2.95%) | `scripts/eco_instances.tcl`, runs/eco.rst |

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
- `make signoff` rebuilds every level from a clean checkout to GDS and runs `signoff run` on each level
  and the own scripts. It takes hours and runs outside CI.
- `make views` collects the hand-off views of the built levels, before and after the ECO, in
  `build/handoff/`: GDS, netlist, SPEF and each mode's resolved SDC of every level, LEF and Liberty
  per corner of the partitions, and the partition budgets. It builds no level and stops at a missing
  view (integration notes, section Hand-off views).
- `make LEVEL-synth`, `LEVEL-place`, `LEVEL-cts`, `LEVEL-grt` (global route, repair and fill),
  `LEVEL-route` (detailed route, at most 14 passes), `LEVEL-swap` (faster threshold flavours on
  setup-critical cells of the routed database, wires kept) and `LEVEL-final` run one level's stages; `THREADS`
  (default 4) pins the thread count so that runs repeat, and `ROUTE_THREADS` (default 8) that of the
  detailed route, which takes most of a level's time.
- `make PARTITION_VIEW_DIR=build/early mre_top-route` builds the top on views written from the
  partitions' tree-stage databases, so that it can be routed while they are; its timing is then an
  estimate. `make pictures` draws each level's routed layout into `runs/pictures/`.

`build/` is where every result goes. Keep it as a link to a folder outside the checkout.

## What is open

- The bank must be built again on the RTL of record: bank-15 predates the B5 fix (commit 0348264),
  so its equivalence, RTL and gate-level checks are pending. Bank-15 left 121 detailed-route
  violations (17 shorts, 11 LVS shorts) and a setup miss of 24.5 ps at 3 input endpoints, all in the
  south-west corner where the block-ack input registers crowd their pins. The flow's 20 ps input
  margin drew them there (global route wire +24% against the trial bank-14), and 32 pins still
  break the slew limit.
- The repacker (repacker-10): routed with 2 violations left; in its sign-off run, setup, slew and
  port buffers pass, the rq_data outputs miss their budget by 7.3 ps at 2 of 228 (the registers
  behind a clock gate), one LVS short; its mutant check reads 28 of 30 on the RTL of record with two
  added bench cases (25 before them), and the two survivors are explained in `runs/bench.rst`.
- The top: top-7 is routed on the repacker's tree-stage abstract. Against the final views its setup
  (+20.6 ps) and hold (+4.2 ps) pass, and 14 pins break the slew limit. Its detailed route left 33
  violations where the top's M6 straps end beside the repacker's east pins, which came with the
  denser M7 straps of row L18, and it must be built again on the final abstract. The IR figures of top-6 (2.31% and 2.79%) stand until top-7 is
  judged; flat timing, insertion and skew were not run on this pass's levels, so top-6's figures
  (setup -46.3 ps, hold -8.4 ps, skew 113.0 ps at SS) stand as the last measured.
- The message model holds the rule of review row B5 (a held beat of a released station is dropped)
  and passes; the case of B5 itself needs a third block ack and is covered only by the bench.
- The late change: specified, with RTL, bench and model patches in `eco/`; the patched bank's
  function passes (`runs/eco_function.rst`). The ECO stage on the routed bank (`make
  mre_bank_eco-views`) and its one sign-off configuration with a `[frozen]` table have landed. Its
  first trial on bank-15 signed off at -96.4 ps setup through repair's chain on the shared select;
  the stage now builds a buffer tree for it (+80.5 ps at global route, 275 changed cells), but its
  detailed route on bank-15 stopped in the last pass on DRT-1231, so no ECO'd bank is signed off
  (`runs/eco.rst`).
- The bank is about twice and the repacker about 1.5 times their planned size. `FAIL_LANES` stays at
  4, because the locked queue-intake goal needs four runs a beat with one beat a cycle.
- Open findings of the bench and the layout are in `doc/design_review.rst`; the surviving mutants
  are explained in `runs/bench.rst`.
