Run 13: release 1.1's changed nets in the router's incremental mode (stopped)
============================================================================

Run 13 tried the third way of routing release 1.1's changed nets on release 1.0's
database: ``ECO1_ROUTE = incremental`` in ``flow/eco1_settings.mk``, which routes them with
OpenROAD's detailed router on the database itself (``flow/scripts/eco_route_incremental.tcl``).
Every other net keeps its wires as a regular net, which the router takes as initial
routing: its first three iterations route only the nets without wires and leave the others
as they are, and later iterations may take up a neighbour only where a violation stands.
Unlike run 11's scratch session, where the kept wires were special wires, the router keeps
all its rules against them. A pin that the router finds without an access point (DRT-1231,
which stopped run 10's first attempt) has its net's wires taken off too, and the router
runs again. It is not a release, and release 1.1 stays run 10's database.

The stages ran in run 9's build folder from the working tree of the commit that records
this run, beside run 12 (cores 8 to 14, 8 threads). Stages 8_4 and 8_5 ran again because the
settings file changed; the delay cells and swaps of stage 8_6 are run 10's (86 delay cells,
10 swaps, 200 nets to route: the edits' nets and both nets of each delay cell).

Attempts
--------

- A first session in a copy of the stage script stopped at DRT-1231 on
  ``u_copy_engine.staged_line[10]/SE``: the router's error names no pin, so the pin has to
  be read from the log, and the copy looked the cell up without the escapes with which the
  database names it. The committed procedure reads the log that the attempt wrote and uses
  the name as the router gives it.
- A second session was killed by the kernel's out-of-memory killer at 90% of the
  router's first iteration (anon RSS 30.4 GB), when run 12's full reroute of release 1.1
  started beside it (about 25 GB). This checkout's runs had the higher OOM score, so run 12 was
  not touched.
- The third session (``make views`` at the working tree) ran alone in memory:

  - attempt 1: DRT-1231 at 20% of the first iteration, on
    ``u_copy_engine.staged_line[10]/SE``; the wires of its net ``net7892`` (a scan-enable
    branch) were taken off;
  - attempt 2: the first iteration ended with 708 violations and the second with 422;
    the third iteration stopped at DRT-1231 on ``u_out_stage.scan_data[0]/SI``; the wires of
    ``_004284_`` were taken off;
  - attempt 3: the kernel's out-of-memory killer ended the session at 80% of the first
    iteration (29.2 GB, 952 violations), when run 12's sign-off of release 1.1 ran its
    deck beside it. The run was not started again: the next attempt needs the change
    below, and the machine for the whole of its routing.

The violations after the first two iterations of attempt 2, from the router's log::

    [INFO DRT-0199]   Number of violations = 708.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      8      0      3      0      8      0      2
    EOL                  0      6      3      0      0      0      0      0      7      0
    Metal Spacing      132    262     13      0      2      0      0      0      6      0
    Recheck              0     30     17      0      7      0      4      0      2      0
    Short                0     32     30      0      4      0      1      0     47      0
    eolKeepOut           0     33     13      0      3      0      0      0     33      0

    [INFO DRT-0199]   Number of violations = 422.
    Viol/Layer          M1     M2     V2     M3     V3
    CutSpcTbl            0      0      0      0      1
    EOL                  0      1      0      0      0
    Metal Spacing      132    257      0      2      0
    Recheck              0      4      0      2      0
    Short                0     10      2      5      0
    eolKeepOut           0      6      0      0      0

Findings
--------

- Neither pin that the router found without an access point lies near the change: the
  nearest new cell is 30.7 um from ``staged_line[10]`` and 26.1 um from ``scan_data[0]``
  (read from run 12's release 1.1 database, which has the same cells). The router meets
  such pins wherever a worker of an iteration first covers them, so each one costs an
  attempt from the start; in attempt 2 the second came 34 minutes into the routing.
- Each iteration of the incremental mode visits the whole die and took 16.5 minutes and up
  to 30.6 GB, against 17 minutes and 25 GB for the first pass of the full reroute: on this
  block the mode saves no time, and it cannot run beside another routing job on this
  machine (47 GB).
- The 132 M1 spacing violations did not change in the incremental iterations, which do not
  take up the kept nets; they are for the later iterations, which may move neighbours.
- Next step: find the pins without an access point before routing (for example from the
  pin access results that the router stores in the database) and take their nets' wires
  off at once, so that one attempt routes; then count the neighbours that the later
  iterations move against the goal on nets rerouted. The top-up stage routes in the same
  mode, and at about 50 minutes an incremental routing it needs its cells placed in one
  round where it can.
- Not run: stages 8_7 on, the top-up in this mode, the count of nets whose wires differ
  from release 1.0's (``eco_rerouted_nets``, which the top-up writes), sign-off and our own
  checks. No figure of this run stands for release 1.1.
