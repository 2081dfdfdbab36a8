Clock latency, skew and idle power
==================================

This page gives the clock insertion delay and skew of ``lzxd`` and its standard-cell power at
full load and idle, measured on the final database of flow run 9 (commit 6850d58,
``build/flow/results/asap7/lzxd/base/9_final.odb``). It is written by
``scripts/clock_power_page.py`` from the reports of ``scripts/clock_report.sh`` (``slow.txt``
and ``fast.txt`` in ``build/clock_report``) and of ``scripts/idle_power.sh`` (``report.txt`` and
``run.log`` in ``build/idle_power``), so a new run needs a new page rather than an edit.

Insertion delay and skew
------------------------

Delays run from the ``clk_core`` pin to every register clock pin, with the parasitics of the run
(SPEF build/flow/results/asap7/lzxd/base/9_final.spef) and without the OCV derate. Each is the
mean of the early and late arrival at the pin. The divided clocks are made inside the block from
``clk_core``, so they are measured from the same pin. Skew is the spread over the clock's flops.
The macros' clock pins are given apart and count towards the insertion delay only.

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
     - 3314
     - 262.1
     - 305.1
     - 290.2
     - 43.0
     - 288.2 to 302.1 (8)
     - 350, met
     - 80, met
   * - clk_core
     - FF
     - 3314
     - 164.9
     - 204.6
     - 189.5
     - 39.7
     - 186.7 to 202.3 (8)
     - 350, met
     - 80, met
   * - clk_dec
     - SS
     - 3906
     - 256.1
     - 294.5
     - 272.4
     - 38.4
     - 270.9 to 292.6 (6)
     - 420, met
     - 80, met
   * - clk_dec
     - FF
     - 3906
     - 161.8
     - 186.8
     - 173.5
     - 24.9
     - 174.5 to 182.4 (6)
     - 420, met
     - 80, met
   * - clk_in
     - SS
     - 267
     - 252.5
     - 283.6
     - 270.4
     - 31.2
     - 260.3 (1)
     - 420, met
     - 80, met
   * - clk_in
     - FF
     - 267
     - 162.7
     - 181.2
     - 173.2
     - 18.5
     - 168.3 (1)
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
     - 123
     - -16.4 to 24.1
     - 122
     - -10.9 to 10.0
     - 80, met
   * - clk_dec to clk_core
     - 164
     - -41.0 to 16.5
     - 164
     - -22.2 to 10.8
     - 80, met
   * - clk_core to clk_in
     - 1
     - 5.5
     - 1
     - -2.0
     - 80, met
   * - clk_in to clk_core
     - 2
     - -5.0 to -4.9
     - 2
     - 2.6 to 3.4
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
     - 290.2
     - 262.1 to 305.1
     - 189.5
     - 164.9 to 204.6
   * - clk_dec
     - 272.4
     - 256.1 to 294.5
     - 173.5
     - 161.8 to 186.8
   * - clk_in
     - 270.4
     - 252.5 to 283.6
     - 173.2
     - 162.7 to 181.2

For ``clk_core`` the latency to balance against is this mean, 290.2 ps at SS and 189.5 ps at FF.
The range shows how far single registers lie from it.

Idle power
----------

Power is taken at the TT corner with the activity of the testbench's ``workload`` run on the
final netlist, simulated in Verilator with a ``clk_core`` period of 1 ns. The load window runs
from the ``CTRL.START`` write of one ``long_matches`` job until its output packet's ``tlast``
beat is taken, with ``m_axis_tready`` held high and the input stream fed without gaps. The job
sends 24,773 bytes in 1,549 beats over 3,818 core cycles, at a peak of 16.00 bytes per cycle.
The idle window starts 166 ns later, once the job has finished and its registers have been read,
and lasts 2,500 core cycles with ``clk_core`` and both dividers running and no job. Each window
is dumped in a simulation of its own, and OpenROAD's power analysis reads the dump with the
run's parasitics (SPEF build/flow/results/asap7/lzxd/base/9_final.spef).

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
     - 96.8 to 3914.8
     - 6.998
     - 3.429
     - 6.573
     - 17.000
     - 31.624
   * - Idle
     - 4080.8 to 6580.8
     - 0.372
     - 0.113
     - 0.486
     - 0.971
     - 2.219

Idle standard-cell power is 5.7% of full load (0.971 of 17.000 mW), so the target of 15% or less
is met. The macros are left out of the ratio. Their figures rest on the kit's typical-only SRAM
models and are estimates.
