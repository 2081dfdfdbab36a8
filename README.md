# Tuncurry-LZXD

Tuncurry-LZXD is an LZX decompression engine for a client SoC. It takes cabinet folder data
or WIM image chunks, compressed with a 32 KB window, on a 64-bit AXI4-Stream at 250 MHz,
decodes one code word per 500 MHz decode cycle, copies up to 16 bytes per 1 GHz core cycle
through a 32 KB history, reverses the E8 call translation and sends the result on a 128-bit
AXI4-Stream. It is implemented flat in ASAP7 as one level, `lzxd`, with twelve SRAM macros.

![Final layout of release 1.1 (run 14), drawn from its GDS: history banks along the south edge, table macros north-west, input buffer west, NoC port east, pins marked by port group](runs/run14_eco.png)

**Status: Release 1.0 and release 1.1 signed off.** Release 1.0 (commit b0a9b8a) was signed
off by run 9 (`SIGNOFF PASS lzxd: 29 passed`, also with `--release`), and run 12
(`runs/run12_release.rst`) rebuilt it with every figure equal in one uninterrupted `make
setup` and `make signoff` on a fresh clone of commit 55176ec with an empty build folder.
Release 1.1 (commit f20e211) adds the sync-mismatch interrupt as an ECO on release 1.0's
final database. Run 14 (`runs/run14_eco.rst`) built it with only the changed nets routed
and ended `SIGNOFF PASS lzxd_eco1: 29 passed`, every goal met: 116 cells added, none moved
or removed, 218 nets rerouted, and hold of +7.0 ps at FF, +10.8 ps at TT and +17.0 ps at SS
in both modes against the 5 ps margin; every project script passed on its database. The
figures below come from run 9 (release 1.0) and run 14 (release 1.1). Run 15
(`runs/run15_release.rst`) built both releases again in one uninterrupted `make setup` and
`make signoff` on a fresh clone of commit 61d30f2 with an empty build folder (5 h 17 min at
8 threads): SIGNOFF PASS for both, every project script passing, and both final databases
byte for byte those of runs 9 and 14.

## Releases

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.0 | b0a9b8a | RTL frozen at 83a9f55, the flow of 6850d58, the views that `make views-1.0` writes | run 9, SIGNOFF PASS; rebuilt by runs 12 and 15 |
| 1.1 | f20e211 | release 1.0's database with the ECO of `eco/` and `flow/eco1.mk`: `IRQ_ENABLE` bit 4 raises `irq` on `STATUS.SYNC_MISMATCH` (interface page, revision 1.1), and 5 ps of hold margin at every corner for the SoC's flat timing | run 14, SIGNOFF PASS; rebuilt by run 15 |

Release 1.0 is still built from this checkout unchanged: its RTL (`rtl/`) and its flow
stages are as they were, `signoff/lzxd.toml` judges it as before (with the settings that
both releases share in `signoff/lzxd_common.toml`), `make views-1.0` writes its views to
`build/views_1_0/`, and `make signoff` signs it off first. Release 1.1's RTL and bench
changes are patches in `eco/` that `make eco1-src` applies to a copy under `build/eco1/`;
`scripts/eco_diff.py` compares release 1.0's and the patched RTL's netlists by function and
writes the edits (`eco/release_1_1_edits.tcl`, checked again by `make`), and the stages of
`flow/eco1.mk` apply them to release 1.0's final database: 22 gates and one register, no
start cell moved or removed, then 93 delay cells and 19 flavour swaps for hold, with only
the changed nets routed (a scratch session holds the nets near them as FIXED wires and the
rest as special wires) and a hold top-up on the routed database. The added register stays
out of the scan chains (see the integration notes). Commit e4d5a6c was release 1.1's first
build (run 10, every net routed again, open on three goals) and is superseded. `make views` writes
release 1.1's views; `signoff/lzxd_eco1.toml` judges it, with a `[frozen]` table whose start
is release 1.0's final database.

## Targets against results

| Target | Specification | Release 1.0 (run 9) | Release 1.1 (run 14) | Source |
|---|---|---|---|---|
| Main clock | 1.0 GHz at SS, setup with 5% OCV | WNS +6.1 ps | WNS +6.1 ps | sign-off slack |
| Divided clocks | clk_dec 500 MHz, clk_in 250 MHz | no setup miss | no setup miss | sign-off slack |
| Hold at SS, TT and FF | no violation | worst +1.5 ps (FF) | worst +7.0 ps (FF), +10.8 (TT), +17.0 (SS) | sign-off slack |
| Hold margin for the SoC (release 1.1's goal) | +5 ps at every corner, both modes | not a goal | +7.0 ps at FF, met in both modes | sign-off goals |
| Insertion delay | 350 ps clk_core, 420 ps divided | 305.1 / 294.5 / 283.6 ps at SS | 305.1 / 294.5 / 283.5 ps at SS | `scripts/clock_report.sh` |
| Skew within a domain | 80 ps or less | 43.0 ps (SS) | 43.1 ps (SS) | `scripts/clock_report.sh` |
| Skew at crossing flops | 80 ps or less | 41.0 ps (SS) | 41.0 ps (SS) | `scripts/clock_report.sh` |
| Clock slew | 60 ps at TT | 37.1 ps | 37.1 ps | sign-off clocks |
| Slew and capacitance | Liberty and SDC limits | 0 pins over | 0 pins over | sign-off electrical |
| Idle power | 15% of full load or less | 5.7% | 5.7% (0.972 of 17.007 mW) | `scripts/idle_power.sh` |
| Power on the workload | not specified | 73.90 mW at TT | 73.91 mW at TT | sign-off power |
| SLVT share | 35% of cells or less | 9.4% | 9.3% | `scripts/slvt_share.tcl` |
| Outline | 40,400 to 40,800 um2, 1.6:1 | 40,601.3 um2, 1.600 | unchanged (frozen) | sign-off goals, frozen |
| Routing layers | M1 to M7 | M2 to M7, 0 router violations | M2 to M7, 0 router violations | sign-off routing |
| Static IR drop | 2.5% or less per rail | 0.91% | 0.91% | sign-off ir |
| DRC and LVS | no class beyond a stock block's | pass | pass | sign-off drc, lvs |
| Cells | about 50,000 (bound 100,000) | 61,578 routed | 61,694 routed | sign-off size |
| Bench | every run passes | pass on RTL and netlist | pass on the patched RTL and netlist (`test_irqsync` added) | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 96.1%, 95.6% | 96.1%, 95.6% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | sign-off mutants |
| Equivalence | netlist equals the synthesised RTL | pass | pass (against the patched RTL) | sign-off equiv, rtl |
| ECO scope (release 1.1's goals) | only what the change needs | | 116 cells added, 0 removed, 0 moved, 19 resized; 218 nets rerouted (goals met, derived in the run 14 record) | sign-off frozen, goals |
| Four-state reset check | no control output unknown | pass | pass (patched RTL) | `scripts/reset_check.sh` |
| Scan shift | every chain shifts | 8 chains, 7,475 flops | 8 chains, 7,475 flops (1 flop outside) | `scripts/scan_shift.sh` |
| Abstract | pins on their sides, M1 to M9 covered | pass | pass | `scripts/lef_check.sh` |
| Liberty views | arcs within the port budgets | 7 of 7 groups, SS and FF | 7 of 7 groups, SS and FF | `scripts/liberty_ports.py` |
| Peak output rate | 16 bytes per core cycle | 16.00 | 16.00 | bench `test=workload` |

## What is closed and what is open

The figures in this README come from run 9 (release 1.0, repeated by run 12 at commit
55176ec) and run 14 (release 1.1, built with the flow of commit 83688d1 and signed off with
the configuration of commit f20e211), both repeated exactly by run 15 at commit 61d30f2;
the later commits change documents and records only.

Closed:

- Release 1.0: run 9, SIGNOFF PASS with the locked limits, also with `--release`; run 12
  rebuilt it in one uninterrupted `make setup` and `make signoff` from an empty build
  folder on a fresh clone of commit 55176ec (5 h 20 min at 8 threads), every figure equal.
- Release 1.1: run 14, `SIGNOFF PASS lzxd_eco1: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record`, with its goals: no start cell moved or removed, 116 cells added
  and 19 resized, 218 nets rerouted (the 200 changed nets, 11 release 1.0 nets that the new
  cells blocked, and the top-up's 7 new nets), hold of 5 ps or more at every corner in
  both modes (+7.0 ps at FF). Frozen passes with the added register as the only exception.
  Every project script passed on its database (scan shift, SLVT share, clock report, idle
  power, reset check, LEF check, Liberty ports at SS and FF, floorplan check). `make
  signoff` in the same build folder at commit 87d9feb rebuilt nothing, ended SIGNOFF PASS
  for both releases (`lzxd: 29 passed`, `lzxd_eco1: 30 passed`) with every project script
  passing, and exited 0.
- Both releases from nothing: run 15, one uninterrupted `make setup` and `make signoff` on
  a fresh clone of commit 61d30f2 (release 1.1's flow and configuration) with an empty
  build folder, beside the locked files, 8 threads on 8 cores: `SIGNOFF PASS lzxd: 29
  passed` and `SIGNOFF PASS lzxd_eco1: 30 passed`, every project script passing on both
  databases, both verdicts PASS, exit 0, in 5 h 17 min (release 1.0's flow 2 h 15 min,
  release 1.1's ECO stages 1 h 44 min, both sign-offs and the scripts 1 h 18 min). Both
  final databases are byte for byte those of runs 9 and 14.
- Routing only the changed nets: the scratch session of `flow/scripts/eco_route_changed.tcl`
  holds every net within 1 um of them as a FIXED regular net, which the router reads as it
  reads the database's own wires and never moves. Run 11 had held them as special wires,
  against which the router's checks saw none of the 17 corner-spacing violations that they
  find on the database in a 40 um square (run 14 record); run 13 tried the router's
  incremental mode on the database itself, which visited the whole die each iteration.
- `make signoff` fails unless both sign-offs end SIGNOFF PASS: `scripts/signoff_verdict.py`
  reads each run's `report.json`, since the sign-off command exits 0 on OPEN. It passes on
  runs 9 and 14's reports and was seen to fail on run 10's OPEN report, a missing report
  and one without a verdict.
- **RTL freeze: release 1.0's RTL is frozen at commit 83a9f55.** Release 1.1 changes it
  only through `eco/release_1_1_rtl.patch`.
- Release 1.1's function: `IRQ_ENABLE` bit 4 and the `irq` term, specified on the interface
  page as revision 1.1, tested by `test_irqsync` (seen failing on the frozen RTL and on five
  wrong versions of the change), and proved in the ECO's netlist by the sign-off's equiv and
  rtl checks against the patched RTL.
- Full-size RTL of every unit, the reference model and encoder (cross-checked against
  `cabextract` and `wimlib`), constraints for modes `func` and `shift`, and the flow from
  synthesis to the hand-off views with content-stamped stages and 8 threads in every stage.
- Clock targets, idle power, the Liberty views with arcs on every port that a path reaches,
  and the design reviews (rows M1 to M6 and C1 to C5 in `doc/design_review.rst`).
- CI (`.ci/run`) runs the model tests, both releases' benches (release 1.0's with coverage
  and mutants), the reset check, and the flow through placement with its checks and the
  early sign-off. A fresh clone of commit 61d30f2 with an empty build folder and an empty
  HOME passed it (7 of 7 steps, 1,102 s, on 7 cores beside run 15); later commits change
  documents, records and the diagnostic scripts in `runs/` only.

Open:

- The router's own check (`drt::check_drc`) puts markers on release 1.0's signed-off
  database that the sign-off's routing check does not count. Measured after run 14
  (`runs/check_tiles.rst`): every marker of run 14's check passes (603, 602, 61 and 61)
  and of three boxes on runs 9 and 14's databases lies on a boundary of the check's
  3.99 um tiles, and each one disappears when the gcell grid's step, and so the tiles,
  is changed; no marker appears under both tilings. They come from the check's tiling,
  not from the wires. Still open: the whole die was not checked in one piece (over 40 GB),
  the check's source was not traced, and the ECO's check passes still leave same-net
  markers to the sign-off rather than filtering tile boundaries.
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
| `make signoff` | The whole flow and the ECO; `signoff run` in full on release 1.0 and then on release 1.1, each followed by the project's own checks (scan shift, SLVT share, clock latency and skew, idle power, reset check, abstract check, Liberty port comparison at SS and FF, floorplan check); fails unless both verdicts are SIGNOFF PASS |
| `bash .ci/run` | Everything that CI runs; the test command of this repository |

The build folder `build/` may be a link to a cache folder. Every result is rebuilt from
committed files.
