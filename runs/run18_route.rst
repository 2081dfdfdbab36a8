Run 18: release 2.0 from an empty build folder, first sign-off
===============================================================

Run 18 is the first build of release 2.0, the LPDDR5X-8533 grade, to GDS and sign-off: one
``make setup`` and ``make signoff`` on a fresh clone of commit 40ae4a0 with an empty build
folder, 8 threads on cores 0 to 7. It started at 06:32:47 and ended at 09:16:55 (2 h 44 min)
with exit 2, because the sign-off failed. The flow itself ran clean: global route at 06:58,
detailed route 06:58 to 07:51 (18,430 violations after the first iteration, 0 at the end),
the ECO stages to 08:53, the views by 08:58.

.. image:: run18_route.png
   :width: 600

What passed
-----------

Setup at SS is met in every mode: +5.1 ps in func (the flow's own figure was +5.1 ps too),
so the grade's period is closed with release 1.0's floorplan and RTL, 10.4% SLVT cells and
63,201 cells. Routing has 0 violations, the sign-off's drc, lvs, placement, grid, clocks,
sdc, constrained, exceptions, electrical, macros, bench, coverage and mutants pass. Of our
own checks, the SLVT share (10.4%), the clock report, the reset check, the LEF check with
every pin shape equal to release 1.0's floorplan, the Liberty ports at SS and FF and the
floorplan check pass.

.. list-table:: Clock report at SS (nominal delays, ps)
   :header-rows: 1

   * - Clock
     - Insertion, flops
     - Skew
     - Limit
   * - ``clk_core``
     - 265.6 to 320.8 (macros to 322.5)
     - 55.2
     - 350, 80
   * - ``clk_dec``
     - 258.9 to 293.2
     - 34.3
     - 420, 80
   * - ``clk_in``
     - 277.2 to 307.6
     - 30.4
     - 420, 80

The worst crossing skew is 39.5 ps (``clk_dec`` to ``clk_core``), against 80 ps.

What failed, and why
--------------------

.. code-block:: text

   ERROR rtl          ... final.v:256402: ERROR: Cannot add cell `\tie_spare_0_hi' because a
                      signal with the same name was already created at final.v:41842
   FAIL  parasitics   fail SS: 90 of 63975 loaded nets have no or partial parasitics
                      (unrouted or open?): tie_spare_21_lo, tie_spare_28_lo, ...
   FAIL  slack        fail hold/shift/FF: -0.002762 ns (at least 0), s_axis_tlast to
                      u_in_stream.entry_last[12]$_DFFE_PP_/D; 11 of 16443 endpoints miss
   FAIL  goals        fail hold_slack_shift_TT_ns: 0.004962 (at least 0.005)
                      fail hold_slack_shift_FF_ns: -0.002762 (at least 0.005)
   ERROR record       runs/signoff.csv has no row for lzxd_8533
   SCAN SHIFT FAIL: the simulation does not build in Icarus Verilog
   IDLE POWER FAIL: the netlist simulation does not build

The spare stage named each tie net like its tie cell (``tie_spare_0_hi``). OpenROAD accepts
that, but Yosys refuses a cell and a wire of one name, which stopped rtl, structure,
crossings, equiv, frozen, power, ir and the netlist build of gatesim, and Icarus and
Verilator refused it in our scan shift and idle power checks. The SPEF reader took the tie
cell's pin ``tie_spare_0_hi:L`` for a node of the net of that name, so each tie net's
network lost its driver, which is what parasitics counted. The wires were complete: a query
on the final database found every tie net routed, and lvs passed.

Hold in mode shift misses on the input stream's ports. In shift, every port budget counts
from the mean clock arrival of every flop (168 ps at FF), while in func the input stream's
counts from ``clk_in``'s own mean, 23 ps later. The ECO stage repairs port hold in func to
20 ps, so ``s_axis_tlast`` to ``entry_last[12]`` read +20.4 ps in func and -2.8 ps in
shift at FF (+5.0 ps at TT). Every other hold figure meets the 5 ps goal: func +5.2 ps at
FF, +13.5 ps at TT and +20.4 ps at SS, shift +11.0 ps at SS. The record check needs a row
of the grade in ``runs/signoff.csv``, which only a passing run with ``--record`` writes.

Fixes
-----

Commit 1baebf6:

- The tie nets are ``tie_spare_G_lo_net`` and ``tie_spare_G_hi_net``, and the spare stage
  fails on a net named like a cell (seen failing on the old naming, and a netlist written
  from the new one reads in Yosys).
- The ECO's port hold takes a margin per clock (``ECO_PORT_HOLD_CLOCK_MARGIN``), 35 ps for
  the ports of ``clk_in`` in the grade: 23 ps of offset, 7 ps of target and 5 ps of
  headroom. Releases 1.0 and 1.1 set none, so their stage does what it did.
- The grade's hold target at FF is 9 ps instead of 7, because run 18 read 5.2 ps: the
  detailed route after the repair moved hold by about 2 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (global route, no spares)
     - Run 18 (routed)
   * - Setup at SS, func
     - +13.0 ps (estimate)
     - +5.1 ps
   * - Hold, func FF / TT / SS
     - not repaired
     - +5.2 / +13.5 / +20.4 ps
   * - Hold, shift FF / TT / SS
     - not repaired
     - -2.8 / +5.0 / +11.0 ps
   * - Cells, cell area
     - 62,373, 8,349 um2
     - 63,201, 8,432 um2 (585 spares and 90 tie cells in)
   * - SLVT share
     - 10.5%
     - 10.4%
   * - Wire length
     - 676,246 um (global route)
     - 557,540 um
   * - Router violations
     - not routed
     - 0

Not checked in this run: power, IR drop, equivalence, crossings and gate-level simulation
never got past reading the netlist, and the idle power and scan shift did not build.
