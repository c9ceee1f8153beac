# Boarfish-MRE

Boarfish-MRE is the multicast retry and block-ack repacking engine of a Wi-Fi 7 access point MAC. It
tracks block acks for 256 stations in four identical station banks, turns the copies that a station
missed into retries, and packs retries and fresh group frames into A-MPDU descriptors for the transmit
scheduler. It is built in ASAP7 at 960 MHz as a top level (`mre_top`) with a station bank (`mre_bank`)
hardened once and placed four times, a repacker partition (`mre_repacker`) and 17 SRAM macros. The SoC
carries one engine per radio.

<img src="runs/pictures/mre_top_place.png" width="560" alt="mre_top placed: four banks about the spine, the repacker and the group-frame table at the east end">

**Status: not signed off.** Every level is placed at full size on its designed floorplan, and the
testbench passes on the RTL with every throughput goal met. The bank's detailed route (run bank-8)
was down to six violations after 41 of its 64 passes but had not ended when this pass landed. The
repacker (run repacker-6, with the intake fix of review row L1) routes globally with no overflow and
was still in detailed routing. The top has a trial tree and global route on views of the partitions'
tree-stage databases (run top-3). No whole `signoff run` has been made on any level yet, so no check
after layout has been judged. The open items stand in `signoff/pending` and in the table below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1041.6 ps (960 MHz) at SS, within 5% at placement | placed: bank -36 ps, repacker -53 ps (flow mode), top -22 ps (flow mode, tree-stage partition views); after the tree: bank -46 ps, repacker -97 ps, top -30 ps (functional mode); global route after repair: bank -56.5 ps, repacker -70.5 ps | runs/placement.rst, runs/route.rst |
| block acks merged per bank | at least 500 per 1000 cycles | 500 | bench `sustained_workload` |
| queue intake | at least 4000 runs per 1000 cycles | 4000 (all four banks loaded) | bench `sustained_workload` |
| descriptors | at least 1000 per 1000 cycles | 1000 (16 users of 3 copies) | bench `sustained_workload` |
| first failed copy to a queue | at most 13 cycles | 10 (rests on the stated request-path constant) | bench `sustained_workload` |
| bank size | about 20,000 cells | 37,947 cells | runs/synthesis.rst |
| repacker size | about 20,000 cells | 30,142 cells (load-enable intake, 2188a55) | runs/route.rst |
| top logic size | about 12,000 cells | 14,758 cells | runs/synthesis.rst |
| starting utilization | 54% bank, 56% repacker | 53.9%, 55.9% | runs/placement.rst |
| die aspect | about 1.6:1 | 1.63:1 (398.3 x 244.6 um) | runs/placement.rst |
| plain channels | at most 12 um | 5.6 and 10.8 um | runs/placement.rst |
| static IR drop, top grid | 2.2% | 1.94% VDD, 1.67% VSS (estimate, default activity) | runs/placement.rst |
| insertion delay, skew | 595 ps, 100 ps in the flat design | not measured flat; trees alone at SS: bank 248 ps mean, 32 ps spread (bank-7); repacker 276 ps mean, 75 ps spread (repacker-6); trial top's own sinks 476 ps mean, 115 ps spread, partition pins 239 ps mean (top-3) | runs/route.rst |
| SLVT share | at most 28% | 2.5% of the whole design on the tree-stage databases (bank-7, repacker-6, top-3); not yet on final databases | runs/checks.rst |
| coverage | 90% of lines and branches | passes at every level | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | bank 29, repacker 27, top 26 of 30; control 18, 17, 18 of 20 | `signoff run --only mutants` |
| four-state reset | no control output unknown after reset | passes (500 cycles) | runs/bench.rst |
| ECO instance count | at most 3% of the bank | not done | - |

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

- **Test command: `make ci`** (what `.ci/run` calls): `signoff run --only lock,design,bench` on every
  level, the bank through placement with its entry checks, `signoff run --early` on every level, and
  `scripts/check_floorplan.tcl` on the placed bank.
- `make signoff` rebuilds every level from a clean checkout to GDS and runs `signoff run` on each level
  and the own scripts. It takes hours and runs outside CI.
- `make views` collects the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in
  `build/handoff/`.
- `make LEVEL-synth`, `LEVEL-place`, `LEVEL-cts`, `LEVEL-route`, `LEVEL-final` run one level's stages;
  `THREADS` (default 4) pins the thread count so that runs repeat, and `ROUTE_THREADS` (default 8)
  that of the route stage, where detailed routing takes most of a level's time.

`build/` is where every result goes. Keep it as a link to a folder outside the checkout.

## What is open

- No whole `signoff run` on any level, so no layout, timing, power or IR check has been judged, and
  flat timing, flat insertion and skew, and the scan shift simulation have not run on final netlists.
  The repacker's detailed route and the top's detailed route on the final partition views come first.
- Setup is missed at every level before detailed routing: bank -56.5 ps and repacker -70.5 ps at
  global route, trial top -30 ps after its tree (descriptor output registers). Hold repair leaves
  1,295 buffers in the bank and 3,342 in the repacker, most of them at partition inputs, because the
  partitions take a zero minimum input delay (review row L2); the fix moves the hold budget to the top
  and needs a rebuild of both partitions.
- The trial top's own sinks spread 115 ps, more than the 100 ps skew budget, from the west strip to
  the descriptor outputs beside u_gft; the clock gates are RVT against the specification's LVT (L3).
- The late change (ECO) has not been started, because it comes after sign-off.
- The bank is about twice and the repacker about 1.5 times their planned size. `FAIL_LANES` stays at
  4, because the locked queue-intake goal needs four runs a beat with one beat a cycle.
- Open findings of the bench and the layout are rows B1 to B4 and L1 to L3 of
  `doc/design_review.rst`. The surviving mutants are explained in `runs/bench.rst`.
