Clock latency, skew and idle power
==================================

This page gives the clock insertion delay and skew of ``lzxd`` and its standard-cell power at
full load and idle, measured on the final database of flow run 10 (commit fc3dc84,
``build/flow/results/asap7/lzxd/eco1/9_final.odb``). It is written by
``scripts/clock_power_page.py`` from the reports of ``scripts/clock_report.sh`` (``slow.txt``
and ``fast.txt`` in ``build/clock_report_eco1``) and of ``scripts/idle_power.sh``
(``report.txt`` and ``run.log`` in ``build/idle_power_eco1``), so a new run needs a new page
rather than an edit.

Insertion delay and skew
------------------------

Delays run from the ``clk_core`` pin to every register clock pin, with the parasitics of the run
(SPEF build/flow/results/asap7/lzxd/eco1/9_final.spef) and without the OCV derate. Each is the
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
     - 262.4
     - 305.5
     - 290.2
     - 43.2
     - 288.2 to 302.1 (8)
     - 350, met
     - 80, met
   * - clk_core
     - FF
     - 3314
     - 165.1
     - 205.1
     - 189.5
     - 40.0
     - 186.6 to 202.3 (8)
     - 350, met
     - 80, met
   * - clk_dec
     - SS
     - 3907
     - 256.1
     - 294.0
     - 272.4
     - 37.9
     - 270.7 to 293.4 (6)
     - 420, met
     - 80, met
   * - clk_dec
     - FF
     - 3907
     - 161.9
     - 186.2
     - 173.5
     - 24.3
     - 174.4 to 183.2 (6)
     - 420, met
     - 80, met
   * - clk_in
     - SS
     - 267
     - 252.6
     - 283.7
     - 270.5
     - 31.1
     - 260.4 (1)
     - 420, met
     - 80, met
   * - clk_in
     - FF
     - 267
     - 162.8
     - 181.4
     - 173.2
     - 18.6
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
     - -15.8 to 24.4
     - 123
     - -11.0 to 10.3
     - 80, met
   * - clk_dec to clk_core
     - 164
     - -40.8 to 16.8
     - 164
     - -21.8 to 11.1
     - 80, met
   * - clk_core to clk_in
     - 1
     - 5.3
     - 1
     - -2.2
     - 80, met
   * - clk_in to clk_core
     - 2
     - -4.9 to -4.7
     - 2
     - 2.7 to 3.5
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
     - 262.4 to 305.5
     - 189.5
     - 165.1 to 205.1
   * - clk_dec
     - 272.4
     - 256.1 to 294.0
     - 173.5
     - 161.9 to 186.2
   * - clk_in
     - 270.5
     - 252.6 to 283.7
     - 173.2
     - 162.8 to 181.4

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
run's parasitics (SPEF build/flow/results/asap7/lzxd/eco1/9_final.spef).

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
     - 3.435
     - 6.575
     - 17.008
     - 31.624
   * - Idle
     - 4080.8 to 6580.8
     - 0.372
     - 0.113
     - 0.486
     - 0.972
     - 2.219

Idle standard-cell power is 5.7% of full load (0.972 of 17.008 mW), so the target of 15% or less
is met. The macros are left out of the ratio. Their figures rest on the kit's typical-only SRAM
models and are estimates.
