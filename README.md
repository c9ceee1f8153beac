# Boarfish-MRE

Boarfish-MRE is the multicast retry and block-ack repacking engine of a Wi-Fi 7 access point MAC. It
tracks block acks for 256 stations in four identical station banks, turns the copies that a station
missed into retries, and packs retries and fresh group frames into A-MPDU descriptors for the transmit
scheduler. It is built in ASAP7 at 960 MHz as a top level (`mre_top`) with a station bank (`mre_bank`)
hardened once and placed four times, a repacker partition (`mre_repacker`) and 17 SRAM macros. The SoC
carries one engine per radio.

<img src="runs/pictures/mre_top_route.png" width="560" alt="mre_top routed (run top-4): four banks about the spine, the repacker and the group-frame table at the east end">

**Status: not signed off.** Every level was built from synthesis to GDS in this pass and judged by a
whole `signoff run` in both modes (runs bank-9, repacker-7 and top-4); no level passes. The bank's
final netlist passes the bench, equivalence, crossings and hold, and misses setup by 74 ps with 31
routing violations left at its spine-edge pins. The repacker's final netlist fails every bench run,
because the tree stage clocked two queue memories behind a clock gate (review row L7): the flow is
fixed, but the repacker has not been rebuilt, so its layout is not fit for hand-off. The top was placed
and routed on views written from the partitions' tree-stage databases and judged against their final
views; it misses setup by 84 ps and hold by 33 ps at FF, and its own clock sinks spread too far. The
open items stand in `signoff/pending` and below. The RTL is not frozen: no run of this pass calls
for an RTL change yet, but the top's RTL-to-netlist check leaves 117 registers, most of the descriptor stage,
unmatched or different, which must be traced before the RTL can be declared final.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1041.6 ps (960 MHz) at SS, within 5% at placement | signoff, SS, extracted: bank -73.6 ps, repacker -33.2 ps, top -83.7 ps (its own paths on the partitions' views); flat across levels -83.7 ps setup at SS, -42.5 ps hold at FF | runs/route.rst, runs/checks.rst |
| block acks merged per bank | at least 500 per 1000 cycles | 500 | bench `sustained_workload` |
| queue intake | at least 4000 runs per 1000 cycles | 4000 (all four banks loaded) | bench `sustained_workload` |
| descriptors | at least 1000 per 1000 cycles | 1000 (16 users of 3 copies) | bench `sustained_workload` |
| first failed copy to a queue | at most 13 cycles | 10 (rests on the stated request-path constant) | bench `sustained_workload` |
| bank size | about 20,000 cells | 37,944 cells | runs/synthesis.rst, bank-9 |
| repacker size | about 20,000 cells | 30,142 cells | runs/route.rst, repacker-7 |
| top logic size | about 12,000 cells | 14,150 cells | top-4 |
| starting utilization | 54% bank, 56% repacker | 54.0%, 55.8% (final 61.8%, 64.9%) | `scripts/utilization.tcl`, bank-9, repacker-7 |
| die aspect | about 1.6:1 | 1.63:1 (398.3 x 244.6 um) | runs/placement.rst |
| plain channels | at most 12 um | 5.6 and 10.8 um | runs/placement.rst |
| static IR drop | 2.2% at the top, 0.8% in a partition | top 2.67% on VSS (u_bank2); bank 1.41% VDD, 1.24% VSS (u_wstate); repacker not measured (workload fails, L7) | signoff `ir`, top-4, bank-9 |
| insertion delay, skew | 595 ps, 100 ps in the flat design | flat at SS: 628.1 ps, 242.6 ps; at FF: 446.2 ps, 213.0 ps | `scripts/flat_timing.tcl` on top-4 with bank-9 and repacker-7 |
| SLVT share | at most 28% | 3.5% of 236,505 cells (bank 3.2%, repacker 6.2%, top 1.1%) | `scripts/vt_share.tcl` on the final databases |
| scan chains | every chain shifts | passes at every level (4, 4 and 8 chains, 28,059 flops in the top) | `scripts/scan_shift.sh` on the final netlists |
| coverage | 90% of lines and branches | passes at every level, now in CI | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | bank and repacker pass; top 26 of 30 with the added `report_room` sequence (25 before it) | `signoff run --only mutants`, runs/bench.rst |
| four-state reset | no control output unknown after reset | passes (500 cycles) | `scripts/xreset.sh` |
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

- **Test command: `make ci`** (what `.ci/run` calls): `signoff run --only lock,design,bench,coverage,mutants`
  on every level, the bank through placement with its entry checks, `signoff run --early` on every
  level, and `scripts/check_floorplan.tcl` on the placed bank.
- `make signoff` rebuilds every level from a clean checkout to GDS and runs `signoff run` on each level
  and the own scripts. It takes hours and runs outside CI.
- `make views` collects the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in
  `build/handoff/`.
- `make LEVEL-synth`, `LEVEL-place`, `LEVEL-cts`, `LEVEL-grt` (global route, repair and fill),
  `LEVEL-route` (detailed route, at most 14 passes) and `LEVEL-final` run one level's stages; `THREADS`
  (default 4) pins the thread count so that runs repeat, and `ROUTE_THREADS` (default 8) that of the
  detailed route, which takes most of a level's time.
- `make PARTITION_VIEW_DIR=build/early mre_top-route` builds the top on views written from the
  partitions' tree-stage databases, so that it can be routed while they are; its timing is then an
  estimate. `make pictures` draws each level's routed layout into `runs/pictures/`.

`build/` is where every result goes. Keep it as a link to a folder outside the checkout.

## What is open

- The repacker's final netlist is functionally wrong (review row L7): the tree stage fed the clocks of
  `u_queue0` and `u_queue1` from behind a report stream's clock gate. Sign-off's equivalence and gate
  simulation caught it. The flow is fixed and the tree stage alone was rerun to confirm it, but the
  repacker must be rebuilt and routed again (about three hours) before its power, IR and hand-off.
- Detailed routing stops after 14 passes: bank 31, repacker 12 and top 16 violations, all in pin
  bands (the bank's spine edge, the repacker's west edge, and the line where the top meets the lower
  banks' pins). A scripted rip-up and reroute of the named nets stopped with DRT-1231 and is not in
  the flow yet.
- Setup is missed at every level (bank -73.6 ps, repacker -33.2 ps, top -83.7 ps), with input and
  output budgets short at the ports, and flat hold misses by 42.5 ps at FF at the top's descriptor
  inputs from the repacker.
- Flat insertion delay (628 ps at SS) and skew (243 ps) exceed 595 and 100 ps. The top's own sinks
  spread 155 ps after its tree (426 to 582 ps, the descriptor registers last), and 754 of its 929
  port registers miss the port skew bar.
- The top was built on early partition views: its LEF check differs from the final abstracts on the
  implant layers, and it must be rebuilt on the final views once the repacker is rebuilt. The top's
  own timing views fail, because its SDC has no `view` mode yet.
- The partitions' ports are not buffered (signoff `electrical`), the bank and the top miss their IR
  budgets.
- The late change (ECO) has not been started, because it comes after sign-off.
- The bank is about twice and the repacker about 1.5 times their planned size. `FAIL_LANES` stays at
  4, because the locked queue-intake goal needs four runs a beat with one beat a cycle.
- Open findings of the bench and the layout are in `doc/design_review.rst` (rows B1 to B4, L1, L7);
  the surviving mutants are explained in `runs/bench.rst`.
