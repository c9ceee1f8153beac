# Boarfish-MRE

Boarfish-MRE is the multicast retry and block-ack repacking engine of a Wi-Fi 7 access point MAC. It
tracks block acks for 256 stations in four identical station banks, turns the copies that a station
missed into retries, and packs retries and fresh group frames into A-MPDU descriptors for the transmit
scheduler. It is built in ASAP7 at 960 MHz as a top level (`mre_top`) with a station bank (`mre_bank`)
hardened once and placed four times, a repacker partition (`mre_repacker`) and 17 SRAM macros. The SoC
carries one engine per radio.

<img src="runs/pictures/mre_top_route.png" width="560" alt="mre_top routed (run top-12): four banks about the spine, the repacker and the group-frame table at the east end">

**Status: release 1.0 is commit 5aa16e3, and it is not signed off.** One `make signoff` from a
clean checkout of that commit rebuilt every level as its run of record (bank-16, repacker-10, top-9
and, after the ECO, bank-eco-4) with the same netlists, DEF, abstracts and timing views byte for
byte, in 4 hours 22 minutes, and read the ECO'd bank's **SIGNOFF PASS** and every other level OPEN on
listed misses (`runs/release.rst`).

Since the release (eleventh and twelfth passes, `runs/route.rst`), the route mend closes the
repacker's, the top's and the bank's own misses, and the levels stand as follows. These runs were
made by make stage by stage in one build folder; one `make signoff` from a clean checkout has not
been run on them (one was started on commit e37e9f9 and lost to a memory kill, `runs/route.rst`).

- **mre_bank** (bank-17, the route mend on bank-16: its 16 V1 sites and its net of 146 loads split
  in four): **SIGNOFF PASS**, 28 passed: setup +5.6 ps, hold +6.7 ps, slew and DRC clean (bank-16:
  45 slew pins and one V1 marker).
- **mre_bank_eco** (bank-eco-5, the late change on bank-17): **SIGNOFF PASS**, 29 passed: setup
  +5.5 ps, hold +6.6 ps, 355 changed cells (0.73% of the bank, limit 3%).
- **mre_repacker** (repacker-11, the mend on repacker-10): **SIGNOFF PASS**, 28 passed: setup +5.4 ps,
  hold +4.6 ps, routing, LVS and DRC clean (repacker-10: 1 short, 2 V1 markers, outputs -7.3 ps).
- **mre_top** (top-12, the route mend's slew buffers halfway along their nets' routes), judged on
  bank-16's views: SIGNOFF OPEN, 27 passed: setup +16.3 ps, hold +5.5 ps, slew and routing clean
  (top-11: 8 slew pins and one routing marker); open on bank-16's V1 sites inside the banks and on
  the levels (bank-16 OPEN).
- **mre_top_eco** (top-12 on bank-eco-4): SIGNOFF OPEN, 29 passed, none failed: setup +16.3 ps,
  hold +5.5 ps, slew, routing, LVS and DRC (in the 200 windows run) clean, IR 1.60%, levels pass;
  it is open only on [frozen], which signoff cannot judge on this design (`tool:`).
- **Not yet run:** the top on bank-17's and bank-eco-5's views. Bank-17's abstract is byte-identical
  to bank-16's, but its timing views differ in the last digits, and the top's stages hash the
  partitions' views, so make at this commit rebuilds the top from its floorplan on them; that
  build (top-13), its sign-off before and after the ECO, flat timing and the SLVT share are the
  next runs. The top's figures above are top-12's on bank-16 and bank-eco-4.
- Own scripts: flat timing passes in `func` and `shift` at SS and FF, before and after the ECO
  (top-12 with bank-16 and bank-eco-4; skew of `clk` 99.3 ps at SS against 100 ps); SLVT share 6.1%;
  scan shift passes on bank-17, top-12 (with bank-16 and with bank-eco-4) and repacker-11; the
  four-state reset passed on the unchanged RTL before; the bank's starting utilization (55.0%
  against 54% within a point) still misses.

The misses that stand are listed in `signoff/pending` and below, each after the attempts named.


| listed miss | best figure (run) | cause, as far as read | attempts that did not close it |
|---|---|---|---|
| top before the ECO: V1 corner spacing | 26 markers in the 200 windows run, all on bank-16's sites inside the banks (top-12 and top-11; top-9: 30) | a routed VIA12 18 nm from a V1 inside a cell's own layout, which the router's one V1 spacing cannot see | mended at the bank since the twelfth pass (bank-17: no site); the top on bank-17 is not yet built |
| one bank's extraction rate | one bank alone: 1,333 runs per 1000 cycles with full beats, and block acks that fail a copy taken at 331 per 1000 cycles (one beat) or 167 (two beats), against four failed copies a cycle and 500 block acks per 1000 cycles in each bank (port probe on commit 1201e0c, `runs/bench.rst`) | a run beat needs two of the intake buffer's three credits, so one bank alone sends a pair of beats every 6 cycles (review row B1); four banks together reach the 4000 runs per 1000 cycles of the queue intake | none: a deeper intake buffer would cost about 280 flops per bank per entry |
| bank: starting utilization | 55.0% against 54% within a point (bank-16) | the RTL grew after the outline froze (rows R15, B5, `mre_bank_align` kept whole) | none: the outline is a locked goal |
| top on the ECO'd bank: [frozen] | not judged | `tool:` signoff stops with "frozen.start is the final layout itself", since the ECO leaves the top's database as it is | retried with signoff 1.6d (ninth to twelfth passes); make's byte comparison of the ECO'd bank's abstract with the frozen one stands in |
| levels of the top | OPEN on top-12 | follows bank-16's run; repacker-11, bank-17, bank-eco-4 and bank-eco-5 pass | the top on bank-17 is not yet built |

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1041.6 ps (960 MHz) at SS, within 5% at placement | sign-off, SS, extracted: bank setup +5.6 ps, hold +6.7 ps at FF (bank-17, SIGNOFF PASS, RTL 0348264; bank-16: +5.5 ps, +6.7 ps); ECO'd bank +5.5 ps, +6.6 ps (bank-eco-5, SIGNOFF PASS; bank-eco-4 on bank-16: +5.6 ps, +5.3 ps); repacker +5.4 ps, hold +4.6 ps (repacker-11, SIGNOFF PASS, RTL 0a043d9); top +16.3 ps, hold +5.5 ps on bank-16's and repacker-11's views (top-12); flat across levels setup +5.4 ps at SS, hold +5.1 ps at FF (top-12 with bank-16 and repacker-11; +5.0 ps after the ECO) | runs/route.rst (Eighth, Ninth, Eleventh and Twelfth passes), runs/eco.rst |
| block acks merged per bank | at least 500 per 1000 cycles | 500 | bench `sustained_workload` |
| queue intake | at least 4000 runs per 1000 cycles | 4000 (all four banks loaded) | bench `sustained_workload` |
| descriptors | at least 1000 per 1000 cycles | 1000 (16 users of 3 copies) | bench `sustained_workload` |
| first failed copy to a queue | at most 13 cycles | 10 (rests on the stated request-path constant) | bench `sustained_workload` |
| bank size | about 20,000 cells | 40,575 cells at the floorplan (bank-16, with `mre_bank_align` kept whole), 48,413 placed | runs/route.rst, review rows L11, L12 and L16 |
| repacker size | about 20,000 cells | 30,247 cells | repacker-10 |
| top logic size | about 12,000 cells | 14,144 cells | top-9 |
| starting utilization | 54% bank, 56% repacker | bank 55.0% (final 63.5% on bank-17, listed miss), repacker 56.4% in the frozen outlines | `scripts/utilization.tcl` on bank-16; floorplan report of repacker-10 |
| die aspect | about 1.6:1 | 1.63:1 (392.3 x 241.4 um) | top-6 |
| plain channels | at most 12 um | 5.6 and 10.8 um | runs/placement.rst |
| static IR drop | 2.2% at the top, 0.8% in a partition | bank 0.44% (bank-17, 28.9 mW), ECO'd bank 0.44% (bank-eco-5); repacker 0.23% (repacker-11, 26.2 mW); top 1.60%, 158.75 mW in all (top-12; 158.85 mW on the ECO'd bank) | `signoff run` of each |
| insertion delay, skew | 595 ps, 100 ps in the flat design | at SS: 524.8 ps, skew 99.3 ps; at FF: 331.1 ps, 72.2 ps; the same after the ECO (top-9 had 103.6 ps at SS, a miss) | `scripts/flat_timing.tcl` on top-12 with bank-16 and repacker-11, and after the ECO on bank-eco-4 |
| SLVT share | at most 28% | 6.1% of 250,968 cells (top-12 with bank-16 and repacker-11), 6.1% of 252,072 with the ECO'd bank (bank-eco-4) | `scripts/vt_share.tcl` |
| scan chains | every chain shifts | passes: bank 4 chains (bank-17, bank-16 and bank-eco-4), repacker 4 chains (repacker-11), top 8 chains through the partitions (top-12 with bank-16 and with bank-eco-4) | `scripts/scan_shift.sh` |
| coverage | 90% of lines and branches | passes at every level, now in CI | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | bank passes; repacker 28 of 30 on the RTL of record with `release_beside_sibling` and `report_room_rate` (25 before them); top 26 of 30 with the added `report_room` sequence (25 before it) | `signoff run --only mutants`, runs/bench.rst |
| four-state reset | no control output unknown after reset | passes (500 cycles, RTL of record) | `scripts/xreset.sh` |
| ECO instance count | at most 3% of the bank | 355 of 48,416 cells, 0.73%: 273 added, 82 resized, none removed, fill and taps left out, no frozen cell moved (bank-eco-5 on bank-17, whose own mend already split the slew net; bank-eco-4 on bank-16: 354 of 48,413, with 3 slew-mend buffers) | `scripts/eco_instances.tcl` on bank-eco-5's and bank-17's sign-off, runs/route.rst (Twelfth pass), runs/eco.rst |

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
  The estimate in `mk/signoff.mk` (about 7 hours, from older stage times) is higher than measured.
- `make views` collects the hand-off views of the built levels, before and after the ECO, in
  `build/handoff/`: GDS, netlist, SPEF and each mode's resolved SDC of every level, LEF and Liberty
  per corner of the partitions, and the partition budgets. It builds no level and stops at a missing
  view (integration notes, section Hand-off views).
- `make LEVEL-synth`, `LEVEL-place`, `LEVEL-cts`, `LEVEL-grt` (global route, repair and fill),
  `LEVEL-route` (detailed route, at most 14 passes), `LEVEL-swap` (faster threshold flavours on
  setup-critical cells of the routed database, wires kept), `LEVEL-mend` (the route mend of V1
  corner-spacing sites and left route violations, for the levels in `MEND_LEVELS` of `mk/flow.mk`;
  the bank's ECO runs it as `mre_bank_eco-mend`) and `LEVEL-final` run one level's stages; `THREADS`
  (default 4) pins the thread count so that runs repeat, and `ROUTE_THREADS` (default 8) that of the
  detailed route, which takes most of a level's time.
- `make PARTITION_VIEW_DIR=build/early mre_top-route` builds the top on views written from the
  partitions' tree-stage databases, so that it can be routed while they are; its timing is then an
  estimate. `make pictures` draws each level's routed layout into `runs/pictures/`.

`build/` is where every result goes. Keep it as a link to a folder outside the checkout.

## What is open

- DRC: V1 corner spacings (V1.S.2). Each is a routed VIA12 on a pin, 18 nm from a V1 inside the
  cell's own layout, which the router's one V1 spacing of 18 nm cannot see (review row L28). The
  route mend stage (`flow/mend.tcl`) routes such sites again with V1 obstructed over the cells'
  cuts: it cleared all 16 in the ECO'd bank (bank-eco-4), the repacker's 4 (repacker-11), all 16 of
  the bank's (bank-17, since the twelfth pass), and top-12 has none of its own. Top-12 was judged on
  bank-16, which kept its sites, and reads them inside its four banks (26 markers in the 200 of 1000
  windows run); the top on bank-17 is not yet built.
- The bank: bank-17's mend also splits the net of 146 loads that broke the slew limit in bank-16
  (review row L25), and bank-17 reads **SIGNOFF PASS**. Its starting utilization (55.0%) fails the
  frozen outline's target of 54% within 1 point, because the RTL grew after the freeze.
- The repacker is signed off since the eleventh pass: repacker-11, the route mend on repacker-10
  (its 4 V1 sites and 2 shorts routed again with only their own nets, and the 19 inverters of the
  output paths that missed their budget moved beside their registers, review rows L28 and L31),
  reads **SIGNOFF PASS** with setup +5.4 ps and hold +4.6 ps (`runs/route.rst`, Eleventh pass).
  Its mend's session ended with a non-zero status after its last report, with its database
  written, so make stopped there and the file was moved into place by hand; that report (a
  global-route estimate) is gone from the stage, the top's mend has ended cleanly since, and a clean
  build has still to show it at the repacker.
- The top (top-12): rebuilt on repacker-11's views in the eleventh pass (top-11), whose flow cuts
  setup from `scan_en` to the ring domain in its own mode (review row L32): that flow-only path had
  been the worst after every global route stage's repair from top-9 on and had stopped three of
  them in congestion. Top-12 is top-11 with the route mend's slew buffers placed halfway along
  their nets' global routes and driving every load beyond that point (review row L30): `signoff run
  signoff/mre_top.toml` reads SIGNOFF OPEN, 27 passed, setup +16.3 ps at SS and hold +5.5 ps at FF,
  slew and routing clean (top-11: 8 slew pins, worst 0.433 ns, and one routing marker), IR 1.60%,
  158.75 mW, LVS, gate-level simulation (24 of 24) and mutants pass; it is open on bank-16's V1
  sites and the levels (bank-16 reads OPEN).
- The top on the ECO'd bank (top-12 on bank-eco-4): `signoff run signoff/mre_top_eco.toml` reads
  SIGNOFF OPEN, 29 passed and none failed; it is open only on [frozen]. Its [frozen] table cannot be
  judged: `signoff` stops the check with "frozen.start is the final layout itself", since the ECO
  leaves the top's database unchanged by design (signoff 1.6d, again in the twelfth pass). That row of
  `signoff/pending` starts with `tool:`, and make's byte comparison of the ECO'd bank's abstract with
  the frozen one stands in for it.
- Flat timing passes on top-12 (`scripts/flat_timing.tcl`, func at SS and FF, before and after the
  ECO): skew of `clk` 99.3 ps at SS against 100 ps, with 0.7 ps to spare (top-9: 103.6 ps, a miss),
  72.2 ps at FF; insertion 524.8 ps and 331.1 ps; setup +5.4 ps at SS, hold +5.1 ps at FF (+5.0 ps
  after the ECO). The margin is thin and follows the placement, not a fix of the cause (review row
  L29): the partition branch still clocks the west banks' pins about 44 ps before the east banks'.
  A tree that balanced the partition pin groups (top-10c) and a clock lead for the top's own
  registers (top-11a) both failed at global route, and were set aside.
  In `shift` the flat figures pass too: setup +333.6 ps at SS, hold +5.1 ps at FF (+5.0 ps after the
  ECO).
- Release 1.0 is commit 5aa16e3 with the misses of its table listed; the design is not signed off.
  Its `make signoff` from a clean checkout and the `--release` runs of every level are in
  `runs/release.rst`. The levels of the eleventh and twelfth passes have not been through one
  `make signoff` from a clean checkout yet: one such run now takes about 5.7 hours with nothing
  beside it, and the one started in the twelfth pass was lost when the kernel killed its bank's
  detailed route for memory, with trial runs beside it.
- The message model holds the rule of review row B5 (a held beat of a released station is dropped)
  and passes; the case of B5 itself needs a third block ack and is covered only by the bench.
- The bank is about twice and the repacker about 1.5 times their planned size. `FAIL_LANES` stays at
  4, because the locked queue-intake goal needs four runs a beat with one beat a cycle.
- Open findings of the bench and the layout are in `doc/design_review.rst`; the surviving mutants
  are explained in `runs/bench.rst`.
