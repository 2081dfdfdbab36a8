Run 15: releases 1.0 and 1.1 from an empty build folder in one make signoff
===========================================================================

Run 15 is one uninterrupted ``make setup`` and ``make signoff`` on a fresh clone of commit
61d30f2 (release 1.1's flow and sign-off configuration, commit f20e211, with later
documents and records only) with an empty build folder: release 1.0's flow from synthesis
to its views, release 1.1's ECO stages on the database that it had just built (only the
changed nets routed, the hold top-up), both sign-offs and every project script on each.
8 threads in every flow stage and ``-j 8`` for the sign-off, pinned to cores 0 to 7 with
``taskset -c 0-7``; CI and a diagnostic that reads databases (``check_tiles.rst``) ran on
cores 8 to 14 during its first hour. The clone lay beside the locked files, so the
sign-off's lock check ran in both configurations.

It started at 23:14:11 on 2026-12-25 and ended at 04:30:51 (5 h 16 min 40 s), exit 0. No stage
was rerun by hand, no file of the clone was changed, and the build folder was empty at the
start.

Times
-----

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
   * - Release 1.0: synthesis to global route
     - 23:14
     - 23:36
   * - Release 1.0: detailed route (18,479 violations in the first iteration, 0 at the end,
       46 min 55 s, peak 26.8 GB)
     - 23:36
     - 00:25
   * - Release 1.0: ECO stages, final database, GDS and views
     - 00:25
     - 01:29
   * - Release 1.1: patched RTL synthesised, edits found and compared, stages 8_4 to 8_9,
       final database, GDS and views
     - 01:29
     - 03:13
   * - Release 1.0: sign-off
     - 03:13
     - 03:31
   * - Release 1.0: project scripts
     - 03:31
     - 03:51
   * - Release 1.1: sign-off
     - 03:51
     - 04:09
   * - Release 1.1: project scripts and the verdict check
     - 04:09
     - 04:30:51

Release 1.0
-----------

Every flow stage repeated run 9's, and the final database (``base/9_final.odb``,
133,142,436 bytes) and netlist are byte for byte those of run 9's build folder. The
sign-off, tail of its part of the log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      5 of 5 items passed, 564 s
    PASS  drc          3 of 3 items passed, 813 s
            note: 70726 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 1048 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lzxd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are run 9's: setup +6.06 ps at SS, hold +1.54 ps at FF, 33,282 timed endpoints,
cell area 8,262.4 um2, 549,170 um of wire, 73.90 mW on the workload at TT, die 40,601 um2.

The project's scripts on release 1.0's database::

    SCAN SHIFT PASS: 8 chains, 7475 flops, lengths 1640 1639 27 345 265 1187 1187 1185
    SLVT SHARE PASS: 5766 of 61578 standard cells are SLVT (9.4%, limit 35%), 12674 LVT, 43138 RVT
    CLOCK REPORT PASS   (SS and FF)
    IDLE POWER PASS     (5.7%: 0.971 of 17.000 mW)
    RESET CHECK PASS
    LEF CHECK PASS
    LIBERTY PORTS PASS: 7 groups      (SS view)
    LIBERTY PORTS PASS: 7 groups      (FF view)
    check_floorplan: 0 failed

Release 1.1
-----------

The patched RTL was synthesised, the edits found again and compared with the committed
ones, and the ECO stages ran with ``ECO1_ROUTE = changed``, as in run 14. Every step
repeated run 14's: stage 8_6 routed 202 nets against 9,320 FIXED nets, released the same 8
held nets after round 1, routed 210 nets clean in round 2 against 12,891 FIXED nets, and its
check passes routed ``_000262_`` again and released ``_010323_`` (211 nets routed, 11 of
them released held nets); the top-up routed its delay cells clean. The final database
(``eco1/9_final.odb``, 133,248,545 bytes), its DEF and its netlist are byte for byte those of
run 14. The sign-off, tail::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 218 s
    PASS  routing      5 of 5 items passed, 556 s
    PASS  drc          3 of 3 items passed, 890 s
            note: 70726 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 1099 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lzxd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are run 14's: setup +6.08 ps at SS; hold +7.02 ps at FF, +10.83 ps at TT and
+16.99 ps at SS in both modes (the goal is +5 ps); 116 cells added, 0 removed, 0 moved, 19
resized; 218 nets rerouted; 549,422 um of wire and 706,059 vias; 73.91 mW on the workload at
TT; IR drop 0.91%.

The project's scripts on release 1.1's database::

    SCAN SHIFT PASS: 8 chains, 7475 flops, lengths 1640 1639 27 345 265 1187 1187 1185
    SLVT SHARE PASS: 5768 of 61694 standard cells are SLVT (9.3%, limit 35%), 12656 LVT, 43270 RVT
    CLOCK REPORT PASS   (insertion at SS 305.1 / 294.5 / 283.5 ps, skew 43.1 ps)
    IDLE POWER PASS     (5.7%: 0.972 of 17.007 mW)
    RESET CHECK PASS
    LEF CHECK PASS
    LIBERTY PORTS PASS: 7 groups      (SS view)
    LIBERTY PORTS PASS: 7 groups      (FF view)
    check_floorplan: 0 failed        (the added register the one listed flop outside the chains)

The verdict check::

    SIGNOFF VERDICT PASS: lzxd (build/signoff/full/report.json)
    SIGNOFF VERDICT PASS: lzxd_eco1 (build/signoff/eco1/report.json)

What was left out
-----------------

- The figures of both releases equal runs 9 and 14, so no README figure changes; this run
  confirms that they rebuild from committed files in one command.
- Nothing failed. The sign-off's notes stand as in runs 9 and 14 (typical-only SRAM
  models, the drc deck on 89 of 442 windows with 70,726 markers in stock classes, the rtl
  check's 20 compare points resting on random cycles, the mutants' listed survivors).
- The whole run takes 5 h 17 min at 8 threads; the ECO stages took 1 h 44 min of it,
  against 1 h 25 min for run 12's full reroute. The project's scripts take about 20 minutes
  on each database.
