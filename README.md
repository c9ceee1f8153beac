# Boarfish-MRE

Boarfish-MRE is the multicast retry and block-ack repacking engine of a Wi-Fi 7 access point MAC. It
tracks block acks for 256 stations in four identical station banks, turns the copies that a station
missed into retries, and packs retries and fresh group frames into A-MPDU descriptors for the transmit
scheduler. It is built in ASAP7 at 960 MHz as a top level (`mre_top`) with a station bank (`mre_bank`)
hardened once and placed four times, a repacker partition (`mre_repacker`) and 17 SRAM macros. The SoC
carries one engine per radio.

<img src="runs/pictures/mre_top_route.png" width="560" alt="mre_top routed (run top-9): four banks about the spine, the repacker and the group-frame table at the east end">

**Status: release 1.0 is commit 5aa16e3, and it is not signed off.** One `make signoff` from a
clean checkout of that commit rebuilt every level as its run of record (bank-16, repacker-10, top-9
and, after the ECO, bank-eco-4), with the same netlists, DEF, abstracts and timing views byte for
byte and layouts equal apart from time stamps, in 4 hours 22 minutes (`runs/release.rst`), and
measured the sign-off and own-script figures of the table below again, unchanged. Signed off is
the ECO'd bank only: `signoff run signoff/mre_bank_eco.toml` reads **SIGNOFF PASS**, and so does its
`--release` run, with setup +5.6 ps, hold +5.3 ps, DRC, LVS and routing clean, the [frozen] table
kept, IR 0.44%, 28.9 mW and 354 changed cells (0.73% of the bank, limit 3%). The bank before the ECO,
the repacker, the top and the top on the ECO'd bank read SIGNOFF OPEN and fail their `--release`
runs, each only on the misses listed in `signoff/pending` and in the table below; of the own
scripts, flat timing misses the skew of `clk` at SS (103.6 ps against 100 ps) and the bank's
starting utilization misses its target (55.0% against 54% within a point), and the rest pass. The
misses stand after the attempts named in the table (records in `runs/route.rst`); for two of the
repacker's the trials were fewer than three and were stopped before they converged, which the table
says.

| listed miss | best figure (run) | cause, as far as read | attempts that did not close it |
|---|---|---|---|
| top: slew | 3 pins, worst 0.4411 ns against 0.32 ns (top-9; top-8: 5 pins) | long top wires repaired on global-route estimates only | repair to 250 ps (top-8 to top-9); wires over 80 um split (top-10a) and over 150 um at global route (top-10b), both stopped at global route |
| top: V1 corner spacing | 30 markers: 26 on bank-16's sites, 3 on the repacker's, 1 the top's own (top-9); 4 on the ECO'd bank (top-9 on bank-eco-4) | as the repacker's | the route mend clears the top's own site (top-9m: 29, sign-off OPEN with setup +12.8 ps and hold +3.3 ps), not in the release commit; the banks' sites go with the ECO |
| flat: skew of `clk` at SS | 103.6 ps against 100 ps (top-9 with bank-16 and repacker-10, and after the ECO) | the top's earliest sinks (424.1 ps) against the repacker's latest (527.7 ps) | top-8's tree (89.2 ps, but a hold miss of -0.015 ps at FF and 5 slew pins); partition pin groups balanced in three builds (top-10a to top-10c), none past global route |
| bank: starting utilization | 55.0% against 54% within a point (bank-16) | the RTL grew after the outline froze (rows R15, B5, `mre_bank_align` kept whole) | none: the outline is a locked goal |
| bank before the ECO: slew and one V1 site | 45 pins over 0.32 ns on one net of 146 loads; 1 marker (bank-16) | no fanout limit in Liberty or the SDC; the V1 rule above | bank-16 is the ECO's frozen start; the ECO mends both (bank-eco-4, SIGNOFF PASS) |
| top on the ECO'd bank: [frozen] | not judged | `tool:` signoff stops with "frozen.start is the final layout itself", since the ECO leaves the top's database as it is | retried with signoff 1.6d (ninth and tenth passes); make's byte comparison of the ECO'd bank's abstract with the frozen one stands in |
| levels of the top | OPEN | follows bank-16's run (before the ECO); repacker-11 passes | with the items above |

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1041.6 ps (960 MHz) at SS, within 5% at placement | sign-off, SS, extracted: bank setup +5.5 ps, hold +6.7 ps at FF (bank-16, RTL 0348264, flow faf78cc); ECO'd bank +5.6 ps, +5.3 ps (bank-eco-4, SIGNOFF PASS; ECO stage d528a04 and route mend 56592dd); repacker +5.4 ps, hold +4.6 ps (repacker-11, SIGNOFF PASS, RTL 0a043d9; repacker-10 missed 2 outputs by 7.3 ps); top setup +12.7 ps, hold +3.4 ps on bank-16's and repacker-10's views (top-9, flow 8f8bba7); flat across levels setup +5.4 ps at SS, hold +6.7 ps at FF (top-9 with bank-16 and repacker-10) | runs/route.rst (Eighth and Ninth passes), runs/eco.rst |
| block acks merged per bank | at least 500 per 1000 cycles | 500 | bench `sustained_workload` |
| queue intake | at least 4000 runs per 1000 cycles | 4000 (all four banks loaded) | bench `sustained_workload` |
| descriptors | at least 1000 per 1000 cycles | 1000 (16 users of 3 copies) | bench `sustained_workload` |
| first failed copy to a queue | at most 13 cycles | 10 (rests on the stated request-path constant) | bench `sustained_workload` |
| bank size | about 20,000 cells | 40,575 cells at the floorplan (bank-16, with `mre_bank_align` kept whole), 48,413 placed | runs/route.rst, review rows L11, L12 and L16 |
| repacker size | about 20,000 cells | 30,247 cells | repacker-10 |
| top logic size | about 12,000 cells | 14,144 cells | top-9 |
| starting utilization | 54% bank, 56% repacker | bank 55.0% (final 63.4%, listed miss), repacker 56.4% in the frozen outlines | `scripts/utilization.tcl` on bank-16; floorplan report of repacker-10 |
| die aspect | about 1.6:1 | 1.63:1 (392.3 x 241.4 um) | top-6 |
| plain channels | at most 12 um | 5.6 and 10.8 um | runs/placement.rst |
| static IR drop | 2.2% at the top, 0.8% in a partition | bank 0.44% (bank-16, 28.9 mW), ECO'd bank 0.44% (bank-eco-4); repacker 0.23% (repacker-11, 26.2 mW); top 0.97% VDD at u_bank0 and 2.15% VSS at a clock buffer of the spine's west end, 158.8 mW in all (top-9) | `signoff run` of each |
| insertion delay, skew | 595 ps, 100 ps in the flat design | at SS: 527.7 ps, skew 103.6 ps (a miss: the top's earliest sinks at 424.1 ps against the repacker's latest at 527.7; top-8 had 89.2); at FF: 334.4 ps, 78.1 ps. After the ECO (bank-eco-4 in all four banks) the same: 527.7 ps and 103.6 ps at SS, 334.4 ps and 78.1 ps at FF. | `scripts/flat_timing.tcl` on top-9 with bank-16 and repacker-10, and after the ECO on bank-eco-4 |
| SLVT share | at most 28% | 6.1% of 251,012 cells (top-9 with bank-16 and repacker-10), 6.1% of 252,116 with the ECO'd bank (bank-eco-4) | `scripts/vt_share.tcl` |
| scan chains | every chain shifts | passes: bank 4 chains (bank-16, and bank-eco-4), repacker 4 chains (repacker-10), top 8 chains through the partitions (top-9 with bank-16, and with bank-eco-4) | `scripts/scan_shift.sh` |
| coverage | 90% of lines and branches | passes at every level, now in CI | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | bank passes; repacker 28 of 30 on the RTL of record with `release_beside_sibling` and `report_room_rate` (25 before them); top 26 of 30 with the added `report_room` sequence (25 before it) | `signoff run --only mutants`, runs/bench.rst |
| four-state reset | no control output unknown after reset | passes (500 cycles, RTL of record) | `scripts/xreset.sh` |
| ECO instance count | at most 3% of the bank | 354 of 48,413 cells, 0.73%: 276 added (256 gates, 17 select-tree buffers, 3 slew-mend buffers), 78 resized, none removed, fill and taps left out; the route mend adds none | `scripts/eco_instances.tcl` on bank-eco-4's and bank-16's sign-off, runs/eco.rst |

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
  cell's own layout, which the router's one V1 spacing of 18 nm cannot see. `flow/v1_space.py` finds
  16 in bank-16, 4 in repacker-10 and 1 in top-9, and top-9's 30 markers are 26 of the banks' sites,
  3 of the repacker's and its own. The route mend stage (`flow/mend.tcl`, review row L28) cleared
  all 16 in the ECO'd bank (bank-eco-4, DRC clean) and the top's one (top-9m: sign-off OPEN with 29
  markers, all inside the partitions, setup +12.8 ps and hold +3.3 ps; not in the release commit).
  Bank-16 keeps its site, since it is the ECO's frozen start. The repacker's mend (repacker-11)
  cleared its four sites and its short, and the repacker passes.
- The bank (bank-16, before the ECO): 45 pins over the slew limit on one net of 146 loads, mended by
  the ECO stage (review row L25). Its starting utilization (55.0%) fails the frozen outline's target
  of 54% within 1 point, because the RTL grew after the freeze.
- The repacker is signed off since the eleventh pass: repacker-11, the route mend on repacker-10
  (its 4 V1 sites and 2 shorts routed again with only their own nets, and the 19 inverters of the
  output paths that missed their budget moved beside their registers, review rows L28 and L31),
  reads **SIGNOFF PASS** with setup +5.4 ps and hold +4.6 ps (`runs/route.rst`, Eleventh pass).
  The mend's session ended with a non-zero status after its last report and with its database
  written, so make stopped there and the file was moved into place by hand; the report that
  preceded the status is gone from the stage, and a clean build has still to show that the stage
  now ends cleanly.
- The top (top-9): 3 pins over the slew limit (worst 0.441 ns) at the ends of long top wires (about
  95 to 160 um), which the route stage repaired on global-route estimates only (review row L30).
  Splitting wires over 80 um, or over 150 um at global route only, broke the scan enable's 1 ns path
  to the ring reset synchronizer and congested the global route (top-10a, top-10b). The VSS drop
  reads 2.15% against 2.2%, at a clock buffer of the spine's west end.
- The top on the ECO'd bank (top-9 on bank-eco-4): `signoff run signoff/mre_top_eco.toml --record`
  reads SIGNOFF OPEN, 26 passed, with the items in the status above open. (A first whole run read
  FAIL only because its gate-level simulation's compile was killed from outside by a `pkill` aimed
  at another simulation; `runs/route.rst`, Ninth pass.) Its [frozen] table cannot be judged: `signoff` stops
  the check with "frozen.start is the final layout itself", since the ECO leaves the top's database
  unchanged by design (retried with signoff 1.6d in this pass, the same message). That row of
  `signoff/pending` starts with `tool:`, and make's byte comparison of the ECO'd bank's abstract with
  the frozen one stands in for it.
- Flat timing: the skew of `clk` at SS is 103.6 ps against 100 ps (top-9 with bank-16 and
  repacker-10). Read in top-9, the partition branch clocks the west banks' pins 42 ps before the east
  banks' and 58 ps before the repacker's, and extraction takes 13.5 ps more off the top's own sinks
  than off the partition pins (review row L29). A tree that balanced the partition pin groups
  (top-10c) ended its global route stage at -99.6 ps on the same scan-enable path and in congestion,
  and was set aside. After the ECO (bank-eco-4 in all four banks) the flat figures are the same:
  skew 103.6 ps at SS, hold +5.3 ps at FF, insertion 527.7 ps.
- Release 1.0 is commit 5aa16e3 with the misses of the table at the top listed; the design is not
  signed off. Its `make signoff` from a clean checkout and the `--release` runs of every level are
  in `runs/release.rst`.
- The message model holds the rule of review row B5 (a held beat of a released station is dropped)
  and passes; the case of B5 itself needs a third block ack and is covered only by the bench.
- The bank is about twice and the repacker about 1.5 times their planned size. `FAIL_LANES` stays at
  4, because the locked queue-intake goal needs four runs a beat with one beat a cycle.
- Open findings of the bench and the layout are in `doc/design_review.rst`; the surviving mutants
  are explained in `runs/bench.rst`.
