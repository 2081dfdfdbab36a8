# Tuncurry-LZXD

Tuncurry-LZXD is an LZX decompression engine for a client SoC. It takes cabinet folder data
or WIM image chunks, compressed with a 32 KB window, on a 64-bit AXI4-Stream at 250 MHz,
decodes one code word per 500 MHz decode cycle, copies up to 16 bytes per 1 GHz core cycle
through a 32 KB history, reverses the E8 call translation and sends the result on a 128-bit
AXI4-Stream. It is implemented flat in ASAP7 as one level, `lzxd`, with twelve SRAM macros.

![Final layout of flow run 8: history banks along the south edge, table macros north-west, input buffer west, NoC port east](runs/run8_route.png)

**Status: Not signed off.** Flow run 8 met setup at SS (+6.4 ps), hold (+0.5 ps) and slew
at FF, and every project script of `make signoff` passed, but the sign-off failed on slew
at SS: 12 pins up to 365.5 ps against 320 ps, on one net that the run's own ECO had
overloaded. The ECO is fixed in commit 6850d58; that fix has not been through a routed run
in the records here. Release 1.0 is not made, because the sign-off did not pass. The
figures below come from run 8 (`runs/run8_route.rst`): a fresh clone of commit 2af8694 with
an empty build folder ran the flow to detailed route, and `make signoff` went on from there
at commit 168371b, on the RTL of commit 83a9f55 (frozen).

## Targets against results

| Target | Specification | Measured in run 8 | Source |
|---|---|---|---|
| Main clock | 1.0 GHz at SS, setup with 5% OCV | WNS +6.4 ps at SS, both modes | sign-off slack |
| Divided clocks | clk_dec 500 MHz, clk_in 250 MHz | no setup miss on either | sign-off slack |
| Hold at SS, TT and FF | no violation | worst +0.5 ps (FF), both modes | sign-off slack |
| Insertion delay | 350 ps clk_core, 420 ps divided | 305.8 ps clk_core, 294.5 ps clk_dec, 284.7 ps clk_in at SS; 204.9 ps at FF | `scripts/clock_report.sh` |
| Skew within a domain | 80 ps or less | 43.3 (clk_core), 38.1 (clk_dec), 31.8 (clk_in) ps at SS; at most 39.7 ps at FF | `scripts/clock_report.sh` |
| Skew at crossing flops | 80 ps or less | 40.7 ps worst at SS, 21.2 ps at FF | `scripts/clock_report.sh` |
| Clock slew | 60 ps at TT | 37.3 ps worst | sign-off clocks |
| Slew and capacitance | Liberty and SDC limits | 0 pins over at FF; **12 pins over 320 ps at SS, worst 365.5 ps (missed)** | sign-off electrical |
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

- Full-size RTL of every unit, with `REBUILD_LANES` = 12, the review's fixes R1 to R10 and
  the later cases S1 to S4 (see `doc/design_review.rst`), and the scan output gates.
- **RTL freeze: the RTL is frozen at commit 83a9f55** (the last commit that touches
  `rtl/`). Any later RTL change needs a reason from a report, a review or a failing test,
  recorded in its commit message and in `runs/`. None was needed since.
- The empty pretree is error 2 in the interface page, the format page, the model and the
  RTL, and the case `empty_pretree` covers it.
- Reference model and encoder, cross-checked against `cabextract` and `wimlib`.
- Constraints for modes `func` and `shift`, and the flow from synthesis through scan
  stitching, the project's own clock trees, routing, the scripted ECO (slew splits, setup
  and hold repair, reroute, then setup flavour swaps on the rerouted database judged for
  hold at FF), fill, GDS and the hand-off views, with content-stamped stages (`make` reruns
  a stage only when the content of its inputs changes) and 8 threads pinned in every stage.
- Setup at SS and slew at FF, both missed in run 7, met in run 8.
- Clock targets: insertion, skew, crossings, clock slew and idle power, in runs 7 and 8.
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
  clock and power page (`doc/clock_power.rst`, from run 8's reports) go with them.

Open:

- Slew at SS: 12 pins up to 365.5 ps against 320 ps in run 8, all on one net that the
  ECO's slew split had given two more BUFx10 loads. Commit 6850d58 changes the split so
  that no upstream net gains a load; `signoff/pending` is empty from that commit on, so
  the next run passes or fails outright.
- Hold at FF is +0.5 ps in run 8: met, with no margin of its own.
- The kit's DRC deck flags the grid's V6 and V7 cuts under the M7 and M8 straps (review row
  M1). The sign-off's drc counts both classes among a stock block's and passes.
- Run 8 was not a single uninterrupted `make signoff`: it ran to detailed route at one
  commit and went on at a later one that changes only the ECO, the views and documents.
  `signoff run --release` was not run, and release 1.0 is not made.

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
