Run 23: make signoff over releases 2.0 and 2.1 in run 21's build folder
=======================================================================

Run 23 ran ``make signoff`` once, as its recipe stands at commit d77035b, in run 21's build
folder after run 22, on cores 0 to 7 with 8 threads, from 23:33 to 00:31. It is not the
release run: the build folder already held every stage of both releases, and the content
stamps left them all standing, so no flow stage ran (the log holds no ORFS stage, only the
copies of the views). What it shows is that the recipe builds nothing more, signs off both
configurations and runs every project script on both databases with the arguments it
gives them.

.. code-block:: text

   SIGNOFF PASS lzxd_8533: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 7476 flops, lengths 1640 1639 27 346 265 1187 1187 1185
   SLVT SHARE PASS: 6555 of 63306 standard cells are SLVT (10.4%, limit 35%), 13454 LVT, 43297 RVT
   CLOCK REPORT PASS
   IDLE POWER PASS
   RESET CHECK PASS
   Reference build/flow/results/asap7/lzxd/base/2_floorplan.odb: 345 signal pins compared shape by shape
   LEF CHECK PASS
   LIBERTY PORTS PASS: 7 groups            (SS and FF)
   check_floorplan: 0 failed
   SIGNOFF PASS lzxd_8533_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 7476 flops, lengths 1640 1639 27 346 265 1187 1187 1185
   SLVT SHARE PASS: 6555 of 63306 standard cells are SLVT (10.4%, limit 35%), 13454 LVT, 43297 RVT
   CLOCK REPORT PASS
   IDLE POWER PASS
   RESET CHECK PASS
   Reference build/flow/results/asap7/lzxd/g8533/9_final.odb: 345 signal pins compared shape by shape
   LEF CHECK PASS
   LIBERTY PORTS PASS: 7 groups            (SS and FF)
   check_floorplan: 0 failed
   SPARE PAGE PASS
   SIGNOFF VERDICT PASS: lzxd_8533 (build/signoff/g8533/report.json)
   SIGNOFF VERDICT PASS: lzxd_8533_eco1 (build/signoff/g8533_eco1/report.json)

Release 2.1's sign-off now passes its record check against the rows that run 22 wrote (30
passed). The two sign-offs, the project's scripts on both databases and the verdict check
took 58 minutes, so a fresh run should take release 2.0's 3 h 16 min of flow (run 21 without
its hold), about 15 minutes for release 2.1's synthesis, ECO stage, final stage, timing
sessions and views (run 22), and about an hour for the checks: about 4.5 hours at 8 threads.

Beside it, on cores 8 to 14, CI on a fresh clone of d77035b with an empty build folder and
an empty HOME passed 9 of 9 steps in 1,355 s.

Not done
--------

The uninterrupted ``make signoff`` on a fresh clone with an empty build folder has not run.
