Run 26: release 2.2 laid out
============================

Run 26 built release 2.2 in an empty build folder (``/var/cache/lzxd-r26``): a clone of
commit a58e75d, release 2.1's RTL with ``eco/release_2_2_rtl.patch`` and the bench patch's
final run list, ran ``make g8533-2-2-views`` and ``make flow-floorplan`` with 8 threads from
08:45:49 on 2026-12-27. Its flow is release 2.0's (variant ``g8533_2_2``, ``GRADE=8533``)
and no setting changed. A first start at commit ae04b59 was stopped before its detailed
route, since the div_sync window of that RTL took a second pulse after a domain's release
(design review row P1). Its placement and global route were dropped.

The detailed route was held (``SIGSTOP`` a few seconds after the router started) from 09:13
to 09:45, while run 25's routers held the memory. The run used cores 8 to 14 until then and
cores 0 to 14 after it, with 8 threads throughout.

Flow
----

The global route had no overflow and its worst setup path per unit was +18.4 ps (copy
engine), against +10.6 ps in run 19. The detailed route ended with 0 violations after
48 min 36 s (peak 27.2 GB). The ECO stages then repaired hold at FF with 128 flavour swaps,
4 slew splits and 190 port hold buffers, most of them on the AXI4-Lite inputs, and rerouted
every net (39 min 32 s, peak 28.3 GB).

A first sign-off on this database ran from a dry run of ``make signoff`` at 11:31, since
make runs a recipe line that calls make even then. The dry run did not copy the sources
again, so its bench copy still lacked ``divsecond``, and the streams run failed as an
unknown test in the bench and the gate-level runs, with coverage, mutants and record left
in error. Every other group passed but one:

.. code-block:: text

   FAIL setup/func/SS -0.004602 ns (at least 0), m_axis_tready to u_out_stage.m_axis_tdata[98]$_DFFE_PP_/D; 2 of 16451 endpoints miss, by 0.00629 ns in all

The run was stopped in the project's own checks.

The ECO's setup swap stage had read +10.3 ps at SS. It reads the constraints in
``load.tcl`` before the extraction, so the port budgets took their reference register from
unannotated clock arrivals, while the sign-off reads them on the extraction. Commit 3c13fb4
makes both swap stages read the constraints again once the SPEF is in. Rerun from
``8_2_eco_swap`` (the content stamps left every earlier stage standing), the stage read the
sign-off's -4.6 ps and six flavour swaps took it to +11.2 ps. The hold stage undid none and
swapped one buffer for slew. The final stage, GDS and views followed, 12:04 to 12:15.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 19)
     - Release 2.2 (run 26)
   * - Setup at SS (func)
     - +6.7 ps
     - +11.2 ps
   * - Hold, func and shift, FF / TT / SS
     - +5.5 / +15.6 / +18.9 ps (shift SS +9.5)
     - +5.2 / +14.8 / +28.8 ps
   * - Cells, cell area
     - 63,306, 8,439 um2
     - 63,424, 8,472 um2
   * - SLVT share
     - 10.4%
     - 9.8%
   * - Wire length
     - 557,903 um
     - 560,599 um
   * - Insertion at SS, clk_core / clk_dec / clk_in flops (max)
     - 320.6 / 291.5 / 307.9 ps
     - 288.7 / 288.5 / 280.6 ps
   * - Skew at SS within a domain, worst crossing
     - 55.2 ps, 40.1 ps
     - 34.6 ps, 33.1 ps
   * - Power on the workload (TT), IR drop
     - 78.66 mW, 0.74%
     - 78.82 mW, 0.98%
   * - Router violations, drc, lvs
     - 0, pass, pass
     - 0, pass, pass

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` ran at commit 3c13fb4 in the same
folder from 12:16, with nothing to rebuild but the views' copies. The sign-off wrote the
release's rows to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 172 s
   PASS  frozen       4 of 4 items passed, 178 s
   PASS  gatesim      24 of 24 items passed, 407 s
   PASS  mutants      2 of 2 items passed, 536 s
   PASS  drc          3 of 3 items passed, 544 s
   PASS  rtl          7 of 7 items passed, 718 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lzxd_8533_2_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen passed for ports, pins, pin order and outline against release 1.0's floorplan.
Coverage reached 96.5% of lines and 95.9% of branches, and mutants 26 of 30 (the four
survivors of every release) and 20 of 20. Equivalence, gate-level simulation of all twelve
runs on the synthesised and the final netlist, crossings, IR drop (0.98%), routing, DRC
(70,960 markers in the stock classes, none beyond them) and LVS passed.

The project's scripts, in the same ``make signoff``, all passed, and it exited 0 at 12:49:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 7478 flops, lengths 1640 1639 28 347 265 1187 1187 1185
   SLVT SHARE PASS: 6195 of 63424 standard cells are SLVT (9.8%, limit 35%), 13701 LVT, 43528 RVT
   CLOCK REPORT PASS
   IDLE POWER PASS     (5.9%: 1.073 of 18.186 mW)
   RESET CHECK PASS
   LEF CHECK PASS
   LIBERTY PORTS PASS: 7 groups      (SS and FF)
   check_floorplan: 0 failed
   AXIL RESET TIMING PASS: build/g8533_2_2/design.json, 232 cases, 0 failed, 0 failures
   SPARE PAGE PASS
   SIGNOFF VERDICT PASS: lzxd_8533_2_2 (build/signoff/g8533_2_2/report.json)

The scan chains hold 7,478 flops, two more than release 2.0's: the ``IRQ_ENABLE`` bits of
releases 1.1 and 2.1 are ordinary flops of this synthesis. The clock trees came out shorter
than run 19's (``clk_core`` mean 275.2 ps at SS against 293.5 ps), so the SoC must take the
latency of the page "Release 2.2: clock latency, skew and idle power" for this release.
The picture ``run26_route.png`` is drawn from the run's GDS.

Not done
--------

Run 26 is not a release run: its flow started at commit a58e75d and its swap stages, final
stage, views and sign-off ran again at commit 3c13fb4 in the same folder. One ``make setup``
and ``make signoff`` on a fresh clone with an empty build folder has not run for release 2.2.
