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
| Main clock at SS, setup with 5% OCV | 1.0 GHz (1066.7 MHz for the grade) | WNS +6.1 ps (1.0: +6.1) | WNS +11.2 ps |
| Divided clocks | half and a quarter of the main clock | no setup miss | no setup miss |
| Hold at SS, TT and FF, both modes | no violation; +5 ps for the SoC from release 1.1 on | +7.0 ps (FF), +10.8 (TT), +17.0 (SS) (1.0: +1.5 at FF, not a goal) | +5.2 ps (FF), +14.8 (TT), +28.8 (SS) |
| Insertion delay at SS | 350 ps clk_core, 420 ps divided | 305.1 / 294.5 / 283.5 ps | 288.7 / 288.5 / 280.6 ps |
| Skew within a domain, at crossing flops | 80 ps or less | 43.1 ps, 41.0 ps (SS) | 34.6 ps, 33.1 ps (SS) |
| Clock slew | 60 ps at TT | 37.1 ps | 34.4 ps |
| Slew and capacitance | Liberty and SDC limits | 0 pins over | 0 pins over |
| Idle power | 15% of full load or less | 5.7% | 5.9% (1.073 of 18.186 mW; page "Release 2.2: clock latency, skew and idle power") |
| Power on the workload | not specified | 73.91 mW at TT | 78.82 mW at TT |
| SLVT share | 35% of cells or less | 9.3% (1.0: 9.4%) | 9.8% |
| Outline and pins | 40,400 to 40,800 um2, 1.6:1 | 40,601.3 um2, 1.600; release 1.0's | release 1.0's pins (frozen) |
| Routing layers | M1 to M7 | M2 to M7, 0 router violations | M2 to M7, 0 router violations |
| Static IR drop | 2.5% or less per rail | 0.91% | 0.98% |
| DRC and LVS | no class beyond a stock block's | pass | pass |
| Cells | about 50,000 (bound 100,000) | 61,694 routed (1.0: 61,578) | 63,424 routed, 585 spares and 90 tie cells in |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | pass on the patched RTL; 96.1%, 95.6%; 26 of 30, 20 of 20 | pass on release 2.2's RTL; 96.5%, 95.9%; 26 of 30, 20 of 20 |
| Equivalence | netlist equals the synthesised RTL | pass (patched RTL) | pass (release 2.2's RTL at 937.5 ps) |
| Four-state reset check | no control output unknown | pass | pass |
| Scan shift | every chain shifts | 8 chains, 7,475 flops | 8 chains, 7,478 flops (45 spare flops outside) |
| Abstract and Liberty views | pins on their sides; arcs within the port budgets | pass; 7 of 7 groups | pass, every pin on release 1.0's side and layer; 7 of 7 groups, SS and FF |
| Peak output rate | 16 bytes per core cycle | 16.00 | 16.00 (bench) |

## Releases

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.0 | b0a9b8a | RTL frozen at 83a9f55 and the flow of 6850d58; `make views-1.0` | run 9, SIGNOFF PASS; rebuilt byte for byte by runs 12, 15 and 20 |
| 1.1 | f20e211 | an ECO on release 1.0's database: `IRQ_ENABLE` bit 4 raises `irq` on `STATUS.SYNC_MISMATCH` (interface page, revision 1.1) and 5 ps of hold margin; `make views-1.1` | run 14, SIGNOFF PASS; rebuilt byte for byte by runs 15 and 20 |
| 2.0 | e7ccccf | release 1.1's RTL with `clk_core` at 937.5 ps (1066.7 MHz), built from its own synthesis in release 1.0's floorplan and pins, with 45 groups of spare cells and 5 ps of hold margin as a goal; `make views-2.0` | run 21, SIGNOFF PASS from an empty build folder, every project script passing; the database is run 19's byte for byte |
| 2.1 | dae1f56 (not released) | a metal-only ECO on release 2.0's database: `IRQ_ENABLE` bit 3 raises `irq` on `STATUS.ABORT` (revision 2.1), built from seven spare gates and one spare flop with 21 nets routed again on M1 to M5; `make views-2.1` | run 22, SIGNOFF PASS on run 21's database with every project script passing; its fresh-clone run (run 25) was stopped |
| 2.2 | not yet released | release 2.1's RTL with five repairs at the ports (revision 2.2, design review rows P1 to P5), laid out again with release 2.0's flow and settings in release 1.0's outline and pins; `make views` | run 26, SIGNOFF PASS in an empty build folder with every project script passing; the fresh-clone `make signoff` has not run |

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
`signoff/lzxd_reset_dec.toml` for those releases, the spare page in `doc/`, which release
2.1's page check compares, became release 2.2's, and the ECO swap stages that every flow
variant runs now read the constraints again after the extraction (commit 3c13fb4), so at
the current commit those targets would rebuild the older databases from their swap stages
on. Neither target was run at the current commit.

## What is closed and what is open

Release 2.2's figures come from run 26 (its flow from commit a58e75d, the ECO swap stages
and the sign-off from commit 3c13fb4). The figures of releases 1.0 and 1.1 come from runs 9
and 14, repeated byte for byte by runs 15 (commit 61d30f2) and 20 (commit e824932); release
2.0's from run 19, repeated byte for byte by run 21 (commit e7ccccf); release 2.1's from run
22 (flow of commit cb2ed57). The run history is in `runs/index.rst` and its records.

Closed:

- Release 2.2 (run 26): `SIGNOFF PASS lzxd_8533_2_2` (29 passed), with ports, pins, pin order
  and outline frozen to release 1.0's floorplan, setup +11.2 ps at SS, hold of 5 ps or more
  at SS, TT and FF in both modes, and every project script passing: scan shift (8 chains,
  7,478 flops), SLVT share 9.8%, clock report, idle power 5.9% at 1066.7 MHz, reset check,
  abstract check against release 1.0's pins, Liberty ports at SS and FF, floorplan check,
  the timed AXI4-Lite reset check and the spare page. A setup miss of 4.6 ps at an
  `m_axis_tready` path in the first sign-off was closed by making the ECO's swap stages read
  the constraints as the sign-off does (`runs/run26_route.rst`).
- The five faults at the ports of releases 1.0 to 2.1 (design review rows P1 to P5): the
  `div_sync` window of staggered releases, the missing packet of a stream that ends in its
  E8 header, `REBUILD_CYCLES` and `DRAIN_WORDS` across a reset of one domain, and the
  AXI4-Lite handshakes that `rst_dec_n` could split. Each has a test that fails on release
  2.1's RTL and passes on release 2.2's: five tasks of release 2.2's bench, and for the last
  the timed simulation of the generic netlist (`make axil-reset-timing`, 70 of 232 cases
  fail on release 2.1's RTL, none on release 2.2's).
- The interface, format and integration pages state revision 2.2, and twelve statements of
  them were corrected or completed (the reference model's order of checks with one).
- Releases 1.0, 1.1 and 2.0: SIGNOFF PASS with every goal and every project script, each
  rebuilt from an empty build folder in one uninterrupted run (run 20 for 1.0 and 1.1, run
  21 for 2.0), at commits e824932 and e7ccccf.
- Release 2.1 on run 21's database (run 22): `SIGNOFF PASS lzxd_8533_eco1` with every project
  script passing, and `make signoff` over releases 2.0 and 2.1 in that build folder (run 23,
  commit d77035b) with nothing to rebuild.
- The router's own check (`drt::check_drc`) over the whole die in one piece: 662 markers on
  release 1.0's database and 718 on release 2.1's, every one on a boundary of the check's
  tiles (`runs/check_tiles.rst`).
- RTL freeze at 83a9f55; releases 1.1, 2.0, 2.1 and 2.2 change it only through `eco/`.

Open:

- Release 2.2 has no release commit yet: `make signoff` has not run on a fresh clone with an
  empty build folder. Run 26 built every stage from an empty folder, but from two commits,
  with the swap stages rerun after the fix of 3c13fb4 and the sign-off in the same folder.
- Release 2.1 was never released: its fresh-clone run (run 25) was stopped to give the
  machine to run 26. Release 2.2 supersedes it, and releases 1.0 to 2.1 keep the five
  faults above.
- The ECO's own timing view of release 2.1 judges mode func only: OpenSTA passes no clock
  edge through an ICG whose test enable is held at 1.
- The timed AXI4-Lite check simulates a generic netlist without cell delays, with one
  outside path of 600 ps and one transaction at a time. `divsecond` does not put its second
  pulse at the edge where the window closes, and the exact sum of `IN_WORDS` and
  `DRAIN_WORDS` is checked only in `drainkeep` (`doc/verification.rst`).
- The stream ports keep masks that assert with their resets. A NoC port that sees
  `rst_core_n` later than the block can take the last beat of a packet that the block
  reports as dropped; the integration notes ask for the NoC's reset to assert with the pin.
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
the early sign-off. A fresh clone of commit 1eec9f6 with an empty build folder and an empty
HOME passed it: 7 of 7 steps in 1,216 s on 15 cores. Later commits change the README alone.

The build folder `build/` may be a link to a cache folder. Every result is rebuilt from
committed files.
