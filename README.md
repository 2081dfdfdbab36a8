# Tuncurry-LZXD

Tuncurry-LZXD is an LZX decompression engine for a client SoC. It takes cabinet folder data
or WIM image chunks, compressed with a 32 KB window, on a 64-bit AXI4-Stream, decodes one
code word per decode cycle (half the core clock), copies up to 16 bytes per core cycle
through a 32 KB history, reverses the E8 call translation and sends the result on a 128-bit
AXI4-Stream. It is implemented flat in ASAP7 as one level, `lzxd`, with twelve SRAM macros,
in two grades with the same outline and pins: 1.0 GHz (releases 1.0 and 1.1) and 1066.7 MHz
for the SoC's LPDDR5X-8533 memory grade (releases 2.0, 2.1 and 2.2). Release 2.2 is the
current one: it repairs five faults at the ports that every earlier release has (design
review rows P1 to P5) and is laid out again for the grade.

![Final layout of release 2.2 (run 26), drawn from its GDS: history banks along the south edge, table macros north-west, input buffer west, NoC port east, pins marked by port group](runs/run26_route.png)

## Targets against results

One column a grade, each with its newest release. Release 1.0 differs from release 1.1 only
where the cell says so. Releases 2.0 and 2.1 keep their figures in their run records (runs 19
and 22).

| Target | Specification | 1.0 GHz: release 1.1 (run 14) | LPDDR5X-8533: release 2.2 (run 26) |
|---|---|---|---|
| Main clock at SS, setup with 5% OCV | 1.0 GHz (1066.7 MHz for the grade) | WNS +6.1 ps (1.0: +6.1) | WNS run 26 not finished |
| Divided clocks | half and a quarter of the main clock | no setup miss | no setup miss |
| Hold at SS, TT and FF, both modes | no violation; +5 ps for the SoC from release 1.1 on | +7.0 ps (FF), +10.8 (TT), +17.0 (SS) (1.0: +1.5 at FF, not a goal) | run 26 not finished |
| Insertion delay at SS | 350 ps clk_core, 420 ps divided | 305.1 / 294.5 / 283.5 ps | run 26 not finished |
| Skew within a domain, at crossing flops | 80 ps or less | 43.1 ps, 41.0 ps (SS) | run 26 not finished |
| Clock slew | 60 ps at TT | 37.1 ps | run 26 not finished |
| Slew and capacitance | Liberty and SDC limits | 0 pins over | run 26 not finished |
| Idle power | 15% of full load or less | 5.7% | run 26 not finished |
| Power on the workload | not specified | 73.91 mW at TT | run 26 not finished |
| SLVT share | 35% of cells or less | 9.3% (1.0: 9.4%) | run 26 not finished |
| Outline and pins | 40,400 to 40,800 um2, 1.6:1 | 40,601.3 um2, 1.600; release 1.0's | release 1.0's pins (frozen) |
| Routing layers | M1 to M7 | M2 to M7, 0 router violations | run 26 not finished |
| Static IR drop | 2.5% or less per rail | 0.91% | run 26 not finished |
| DRC and LVS | no class beyond a stock block's | pass | run 26 not finished |
| Cells | about 50,000 (bound 100,000) | 61,694 routed (1.0: 61,578) | run 26 not finished |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | pass on the patched RTL; 96.1%, 95.6%; 26 of 30, 20 of 20 | run 26 not finished |
| Equivalence | netlist equals the synthesised RTL | pass (patched RTL) | run 26 not finished |
| Four-state reset check | no control output unknown | pass | run 26 not finished |
| Scan shift | every chain shifts | 8 chains, 7,475 flops | run 26 not finished |
| Abstract and Liberty views | pins on their sides; arcs within the port budgets | pass; 7 of 7 groups | run 26 not finished |
| Peak output rate | 16 bytes per core cycle | 16.00 | 16.00 (bench) |

## Releases

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.0 | b0a9b8a | RTL frozen at 83a9f55 and the flow of 6850d58; `make views-1.0` | run 9, SIGNOFF PASS; rebuilt byte for byte by runs 12, 15 and 20 |
| 1.1 | f20e211 | an ECO on release 1.0's database: `IRQ_ENABLE` bit 4 raises `irq` on `STATUS.SYNC_MISMATCH` (interface page, revision 1.1) and 5 ps of hold margin; `make views-1.1` | run 14, SIGNOFF PASS; rebuilt byte for byte by runs 15 and 20 |
| 2.0 | e7ccccf | release 1.1's RTL with `clk_core` at 937.5 ps (1066.7 MHz), built from its own synthesis in release 1.0's floorplan and pins, with 45 groups of spare cells and 5 ps of hold margin as a goal; `make views-2.0` | run 21, SIGNOFF PASS from an empty build folder, every project script passing; the database is run 19's byte for byte |
| 2.1 | dae1f56 (not released) | a metal-only ECO on release 2.0's database: `IRQ_ENABLE` bit 3 raises `irq` on `STATUS.ABORT` (revision 2.1), built from seven spare gates and one spare flop with 21 nets routed again on M1 to M5; `make views-2.1` | run 22, SIGNOFF PASS on run 21's database with every project script passing; its fresh-clone run (run 25) was stopped |
| 2.2 | not yet released | release 2.1's RTL with five repairs at the ports (revision 2.2, design review rows P1 to P5), laid out again with release 2.0's flow and settings in release 1.0's outline and pins; `make views` | run 26, not finished |

Release 1.0 builds from `rtl/` and the flow stages of `flow/flow.mk`, judged by
`signoff/lzxd.toml`. Release 1.1's RTL and bench changes are patches in `eco/` that make
applies to a copy under `build/eco1/`, and `flow/eco1.mk` applies its edits to release 1.0's
final database, judged by `signoff/lzxd_eco1.toml`. Release 2.0 applies the same patches
under `build/g8533/` and runs the same stages as the variant `g8533` with the core period as
a variable of the constraints (`CORE_PERIOD`) and its own settings, judged by
`signoff/lzxd_8533.toml`. Release 2.1 applies release 1.1's patches and its own
(`eco/release_2_1_*.patch`) under `build/g8533_eco1/`, and `flow/grade_8533_eco1.mk` runs
its one ECO stage (`flow/scripts/spare_eco.tcl`) on release 2.0's final database, judged by
`signoff/lzxd_8533_eco1.toml`. Release 2.2 applies release 1.1's, 2.1's and its own patches
(`eco/release_2_2_*.patch`) under `build/g8533_2_2/` and runs release 2.0's stages and
settings as the variant `g8533_2_2` (`flow/grade_8533_2_2.mk`), judged by
`signoff/lzxd_8533_2_2.toml`.

`make views` and `make signoff` build and sign off release 2.2 alone, and CI runs only its
checks. The files of the older releases stay in the tree for their own targets, which are
not part of that build: `make signoff-2.1` (releases 2.0 and 2.1, the ECO stage of release
2.1 and its spare page) runs as `make signoff` at commit dae1f56, and `make signoff-1.1`
(releases 1.0 and 1.1) at commit e824932, where runs 20 and 21 proved them. Since then the
reset crossing of `rst_dec_n` moved from `signoff/lzxd_common.toml` into
`signoff/lzxd_reset_dec.toml` for those releases, and the spare page in `doc/`, which
release 2.1's page check compares, became release 2.2's; neither target was run at the
current commit.

## What is closed and what is open

The figures of releases 1.0 and 1.1 come from runs 9 and 14, repeated byte for byte by runs
15 (commit 61d30f2) and 20 (commit e824932); release 2.0's come from run 19 (flow of commit
1baebf6), repeated byte for byte by run 21 (commit e7ccccf); release 2.1's from run 22
(flow of commit cb2ed57). The run history is in `runs/index.rst` and its records.

Closed:

- Releases 1.0, 1.1 and 2.0: SIGNOFF PASS with every goal and every project script, each
  rebuilt from an empty build folder in one uninterrupted run (run 20 for 1.0 and 1.1, run
  21 for 2.0). No file that release 1.0's and 1.1's flow stages read has changed since run
  20's commit e824932 (`git diff --stat e824932 --` over the RTL, constraints, flow
  settings and scripts lists only new files of release 2.1); of the project's own checks
  only the idle power script changed, and it gives run 15's figures on release 1.1's
  database to the last digit (`doc/verification.rst`).
- Release 2.1 on run 21's database (run 22): `SIGNOFF PASS lzxd_8533_eco1`, frozen base
  layers, ports, pins, pin order, outline and M6 to M9 against release 2.0's final database,
  no cell added, removed, moved or resized, 21 nets rerouted (the plan's figure), hold of
  5 ps or more at SS, TT and FF in both modes, equivalence with release 2.1's RTL
  synthesised at 937.5 ps, and every project script passing (scan shift, SLVT share, clock
  report, idle power at 1066.7 MHz, reset check, LEF check against release 2.0's pins,
  Liberty ports at SS and FF, floorplan check, spare page). Its plan was reviewed (rows E1
  to E7 of `doc/design_review.rst`).
- `make signoff` over releases 2.0 and 2.1 in run 21's build folder (run 23, commit
  d77035b): nothing to rebuild, SIGNOFF PASS for `lzxd_8533` and `lzxd_8533_eco1` (30
  passed each), every project script passing on both, verdict check PASS, in 58 minutes.
- Release 2.1's ECO and final stages from a fresh clone of 584d546 with only release 2.0's
  final database copied in (run 24): databases, netlist, DEF and abstract byte for byte run
  22's, the SPEF equal but for its date.
- The router's own check (`drt::check_drc`) over the whole die in one piece (40 GB, alone on
  the machine): 662 markers on release 1.0's database and 718 on release 2.1's, every one on
  a boundary of the check's tiles and none on a net of release 2.1's ECO; the sign-off's
  routing check counts none (`runs/check_tiles.rst`).
- RTL freeze at 83a9f55; releases 1.1, 2.0 and 2.1 change it only through `eco/`.

Open:

- Release 2.1 is not released: the one uninterrupted `make signoff` on a fresh clone with
  an empty build folder, which must build release 2.0 byte for byte as run 19 and release
  2.1 as run 22 and sign off both, has not run (expected about 4.5 hours at 8 threads).
- The ECO's own timing view judges mode func only: OpenSTA passes no clock edge through an
  ICG whose test enable is held at 1, so in shift the view leaves the divided and gated
  registers untimed, and shift is judged by the sign-off alone.
- The kit's deck flags V6 and V7 under the M7 and M8 straps (review row M1); the sign-off
  counts both among a stock block's classes.
- The SRAM macros have typical-only models, so every figure that involves them is an
  estimate.
- Four mutants survive in every release's draw; none can be caught at the ports
  (`doc/verification.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro_models/` holds the behavioural SRAM models |
| `tb/` | Top-level testbench and the four-state reset check |
| `model/` | Python reference decoder and the encoder that writes the test streams |
| `tests/` | Generated test streams (`tests/cases/`), their generator, the model tests and cross-checks, unit benches, the timed AXI4-Lite reset testbench (`tests/timed/`) |
| `eco/` | RTL and bench patches of releases 1.1, 2.1 and 2.2 over the frozen RTL and bench, and release 1.1's ECO edits |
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
| `make bench`, `make eco1-bench`, `make g8533-bench`, `make g8533-eco1-bench`, `make g8533-2-2-bench` | `signoff run --only lock,design,bench` for releases 1.0, 1.1, 2.0, 2.1 and 2.2 |
| `make g8533-2-2-mutants` | Release 2.2's bench with coverage and mutants |
| `make reset-check`, `make g8533-2-2-reset-check` | Four-state reset simulation in Icarus, on release 1.0's and on release 2.2's RTL |
| `make axil-reset-timing` | Timed simulation of release 2.2's generic netlist with AXI4-Lite handshakes across `rst_dec_n` |
| `make g8533-2-2-ci` | Release 2.2: synthesis through placement with the CI checks, the early sign-off and the floorplan check |
| `make views` | Release 2.2: the grade's flow to GDS and the views, with LEF, Liberty (slow and fast), netlist, SPEF and SDC in `build/views` |
| `make views-2.1`, `make views-2.0`, `make views-1.1`, `make views-1.0` | The views of the older releases in `build/views_2_1`, `build/views_2_0`, `build/views_1_1` and `build/views_1_0` |
| `make signoff` | Release 2.2: its flow, `signoff run` in full on `signoff/lzxd_8533_2_2.toml`, the project's own checks (scan shift, SLVT share, clock latency and skew, idle power, reset check, abstract check against release 1.0's pins, Liberty port comparison at SS and FF, floorplan check), the timed AXI4-Lite reset check and the spare page; fails unless the verdict is SIGNOFF PASS. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make signoff-2.1`, `make signoff-1.1` | Releases 2.0 and 2.1, and releases 1.0 and 1.1, at the commits given above |
| `bash .ci/run` | Everything that CI runs; the test command of this repository |

CI runs the model tests, release 2.2's bench with coverage and mutants, its four-state reset
check, the timed AXI4-Lite reset check and its flow through placement with the CI checks and
the early sign-off. A fresh clone of commit 0e55394 with an empty build folder and an empty
HOME passed it: 7 of 7 steps in 1,633 s on 7 cores (8 to 14), beside run 26.

The build folder `build/` may be a link to a cache folder. Every result is rebuilt from
committed files.
