Run 8: ECO closure of setup and slew, Liberty arcs on every clock's ports
=========================================================================

Run 8 closes setup at SS and slew at FF, and fails on slew at SS, which its own ECO made. A
fresh clone of commit 2af8694 with an empty build folder ran ``make flow-route`` (synthesis
to detailed route); the clone was then fast-forwarded to commit 168371b, which changes only
the ECO stages, the Liberty view stage, the view checks and documents, and ``make signoff``
went on from there. The content stamps
kept every stage up to detailed route, since none of their inputs changed, and the route
was identical to run 7's (548,912 um of wire, the same violation counts in every pass).
RTL of commit 83a9f55, 8 threads in every flow stage, ``-j 8`` for the sign-off.

.. image:: run8_route.png

The picture is run 8's final layout.

Why the ECO changed
-------------------

Run 7 failed two sign-off items, and both arose after the ECO had last judged the design:

- Setup at SS, -14.0 ps on 20 copy engine endpoints. The ECO's SS session had left
  +5.2 ps, but the FF session then rerouted the whole design from its guides. The flow's
  own extraction of run 7's final database reads -14.0 ps, as the sign-off does, so the
  difference is the reroute, not the extraction.
- Slew at FF, 10 pins up to 326.2 ps against 320 ps, behind a BUFx10 with 43 loads that
  read 314.4 ps at SS. ``repair_design`` on the extracted database has no parasitics of its
  own (``EST-0027``, wire load models) and did not see the net.

The fixes, in ``flow/scripts/eco_lib.tcl``, ``eco_slow.tcl``, ``eco.tcl`` and two new
stages:

- Both ECO sessions take the pins above the slew limit less ``ECO_SLEW_MARGIN`` (10%) from
  the timing report on the extracted parasitics, and split each net: the far half of the
  sinks moves to a parallel copy of a buffer driver, or to a new BUFx6f; a net with one sink
  gets a repeater halfway. ``repair_design`` follows.
- Stage ``8_2_eco_swap`` (``eco_swap_slow.tcl``, SS) reads the rerouted database with its
  own extraction and swaps cells on paths under ``ECO_SWAP_SETUP_MARGIN`` (5 ps) to a
  faster flavour, keeping each swap only if the endpoint improves. Registers, clock gates
  and the clock trees are left alone. Stage ``8_3_eco_swap`` (``eco_swap_fast.tcl``, FF)
  undoes any swap whose cell falls under the hold margin at FF, and swaps the drivers of
  pins still over the slew limit at FF. A flavour swap keeps the outline and pins, so the
  routing stands and the extraction still describes every net.

Trials on run 7's databases: the swap stages took setup from -14.0 to +11.9 ps with seven
swaps, and hold at FF stayed at +1.4 ps. A driver swap alone brought the worst slew pin
only from 326.2 to 324.8 ps, because the wire sets it; the split before the reroute is what
repairs it.

Liberty views
-------------

``write_timing_model`` gives arcs only for clocks that enter at a port, so the ``s_axis``
and ``s_axil`` ports, timed on the divided clocks made inside the block, had no arcs in
run 7 (``LIBERTY PORTS FAIL``, 4 of 7 groups). ``flow/scripts/timing_view.tcl`` now writes
the views from a copy of ``func.sdc`` without the two generated clocks, with those ports'
delays referred to ``clk_core`` (which reaches their registers through the gates), and
without ``set_driving_cell``, which the model had counted into every arc. The edit is
checked by count; with one ``set_driving_cell`` line removed from a copy of the
constraints, the stage stopped with ``timing view: func.sdc has 2 generated clocks, 1
set_driving_cell lines, 4 divided-clock uncertainties and 8 divided-clock port delays
(expected 2, 2, 4, 8)``. ``scripts/liberty_ports.py`` reads the views' netlist for the ports
that no path reaches, and with ``s_axil_araddr[1]`` given a reader in a copy of that netlist
it failed one group. It now runs on both views in ``make signoff`` and fails the target.

Stages
------

The ECO's SS session split 8 nets (the worst at 360.1 ps at SS on the extraction of the
first route) and ``repair_design`` buffered 2 more; setup repair and 2 flavour swaps left
+5.3 ps and hold +5.0 ps. The FF session split 2 nets, made 45 flavour swaps and added 63
port hold buffers (68 cells in all), and rerouted the whole design from its guides: 18,917
violations after the first pass, 0 after the last; the session took about 55 minutes. On the rerouted
database the swap stages found setup at +6.4 ps at SS, above their 5 ps margin, so they
made no swap; hold at FF read +0.5 ps and no pin was over the slew limit at FF.

Results
-------

``make signoff`` (tail of its log)::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 12 pins over; worst eco_slew_ss_2/A 0.3655 ns (at most 0.32), _104388_/A 0.3646 ns (at most 0.32)
            fail slew/shift/SS: 12 pins over; worst eco_slew_ss_2/A 0.3655 ns (at most 0.32), _104388_/A 0.3646 ns (at most 0.32)
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row lzxd:slack: remove the row
    FAIL  record       21 of 22 items passed, 0 s
            fail setup_slack_ns: 0.006409, recorded as -0.013981 (within 0.02)
    SIGNOFF FAIL lzxd (not signed off): 26 passed; failed: slack, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 8 chains, 7475 flops, lengths 1640 1639 27 345 265 1187 1187 1185
    SLVT SHARE PASS: 5766 of 61578 standard cells are SLVT (9.4%, limit 35%), 12672 LVT, 43140 RVT
    CLOCK REPORT PASS
    IDLE POWER PASS
    RESET CHECK PASS
    LEF CHECK PASS
    LIBERTY PORTS PASS: 7 groups      (SS view)
    LIBERTY PORTS PASS: 7 groups      (FF view)
    check_floorplan: 0 failed

A second ``signoff run --record`` on the same database, on the machine's other cores, wrote
``runs/signoff.csv`` with run 8's figures; its verdict was the same apart from the record
check, which does not compare while recording.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Setup WNS at SS (ps)
     - -14.0 (20 endpoints)
     - +6.4
   * - Hold WNS, worst corner (ps)
     - +1.4
     - +0.5 (FF, both modes)
   * - Pins over the slew limit
     - 10 at FF, worst 326.2 ps
     - 0 at FF; 12 at SS, worst 365.5 ps
   * - clk_core insertion at SS, flops (ps)
     - 262.4 to 305.0
     - 262.5 to 305.8
   * - Skew within a domain, worst at SS (ps)
     - 42.6
     - 43.3 (clk_core)
   * - Skew at the crossing flops, worst at SS (ps)
     - 40.5
     - 40.7 (clk_dec to clk_core)
   * - Idle standard-cell power at TT
     - 5.7%
     - 5.7% (0.971 of 17.0 mW)
   * - Power on the workload at TT (mW)
     - 73.90
     - 73.90
   * - IR drop, worst rail
     - 0.91%
     - 0.91%
   * - Clock slew at TT (ps)
     - 36.9
     - 37.3
   * - Cells, cell area
     - 61,570, 8,261 um2
     - 61,578, 8,262.5 um2
   * - Wire
     - 548,912 um
     - 549,230 um

Cause of the SS slew miss
-------------------------

All 12 pins are loads of ``_036470_``, the output of an INVx1 that fed the BUFx10 behind
run 7's slew net. Each ECO session split that BUFx10's sinks with a parallel BUFx10 fed from
the BUFx10's own input, so the INVx1 ended with three BUFx10 inputs among its 11 loads. The
split now puts a BUFx6f behind the split net itself (commit 6850d58), so no upstream net
gains a load. The sign-off also asked for the ``lzxd:slack`` row to be removed, since
nothing fails under it; ``signoff/pending`` is empty from that commit on.

What failed or went unchecked
-----------------------------

- Slew at SS (above). The fix has not been through a routed run in this record.
- The record check failed because setup moved by 20.4 ps, just over 2% of the period, from
  run 7's figure; ``runs/signoff.csv`` now holds run 8's.
- Hold at FF is +0.5 ps, with no margin beyond the sign-off's own hold uncertainty.
- The run was not one uninterrupted ``make signoff``: it went from detailed route on at a
  later commit, as described above. The route itself was identical to run 7's.
- A layout picture with pin markers was tried and stopped with ``GUI-0013`` (no display
  control of that name); the picture above is the usual one, without pins.
