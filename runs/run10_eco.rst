Run 10: release 1.1, the sync-mismatch interrupt as an ECO with hold margin
============================================================================

Run 10 is release 1.1. It starts from release 1.0's final database, the one that run 9
signed off, and changes it only by scripted ECO stages: the netlist edits that the patched
RTL calls for, a hold margin of 5 ps for the SoC's flat timing, a reroute, setup flavour
swaps, fill, GDS and the views. Release 1.0's database was rebuilt by content stamps in the
same build folder as run 9 (no stage reran), and release 1.0 was signed off again there
with its configuration split into ``lzxd.toml`` and the shared ``lzxd_common.toml``
(``SIGNOFF PASS lzxd: 29 passed``, and every project script passed). The ECO stages ran at
the flow of commit fc3dc84, 8 threads in every stage and ``-j 8`` for the sign-off.

.. image:: run10_eco.png

The picture is run 10's final GDS, drawn by ``scripts/layout_picture.py``.

The change
----------

``eco/release_1_1_rtl.patch`` gives ``IRQ_ENABLE`` bit 4 (``irq_enable_mismatch``) and adds
``STATUS.SYNC_MISMATCH and IRQ_ENABLE[4]`` to ``irq``. Synthesised with release 1.0's
settings, the patched RTL maps to a netlist that differs from release 1.0's well beyond the
change, because ABC maps a slightly different input differently: gate for gate, 6,720
register inputs differ. ``scripts/eco_diff.py`` therefore compares the two netlists by
function. It cuts registers, macros and ports, simulates both netlists with the same biased
random values on the cuts (32,768 per net), and finds three differences: the inputs of
``u_regs.irq`` and ``u_regs.s_axil_rdata[4]`` changed, and ``u_regs.irq_enable_mismatch``
is new. Each changed input is mended by an OR of its old net and a product of signals that
either netlist's cone computes, so the old gates stay and none is removed. The new
register's cone is copied from the patched netlist down to registers and ports.

.. list-table:: What the change needs
   :header-rows: 1

   * - Edit
     - Cells
   * - ``u_regs.irq`` D: the old D, OR the product of ``IRQ_ENABLE[4]``, the core block
       reset's inverse and one net of the old cone
     - 3 (AND3, OR2, INV)
   * - ``u_regs.s_axil_rdata[4]`` D: the old D, OR the product of ``IRQ_ENABLE[4]`` and
       three nets of the old read decode
     - 5 (AND4, OR2, three INV)
   * - ``u_regs.irq_enable_mismatch``: the register and its write-enable cone
     - 15 (one ``DFFHQNx1`` and 14 gates)
   * - Total
     - 23 cells, 43 nets with a changed pin

The first edits tied the new register's cone to an old net with the same random values,
and the sign-off's equivalence check on the edited database failed exactly there::

    fail registers: 1 of 7491 registers' next states differ from the synthesised netlist: u_regs.irq_enable_mismatch

With that cone copied down to registers and ports, equiv passed on the edited database (6
of 6 items). The edit file is committed (``eco/release_1_1_edits.tcl``), and ``make`` checks
that the two netlists still call for exactly those edits.

The flop stays out of the scan chains, so release 1.0's chains stand (see the integration
notes). It is clocked from the leaf net of the ``clk_dec`` free tree that clocks the nearest
register of that tree (``clkdelay_98_net``).

Hold margin
-----------

Release 1.0 met hold at FF by +1.54 ps, where the SoC's flat analysis reads 4 to 6 ps less.
On the edited database, 81 endpoints were within 7 ps of hold at FF (35 within 5 ps), all
on ``clk_core`` and ``clk_dec`` paths that start and end at registers of one clock. None
came from an input port and none was a crossing between clocks.

.. list-table:: Endpoints within 7 ps of hold at FF, by class
   :header-rows: 1

   * - Class
     - Endpoints (within 5 ps)
     - Cause
     - Fix
   * - Scan: a flop's output straight into the next flop's SI pin
     - 46 (16)
     - The chain is stitched by place, so neighbours on leaves with different arrival
       (up to 33 ps apart) meet with no logic between them
     - One BUFx2 (RVT) in front of the SI pin; the path's only cell is the launching flop,
       whose functional paths a slower flavour would slow too
   * - Register to macro: history write data into ``wd_in``
     - 35 (19)
     - The history macros' data hold time (about 50 ps with the typical-only view's 10%
       derate) against short paths from ``write_data``
     - Flavour swaps where the path's cells keep 30 ps of setup at SS (10 made), then one
       or two BUFx2 (RVT) in front of the pin, where the pin's setup at SS covers 40 ps
       for each
   * - Input port, crossing, other register to register
     - 0
     -
     -

The stage made 10 flavour swaps and added 86 delay cells (``eco1_hold_*``), one in front of
72 pins and two in front of 7.

Routing
-------

Routing only the changed nets did not work on this database. The detailed router routes
every net that has guides, and every net keeps the guides of its first routing. With all
guides in place it began to route all 62,937 nets again (24 GB at 20% of its first pass)
and stopped on a pin that no edit touched::

    [ERROR DRT-1231] Pin u_copy_engine.staged_line\[10\]$_DFFE_PP_/SE does not have access point

With the guides of every unchanged net cleared and that pin's net routed as well, it
passed over the whole die for 15 minutes a pass and left violations that it barely
reduced::

    [INFO DRT-0199]   Number of violations = 496.     (first pass)
    [INFO DRT-0199]   Number of violations = 403.     (second pass)

The ECO therefore takes every signal wire off after the hold margin and routes the block
from its guides, which the incremental global router has brought up to date for the
changed nets, as release 1.0's ECO did.

The reroute ran for 62 minutes (peak 29.7 GB), and its violations went 18,683, 2,484,
1,702, 33, 3, 3 and 0 over seven passes, as in run 9's reroute.

After the reroute
-----------------

The reroute moved the wires of every net, the clocks' included, and 17 endpoints came back
within 7 ps of hold at FF, all history macro data pins and scan pins; the worst was
-0.06 ps at ``u_hist[1]`` ``wd_in[121]``. Setup at SS was +8.7 ps, so no setup swap was
needed. The check stage at FF then swapped slower flavours on those paths, the launching
flop included, where the cell keeps 30 ps of setup at SS: 15 swaps, which left two
endpoints under 5 ps::

    u_copy_engine.u_hist[2].u_macro/wd_in[72] 2.80
    u_copy_engine.u_hist[2].u_macro/wd_in[62] 4.05

Both paths run from an RVT flop through an RVT inverter and an RVT buffer to the macro, so
no cell has a slower flavour, and a delay cell needs another routing pass.

A third attempt put delay cells after the reroute (a scratch stage on the swapped
database, not in the flow): two BUFx2 in front of ``wd_in[72]`` and one each in front of
``wd_in[62]`` and two scan pins, which brought all four to 8.0 ps or more on the placed
estimate, and routed only their nets, with every other net's guides cleared and the fill
taken out until the final stage. The router again stopped at the same untouched pin
(DRT-1231 on ``staged_line[10]/SE``), and with that pin's net routed as well it reported
violations away from the change (153 at 30% of its first pass over the die), as in the
first routing attempt. The stage was stopped there, and run 10's database stands with
+2.8 ps. A further reroute of the whole block would move the macros' wires again, so the
next attempt should leave the history macros' data pins more margin before the reroute
(for example 12 ps, which the reroute's shift of up to 7 ps would still leave above 5).

Results
-------

``signoff run signoff/lzxd_eco1.toml --record`` (the first sign-off of the configuration,
which writes its rows of ``runs/signoff.csv``), tail::

    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  goals        11 of 14 items passed
            fail nets_rerouted: 27211 (at most 215)
            fail hold_slack_func_FF_ns: 0.002798 (at least 0.005)
            fail hold_slack_shift_FF_ns: 0.002798 (at least 0.005)
    SIGNOFF FAIL lzxd_eco1 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The three goal misses then went into ``signoff/pending`` with their figures and causes,
and a second sign-off of the same build, compared with the recorded rows, ended::

    OPEN  goals        11 of 14 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF OPEN lzxd_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The frozen figures against release 1.0's final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Goal
   * - Cells added
     - 109 (22 gates, 1 register, 86 delay cells)
     - at most 109
   * - Cells removed
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
   * - Cells resized (flavour swaps)
     - 25 (10 before the reroute, 15 after)
     - at most 25
   * - Nets rerouted
     - 27,211
     - at most 215 (43 of the edits, 2 for each delay cell); missed
   * - Clock tree
     - 1 new sink, the added register (the only ``except`` entry)
     -

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 9)
     - Release 1.1 (run 10)
   * - Setup WNS at SS (ps)
     - +6.1
     - +8.7
   * - Hold WNS (ps)
     - +1.5 (FF), +8.3 (TT), +14.9 (SS)
     - +2.8 (FF), +11.1 (TT), +17.1 (SS), the same in both modes
   * - Endpoints under 5 ps of hold at FF
     - 35
     - 2
   * - clk_core insertion at SS, flops (ps)
     - 262.1 to 305.1
     - 262.4 to 305.5
   * - Skew within a domain, worst (ps)
     - 43.0 (SS), 39.7 (FF)
     - 43.2 (SS), 40.0 (FF)
   * - Skew at the crossing flops, worst (ps)
     - 41.0 (SS)
     - 40.8 (SS)
   * - Power on the workload at TT (mW)
     - 73.90
     - 73.91
   * - IR drop, worst rail
     - 0.91%
     - 0.91%
   * - Clock slew at TT (ps)
     - 37.1
     - 36.9
   * - Cells, cell area
     - 61,578, 8,262.4 um2
     - 61,687, 8,270.5 um2
   * - SLVT share
     - 9.4%
     - 9.3%
   * - Wire, vias
     - 549,171 um, 705,315
     - 549,425 um, 705,558
   * - Mutants, coverage
     - 26 of 30, 20 of 20; 96.1% lines, 95.6% branches
     - 26 of 30, 20 of 20; 96.1% lines, 95.6% branches (patched RTL and bench)

Our own checks on the ECO's database (``make own-checks`` with the ECO's results, views
and design description)::

    SCAN SHIFT PASS: 8 chains, 7475 flops, lengths 1640 1639 27 345 265 1187 1187 1185
    SLVT SHARE PASS: 5767 of 61687 standard cells are SLVT (9.3%, limit 35%), 12652 LVT, 43268 RVT
    CLOCK REPORT PASS
    Idle standard-cell power is 5.7% of full load (limit 15%). Macros are shown apart and not counted.
    IDLE POWER PASS
    RESET CHECK PASS
    LEF CHECK PASS
    LIBERTY PORTS PASS: 7 groups      (SS view)
    LIBERTY PORTS PASS: 7 groups      (FF view)
    PASS every listed flop outside the chains found 1 of 1: u_regs.irq_enable_mismatch*
    check_floorplan: 0 failed

What failed or went unchecked
-----------------------------

- The goals on nets rerouted and on the 5 ps hold margin at FF are missed, as above, and
  listed as open. Hold at FF is met (+2.8 ps), with more margin than release 1.0 left.
- The run is not one uninterrupted ``make signoff`` from an empty folder. Release 1.0's
  stages came from run 9's build folder through the content stamps, and the ECO stages ran
  one by one while they were written (edits, hold margin, reroute, swaps), some of them
  more than once as the scripts changed; every stage that counts ran at the flow of commit
  fc3dc84.
- The hold margin's figures come from this block alone. No SoC-level flat analysis was
  run.
