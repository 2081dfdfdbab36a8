Run 21: release 2.0 from an empty build folder in one make signoff
==================================================================

Run 21 is one ``make setup`` and ``make signoff`` on a fresh clone of commit e7ccccf (the
flow of run 19 with the idle power script's fix for real variables in the dumps, and later
documents) with an empty build folder: release 2.0's synthesis of release 1.1's RTL at
937.5 ps, the grade's flow with its spare stage to the final database, GDS and views,
release 1.0's synthesis and floorplan (the frozen reference), ``signoff run
signoff/lzxd_8533.toml`` and every project script on the grade's database. 8 threads in
every flow stage and ``-j 8`` for the sign-off. The clone lay beside the locked files, so
the sign-off's lock check ran.

It started at 14:59:05 on 2026-12-26 and ended at 19:22:07 (4 h 23 min), exit 0. No stage was
rerun by hand, no file of the clone was changed, and the build folder was empty at the start.
It ran beside run 20 (releases 1.0 and 1.1) and was handled in two ways that do not change
its results:

- Its detailed route was held stopped (``SIGSTOP`` to its process group) from 15:25:00, a
  few seconds after the router started, to 16:31:41, when run 20's last ECO routing stage had
  ended, so that two routers of about 27 GB each were never in the machine's 47 GB together.
  Without the hold the run took 3 h 16 min.
- It ran on cores 8 to 14 until 18:15 and on cores 0 to 14 after run 20 had ended. The
  thread count stayed 8 throughout.

Times
-----

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
   * - Synthesis at 937.5 ps, floorplan, grid, scan, placement with the spare stage, tree,
       global route
     - 14:59
     - 15:25
   * - Held (run 20's release 1.1 ECO routing)
     - 15:25
     - 16:31
   * - Detailed route (0 violations, 58 min 24 s, peak 26.8 GB)
     - 16:31
     - 17:33
   * - ECO stages (reroute 53 min 33 s, peak 28.7 GB), final database, GDS and views
     - 17:33
     - 18:42
   * - Release 1.0's synthesis and floorplan
     - 18:42
     - 18:45
   * - Sign-off
     - 18:45
     - 19:02
   * - Project scripts and the verdict check
     - 19:02
     - 19:22:07

Same database as run 19
-----------------------

Every stage from the floorplan to the final database made run 19's files byte for byte:
``2_floorplan.odb``, ``4_scan.odb``, ``5_1_global.odb``, ``5_2_spares.odb``, ``5_place.odb``,
``6_cts.odb``, ``7_route.odb``, ``8_eco.odb``, ``9_final.odb`` (134,617,820 bytes),
``9_final.v``, the abstract and both Liberty views. The synthesised netlist differs from run
19's only in the build folder's path in its source attributes, the extracted SPEF only in its
date, and the GDS only in the dates of its headers (``runs/gds_compare.py``: 10,642,953
records equal). The figures of run 19 are therefore release 2.0's figures, and run 19's
picture (``run19_route.png``) is its layout.

Sign-off
--------

Tail of the log::

    PASS  frozen       4 of 4 items passed, 116 s
    PASS  slack        42 of 42 items passed, 169 s
    PASS  lvs          7 of 7 items passed, 244 s
    PASS  ir           2 of 2 items passed, 553 s
    PASS  routing      5 of 5 items passed, 602 s
    PASS  drc          3 of 3 items passed, 806 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
            note: 71260 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 819 s
    PASS  rtl          7 of 7 items passed, 1014 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lzxd_8533: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record passed against the rows that run 19 wrote to ``runs/signoff.csv``: setup +6.7 ps
at SS, hold +5.5 ps at FF in both modes (goals of 5 ps or more at SS, TT and FF in both
modes, and 9 ps at FF in the flow), IR drop 0.74%, 78.66 mW on the workload at TT. The
frozen check held outline, ports, pins and pin order to release 1.0's floorplan. The mutant
check's survivors are the four listed in ``doc/verification.rst`` for releases 1.0 and 1.1.

The project's scripts::

    SCAN SHIFT PASS: 8 chains, 7476 flops, lengths 1640 1639 27 346 265 1187 1187 1185
    SLVT SHARE PASS: 6555 of 63306 standard cells are SLVT (10.4%, limit 35%), 13454 LVT, 43297 RVT
    CLOCK REPORT PASS   (clk_core 265.4 to 322.4 ps at SS, skew 55.2 ps; crossings to 40.1 ps)
    IDLE POWER PASS     (5.8%: 1.039 of 17.922 mW)
    RESET CHECK PASS
    Reference build/flow/results/asap7/lzxd/base/2_floorplan.odb: 345 signal pins compared shape by shape
    LEF CHECK PASS
    LIBERTY PORTS PASS: 7 groups      (SS and FF)
    check_floorplan: 0 failed
    SIGNOFF VERDICT PASS: lzxd_8533 (build/signoff/g8533/report.json)

The views (``make views``, in ``build/views``) are release 2.0's. Their abstract's ``SIZE``
and all 347 ``PIN`` sections, supplies included, are text for text those of release 1.1's
abstract from run 20 (``build/views_1_1/lzxd.lef``), compared after the run.

What it decided
---------------

Release 2.0 is built and signed off from committed files by one ``make signoff`` well inside
a session, and its database is run 19's. Commit e7ccccf is release 2.0.
