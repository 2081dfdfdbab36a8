# Tuncurry-LZXD

Tuncurry-LZXD is an LZX decompression engine for a client SoC. It takes cabinet folder data
or WIM image chunks, compressed with a 32 KB window, on a 64-bit AXI4-Stream, decodes one
code word per decode cycle (half the core clock), copies up to 16 bytes per core cycle
through a 32 KB history, reverses the E8 call translation and sends the result on a 128-bit
AXI4-Stream. It is implemented flat in ASAP7 as one level, `lzxd`, with twelve SRAM macros,
in two grades: 1.0 GHz (releases 1.0 and 1.1) and 1066.7 MHz for the SoC's LPDDR5X-8533
memory grade (release 2.0), with the same outline and pins.

![Final layout of release 2.0 (run 19), drawn from its GDS: history banks along the south edge, table macros north-west, input buffer west, NoC port east, pins marked by port group](runs/run19_route.png)

## Targets against results

Release 2.0's column is run 19, whose database run 21 rebuilt byte for byte from an empty
build folder in one `make signoff` that ended SIGNOFF PASS.

| Target | Specification | Release 1.0 (run 9) | Release 1.1 (run 14) | Release 2.0 (runs 19 and 21) |
|---|---|---|---|---|
| Main clock at SS, setup with 5% OCV | 1.0 GHz (1066.7 MHz for 2.0) | WNS +6.1 ps | WNS +6.1 ps | WNS +6.7 ps |
| Divided clocks | half and a quarter of the main clock | no setup miss | no setup miss | no setup miss |
| Hold at SS, TT and FF | no violation | worst +1.5 ps (FF) | worst +7.0 ps (FF), +10.8 (TT), +17.0 (SS) | worst +5.5 ps (FF), +15.6 (TT), +9.5 (SS) |
| Hold margin for the SoC (goal of 1.1 and 2.0) | +5 ps at every corner, both modes | not a goal | +7.0 ps at FF, met in both modes | +5.5 ps at FF, met in both modes |
| Insertion delay | 350 ps clk_core, 420 ps divided | 305.1 / 294.5 / 283.6 ps at SS | 305.1 / 294.5 / 283.5 ps at SS | 320.6 / 291.5 / 307.9 ps at SS |
| Skew within a domain | 80 ps or less | 43.0 ps (SS) | 43.1 ps (SS) | 55.2 ps (SS) |
| Skew at crossing flops | 80 ps or less | 41.0 ps (SS) | 41.0 ps (SS) | 40.1 ps (SS) |
| Clock slew | 60 ps at TT | 37.1 ps | 37.1 ps | 34.3 ps |
| Slew and capacitance | Liberty and SDC limits | 0 pins over | 0 pins over | 0 pins over |
| Idle power | 15% of full load or less | 5.7% | 5.7% | 5.8% (run 19's database, script of 2026-12-26) |
| Power on the workload | not specified | 73.90 mW at TT | 73.91 mW at TT | 78.66 mW at TT |
| SLVT share | 35% of cells or less | 9.4% | 9.3% | 10.4% |
| Outline and pins | 40,400 to 40,800 um2, 1.6:1; release 1.0's pins for 2.0 | 40,601.3 um2, 1.600 | unchanged (frozen) | unchanged (frozen against release 1.0's floorplan) |
| Routing layers | M1 to M7 | M2 to M7, 0 router violations | M2 to M7, 0 router violations | M2 to M7, 0 router violations |
| Static IR drop | 2.5% or less per rail | 0.91% | 0.91% | 0.74% |
| DRC and LVS | no class beyond a stock block's | pass | pass | pass |
| Cells | about 50,000 (bound 100,000) | 61,578 routed | 61,694 routed | 63,306 routed, 585 spares and 90 tie cells in |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | pass; 96.1%, 95.6%; 26 of 30, 20 of 20 | pass on the patched RTL; as 1.0 | pass on release 1.1's RTL at the grade's period; coverage and mutants pass |
| Equivalence | netlist equals the synthesised RTL | pass | pass (patched RTL) | pass |
| Four-state reset check | no control output unknown | pass | pass | pass |
| Scan shift | every chain shifts | 8 chains, 7,475 flops | 8 chains, 7,475 flops | 8 chains, 7,476 flops (45 spare flops outside) |
| Abstract and Liberty views | pins on their sides; arcs within the port budgets | pass; 7 of 7 groups | pass; 7 of 7 groups | pass, every pin shape equal to release 1.0's; 7 of 7 groups, SS and FF |
| Peak output rate | 16 bytes per core cycle | 16.00 | 16.00 | 16.00 (bench) |

## Releases

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.0 | b0a9b8a | RTL frozen at 83a9f55 and the flow of 6850d58; `make views-1.0` | run 9, SIGNOFF PASS; rebuilt byte for byte by runs 12, 15 and 20 |
| 1.1 | f20e211 | an ECO on release 1.0's database: `IRQ_ENABLE` bit 4 raises `irq` on `STATUS.SYNC_MISMATCH` (interface page, revision 1.1) and 5 ps of hold margin; `make views-1.1` | run 14, SIGNOFF PASS; rebuilt byte for byte by runs 15 and 20 |
| 2.0 | e7ccccf | release 1.1's RTL with `clk_core` at 937.5 ps (1066.7 MHz), built from its own synthesis in release 1.0's floorplan and pins, with 45 groups of spare cells (585 cells) and 5 ps of hold margin as a goal; no RTL change; `make views` | run 21, SIGNOFF PASS (30 passed) from an empty build folder, every project script passing; the database is run 19's byte for byte |

Release 1.0 builds from `rtl/` and the flow stages of `flow/flow.mk`, judged by
`signoff/lzxd.toml`. Release 1.1's RTL and bench changes are patches in `eco/` that make
applies to a copy under `build/eco1/`, and `flow/eco1.mk` applies its edits to release 1.0's
final database, judged by `signoff/lzxd_eco1.toml`. Release 2.0 applies the same patches
under `build/g8533/` and runs the same stages as the variant `g8533` with the core period as
a variable of the constraints (`CORE_PERIOD`) and its own settings
(`flow/grade_8533_settings.mk`, `flow/grade_8533_stages.mk`), judged by
`signoff/lzxd_8533.toml`, whose `[frozen]` table holds its die, pins and pin order to
release 1.0's floorplan. `make signoff` builds and signs off release 2.0; `make signoff-1.1`
builds and signs off releases 1.0 and 1.1 as before.

## What is closed and what is open

The figures of releases 1.0 and 1.1 come from runs 9 and 14, repeated byte for byte by runs
15 (commit 61d30f2) and 20 (commit e824932); release 2.0's come from run 19 (flow of commit
1baebf6), repeated byte for byte by run 21 (commit e7ccccf). The run
history is in `runs/index.rst` and its records.

Closed:

- Releases 1.0 and 1.1: SIGNOFF PASS with every goal and every project script, and both
  rebuilt from an empty build folder in one uninterrupted run, `make signoff` in run 15 and
  `make signoff-1.1` in run 20 (fresh clone of e824932, 5 h 23 min at 8 threads), whose
  final databases are byte for byte those of runs 9 and 14: the core period variable, the
  shared modes, the per-clock port margin and the removed routing modes change neither.
- RTL freeze at 83a9f55; releases 1.1 and 2.0 change it only through `eco/`, and release
  2.0 needs no patch of its own.
- Release 2.0 (commit e7ccccf): one `make signoff` on a fresh clone with an empty build
  folder (run 21, 4 h 23 min at 8 threads, of which 66 min held stopped while another
  run routed) ends `SIGNOFF PASS lzxd_8533: 30 passed`, with setup +6.7 ps at SS, hold of
  5 ps or more at SS, TT and FF in both modes, frozen outline, pins and pin order, and
  every project script passing (scan shift, SLVT share, clock report, idle power 5.8%,
  reset check, LEF check, Liberty ports at SS and FF, floorplan check); its database is
  run 19's byte for byte, and its abstract's size and pins are release 1.1's. The idle
  power script needed a fix for OpenSTA's VCD reader (`doc/verification.rst`). Run 16's
  measurement showed the misses and that cell choice closes them; the plan was reviewed
  (rows G1 to G10 of `doc/design_review.rst`).
- The constraints' core period variable leaves release 1.0's synthesis and floorplan byte
  for byte as before (runs 18 and 19 rebuilt both beside the grade).

Open:

- The router's own check (`drt::check_drc`) puts markers on release 1.0's database that the
  sign-off's routing check does not count; every one measured lies on a boundary of the
  check's tiles (`runs/check_tiles.rst`), but the whole die was not checked in one piece.
- The kit's deck flags V6 and V7 under the M7 and M8 straps (review row M1); the sign-off
  counts both among a stock block's classes.
- The SRAM macros have typical-only models, so every figure that involves them is an
  estimate.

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
| `make bench`, `make eco1-bench`, `make g8533-bench` | `signoff run --only lock,design,bench` for releases 1.0, 1.1 and 2.0 |
| `make reset-check` | Four-state reset simulation in Icarus |
| `make g8533-ci` | Release 2.0: synthesis through placement with the CI checks, the early sign-off and the floorplan check (`make flow-ci` does the same for release 1.0) |
| `make views` | Release 2.0: the grade's flow to GDS, with LEF, Liberty (slow and fast), netlist, SPEF and SDC in `build/views` |
| `make views-1.1`, `make views-1.0` | The same views of releases 1.1 and 1.0 in `build/views_1_1` and `build/views_1_0` |
| `make signoff` | Release 2.0: its flow, `signoff run signoff/lzxd_8533.toml` in full and the project's own checks (scan shift, SLVT share, clock latency and skew, idle power, reset check, abstract check against release 1.0's pins, Liberty port comparison at SS and FF, floorplan check); fails unless the verdict is SIGNOFF PASS. About 3.5 hours at 8 threads |
| `make signoff-1.1` | Releases 1.0 and 1.1: release 1.0's flow and the ECO, each signed off and checked in the same way; about 5.5 hours |
| `bash .ci/run` | Everything that CI runs; the test command of this repository |

CI runs the model tests, the benches of all three releases (release 1.0's with coverage and
mutants), the reset check and release 2.0's flow through placement with its checks and the
early sign-off. It no longer runs release 1.0's flow through placement, which `make
signoff-1.1` covers. A fresh clone of commit 1227f79 with an empty build folder and an
empty HOME passed it: 8 of 8 steps in 1,116 s on 15 cores.

The build folder `build/` may be a link to a cache folder. Every result is rebuilt from
committed files.
