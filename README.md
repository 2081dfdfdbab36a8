# Tuncurry-LZXD

Tuncurry-LZXD is an LZX decompression engine for a client SoC. It takes cabinet folder data
or WIM image chunks, compressed with a 32 KB window, on a 64-bit AXI4-Stream at 250 MHz,
decodes one code word per 500 MHz decode cycle, copies up to 16 bytes per 1 GHz core cycle
through a 32 KB history, reverses the E8 call translation and sends the result on a 128-bit
AXI4-Stream. It is implemented flat in ASAP7 as one level, `lzxd`, with twelve SRAM macros.

![Final layout of flow run 9: history banks along the south edge, table macros north-west, input buffer west, NoC port east](runs/run9_route.png)

**Status: Signed off. Release 1.0.** Flow run 9 ended with `SIGNOFF PASS lzxd: 29 passed`
and every project script of `make signoff` passed; `signoff run signoff/lzxd.toml
--release` on the same build ended with the same line. The figures below come from run 9
(`runs/run9_route.rst`), made in a fresh clone with an empty build folder: the stages to
detailed route ran at commit 2af8694, and `make signoff` went on from the ECO at commit
6850d58 (the flow of release 1.0), on the RTL of commit 83a9f55 (frozen).

## Release 1.0

Release 1.0 is the commit that carries this README. It contains the RTL (frozen at
83a9f55), the bench and model, the constraints of both modes, the flow of commit 6850d58
that `make views` and `make signoff` run, the sign-off configuration with an empty pending
list, `runs/signoff.csv` (the figures that run 9 was compared with, from run 8), the run
records with run 9's picture, and `doc/` (specification with floorplan and clocking,
interface, stream format, verification, design review, integration notes, and the clock and
power page from run 9). The hand-off views are built by `make views` and not committed.

## Targets against results

| Target | Specification | Measured in run 9 | Source |
|---|---|---|---|
| Main clock | 1.0 GHz at SS, setup with 5% OCV | WNS +6.1 ps at SS, both modes | sign-off slack |
| Divided clocks | clk_dec 500 MHz, clk_in 250 MHz | no setup miss on either | sign-off slack |
| Hold at SS, TT and FF | no violation | worst +1.5 ps (FF), both modes | sign-off slack |
| Insertion delay | 350 ps clk_core, 420 ps divided | 305.1 ps clk_core, 294.5 ps clk_dec, 283.6 ps clk_in at SS; 204.6 ps at FF | `scripts/clock_report.sh` |
| Skew within a domain | 80 ps or less | 43.0 (clk_core), 38.4 (clk_dec), 31.2 (clk_in) ps at SS; at most 39.7 ps at FF | `scripts/clock_report.sh` |
| Skew at crossing flops | 80 ps or less | 41.0 ps worst at SS, 22.2 ps at FF | `scripts/clock_report.sh` |
| Clock slew | 60 ps at TT | 37.1 ps worst | sign-off clocks |
| Slew and capacitance | Liberty and SDC limits | 0 pins over at SS, TT and FF | sign-off electrical |
| Idle power | 15% of full load or less | 5.7% (0.971 of 17.0 mW standard-cell power at TT) | `scripts/idle_power.sh` |
| Power on the workload | not specified | 73.90 mW at TT (macro figures from typical-only models are estimates) | sign-off power |
| SLVT share | 35% of cells or less | 9.4% (5,766 of 61,578) | `scripts/slvt_share.tcl` |
| Outline | 40,400 to 40,800 um2 of die, 1.6:1 | 40,601.3 um2, 1.600 | sign-off goals, `scripts/check_floorplan.tcl` |
| Routing layers | M1 to M7 | M2 to M7, no overflow, 0 router violations | sign-off routing |
| Static IR drop | 2.5% or less per rail | 0.91% worst rail | sign-off ir |
| DRC and LVS | no class beyond a stock block's | pass | sign-off drc, lvs |
| Cells | about 50,000 (bound 100,000) | 60,600 after synthesis, 61,578 routed | sign-off size |
| Bench | every run passes | pass on RTL and on the final netlist | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 96.1% lines, 95.6% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (4 survive, listed in `doc/verification.rst`), 20 of 20 | sign-off mutants |
| Four-state reset check | no control output unknown after reset | pass | `scripts/reset_check.sh` |
| Scan shift | every chain shifts | 8 chains, 7,475 flops | `scripts/scan_shift.sh` |
| Abstract | pins on their sides and layers, M1 to M9 covered | pass | `scripts/lef_check.sh` |
| Liberty views | arcs within the port budgets | 7 of 7 groups at SS and at FF | `scripts/liberty_ports.py` |
| Peak output rate | 16 bytes per core cycle | 16.00 | bench `test=workload` |

## What is closed and what is open

Closed:

- Sign-off: run 9, SIGNOFF PASS with the locked limits (the outline goal included), also
  with `--release`; `signoff/pending` is empty.
- Full-size RTL of every unit, with `REBUILD_LANES` = 12, the review's fixes R1 to R10 and
  the later cases S1 to S4 (see `doc/design_review.rst`), and the scan output gates.
- **RTL freeze: the RTL is frozen at commit 83a9f55** (the last commit that touches
  `rtl/`). No later RTL change was needed.
- The empty pretree is error 2 in the interface page, the format page, the model and the
  RTL, and the case `empty_pretree` covers it.
- Reference model and encoder, cross-checked against `cabextract` and `wimlib`.
- Constraints for modes `func` and `shift`, and the flow from synthesis through scan
  stitching, the project's own clock trees, routing, the scripted ECO (slew splits, setup
  and hold repair, reroute, then setup flavour swaps on the rerouted database judged for
  hold at FF), fill, GDS and the hand-off views, with content-stamped stages (`make` reruns
  a stage only when the content of its inputs changes) and 8 threads pinned in every stage.
- Clock targets: insertion, skew, crossings, clock slew and idle power.
- Liberty views with arcs on every port that a path reaches, the divided clocks' ports
  included (related to `clk_core`, see `doc/integration.rst`), checked against the port
  budgets at SS and FF in `make signoff`.
- Design reviews of the supply mesh (rows M1 to M6) and of the clock structure (rows C1 to
  C5) in `doc/design_review.rst`.
- CI (`.ci/run`) runs the model tests, the bench with coverage and mutants, the reset
  check, and the flow through placement with its checks and the early sign-off. A fresh
  clone of commit 6850d58 with an empty build folder and an empty HOME passed it (6 of 6
  steps, 1,137 s); later commits change records and documents only.
- Hand-off: `make views` writes GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC
  of both modes to `build/views/`; the integration notes (`doc/integration.rst`) and the
  clock and power page (`doc/clock_power.rst`, from run 9's reports) go with them.

Open:

- Hold at FF is +1.5 ps: met, with little margin for a top-level flat analysis.
- The kit's DRC deck flags the grid's V6 and V7 cuts under the M7 and M8 straps (review row
  M1). The sign-off's drc counts both classes among a stock block's and passes.
- The run that counts was not one uninterrupted `make signoff` from an empty folder: the
  stages to detailed route ran at commit 2af8694 and the ECO onwards at commit 6850d58, in
  one clone, after run 8 at commit 168371b in between (see `runs/run9_route.rst`). The
  content stamps reran every stage whose inputs changed; none before the ECO did.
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
| `make views` | The flow to GDS, with LEF, Liberty (slow and fast), netlist, SPEF and SDC in `build/views` |
| `make signoff` | The whole flow, `signoff run` in full, then the project's own checks (scan shift, SLVT share, clock latency and skew, idle power, reset check, abstract check, Liberty port comparison at SS and FF, floorplan check) |
| `bash .ci/run` | Everything that CI runs; the test command of this repository |

The build folder `build/` may be a link to a cache folder. Every result is rebuilt from
committed files.
