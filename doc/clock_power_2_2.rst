Release 2.2: clock latency, skew and idle power
===============================================

This page gives the clock insertion delay and skew of ``lzxd`` and its standard-cell power at
full load and idle, measured on the final database of flow run 26 (commit 3c13fb4,
``build/flow/results/asap7/lzxd/g8533_2_2/9_final.odb``). It is written by
``scripts/clock_power_page.py`` from the reports of ``scripts/clock_report.sh`` (``slow.txt``
and ``fast.txt`` in ``build/clock_report_g8533_2_2``) and of ``scripts/idle_power.sh``
(``report.txt`` and ``run.log`` in ``build/idle_power_g8533_2_2``), so a new run needs a new
page rather than an edit.

Insertion delay and skew
------------------------

Delays run from the ``clk_core`` pin to every register clock pin, with the parasitics of the run
(SPEF build/flow/results/asap7/lzxd/g8533_2_2/9_final.spef) and without the OCV derate. Each is
the mean of the early and late arrival at the pin. The divided clocks are made inside the block
from ``clk_core``, so they are measured from the same pin. Skew is the spread over the clock's
flops. The macros' clock pins are given apart and count towards the insertion delay only.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Flops
     - Min (ps)
     - Max (ps)
     - Mean of flops (ps)
     - Skew of flops (ps)
     - Macros (ps)
     - Insertion target (ps)
     - Skew target (ps)
   * - clk_core
     - SS
     - 3315
     - 257.7
     - 288.7
     - 275.2
     - 31.0
     - 273.1 to 285.6 (8)
     - 350, met
     - 80, met
   * - clk_core
     - FF
     - 3315
     - 163.0
     - 188.3
     - 177.8
     - 25.3
     - 175.5 to 187.7 (8)
     - 350, met
     - 80, met
   * - clk_dec
     - SS
     - 3908
     - 253.9
     - 288.9
     - 268.9
     - 34.6
     - 263.9 to 288.9 (6)
     - 420, met
     - 80, met
   * - clk_dec
     - FF
     - 3908
     - 160.7
     - 183.0
     - 170.0
     - 22.3
     - 169.5 to 180.3 (6)
     - 420, met
     - 80, met
   * - clk_in
     - SS
     - 267
     - 254.7
     - 280.6
     - 277.0
     - 12.1
     - 254.7 (1)
     - 420, met
     - 80, met
   * - clk_in
     - FF
     - 267
     - 163.5
     - 178.9
     - 175.7
     - 8.9
     - 163.5 (1)
     - 420, met
     - 80, met

Every insertion and skew target is met at both corners.

Skew at the crossing flops
--------------------------

For each pair of clocks the report takes the worst setup and hold path into every capture
register and subtracts the clock arrival at the capture register from the arrival at the launch
register. A positive difference means that the launch clock arrives later.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Register pairs (SS)
     - Difference at SS (ps)
     - Register pairs (FF)
     - Difference at FF (ps)
     - Target (ps)
   * - clk_core to clk_dec
     - 122
     - -17.4 to 20.3
     - 122
     - -8.8 to 10.1
     - 80, met
   * - clk_dec to clk_core
     - 355
     - -33.1 to 23.2
     - 355
     - -15.7 to 13.1
     - 80, met
   * - clk_core to clk_in
     - 1
     - 9.7
     - 1
     - 0.3
     - 80, met
   * - clk_in to clk_core
     - 2
     - 1.1 to 2.2
     - 2
     - 6.6 to 7.2
     - 80, met

Latency at the clk_core pin
---------------------------

The constraints take every ``clk_core`` port budget against the register whose clock arrives
nearest the mean insertion delay of the clock's flops. The SoC must therefore clock its own
flops on the block's ports that much later than the ``clk_core`` pin. Ports on the divided
clocks are taken against those clocks' own means in the same way.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean at SS (ps)
     - Range at SS (ps)
     - Mean at FF (ps)
     - Range at FF (ps)
   * - clk_core
     - 275.2
     - 257.7 to 288.7
     - 177.8
     - 163.0 to 188.3
   * - clk_dec
     - 268.9
     - 253.9 to 288.5
     - 170.0
     - 160.7 to 183.0
   * - clk_in
     - 277.0
     - 268.5 to 280.6
     - 175.7
     - 170.0 to 178.9

For ``clk_core`` the latency to balance against is this mean, 275.2 ps at SS and 177.8 ps at FF.
The range shows how far single registers lie from it.

Idle power
----------

Power is taken at the TT corner with the activity of the testbench's ``workload`` run on the
final netlist, simulated in Verilator with a ``clk_core`` period of 0.938 ns. The load window
runs from the ``CTRL.START`` write of one ``long_matches`` job until its output packet's
``tlast`` beat is taken, with ``m_axis_tready`` held high and the input stream fed without gaps.
The job sends 24,773 bytes in 1,549 beats over 3,818 core cycles, at a peak of 16.00 bytes per
cycle. The idle window starts 156 ns later, once the job has finished and its registers have
been read, and lasts 2,500 core cycles with ``clk_core`` and both dividers running and no job.
Each window is dumped in a simulation of its own, and OpenROAD's power analysis reads the dump
with the run's parasitics (SPEF build/flow/results/asap7/lzxd/g8533_2_2/9_final.spef).

.. list-table::
   :header-rows: 1

   * - Window
     - Time (ns)
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
     - Standard cells (mW)
     - Macros, estimate (mW)
   * - Full load
     - 90.8 to 3672.0
     - 7.446
     - 3.932
     - 6.809
     - 18.186
     - 33.613
   * - Idle
     - 3827.7 to 6172.7
     - 0.397
     - 0.127
     - 0.548
     - 1.073
     - 2.264

Idle standard-cell power is 5.9% of full load (1.073 of 18.186 mW), so the target of 15% or less
is met. The macros are left out of the ratio. Their figures rest on the kit's typical-only SRAM
models and are estimates.
