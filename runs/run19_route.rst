Run 19: release 2.0 with the tie net and port hold fixes
========================================================

Run 19 repeats run 18 with commit 1baebf6, in run 18's build folder: ``make signoff`` on
the clone of run 18 brought to 1baebf6, 8 threads on cores 0 to 7. The content stamps
restarted the flow at the spare stage, since ``flow/scripts/spares.tcl``, the ECO script
and the grade's late settings had changed, and left synthesis, floorplan, grid, scan and
global placement standing. It started at 09:19 and reached the views at 11:30. The flow
stages are those of a clean build, so the database is the one that a fresh clone of
1baebf6 builds, which the uninterrupted run must still show.

The placement and the global route equal run 18's (+10.6 ps at global route, 18,430
violations after the first iteration of the detailed route). The ECO stage then put 150
port hold buffers on the input stream's paths (run 18: 63) and 310 flavour swaps and 88
buffers on the others for the 9 ps target. After its reroute setup read -25.1 ps at SS, and
6 flavour swaps took it to +6.7 ps. Hold at FF read +5.5 ps.

Sign-off
--------

``make signoff``'s sign-off ended ``SIGNOFF FAIL lzxd_8533 (not signed off): 29 passed;
failed: record``, because ``runs/signoff.csv`` had no row of the grade yet. A second run
on the same database with ``--record``, started beside it, wrote the rows and ended:

.. code-block:: text

   SIGNOFF PASS lzxd_8533: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen passes for ports, pins, pin order and outline against release 1.0's floorplan, and
every goal is met. The netlist checks (rtl, equiv, structure, crossings, gatesim), power,
IR drop and parasitics that run 18 could not judge all pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - Setup at SS (func)
     - +5.1 ps
     - +6.7 ps
   * - Hold, func FF / TT / SS
     - +5.2 / +13.5 / +20.4 ps
     - +5.5 / +15.6 / +18.9 ps
   * - Hold, shift FF / TT / SS
     - -2.8 / +5.0 / +11.0 ps
     - +5.5 / +15.6 / +9.5 ps
   * - Cells, cell area
     - 63,201, 8,432 um2
     - 63,306, 8,439 um2
   * - SLVT share
     - 10.4%
     - 10.4%
   * - Wire length
     - 557,540 um
     - 557,903 um
   * - Insertion at SS, clk_core / clk_dec / clk_in flops
     - 320.8 / 293.2 / 307.6 ps
     - 320.6 / 291.5 / 307.9 ps
   * - Skew at SS, worst crossing skew
     - 55.2 ps, 39.5 ps
     - 55.2 ps, 40.1 ps
   * - Power on the workload (TT), IR drop
     - not judged
     - 78.66 mW, 0.74%
   * - Router violations, drc, lvs
     - 0, pass, pass
     - 0, pass, pass

Our own checks
--------------

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 7476 flops, lengths 1640 1639 27 346 265 1187 1187 1185
   SLVT SHARE PASS: 6555 of 63306 standard cells are SLVT (10.4%, limit 35%)
   CLOCK REPORT PASS
   IDLE POWER FAIL: the power analysis did not finish (openroad exit 1)
   RESET CHECK PASS
   Reference build/flow/results/asap7/lzxd/base/2_floorplan.odb: 345 signal pins compared shape by shape
   LEF CHECK PASS
   LIBERTY PORTS PASS: 7 groups            (SS and FF)
   check_floorplan: 0 failed
   SIGNOFF VERDICT FAIL: lzxd_8533 ended FAIL, not PASS

The scan chains hold one flop more than release 1.1's (7,476), since the grade's synthesis
of release 1.1's RTL scans the register that release 1.1's ECO left outside the chains.
The idle power run simulated the workload on the netlist and wrote both dumps (load 90.8 to
3,672.0 ns, idle 3,827.7 to 6,172.7 ns, bench passing), and then OpenROAD stopped with
``Error: idle_power.tcl, 101 stoll``. The same script passed on release 1.1's database with
``CORE_PERIOD=937.5`` (5.7%), so the cause lies in something the grade's netlist or dumps
add; it was not found in this session and stands in ``signoff/pending``. (Found afterwards:
the dumps' real variables from the testbench, one of whose codes, ``#D,``, OpenSTA's VCD
reader took for a time. The script now removes them; on this database it then passed at
5.8% of full load, 1.039 of 17.922 mW. See "Idle power" in ``doc/verification.rst``.) The verdict failed
because ``make signoff``'s own sign-off ran before the record rows existed.

Not done
--------

The uninterrupted ``make signoff`` on a fresh clone with an empty build folder, now with the
recorded rows, has not run; run 18 showed that the flow takes 2 h 44 min from nothing.
