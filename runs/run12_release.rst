Run 12: both releases from an empty build folder in one make signoff
=======================================================================

Run 12 is the first run in which one uninterrupted ``make setup`` and ``make signoff``, on
a fresh clone of commit 55176ec with an empty build folder, built both releases and ran
both sign-offs: release 1.0's flow from synthesis to its views, release 1.1's ECO stages on the
database that it had just built, both sign-offs and every project script on each. 8
threads in every flow stage and ``-j 8`` for the sign-off, pinned to cores 0 to 7 (other
work ran on cores 8 to 14 at the same time, run 13). The clone lay beside the locked files,
so the sign-off's lock check ran in both configurations.

It started at 11:55:55 and ended at 17:15:45 (5 h 20 min), exit 0. No stage was rerun by
hand, no file of the clone was changed, and the build folder was empty at the start.

Release 1.0
-----------

Every flow stage repeated run 9's: detailed routing went through the same passes
(18,479, 2,562, 1,750 ... 3, 0 violations), and the ECO, the final stage and the views
followed. The sign-off, tail of its part of the log::

    PASS  rtl          7 of 7 items passed, 1200 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lzxd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks on release 1.0's database::

    SCAN SHIFT PASS: 8 chains, 7475 flops, lengths 1640 1639 27 345 265 1187 1187 1185
    SLVT SHARE PASS: 5766 of 61578 standard cells are SLVT (9.4%, limit 35%), 12674 LVT, 43138 RVT
    CLOCK REPORT PASS
    IDLE POWER PASS
    RESET CHECK PASS
    LEF CHECK PASS
    LIBERTY PORTS PASS: 7 groups      (SS view)
    LIBERTY PORTS PASS: 7 groups      (FF view)
    check_floorplan: 0 failed

Its figures equal run 9's, which ``record`` (22 of 22 within its tolerance) confirms and
the report shows exactly: setup +6.06 ps at SS, hold +1.54 ps at FF, +8.30 ps at TT,
+14.93 ps at SS (both modes), 61,578 cells with 8,262.4 um2 of cell area, 549,170.7 um of
wire, 73.90 mW on the workload at TT, IR drop 0.91%, die 40,601.3 um2.

Release 1.1
-----------

The patched RTL was synthesised, the edits found again and compared with the committed
ones, and the ECO stages ran at the default routing (``ECO1_ROUTE = all``, every signal
wire taken off and the block routed from its guides, as in run 10). Its final database
has the size of run 10's rebuild at commit f9f226d, byte for byte (135,055,043 bytes).
The sign-off, tail::

    PASS  frozen       7 of 7 items passed, 223 s
    PASS  rtl          7 of 7 items passed, 1279 s
    OPEN  goals        11 of 14 items passed, 0 s
            fail nets_rerouted: 27211 (at most 215) [open: ...]
            fail hold_slack_func_FF_ns: 0.002798 (at least 0.005) [open: ...]
            fail hold_slack_shift_FF_ns: 0.002798 (at least 0.005) [open: ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN lzxd_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Its figures are run 10's: setup +8.67 ps at SS; hold +2.80 ps at FF, +11.10 ps at TT and
+17.14 ps at SS in both modes; 61,687 cells with 8,270.5 um2 of cell area; 549,424.7 um of
wire; 73.91 mW on the workload at TT; IR drop 0.91%; and in the frozen check 109 cells
added, 0 removed, 0 moved, 25 resized and 27,211 nets rerouted.

Our own checks on release 1.1's database::

    SCAN SHIFT PASS: 8 chains, 7475 flops, lengths 1640 1639 27 345 265 1187 1187 1185
    SLVT SHARE PASS: 5767 of 61687 standard cells are SLVT (9.3%, limit 35%), 12652 LVT, 43268 RVT
    CLOCK REPORT PASS
    IDLE POWER PASS      (5.7%, 0.972 of 17.008 mW)
    RESET CHECK PASS
    LEF CHECK PASS
    LIBERTY PORTS PASS: 7 groups      (SS view)
    LIBERTY PORTS PASS: 7 groups      (FF view)
    check_floorplan: 0 failed        (the added register the one listed flop outside the chains)

What failed or went unchecked
-----------------------------

- Release 1.1 is not signed off: its sign-off is OPEN on the same three goals as run 10
  (nets rerouted 27,211 against 215; hold at FF +2.80 ps against +5 ps in both modes),
  which stand in ``signoff/pending``. So this run does not give SIGNOFF PASS for both
  configurations.
- ``make signoff`` exited 0 although release 1.1's sign-off is OPEN: the sign-off command
  exits 0 when every miss stands in ``signoff/pending``, and the target only fails on a
  non-zero exit. The target should fail unless both sign-offs end PASS; not changed yet.
- Times, with run 13 and CI on the other cores: release 1.0's flow to its final database
  11:56 to 14:15 (detailed routing 12:21 to 13:11), release 1.1's ECO stages to its views
  14:15 to 15:40 (its full reroute about 55 minutes), release 1.0's sign-off to 15:59 and its
  own checks to 16:25, release 1.1's sign-off to 16:47 and its own checks to 17:15.
- Run 13's sessions beside it were ended twice by the out-of-memory killer; they had the
  higher OOM score, and no process of this run was touched.
