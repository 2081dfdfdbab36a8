# Tuncurry-LZXD

Tuncurry-LZXD is an LZX decompression engine for a client SoC. It takes cabinet folder data
or WIM image chunks, compressed with a 32 KB window, on a 64-bit AXI4-Stream at 250 MHz,
decodes one code word per 500 MHz decode cycle, copies up to 16 bytes per 1 GHz core cycle
through a 32 KB history, reverses the E8 call translation and sends the result on a 128-bit
AXI4-Stream. It is implemented flat in ASAP7 as one level, `lzxd`, with twelve SRAM macros.

![Final layout of release 1.1 (run 10), drawn from its GDS: history banks along the south edge, table macros north-west, input buffer west, NoC port east, pins marked by port group](runs/run10_eco.png)

**Status: Release 1.0 signed off; release 1.1 open on three of its own goals.** Release
1.0 (commit b0a9b8a) was signed off by run 9 (`SIGNOFF PASS lzxd: 29 passed`, also with
`--release`). Run 12 (`runs/run12_release.rst`) then built and signed off both releases in
one uninterrupted `make setup` and `make signoff` on a fresh clone of commit 55176ec with
an empty build folder: release 1.0 ended `SIGNOFF PASS lzxd: 29 passed` with every figure
equal to run 9's and every project script passing, and release 1.1 ended as run 10 did.
Release 1.1 adds the sync-mismatch interrupt as an ECO on release 1.0's final database
(run 10, `runs/run10_eco.rst`). Its sign-off ends `SIGNOFF OPEN lzxd_eco1 (not signed off):
29 passed; open: goals`: every check passes but its own goals, since 27,211 nets are routed
again where the change needs 215, and hold at FF is +2.8 ps where the release aims at
+5 ps. The three misses stand in `signoff/pending`, so release 1.1 is not signed off. The
figures below come from run 9 (release 1.0) and run 10 (release 1.1); run 12 repeated both
at commit 55176ec. Two further ways of routing only the changed nets did not close: run 11
(`runs/run11_eco.rst`, a scratch session with the kept wires held as special wires) met the
goals but left 32 corner-spacing violations, and run 13 (`runs/run13_eco.rst`, the router's
incremental mode on the database itself) was stopped after pins of untouched nets without
an access point restarted its routing twice. Neither is a release; the flow builds release
1.1 as run 10 did by default.

## Releases

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.0 | b0a9b8a | RTL frozen at 83a9f55, the flow of 6850d58, the views that `make views-1.0` writes | run 9, SIGNOFF PASS |
| 1.1 | e4d5a6c | release 1.0's database with the ECO of `eco/` and `flow/eco1.mk`: `IRQ_ENABLE` bit 4 raises `irq` on `STATUS.SYNC_MISMATCH` (interface page, revision 1.1), and 5 ps of hold margin aimed at for the SoC's flat timing | run 10, open on three goals |

Release 1.0 is still built from this checkout unchanged: its RTL (`rtl/`) and its flow
stages are as they were, `signoff/lzxd.toml` judges it as before (with the settings that
both releases share in `signoff/lzxd_common.toml`), `make views-1.0` writes its views to
`build/views_1_0/`, and `make signoff` signs it off first. Release 1.1's RTL and bench
changes are patches in `eco/` that `make eco1-src` applies to a copy under `build/eco1/`;
`scripts/eco_diff.py` compares release 1.0's and the patched RTL's netlists by function and
writes the edits (`eco/release_1_1_edits.tcl`, checked again by `make`), and the stages of
`flow/eco1.mk` apply them to release 1.0's final database: 22 gates and one register, no
start cell moved or removed, then 86 delay cells and 25 flavour swaps for hold. The added
register stays out of the scan chains (see the integration notes). `make views` writes
release 1.1's views; `signoff/lzxd_eco1.toml` judges it, with a `[frozen]` table whose start
is release 1.0's final database.

## Targets against results

| Target | Specification | Release 1.0 (run 9) | Release 1.1 (run 10) | Source |
|---|---|---|---|---|
| Main clock | 1.0 GHz at SS, setup with 5% OCV | WNS +6.1 ps | WNS +8.7 ps | sign-off slack |
| Divided clocks | clk_dec 500 MHz, clk_in 250 MHz | no setup miss | no setup miss | sign-off slack |
| Hold at SS, TT and FF | no violation | worst +1.5 ps (FF) | worst +2.8 ps (FF), +11.1 (TT), +17.1 (SS) | sign-off slack |
| Hold margin for the SoC (release 1.1's goal) | +5 ps at every corner, both modes | not a goal | +2.8 ps at FF, missed (2 endpoints) | sign-off goals |
| Insertion delay | 350 ps clk_core, 420 ps divided | 305.1 / 294.5 / 283.6 ps at SS | 305.5 / 294.0 / 283.7 ps at SS | `scripts/clock_report.sh` |
| Skew within a domain | 80 ps or less | 43.0 ps (SS) | 43.2 ps (SS) | `scripts/clock_report.sh` |
| Skew at crossing flops | 80 ps or less | 41.0 ps (SS) | 40.8 ps (SS) | `scripts/clock_report.sh` |
| Clock slew | 60 ps at TT | 37.1 ps | 36.9 ps | sign-off clocks |
| Slew and capacitance | Liberty and SDC limits | 0 pins over | 0 pins over | sign-off electrical |
| Idle power | 15% of full load or less | 5.7% | 5.7% (0.972 of 17.008 mW) | `scripts/idle_power.sh` |
| Power on the workload | not specified | 73.90 mW at TT | 73.91 mW at TT | sign-off power |
| SLVT share | 35% of cells or less | 9.4% | 9.3% | `scripts/slvt_share.tcl` |
| Outline | 40,400 to 40,800 um2, 1.6:1 | 40,601.3 um2, 1.600 | unchanged (frozen) | sign-off goals, frozen |
| Routing layers | M1 to M7 | M2 to M7, 0 router violations | M2 to M7, 0 router violations | sign-off routing |
| Static IR drop | 2.5% or less per rail | 0.91% | 0.91% | sign-off ir |
| DRC and LVS | no class beyond a stock block's | pass | pass | sign-off drc, lvs |
| Cells | about 50,000 (bound 100,000) | 61,578 routed | 61,687 routed | sign-off size |
| Bench | every run passes | pass on RTL and netlist | pass on the patched RTL and netlist (`test_irqsync` added) | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 96.1%, 95.6% | 96.1%, 95.6% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | sign-off mutants |
| Equivalence | netlist equals the synthesised RTL | pass | pass (against the patched RTL) | sign-off equiv, rtl |
| ECO scope (release 1.1's goals) | only what the change needs | | 109 cells added, 0 removed, 0 moved, 25 resized; 27,211 nets rerouted (goal 215, missed) | sign-off frozen, goals |
| Four-state reset check | no control output unknown | pass | pass (patched RTL) | `scripts/reset_check.sh` |
| Scan shift | every chain shifts | 8 chains, 7,475 flops | 8 chains, 7,475 flops (1 flop outside) | `scripts/scan_shift.sh` |
| Abstract | pins on their sides, M1 to M9 covered | pass | pass | `scripts/lef_check.sh` |
| Liberty views | arcs within the port budgets | 7 of 7 groups, SS and FF | 7 of 7 groups, SS and FF | `scripts/liberty_ports.py` |
| Peak output rate | 16 bytes per core cycle | 16.00 | 16.00 | bench `test=workload` |

## What is closed and what is open

Closed:

- Release 1.0: run 9, SIGNOFF PASS with the locked limits, also with `--release`; signed
  off again in the same build folder with the split configuration.
- One uninterrupted `make setup` and `make signoff` from an empty build folder: run 12, on a
  fresh clone of commit 55176ec, built both releases and ran both sign-offs and every
  project script on each (5 h 20 min at 8 threads). Release 1.0: `SIGNOFF PASS lzxd: 29
  passed`, every figure equal to run 9's. Release 1.1: `SIGNOFF OPEN lzxd_eco1 (not signed
  off): 29 passed; open: goals`, every figure equal to run 10's, and every project script
  passed on its database. `make signoff` exited 0 there, although release 1.1 is OPEN (see
  the open items).
- **RTL freeze: release 1.0's RTL is frozen at commit 83a9f55.** Release 1.1 changes it
  only through `eco/release_1_1_rtl.patch`.
- Release 1.1's function: `IRQ_ENABLE` bit 4 and the `irq` term, specified on the interface
  page as revision 1.1, tested by `test_irqsync` (seen failing on the frozen RTL and on five
  wrong versions of the change), and proved in the ECO's netlist by the sign-off's equiv and
  rtl checks against the patched RTL.
- Release 1.1's ECO stages: edits found by comparing the netlists, placed with every start
  cell locked, the register on the nearest leaf of the `clk_dec` free tree, hold margin by
  flavour swaps and delay cells, reroute, setup and hold swaps, fill, GDS and views. Its
  sign-off passes every check but its goals; frozen passes with the added register as the
  only exception.
- Full-size RTL of every unit, the reference model and encoder (cross-checked against
  `cabextract` and `wimlib`), constraints for modes `func` and `shift`, and the flow from
  synthesis to the hand-off views with content-stamped stages and 8 threads in every stage.
- Clock targets, idle power, the Liberty views with arcs on every port that a path reaches,
  and the design reviews (rows M1 to M6 and C1 to C5 in `doc/design_review.rst`).
- CI (`.ci/run`) runs the model tests, both releases' benches (release 1.0's with coverage
  and mutants), the reset check, and the flow through placement with its checks and the
  early sign-off. A fresh clone of commit 2c41d55 with an empty build folder and an empty
  HOME passed it (7 of 7 steps, 1,187 s, on 7 cores beside a flow run); the later commits
  change the run records and the README only.

Open:

- Release 1.1's goal on nets rerouted: 27,211 against 215. The detailed router would not
  route only the changed nets on the routed database (see `runs/run10_eco.rst`), so the ECO
  routes every signal net again from its guides. Two other ways are settings of
  `ECO1_ROUTE` in `flow/eco1_settings.mk`. Run 11 (`changed`,
  `flow/scripts/eco_route_changed.tcl`) routed the changed nets alone in a scratch session
  with every other net held as special wires: 217 nets, but the router does not keep the
  corner-spacing rules against special wires, and the passes of its own check and reroute
  found 24, 16 and then 20 nets in violation, so they were not converging. Run 13
  (`incremental`, `flow/scripts/eco_route_incremental.tcl`) routed them on the database
  itself in the router's incremental mode, every other net kept as a regular net: the
  router stopped twice at pins of untouched nets without an access point (DRT-1231, 26 um
  and more from any new cell), each time after up to 34 minutes of routing, and each
  iteration visited the whole die in 16.5 minutes at up to 30.6 GB. The next step is to find
  such pins before routing and free their nets at once.
- Release 1.1's hold margin: +2.8 ps at FF in both modes against +5 ps, on two history
  macro data pins whose paths are RVT in every cell, after three attempts (delay cells and
  swaps before the reroute, swaps after it, and delay cells after it with only their nets
  routed, which the router could not route cleanly). Run 11's top-up stage on the routed
  database (`flow/scripts/eco_hold_topup.tcl`, 7 delay cells in two rounds) reached +7.0 ps
  at FF in the sign-off, but only together with run 11's routing, which did not close.
- The flow's scripts changed after release 1.1 (commit e4d5a6c): the routing choice
  (`ECO1_ROUTE`: `all`, `changed`, `incremental`), the top-up stage and the check passes
  were added, with `all` as the default, whose path is run 10's (the delay-cell procedures
  moved to their own file unchanged). At commit 55176ec, run 12 built release 1.1 at that
  default from an empty folder and rebuilt run 10's database (`record 22 of 22`). Commit
  2c41d55 adds the `incremental` setting and changes the text of the settings file, so a
  build at a later commit runs the ECO stages again through their content stamps; the
  default path's scripts are unchanged in function, and that rebuild has not been run.
- `make signoff` exits 0 when a sign-off ends OPEN (its misses in `signoff/pending`), as in
  run 12; it should fail unless both sign-offs end PASS. Not changed yet.
- The kit's DRC deck flags the grid's V6 and V7 cuts under the M7 and M8 straps (review row
  M1). The sign-off's drc counts both classes among a stock block's and passes.
- The SRAM macros have typical-only models, so every figure that involves them is an
  estimate; the views have not been used in an SoC-level run (see the integration notes).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro_models/` holds the behavioural SRAM models |
| `tb/` | Top-level testbench and the four-state reset check |
| `model/` | Python reference decoder and the encoder that writes the test streams |
| `tests/` | Generated test streams (`tests/cases/`), their generator, the model tests and cross-checks, unit benches |
| `constraints/` | `func.sdc` and `shift.sdc`, one per mode |
| `flow/` | ORFS settings and the project's own Tcl stages (floorplan, power grid, scan, placement, clock tree, routing, ECO, final views) |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, stream format, floorplan, verification plan, design review, unit notes |
| `runs/` | Table of flow runs, records of the runs that decided something, layout pictures |
| `scripts/` | The project's own checks and the setup script |

## Tools

The project needs these tools on PATH: `signoff` (the sign-off command, which is the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest. Only a SIGNOFF PASS from `signoff` counts as signed off. `scripts/setup.sh` installs the distribution packages that the tests use
(`cabextract`, `wimtools`, `python3-pytest`) and fails when one of the other tools is missing.

## Building and testing

| Command | What it does |
|---|---|
| `make setup` | Installs the distribution packages |
| `make model-test` | Model tests and the cross-checks against `cabextract` and `wimlib` |
| `make cases` | Writes `tests/cases/` again from the encoder and model |
| `make bench` | `signoff run signoff/lzxd.toml --only lock,design,bench` |
| `make reset-check` | Four-state reset simulation in Icarus |
| `make flow-ci` | Synthesis through global placement with the CI checks, the early sign-off and the floorplan check |
| `make flow-place` | The flow through detailed placement |
| `make views` | Release 1.1: the flow and the ECO to GDS, with LEF, Liberty (slow and fast), netlist, SPEF and SDC in `build/views` |
| `make views-1.0` | The same views of release 1.0 in `build/views_1_0` |
| `make eco1-bench` | `signoff run signoff/lzxd_eco1.toml --only lock,design,bench` on the patched RTL |
| `make signoff` | The whole flow and the ECO; `signoff run` in full on release 1.0 and then on release 1.1, each followed by the project's own checks (scan shift, SLVT share, clock latency and skew, idle power, reset check, abstract check, Liberty port comparison at SS and FF, floorplan check) |
| `bash .ci/run` | Everything that CI runs; the test command of this repository |

The build folder `build/` may be a link to a cache folder. Every result is rebuilt from
committed files.
