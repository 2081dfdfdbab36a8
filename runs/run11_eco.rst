Run 11: release 1.1's ECO with only the changed nets routed (not closed)
=========================================================================

Run 11 tried the ECO of release 1.1 again from the same start as run 10: release 1.0's
final database (run 9), the same 23 edit cells and the same 86 delay cells before the
routing. What changed is the routing. Run 10 took every signal wire off and routed the
block again (27,211 nets against the goal of 215), which moved the history macros' wires
and left hold at FF at +2.8 ps against the goal of +5 ps. Run 11 routes only the changed
nets, keeps every other wire of release 1.0, and adds a hold top-up stage on the routed
database. It met both goals, but the sign-off's routing and drc checks failed on
corner-spacing violations between new wires and held ones, and the passes that the flow
then gained to find and reroute them had not cleared them when the run was stopped. Run 11
is therefore not release 1.1: release 1.1 stays run 10's database (commit e4d5a6c), the
flow builds it by default (``ECO1_ROUTE = all`` in ``flow/eco1_settings.mk``), and the
routing of run 11 is the setting ``ECO1_ROUTE = changed``.

Release 1.0's stages came from run 9's build folder through the content stamps (none
reran). The ECO stages ran in the same folder, 8 threads in every stage and ``-j 8`` for
the sign-off, from the working tree as the scripts were written. The stages from 8_4 on
ran five times: the first stopped in its routing at eight router shorts, before rounds
existed; the second reached the views, and its sign-off was stopped once lvs and drc had
failed (patches and the register short, below); the third was stopped in its top-up when
it released 198 held nets, since the test counted a net's wires over the pins of its own
cells; the fourth reached the views and was signed off in full (below); the fifth, with
the check passes, was stopped in its routing. The scripts as committed are those of the
fifth, with the default switched back to ``all``.

.. image:: run11_eco.png

The picture is the GDS of the database that was signed off (below), drawn by
``scripts/layout_picture.py``.

Routing only the changed nets
-----------------------------

OpenROAD's detailed router routes every net that has guides, and on release 1.0's
database it would not route the changed nets alone (run 10's record). The sign-off tool's
notes on closing (section "ECOs") describe how to hold other wires: in a scratch session
read from DEF, make each held net special with its shapes as special wires, route the
changed nets, and splice their wiring back. ``flow/scripts/eco_route_changed.tcl`` does
that:

1. The stage writes the guides of its incremental global route and the block as DEF.
2. A scratch session (``eco_route_scratch.tcl``) reads the DEF, turns every other signal
   net's wire into special boxes of the same shapes (62,915 nets, 556,019 segments and
   703,879 vias), reads the changed nets' guides and runs the detailed router.
3. The routed wires are copied into the stage's database net by net (``dbWire::append``
   across the two databases) and each copy is compared with its source, opcode for opcode
   and shape for shape. The comparison was seen to fail on a bad input: with each of the
   43 edited nets given the next net's wire, it rejected all 43.
4. The router's own check (``drt::check_drc``, in a session of its own on a copy of the
   database, ``eco_check_session.tcl``) looks at 40 um strips around the routed nets
   (about 3 minutes and 18 GB for the 7 strips). Every net that a violation with a routed
   net names, held or routed, is routed again in a further pass. This step came last and
   is the one that did not converge (below).

Three causes made held nets go with the changed ones, each seen in this run:

- A held wire over a new cell's own shapes. The added register has M2 and V1 obstructions,
  and a release 1.0 wire on M2 over it (``_006247_``) was a short that the router, which
  takes both as fixed, did not report; the sign-off's lvs check found it (``shorts: 1
  shorts: _006247_ to the inside of u_regs.irq_enable_mismatch$_SDFFE_PP0P_``). The stage
  now releases, before routing, every held net whose wires overlap a new cell's outline on
  a layer where the cell has shapes (2 nets before the routing, ``_006247_`` and
  ``_026356_``). The test takes the whole outline, so it can release a net that passes
  clear of the shapes themselves: the top-up released ``eco1_cell_3_Y``, routed earlier in
  the run beside the register, in each of its rounds.
- A held wire over a delay cell's pin: the router left eight shorts on M2 between delay
  cells' outputs and release 1.0 wires from its fourth iteration on. Those eight nets were
  released to a second round, which routed clean.
- Rules that the router does not keep against special wires. With the held nets special,
  the router left 32 corner-spacing violations (M2, M3, M4) between new wires and release
  1.0's, each naming a routed net, which the sign-off's routing and drc checks found on the
  first complete database of this run (below). The router's own check finds them on the
  real database, and the nets are routed again; but each pass routes its nets against
  special wires once more and leaves new violations of the same kind.

An earlier database of this run also lost the router's patches: the hold top-up extracted
parasitics in the session that writes its database, and extraction drops the patches (as
release 1.0's ECO had found); 13 M2 shapes were then missing from the GDS. The top-up now
extracts in a session of its own (``eco_extract_session.tcl``).

The passes of check and reroute, in the last round of stage 8_6::

    eco: releasing 2 held nets that cross a new cell's own shapes: _006247_ ... _026356_ ...
    eco: round 1 left 8 violations; releasing 8 held nets: _022305_ _030196_ _038745_ net7904 net5224 net7085 _001283_ _002567_
    eco: wires of 210 nets copied from the scratch session in 2 rounds
    eco: pass 1: the router's check names 24 routed nets and 31 held nets
    eco: pass 2: the router's check names 16 routed nets and 22 held nets
    eco: pass 3: the router's check names 20 routed nets and 15 held nets

Each pass took about 9 minutes (the scratch session and the check), and the third pass
found more routed nets in violation than the second, so the passes were not converging and
the run was stopped during the fourth. The next attempt should give the
router the held wires in a form whose rules it keeps, for example as regular nets with
their wires and no guides in the scratch session, or as obstructions, and measure which
of the corner-spacing rules it then enforces, before any further passes.

Hold margin
-----------

The edits and the 86 delay cells in front of scan and history macro data pins are run
10's, since the stages before the routing are unchanged. After the routing, 8 history
macro data pins were within 7 ps of hold at FF, the worst ``u_hist[1]`` ``wd_in[121]`` at
+0.43 ps. None of them had a new cell of its own. A delay cell in front of one bank's
``wd_in`` pin splits the pin off a net that feeds the other banks too, and that net's new
wires change the delay to those banks and the coupling of their neighbours: ``net5901``,
a net that no edit touched, read 17.2 fF in release 1.0's extraction and 11.0 fF after
the routing, its wires unchanged. Flavour swaps at FF after the routing (8, where the cell kept
30 ps of setup at SS) left two pins under 7 ps, both at ``u_hist[2]``: ``wd_in[72]`` at
+3.58 ps and ``wd_in[62]`` at +4.46 ps.

The new stage ``8_9_eco_topup`` (``flow/scripts/eco_hold_topup.tcl``) works on the routed
database at FF: each round extracts, lists the endpoints within 7 ps, puts delay cells in
front of them (where the pin's setup at SS covers 40 ps a cell) and routes only their nets
as above. Each round's cells split the next bank off the same data nets, so the rounds
followed the nets from bank to bank:

.. list-table::
   :header-rows: 1

   * - Round
     - Endpoints within 7 ps at FF (ps)
     - Delay cells
     - Nets routed
   * - 1
     - ``u_hist[2]`` ``wd_in[72]`` +3.58, ``wd_in[62]`` +4.46
     - 3
     - 6 (3 new, the two data nets, one held net over the register)
   * - 2
     - ``u_hist[3]`` ``wd_in[62]`` +3.60, ``wd_in[72]`` +3.79, ``u_hist[0]`` ``wd_in[72]`` +4.88
     - 4
     - 7
   * - 3
     - none; worst hold at FF +7.02 ps
     -
     -

These figures are from the round before the check passes existed; the sign-off below
read the same +7.02 ps.

Results
-------

The sign-off of the database of the round before the check passes
(``signoff run signoff/lzxd_eco1.toml --record``, with the goals on cells and nets set to
that round's own counts: 116 cells added, 18 resized, 217 nets), tail::

    PASS  frozen       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  routing      4 of 7 items passed
            fail rules/Corner_Spacing/M2: 12 in .../routing/violations.txt: _000262_ and _032740_ at 3.990 80.325 um, ...
            fail rules/Corner_Spacing/M3: 17 in .../routing/violations.txt: ...
            fail rules/Corner_Spacing/M4: 3 in .../routing/violations.txt: ...
    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 7 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 11 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    PASS  goals        14 of 14 items passed
    SIGNOFF FAIL lzxd_eco1 (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

All 32 routing violations name a net that the stage routed; none lies between two held
nets. The figures of that sign-off, against run 10's (release 1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (release 1.1)
     - Run 11 (stopped)
   * - Setup WNS at SS (ps)
     - +8.7
     - +6.0
   * - Hold WNS, both modes (ps)
     - +2.8 (FF), +11.1 (TT), +17.1 (SS)
     - +7.0 (FF), +10.8 (TT), +17.0 (SS)
   * - Cells added, removed, moved, resized
     - 109, 0, 0, 25
     - 116, 0, 0, 18
   * - Nets rerouted
     - 27,211
     - 217
   * - Wire length (um)
     - 549,425
     - 549,428
   * - Power on the workload at TT (mW), IR drop
     - 73.91, 0.91%
     - 73.91, 0.91%
   * - Routing and drc
     - pass
     - 32 corner-spacing violations; 18 markers in M2.S.6 and M3.S.6

Our own checks (``make own-checks`` on that database) passed: scan shift (8 chains, 7,475
flops), SLVT share (9.3%), clock report, idle power, reset check, LEF check, Liberty ports
at SS and FF, and the floorplan check with the added register outside the chains.

The first complete database of the run (before the top-up extracted in a session of its
own, and before the held nets over the register were released) failed lvs as well::

    fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 33.054 62.685 um, ...
    fail shorts: 1 shorts: _006247_ to the inside of u_regs.irq_enable_mismatch$_SDFFE_PP0P_

What failed or went unchecked
-----------------------------

- The routing of the changed nets alone did not reach a database without router
  violations; run 11 is not a release, and its goal figures (+7.0 ps at FF, 217 nets) are
  not release 1.1's. Release 1.1 stays open on its three goals as run 10 left it.
- The default of ``ECO1_ROUTE`` was switched back to ``all`` after the run. The scripts'
  path for ``all`` differs from run 10's only in that the delay-cell procedures moved to
  ``eco_hold_cells.tcl`` unchanged, the setup stage writes the register pins' setup slack
  as well, and comments. At commit f9f226d the stages from 8_4 on ran again at that
  default in the same folder and rebuilt run 10: router violations 18,683, 2,484, 1,702,
  33, 3, 3, 0, hold at FF -0.06 ps after the reroute, 15 swaps, and the sign-off ended
  ``SIGNOFF OPEN lzxd_eco1 (not signed off): 29 passed; open: goals`` with ``record 22 of
  22``. The project's own checks were not run again on that database.
- The test that releases held nets over a new cell takes the cell's whole outline on each
  layer where it has shapes, so it can release nets that do not touch those shapes.
- No uninterrupted ``make signoff`` from an empty folder was run.
