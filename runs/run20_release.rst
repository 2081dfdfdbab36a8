Run 20: releases 1.0 and 1.1 from an empty build folder in one make signoff-1.1
================================================================================

Run 20 is one uninterrupted ``make setup`` and ``make signoff-1.1`` on a fresh clone of
commit e824932 with an empty build folder. Since run 15 the checkout has changed in ways
that reach releases 1.0 and 1.1: the core period is a variable of both modes' constraints
(``CORE_PERIOD``, 1000 ps unless a grade sets it) and of synthesis, release 1.1's two unused
ECO routing modes and their script are gone, the ECO's port hold margin can be set per
clock, and the sign-off configurations share their modes (``signoff/lzxd_modes.toml``). The
run shows that none of this changes either release.

8 threads in every flow stage and ``-j 8`` for the sign-off, pinned to cores 0 to 7 with
``taskset -c 0-7``. Beside it on cores 8 to 14 ran CI (12:52 to 13:10), two idle power runs
of the changed script on older databases, and from 14:59 run 21 (release 2.0), whose
detailed route was held stopped from 15:25 to 16:31 so that two routers were never in memory
together. The clone lay beside the locked files, so the sign-off's lock check ran in both
configurations.

It started at 12:43:55 on 2026-12-26 and ended at 18:06:28 (5 h 22 min 33 s), exit 0. No stage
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
     - 12:44
     - 13:04
   * - Release 1.0: detailed route (0 violations at the end, 45 min 27 s, peak 26.5 GB)
     - 13:04
     - 13:52
   * - Release 1.0: ECO stages, final database, GDS and views
     - 13:52
     - 14:54
   * - Release 1.1: patched RTL synthesised, edits found and compared, stages 8_4 to 8_9,
       final database, GDS and views
     - 14:54
     - 16:38
   * - Release 1.0: sign-off
     - 16:38
     - 16:58
   * - Release 1.0: project scripts
     - 16:58
     - 17:22
   * - Release 1.1: sign-off
     - 17:22
     - 17:42
   * - Release 1.1: project scripts and the verdict check
     - 17:42
     - 18:06:28

Same databases
--------------

.. list-table::
   :header-rows: 1

   * - File
     - Against
     - Result
   * - ``base/2_floorplan.odb`` (31,466,149 bytes)
     - run 15's build folder, which run 9's equals
     - byte for byte equal
   * - ``base/9_final.odb`` (133,142,436 bytes) and ``base/9_final.v``
     - run 15's build folder
     - byte for byte equal
   * - ``eco1/9_final.odb`` (133,248,545 bytes) and ``eco1/9_final.v``
     - run 15's build folder, which run 14's equals
     - byte for byte equal
   * - ``base/9_final.gds`` and ``eco1/9_final.gds``
     - run 15's build folder
     - equal in every record but the dates of the library and structure headers
       (``runs/gds_compare.py``: 10,556,117 and 10,565,977 records, 211 dated headers
       each); the streams differ in 1,266 bytes, all in those dates

``runs/gds_compare.py`` was seen to fail on a copy of release 1.1's GDS with one bit of one
coordinate changed (``GDS DIFFER: record 1656891``) and on a stream cut short (``GDS COMPARE
FAIL``).

So the core period variable, the shared modes, the per-clock port margin and the removed
routing modes leave releases 1.0 and 1.1 as they were signed off.

Sign-off
--------

Release 1.0, tail of its part of the log::

    PASS  routing      5 of 5 items passed, 760 s
    PASS  gatesim      24 of 24 items passed, 777 s
    PASS  drc          3 of 3 items passed, 943 s
            note: 70726 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 954 s
    PASS  rtl          7 of 7 items passed, 1187 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lzxd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1::

    PASS  frozen       7 of 7 items passed, 216 s
    PASS  drc          3 of 3 items passed, 941 s
            note: 70726 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 1213 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lzxd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both records passed against ``runs/signoff.csv``, whose release 1.0 rows come from run 9's
database, so the figures are those of runs 9 and 14 (setup +6.06 ps at SS; hold +1.54 ps at
FF for release 1.0 and +7.0 ps for release 1.1).

The project's scripts, on release 1.0's database and then release 1.1's::

    SCAN SHIFT PASS: 8 chains, 7475 flops, lengths 1640 1639 27 345 265 1187 1187 1185
    SLVT SHARE PASS: 5766 of 61578 standard cells are SLVT (9.4%, limit 35%), 12674 LVT, 43138 RVT
    CLOCK REPORT PASS
    IDLE POWER PASS     (5.7% of full load)
    RESET CHECK PASS
    LEF CHECK PASS
    LIBERTY PORTS PASS: 7 groups      (SS and FF)
    check_floorplan: 0 failed

    SCAN SHIFT PASS: 8 chains, 7475 flops, lengths 1640 1639 27 345 265 1187 1187 1185
    SLVT SHARE PASS: 5768 of 61694 standard cells are SLVT (9.3%, limit 35%), 12656 LVT, 43270 RVT
    CLOCK REPORT PASS
    IDLE POWER PASS     (5.7% of full load)
    RESET CHECK PASS
    LEF CHECK PASS
    LIBERTY PORTS PASS: 7 groups      (SS and FF)
    check_floorplan: 0 failed
    SIGNOFF VERDICT PASS: lzxd (build/signoff/full/report.json)
    SIGNOFF VERDICT PASS: lzxd_eco1 (build/signoff/eco1/report.json)

The clone's idle power script is the one from before the fix for real variables in the dumps
(commit 71c31b9). The fixed script gave run 15's figures to the last digit on release 1.1's
database (0.972 of 17.007 mW), and run 20's databases are byte for byte run 15's.

What it decided
---------------

``make signoff-1.1`` still rebuilds and signs off releases 1.0 and 1.1 from committed files
in one session (5 h 23 min here, with another flow run on the other cores), and the changes
made for release 2.0 leave both releases' databases unchanged. Review row V2 is closed by it.
