Run 14: release 1.1's changed nets routed against FIXED neighbours
===================================================================

Run 14 is the fourth way of routing release 1.1's changed nets on release 1.0's final
database, and the second in a scratch session (``ECO1_ROUTE = changed``,
``flow/scripts/eco_route_changed.tcl`` and ``eco_route_scratch.tcl``). Run 11 held every
other net as special wires, and the router left corner-spacing violations against them that
its own check on the database then found, pass after pass. Run 14 first measured why, and
then held the nets near the changed ones in the form in which the router reads the
database's own wires.

It closed: the sign-off of its database ends ``SIGNOFF PASS lzxd_eco1: 29 passed`` with
every goal met (218 nets rerouted, hold +7.02 ps at FF in both modes), and every project
script passes on it. This database is release 1.1 (the README names its commit), and
``ECO1_ROUTE = changed`` is the flow's default.

.. image:: run14_eco.png

The picture is the GDS of the signed-off database, drawn by ``scripts/layout_picture.py``.

Why the special wires hid violations
------------------------------------

``runs/run14_check_diag.tcl`` runs the router's own check (``drt::check_drc``) on one box
of a database, with the held wires in one of four forms. The database was run 11's routed
database (its top-up stage, with the 217 nets that it routed), the box the 40 um square
from (-10, 60) to (30, 100) um around run 11's first sign-off finding (``_000262_`` and
``_032740_``, corner spacing on M2 at 3.990 80.325 um), and the routed nets kept as they
are in every form:

.. list-table::
   :header-rows: 1

   * - Held wires
     - Violations
     - Corner spacing
   * - as in the database (``real``)
     - 45
     - 17, ``_000262_`` and ``_032740_`` among them
   * - regular nets with their wires marked FIXED in the DEF (``fixed``,
       ``runs/run14_fix_def.py``)
     - 45, the same pairs
     - 17
   * - special wires with special vias, as in run 11 (``via``)
     - 0
     - 0
   * - special wires with each via split into its boxes (``box``)
     - 21
     - 7, other pairs; ``_000262_`` and ``_032740_`` not among them

So against special wires the router's checks see nothing of what they see on the database,
and the routing in run 11 could not avoid what it could not see. A FIXED wire of a regular
net is read exactly as the database's own wire is, and the router never moves it (it also
keeps every iteration in the incremental mode, which routes again only the nets that came
without wires). The scratch session therefore now holds each net whose wires come within
``ECO_ROUTE_NEAR`` = 1 um of a changed net's guides as a FIXED regular net, and every other
net, too far from the changed nets to meet their wires, as special wires as before. After
the routing it compares every FIXED net's wires with the database's, shape for shape; a
difference stops the stage.

The same check shows that the router's check flags, on release 1.0's signed-off database
too, markers that the sign-off's routing check does not count: in a 12 um square around the
history macro pins at (2, 76) to (14, 88) um it found 15 on release 1.0 (``base``
``9_final.odb``), 5 corner-spacing pairs between two release 1.0 nets and same-net spacing
and end-of-line markers within one net (``_032686_`` at 7.992 86.027 um, ``net9235`` at
3.960 87.683 um). The passes of check and reroute count only violations that name a routed
net; a marker within one routed net's own shapes is printed and left to the sign-off's
routing check, since routing ``_000265_`` again gave the same wires and the same marker
(below).

Attempts
--------

The stages ran in run 9's build folder, 8 threads pinned to cores 0 to 7, nothing else
routing on the machine: the first session from the working tree, the second from commit
83688d1 (the scripts as committed). The diagnostic above ran ``runs/run14_check_diag.tcl``
as the ``RUN_SCRIPT`` of an ORFS session of the ECO variant, 4 to 8 threads.

- First session of stage 8_6 (stopped): 202 nets to route (the edits' 43 nets, both nets of
  each of the 86 delay cells, and the two held nets over the added register), 9,321 held
  nets within 1 um. The router stopped in its second iteration at DRT-1231 on
  ``u_copy_engine.staged_line[10]/SE`` (net ``net7892``, the pin on which run 13 stopped
  first); the stage held that net as special wires and routed again. Round 1 then ended
  at 8 shorts on M2 between delay-cell outputs and release 1.0 wires over their pins (run
  11 met the same eight), which released those 8 held nets to round 2 (12,891 FIXED nets),
  which routed 210 nets clean. Every FIXED net kept its wires. The router's check on the
  database then named 3 routed nets and 1 held net (pass 1: ``_000262_`` with
  ``_010323_``, corner spacing on M3, and ``_000265_``, ``_027947_``), against 24 and 31 in
  run 11's first pass; pass 2 named 2, ``_000265_`` with a same-net spacing and end-of-line
  marker on M3 at 7.992 81.437 um that came back identical, of the class that release 1.0
  has. The stage would have stopped after its fourth pass, so it was stopped, and the
  passes now leave same-net markers to the sign-off; ``ECO_ROUTE_HOLD_NETS`` holds
  ``net7892`` (and ``_004284_``, run 13's second pin) from the first attempt.
- Second session: 8_4 and 8_5 again (settings changed), then 8_6: 202 nets, 9,320 FIXED
  nets, ``net7892`` held from the start; round 1 left the same 8 shorts and released the
  same 8 held nets, round 2 routed 210 nets clean, and the 12,891 FIXED nets kept their
  wires. Pass 1 of the router's check named 1 routed net (``_000262_`` beside
  ``_010323_``, which was released) and left two same-net markers to the sign-off
  (``_000265_``: spacing and end-of-line on M3; ``_027947_``: spacing and end-of-line keep-out
  on M2); pass 2, with those two nets routed again, named none. 211 nets were routed, 11
  of them released held nets. Hold at FF after the routing: +0.43 ps at
  ``u_hist[1]`` ``wd_in[121]``, as in run 11. Stage 8_7 made no setup swap, and 8_8 made 9
  flavour swaps for hold at FF. The top-up (8_9) then ran as in run 11:

  .. list-table::
     :header-rows: 1

     * - Round
       - Endpoints within 7 ps at FF (ps)
       - Delay cells
       - Nets routed
     * - 1
       - ``u_hist[2]`` ``wd_in[72]`` +3.32, ``wd_in[62]`` +4.41
       - 3
       - 6 (394 FIXED nets), check clean in pass 1
     * - 2
       - ``u_hist[3]`` ``wd_in[72]`` +2.60, ``wd_in[62]`` +3.54, ``u_hist[0]`` ``wd_in[72]``
         +4.72
       - 4
       - 7 (393 FIXED nets), check clean in pass 1
     * - 3
       - none; worst hold at FF +7.02 ps
       -
       -

  The stage counted 218 signal nets whose wires differ from release 1.0's. Stage 8_6 took
  from 19:44 to 20:45 (its two routing rounds about 15 and 20 minutes, the first iteration
  of each 10 minutes at up to 28 GB), the top-up 25 minutes, and the whole ``make
  eco1-views`` 19:35 to 21:17.

Results
-------

``signoff run signoff/lzxd_eco1.toml -j 8 --record`` on this database first ended
``SIGNOFF FAIL lzxd_eco1 (not signed off): 28 passed; failed: goals``: every goal was met,
and the three pending rows of release 1.1's goals failed because nothing failed under them
(``nothing fails under the pending row lzxd_eco1:goals:nets_rerouted: remove the row``, and
the same for both hold rows at FF). With the rows removed (``signoff/pending`` is empty), the
whole sign-off ran again, tail::

    PASS  frozen       7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        17 of 17 items passed
    SIGNOFF PASS lzxd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals of ``signoff/lzxd_eco1.toml`` are this run's own counts, derived from the change:
116 cells added (the edits' 22 gates and one register, 86 delay cells before the routing, 7
in the top-up), 19 resized (10 swaps for hold before the routing, 9 after it, none for
setup), 218 nets rerouted (the 200 changed nets: the 43 whose pins the edits change and
both nets of each of the 86 delay cells, 15 of them shared; the 11 held nets that the new
cells blocked: 2 over the added register's own shapes, 8 over delay-cell output pins, 1
named by the router's check beside a routed net; and the output nets of the top-up's 7
delay cells, whose input nets are among the 200), no start cell moved or removed, and hold
of 5 ps or more at every corner in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (release 1.1 until now)
     - Run 14 (release 1.1)
   * - Setup WNS at SS (ps)
     - +8.7
     - +6.1
   * - Hold WNS, both modes (ps)
     - +2.8 (FF), +11.1 (TT), +17.1 (SS)
     - +7.0 (FF), +10.8 (TT), +17.0 (SS)
   * - Cells added, removed, moved, resized
     - 109, 0, 0, 25
     - 116, 0, 0, 19
   * - Nets rerouted
     - 27,211
     - 218
   * - Wire length (um), vias
     - 549,425
     - 549,422, 706,059
   * - Power on the workload at TT (mW), IR drop
     - 73.91, 0.91%
     - 73.91, 0.91%
   * - Router violations, drc
     - 0, pass
     - 0, pass (70,726 stock markers)
   * - Frozen
     - pass (the added register the only exception)
     - pass (the same)

Our own checks (``make own-checks`` on this database, with release 1.1's views) passed:
scan shift (8 chains, 7,475 flops, the added register outside), SLVT share (5,768 of 61,694
cells, 9.3%), clock report (insertion at SS 305.1 / 294.5 / 283.5 ps, skew 43.1 ps,
crossings 41.0 ps), idle power (5.7%, 0.972 of 17.007 mW), reset check, LEF check, Liberty
ports at SS and FF (7 groups each) and the floorplan check (0 failed). Release 1.0's report
in the same build folder (run 9's database, unchanged) and this one both pass
``scripts/signoff_verdict.py``.

``make signoff`` then ran in the same build folder at commit 87d9feb (cores 0 to 13, 21:59
to 22:55): no stage was rebuilt, release 1.0 ended ``SIGNOFF PASS lzxd: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, release 1.1 ``SIGNOFF PASS
lzxd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults`` (its record now
compared with the rows that the run above wrote), every project script passed on both
databases, ``scripts/signoff_verdict.py`` printed ``SIGNOFF VERDICT PASS`` for both, and
make exited 0.

What this run did not do
------------------------

- It did not run from an empty build folder: release 1.0's stages came from run 9's build
  folder through the content stamps, and only the ECO stages ran. One uninterrupted ``make
  signoff`` from a fresh clone at the release commit (about five and a half hours at 8
  threads, as run 12) has not been run with this routing.
- The two same-net markers that the passes left to the sign-off (``_000265_`` and
  ``_027947_``) were not found by the sign-off's routing or drc checks, which passed; the
  router's check finds the same class on release 1.0's database.
- The zone of 1 um was chosen, not measured. An earlier test of the scratch session, with
  the nets within 5 um kept as ROUTED regular nets that the router may move (run 11's last
  pass, 35 nets to route), held 18,454 such nets, took 10.6 minutes for the first iteration
  and ended it with 941 violations, and was stopped; with FIXED nets within 1 um the first
  iteration took 10 minutes for 202 nets, and a narrower zone would leave more to the check
  passes.
