# Boarfish-MRE

Boarfish-MRE is the multicast retry and block-ack repacking engine of a Wi-Fi 7 access point MAC. It
tracks block acks for 256 stations in four identical station banks, turns the copies that a station
missed into retries, and packs retries and fresh group frames into A-MPDU descriptors for the transmit
scheduler. It is built in ASAP7 at 960 MHz as a top level (`mre_top`) with a station bank (`mre_bank`)
hardened once and placed four times, a repacker partition (`mre_repacker`) and 17 SRAM macros. The SoC
carries one engine per radio.

<img src="runs/pictures/mre_top_route.png" width="560" alt="mre_top routed (run top-8): four banks about the spine, the repacker and the group-frame table at the east end">

**Status: not signed off.** This pass rebuilt the bank on the RTL of record (commit 0348264) as run
bank-16, with a half-density band in front of its block-ack pins. It routes with no violation, and
its whole `signoff run` reads OPEN, with one DRC marker and 45 slew pins on a single high-fanout
net left and listed (setup +5.5 ps, hold +6.7 ps, IR 0.44%). The top was rebuilt as top-8, with
its own straps kept off the partitions' edges and a denser M8/M9 mesh. It routes with no violation
and its LVS is clean, and with bank-16's power its IR drop is 0.97% on VDD and 1.45% on VSS against
2.2% (top-6: 2.31% and 2.79%). It still stands on bank-15's views, one scan hold path misses by
0.015 ps and 5 pins break the slew limit. The top on bank-16's views (top-9) stopped twice with a
crash in its global route stage. The repacker's whole run (repacker-10) reads OPEN, with one VDD
short, two DRC markers and two outputs 7.3 ps late listed. Flat timing passes setup, insertion
delay and skew, and misses hold by 0.01 ps at the same top path. The late change's stage on the
routed bank has landed and builds a balanced tree for its select, but it has not been run on
bank-16, so no ECO'd bank is signed off. Open items stand in `signoff/pending` and below, and the
run records are in `runs/route.rst`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1041.6 ps (960 MHz) at SS, within 5% at placement | sign-off, SS, extracted: bank setup +5.5 ps, hold +6.7 ps at FF (bank-16, RTL 0348264, flow faf78cc); repacker outputs -7.3 ps at 2 of 228, hold +6.2 ps (repacker-10, RTL 0a043d9); top setup +28.5 ps, hold -0.015 ps at one FF endpoint, against bank-15 and repacker-10 (top-8, flow a2836eb); flat across levels last run -46.3 ps setup at SS and -8.4 ps hold at FF (top-6) | runs/route.rst (Seventh pass) |
| block acks merged per bank | at least 500 per 1000 cycles | 500 | bench `sustained_workload` |
| queue intake | at least 4000 runs per 1000 cycles | 4000 (all four banks loaded) | bench `sustained_workload` |
| descriptors | at least 1000 per 1000 cycles | 1000 (16 users of 3 copies) | bench `sustained_workload` |
| first failed copy to a queue | at most 13 cycles | 10 (rests on the stated request-path constant) | bench `sustained_workload` |
| bank size | about 20,000 cells | 40,575 cells at the floorplan (bank-16, with `mre_bank_align` kept whole), 48,413 placed | runs/route.rst, review rows L11, L12 and L16 |
| repacker size | about 20,000 cells | 30,247 cells | repacker-10 |
| top logic size | about 12,000 cells | 14,184 cells | top-6 |
| starting utilization | 54% bank, 56% repacker | bank 55.0% (final 63.4%, listed miss), repacker 56.4% in the frozen outlines | `scripts/utilization.tcl` on bank-16; floorplan report of repacker-10 |
| die aspect | about 1.6:1 | 1.63:1 (392.3 x 241.4 um) | top-6 |
| plain channels | at most 12 um | 5.6 and 10.8 um | runs/placement.rst |
| static IR drop | 2.2% at the top, 0.8% in a partition | bank 0.44% (bank-16, 28.9 mW); repacker 0.23% VDD, 0.22% VSS (repacker-10, 26.2 mW); top 0.97% VDD at u_bank0, 1.45% VSS at u_bank2 on the new mesh, with each bank at bank-16's 28.9 mW (158.8 mW in all; top-6: 2.31%, 2.79%) | signoff `--only power,ir` on top-8 with bank-16's views and runs |
| insertion delay, skew | 595 ps, 100 ps in the flat design | flat at SS: 504.6 ps, 89.2 ps; at FF: 316.7 ps, 59.9 ps (both pass; top-6 had a skew of 113.0 ps). Flat hold misses by 0.01 ps at FF at one top scan path; setup passes | `scripts/flat_timing.tcl` on top-8 with bank-16 and repacker-10 (runs/route.rst, Own scripts) |
| SLVT share | at most 28% | 6.1% of 251,024 cells (bank 6.8%, repacker 5.6%, top 0.5%); every clock tree cell LVT at every level | `scripts/vt_share.tcl` on bank-16, repacker-10 and top-8 |
| scan chains | every chain shifts | passes: bank 4 chains (bank-16), repacker 4 chains (repacker-10), top 8 chains through the partitions (top-8 with bank-15 and repacker-10) | `scripts/scan_shift.sh` |
| coverage | 90% of lines and branches | passes at every level, now in CI | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | bank passes; repacker 28 of 30 on the RTL of record with `release_beside_sibling` and `report_room_rate` (25 before them); top 26 of 30 with the added `report_room` sequence (25 before it) | `signoff run --only mutants`, runs/bench.rst |
| four-state reset | no control output unknown after reset | passes (500 cycles, RTL of record) | `scripts/xreset.sh` |
| ECO instance count | at most 3% of the bank | not measured by sign-off: the ECO stage has not been run on bank-16; on bank-15 its change list reads 275 cells, 0.57% (the first trial signed off 2.95%) | `scripts/eco_instances.tcl`, runs/eco.rst |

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

- The bank (bank-16): one V1 corner spacing in DRC beside the fc_data pins, and 45 pins over the
  slew limit at SS (worst 0.3295 ns), all on one net that a BUFx24 drives to 146 block-ack entry
  gates. Neither Liberty nor the SDC limits fanout, so repair never split it; a fanout limit in the
  flow mode is the fix for the next build. Its starting utilization (55.0%) fails the frozen outline's
  target of 54% within 1 point, because the RTL grew after the freeze.
- The repacker (repacker-10): one VDD short on M3 beside the west pins (2 route markers, 1 LVS
  short), two DRC markers, and the rq_data outputs 7.3 ps late at 2 of 228, because their registers
  sit on the late branch of the clock gate `u_data_gate`. A mend on the routed database was tried
  and did not land (`runs/route.rst`).
- The top: top-8 routes clean on bank-15's and repacker-10's views, and its LVS and macros checks
  pass. 5 pins break the slew limit (worst 0.424 ns), one scan path in the descriptor stage misses
  hold by 0.015 ps at FF, and DRC finds 23 V1 corner spacings in the windows it ran. Its whole run
  gave the banks no power (bank-15's run with a power figure was a partial one); power and IR run
  again with bank-16's views and power read 0.97% VDD and 1.45% VSS on the new mesh. The top must
  be built on bank-16's views; that build (top-9) stopped twice with a segmentation fault in its
  global route stage, after the route and before the timing report, which is not yet diagnosed.
- Flat timing on top-8 with bank-16 and repacker-10 passes setup, insertion delay and skew at SS
  and FF, and misses hold by 0.01 ps at FF at the top's descriptor scan path above.
- The late change: specified, with RTL, bench and model patches in `eco/`; the patched bank's
  function passes (`runs/eco_function.rst`). The ECO stage on the routed bank (`make
  mre_bank_eco-views`) and its sign-off configuration with a `[frozen]` table have landed, with a
  balanced buffer tree for the shared select (+80.5 ps on the ECO's paths at global route on
  bank-15, 275 changed cells). Its detailed route on bank-15 stopped in the last pass on DRT-1231 at
  a register that the ECO does not touch, and the stage has not been run on bank-16, so no ECO'd
  bank is signed off (`runs/eco.rst`). The top on the ECO'd bank, the release and the release run
  have not been done.
- The message model holds the rule of review row B5 (a held beat of a released station is dropped)
  and passes; the case of B5 itself needs a third block ack and is covered only by the bench.
- The bank is about twice and the repacker about 1.5 times their planned size. `FAIL_LANES` stays at
  4, because the locked queue-intake goal needs four runs a beat with one beat a cycle.
- Open findings of the bench and the layout are in `doc/design_review.rst`; the surviving mutants
  are explained in `runs/bench.rst`.
