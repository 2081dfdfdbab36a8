Integration notes
=================

``lzxd`` is a hard block of 253.584 x 160.11 um for the SoC's storage path. It takes
compressed data on a 64-bit AXI4-Stream from the storage fabric on its west edge, is
programmed over AXI4-Lite on the same edge, and sends the expanded data on a 128-bit
AXI4-Stream to the adjacent NoC port on its east edge. Clocks, resets and test ports enter on
the north edge. The south edge carries no pins, because the eight history banks stand along
it. The block has one supply pair (``VDD`` and ``VSS``) and is fed from above through the
SoC's supply pads. The ports, registers and job rules are on the interface page, and the
layout on the floorplan page.

Clocks
------

The SoC delivers two clocks to the block. The two slower functional clocks are made inside
it from ``clk_core`` by clock gates that pass every second or every fourth core pulse, so
they have no pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Enters at
     - Period
     - Ports timed on it
   * - ``clk_core``
     - pin ``clk_core``, north edge, M5, directly above the clock root
     - 1.0 ns (937.5 ps in release 2.0)
     - ``m_axis_*``, ``irq``, ``div_sync``
   * - ``clk_dec``
     - clock gates at the clock root, from ``clk_core``
     - 2.0 ns (1.875 ns in release 2.0), high for half a core period
     - ``s_axil_*``
   * - ``clk_in``
     - clock gate at the clock root, from ``clk_core``
     - 4.0 ns (3.75 ns in release 2.0), high for half a core period
     - ``s_axis_*``
   * - ``scan_clk``
     - pin ``scan_clk``, north edge, M5
     - 10 ns
     - every flop, in shift only

The clock root (the scan clock mux, its buffer and the four clock gates) sits in one short
row just north of the history row at x = 109.1 um, below the ``clk_core`` pin, so every tree
in the block starts from the same place. Both divided
clocks rise with ``clk_core``, and the fabric must run its own copies of them from the same
``clk_core`` with the same edges. ``scan_clk`` passes the root mux only while ``test_mode``
is high.

Each port budget is taken against the clock's mean arrival at the block's own registers, so
the SoC must clock its flops on the block's ports that much later than the ``clk_core`` pin.
That latency belongs to the final run and is given, per clock and corner, on the page "Clock
latency, skew and idle power" (release 1.1, run 10) and on the page "Release 2.0: clock
latency, skew and idle power" (run 19), "Release 2.1: clock latency, skew and idle power"
(run 22) and "Release 2.2: clock latency, skew and idle power" (run 26), which
``scripts/clock_power_page.py`` writes from the clock report. The ``clk_core`` mean of
release 2.2 is 275.2 ps at SS and 177.8 ps at FF (releases 2.0 and 2.1: 293.5 ps and
193.0 ps).

Divider alignment
-----------------

A two-bit phase counter in the block decides at which ``clk_core`` edges the divided clocks
rise. It has no reset, and ``div_sync`` is its only load, so a reset can never move a divided
clock edge away from the fabric's. The clock controller drives ``div_sync`` high for one
``clk_core`` cycle so that the block samples it high at an edge E at which the fabric's
``clk_in`` and ``clk_dec`` both rise. The block's ``clk_in`` then rises at E + 4k and its
``clk_dec`` at E + 2k. For example, a pulse sampled at edge 100 gives ``clk_in`` edges at
100, 104, 108 and ``clk_dec`` edges at 100, 102, 104.

The pulse belongs to a block reset (all three reset pins low). It may come at any edge from
the one at which the block first sees all three low until the release of the last one, so
the controller can send it after one or two of the resets have been released. A second
pulse after a released domain has started to run is treated as one outside the window. The block
delays it by three edges to line it up with its reset synchronizers, and then holds every
domain in reset for 15 more ``clk_core`` cycles, however early the pins were released. Two
rules follow for the clock controller:

* Every block reset must carry one ``div_sync`` pulse. Without it the block clears its
  aligned flag at the start of the reset and keeps every domain in reset until a block reset
  that has one.
* The first reset after power-up must be a block reset, because the phase counter and the
  aligned flag start unknown.

A pulse outside that window that agrees with the counter changes nothing. One that
disagrees is ignored and sets ``STATUS.SYNC_MISMATCH``.

Resets
------

Each domain has its own active-low reset pin: ``rst_core_n`` (also the ``m_axis`` interface
reset), ``rst_dec_n`` and ``rst_in_n`` (also the ``s_axis`` interface reset). They are
asynchronous and may be asserted and released in any order, with no timing to any clock on
the SoC's side. Inside, each passes a two-flop synchronizer on ``clk_core``, so ``clk_core``
must run while a reset is held. The sequence at power-up is:

#. Start ``clk_core`` and hold ``test_mode`` and ``scan_en`` low.
#. Assert all three resets together.
#. Pulse ``div_sync`` once at a common rising edge of the fabric's ``clk_in`` and
   ``clk_dec``, while all three are low.
#. Release the resets after at least 32 ``clk_core`` cycles (8 ``clk_in`` cycles), the
   minimum length of every reset, alone or together.
#. Start transfers at any time. A request or stream word presented before the domain is
   out of reset waits for the block's ready, as the AXI handshake requires.

The SoC needs no cycle count after the release. Every port is masked while its reset is
asserted (the interface page gives the AXI4-Lite mask's timing), and a ``div_sync`` at the
release of the last reset keeps the domains in reset for 20 ``clk_core`` cycles after it, so
a waiting AXI4-Lite request is then taken 22 cycles and a waiting ``s_axis`` word 28 cycles
after the release. What a reset of one domain alone does to a
job in flight is on the interface page.

The stream masks assert with their pins, so the NoC port must let ``rst_core_n`` assert
its own reset asynchronously too. A NoC port that samples the pin on its clock can take the
last beat of a packet that the block, masked 300 ps before the edge, counts as dropped, and
the block then reports the job as aborted while the NoC holds the whole packet.

Port budgets
------------

The block was closed to these budgets in mode ``func`` (``constraints/func.sdc``). Delays are
outside the block and count from the reference edge, which is the clock's arrival at the
block register nearest the clock's mean. Setup uncertainty is 30 ps on ``clk_core``, 60 ps
on ``clk_dec`` and 120 ps on ``clk_in``, and hold uncertainty is 10 ps on each. Inputs are
driven by a ``BUFx2_ASAP7_75t_R`` and outputs see 5 fF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - west
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``
     - ``clk_in``
     - 1800, 0
     -
   * - west
     - ``s_axis_tready``
     - ``clk_in``
     -
     - 1600, 0
   * - west
     - ``s_axil_`` inputs (``awaddr``, ``awvalid``, ``wdata``, ``wstrb``, ``wvalid``,
       ``bready``, ``araddr``, ``arvalid``, ``rready``)
     - ``clk_dec``
     - 1000, 0
     -
   * - west
     - ``s_axil_`` outputs (``awready``, ``wready``, ``bresp``, ``bvalid``, ``arready``,
       ``rdata``, ``rresp``, ``rvalid``)
     - ``clk_dec``
     -
     - 1000, 0
   * - east
     - ``m_axis_tready``
     - ``clk_core``
     - 350, 0
     -
   * - east
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``, ``irq``
     - ``clk_core``
     - 
     - 400, 0
   * - north
     - ``div_sync``
     - ``clk_core``
     - 500, 0
     -
   * - north
     - ``rst_core_n``, ``rst_dec_n``, ``rst_in_n``
     - asynchronous
     - at most 1000 from the pin inside the block, no hold
     -

On the SoC's side this means the following at each edge. An input's maximum is the time
that the SoC's launching flop and wire may take to reach the pin. On the west edge that is
1.8 ns of the 4 ns ``clk_in`` cycle for the stream and 1.0 ns of the 2 ns ``clk_dec`` cycle
for AXI4-Lite. On the east edge it is 350 ps of the 1 ns cycle for ``m_axis_tready``, which
reaches about 150 register enables inside the block. An output's maximum is what the SoC
needs after the pin for its wire and setup, for example 400 ps of the core cycle for
``m_axis_tdata``. The minimum of 0 on every port means that the block met hold with data
that changes right at the reference edge, and that its outputs change no earlier than that
edge, so the SoC's capture flops must meet their own hold with the wire alone.

In mode ``func`` the constraints hold ``test_mode`` and ``scan_en`` at 0, so the SoC must tie
both low in functional operation. ``scan_in`` then reaches only scan inputs that the flops
ignore, and ``scan_out`` is held low by its gate. ``scan_in`` should still be tied to a
level.

Test mode and scan chains
-------------------------

With ``test_mode`` high the root mux selects ``scan_clk`` and every clock gate passes the
clock through its test enable. With ``scan_en`` also high, eight chains shift from
``scan_in[i]`` to ``scan_out[i]``. Each ``scan_out`` is the AND of its chain's last flop and
``test_mode``. Mode ``shift`` (``constraints/shift.sdc``) times ``scan_clk`` at 10 ns and
gives the scan and data ports 4.0 ns outside the block (40% of the period) against
``scan_clk``'s mean register arrival. Only shift is constrained, so capture cycles are not
timed.

The chains are stitched after placement, so their lengths change from run to run. They are
traced from the final database by

.. code-block:: sh

   mkdir -p build/scan_chains
   SCAN_INPUT=build/flow/results/asap7/lzxd/base/9_final.odb SCAN_OUTPUT=build/scan_chains \
       openroad -no_init -no_splash -exit -threads 2 scripts/scan_chains.tcl

which writes ``chains.txt`` (and a netlist) into ``SCAN_OUTPUT``. ``scripts/scan_shift.sh``
runs the same trace, shifts a pattern through every chain in Icarus Verilog and prints the
lengths. The table gives the chains of flow run 9 (``base/9_final.odb``), which release 1.1 keeps. A chain marked
inverting delivers at ``scan_out`` the complement of the bit shifted in, so the tester must
expect the complement.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Inverting
     - Clock tree in mode ``func``
   * - 0
     - 1,640
     - no
     - ``clk_core_gated``
   * - 1
     - 1,639
     - yes
     - ``clk_core_gated``
   * - 2
     - 27
     - yes
     - ``clk_core_free`` (clock generator)
   * - 3
     - 345
     - yes
     - ``clk_dec_free`` (registers)
   * - 4
     - 265
     - yes
     - ``clk_in_free`` (input stream)
   * - 5
     - 1,187
     - yes
     - ``clk_dec_gated``
   * - 6
     - 1,187
     - yes
     - ``clk_dec_gated``
   * - 7
     - 1,185
     - yes
     - ``clk_dec_gated``

The 7,475 flops take 1,640 shifts to load, 16.4 us at 100 MHz.

Release 1.1 adds one flop, ``u_regs.irq_enable_mismatch`` (``IRQ_ENABLE`` bit 4, a
``DFFHQNx1`` on the ``clk_dec_free`` tree), and leaves it out of the chains, so the chains,
their lengths and their inversion are release 1.0's and a test program written for 1.0
still applies. Joining the flop to a chain would have moved a chain's last flop and its
``scan_out`` gate connection, and it would have made the ECO's placement of that chain
tail a scan change too. The flop's two stuck-at faults are the cost: a test program can
reach them only functionally, by writing and reading ``IRQ_ENABLE``.

.. list-table::
   :header-rows: 1

   * - Flop outside the chains
     - Clock tree in mode ``func``
     - Reason
   * - ``u_regs.irq_enable_mismatch`` (release 1.1)
     - ``clk_dec_free``
     - added by the release 1.1 ECO; the chains stay as in release 1.0
   * - ``spare_3_0``, ``IRQ_ENABLE.ABORT`` (release 2.1)
     - ``clk_dec_free``
     - a spare flop of release 2.0, which no chain holds; release 2.0's chains stay

Release 1.1
-----------

Release 1.1 is release 1.0 with one change at the ports: ``IRQ_ENABLE`` bit 4 lets
``STATUS.SYNC_MISMATCH`` raise ``irq`` (revision 1.1 of the interface page). Its views come
from an ECO on release 1.0's final database, so the outline, the pins, their order, the
placement of every release 1.0 cell and the clock tree are release 1.0's, and the SoC's
floorplan and pin planning need no change. The block has no spare cells, so the ECO is an
all-layer change: 22 gates, one register and 93 hold delay cells were placed in the gaps
that fill had taken, and 218 signal nets were routed again (the changed nets and 11
release 1.0 nets whose wires the new cells blocked); every other wire is release 1.0's
(run 14). Timing, power and the Liberty views must therefore be taken from release 1.1's
views, not release 1.0's.

Release 1.1 also leaves 5 ps of hold at every corner for the SoC's flat analysis, which
reads hold inside the block a few picoseconds worse than the block alone: the worst hold
slack is +7.0 ps at FF, +10.8 ps at TT and +17.0 ps at SS, in both modes (run 14). The
least margin is on the history macros' ``wd_in`` pins, where a flat analysis at FF should
look first.

Release 2.0
-----------

Release 2.0 is the block for the LPDDR5X-8533 memory grade: release 1.1's function and ports
with ``clk_core`` at 937.5 ps (1066.7 MHz), ``clk_dec`` at 1.875 ns and ``clk_in`` at
3.75 ns. Its die, core, pins and pin order are release 1.0's, checked by the sign-off's
frozen check against release 1.0's floorplan and by the abstract check against its pins,
so the SoC's floorplan takes either grade. Everything inside is built anew from the grade's
own synthesis: placement, clock tree, routing and timing differ from release 1.1, so its
views (``make views-2.0``, ``build/views_2_0``) must be used for it. The port delays outside the
block and the uncertainties are the same in ps as at 1.0 GHz.

The scan chains are rebuilt by the same stage and are listed by ``scripts/scan_shift.sh`` on
the grade's database; a test program for release 1.x does not apply unchanged.

Release 2.0 carries 45 groups of spare cells for metal-only ECOs, placed by logic density
and kept out of the scan chains (the floorplan page gives the mix and its reasons). Their
names are ``spare_G_I`` (group G, cell I), their tie cells ``tie_spare_G_lo`` and
``tie_spare_G_hi``, and the tie nets ``tie_spare_G_lo_net`` and ``tie_spare_G_hi_net``. A fix that uses a spare flop connects its clock pin to a nearby leaf
of the right tree whose registers have hold to spare, and times the added load. The page "Spare cells"
of each release lists every group's place (release 2.2's is ``doc/spare_cells.rst``, see
below).

Release 2.1
-----------

Release 2.1 is release 2.0 with one change at the ports: ``IRQ_ENABLE`` bit 3 lets
``STATUS.ABORT`` raise ``irq`` (revision 2.1 of the interface page). It is a metal-only
change on release 2.0's final database: seven spare gates and one spare flop of groups 3 and
9 are connected, and 21 signal nets are routed again on M1 to M5. Every cell, fill included,
stands where release 2.0 placed it, and M6 to M9 are release 2.0's, so the change can be
made in the metal masks of M1 to M5 and the vias up to V4 alone. The outline, the pins and
their order are release 2.0's.

The new enable is the spare flop ``spare_3_0``, which keeps its spare name in the netlist,
the DEF and the GDS; the resynthesised RTL calls it ``u_regs.irq_enable_abort``. It stands
outside the scan chains, like every spare, so release 2.0's chains and test program apply
unchanged; its two stuck-at faults are reached only functionally, by writing and reading
``IRQ_ENABLE``. Its clock pin is on ``clkdelay_49_net``, the leaf of the ``clk_dec`` free tree
that clocks the other ``IRQ_ENABLE`` bits.

Release 2.1's spare page lists the spares that it uses, the nets that they drive and what is
left of each master (``make g8533-eco1-spare-page`` writes it from release 2.1's final DEF).
Timing, power and the Liberty views of release 2.1 come from its own views (``make
views-2.1``).

Release 2.2
-----------

Release 2.2 is release 2.1's function with five repairs at the ports (revision 2.2 of the
interface page): ``div_sync`` is taken until the last reset is released, a stream that ends
in its E8 header gets its packet, ``REBUILD_CYCLES`` and ``DRAIN_WORDS`` survive a reset of
one domain, and the AXI4-Lite mask follows ``rst_dec_n`` through a synchronizer on
``clk_dec``. The repairs touch four units, so release 2.2 is laid out again with release
2.0's flow and settings. Its die, core, pins and pin order are release 1.0's, checked by the
sign-off's frozen check and by the abstract check, so the SoC's floorplan and pin planning
need no change. Everything inside is new: placement, clock tree, routing, timing, scan
chains and the places of the 45 spare groups. Its views (``make views``, ``build/views``)
replace those of every earlier release, and a test program must be written for its chains.
Every flop outside the synchronizers and the spares is in a chain, the ``IRQ_ENABLE`` bits
included: 7,478 flops in eight chains of 1,640, 1,639, 28, 347, 265, 1,187, 1,187 and 1,185
(run 26), so a load still takes 1,640 shifts.

The page "Spare cells" (``doc/spare_cells.rst``, written by ``make g8533-2-2-spare-page``
from release 2.2's final DEF) lists every group's place.

Supply
------

The grid inside the block runs from the M1 and M2 rails under every row up to a mesh on M8
(horizontal) and M9 (vertical) of 2 um straps, with ``VDD`` and ``VSS`` alternating every
4 um. The abstract gives ``VDD`` and ``VSS`` as pins that carry the whole grid, from the M1
rails to the mesh. The SoC feeds the block only from above, at square pads of 16 um. Each
rail has a pad every 40 um in x and y, and the VSS array is offset from the VDD array by
20 um in both directions. The arrays are centred on the core. For example, the core is
249.264 um wide and starts 2.16 um from the die's corner, so it holds 12 half-pitch columns
and the first column centre lies at 2.16 + (249.264 - 11 x 20) / 2 = 16.792 um. In y the
same sum over 8 rows gives 10.055 um. Every position is in um from the die's lower left
corner.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Pad centres in x (um)
     - Pad centres in y (um)
   * - ``VDD``
     - 24
     - 16.792, 56.792, 96.792, 136.792, 176.792, 216.792
     - 10.055, 50.055, 90.055, 130.055
   * - ``VSS``
     - 24
     - 36.792, 76.792, 116.792, 156.792, 196.792, 236.792
     - 30.055, 70.055, 110.055, 150.055

A VDD pad is centred on a VSS strap and covers the two VDD straps 4 um either side of its
centre on both M8 and M9, and a VSS pad sees the same pattern with the rails swapped. The
pad must connect only to the M9 straps of its own rail. Under each pad the block's four M8
to M9 vias, 4 um from its centre in x and y, are the feed points of the block's drop
analysis (96 a rail, listed by the power grid stage in ``3_pdn_sources.txt``). The stage
(``flow/scripts/pdn.tcl``) computes the pad sites from ``SUPPLY_PITCH`` and ``SUPPLY_PAD`` in
``flow/config.mk`` and stops if a pad finds no via under it.

The drop analysis holds each feed point at the ideal supply (0.63 V at SS). The
specification allows 2.5% of the supply per rail, and in a hierarchy the drops of the levels
add, so the SoC's grid down to the pads must stay within what the block's own drop leaves of
that 2.5%. The block's measured drop is in the README's table of results, and its power at
full load and idle on the page "Clock latency, skew and idle power".

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use in the block
     - In the abstract
   * - M1 to M7
     - Signals (clock trees on M5 and up), supply rails and straps
     - Obstructed over the whole outline, signal pins on M4 and M5
   * - M8, M9
     - Supply mesh only, no signals
     - ``VDD`` and ``VSS`` pins, and obstructed over the whole outline
   * - V9 and Pad
     - Not used
     - Free for the SoC's supply pads and wiring

The SoC routes no signal across the block on M1 to M9. Signal pins are short shapes on the
outline (M4 on the west and east edges, M5 on the north edge), and the SoC reaches them from
outside on the same layer. The block routes in its own 2.16 um margin (in run 6c to within
0.037 um of the south edge), so an abutting neighbour must keep the layers' spacing from the
edge. The pin ranges along each edge are on the floorplan page, and the exact pin places in
the LEF itself.

Views
-----

``make views`` runs the flow to GDS and the two Liberty views of release 2.2, and copies the
hand-off views into ``build/views``. ``make views-2.1``, ``make views-2.0``, ``make
views-1.1`` and ``make views-1.0`` copy those of the older releases into
``build/views_2_1``, ``build/views_2_0``, ``build/views_1_1`` and ``build/views_1_0``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lzxd.gds``
     - Layout, with fill
   * - ``lzxd.lef``
     - Abstract (``write_abstract_lef -bloat_occupied_layers``)
   * - ``lzxd_slow.lib``, ``lzxd_fast.lib``
     - Timing model at SS and FF, each written in a session of its own
       (``write_timing_model`` with the routed parasitics and a copy of ``func.sdc`` without
       its driving cells and divided clocks, see below)
   * - ``lzxd.v``
     - Netlist without the physical-only cells (fill, taps, end caps)
   * - ``lzxd.spef``
     - Parasitics extracted by OpenRCX
   * - ``lzxd_func.sdc``, ``lzxd_shift.sdc``
     - The block's constraints for both modes, written by ``write_sdc`` from the final
       database

The block's own constraints in ``constraints/`` place each port budget at the register
nearest the clock's mean arrival through a helper procedure of the sign-off command. The
views are written from the final database after that procedure has run, so they name the
reference registers directly and load in any SDC reader.

Checking the views
------------------

Three scripts check the views against the block's own settings and reports. Each prints a
table and ends with a PASS or FAIL line, and fails when an input is missing or cannot be
read.

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
   * - ``scripts/lef_check.sh build/views/lzxd.lef``
     - Size against ``CORE_WIDTH``, ``CORE_HEIGHT`` and ``CORE_MARGIN``. Side and layer of
       every signal pin against the floorplan's pin table. Obstructions on M1 to M7 over the
       whole outline. Supply pins or obstructions on M8 and M9
   * - ``scripts/liberty_ports.py build/views/lzxd_slow.lib`` (and ``lzxd_fast.lib``)
     - Worst setup and hold arcs of the inputs and worst clock to output of the outputs,
       per port group of ``func.sdc``, against its budget. Needs the clock report of the
       same database for the reference latency, and the views' netlist for the ports that
       no path reaches. ``make signoff`` runs it on both views and fails with it
   * - ``scripts/clock_power_page.py --run "run N" --commit HASH``
     - Writes the page "Clock latency, skew and idle power" (``--title``, ``--output`` and
       the report folders for another release's page) from the reports of
       ``scripts/clock_report.sh`` and ``scripts/idle_power.sh``, and fails on a report that
       is missing, unfinished or unreadable

How the Liberty views are written
---------------------------------

``flow/scripts/timing_view.tcl`` writes each view in a session that has only that corner's
libraries loaded, because with several corners in one session the fast view takes slow
delays. It reads a copy of ``func.sdc`` (kept as ``9_view_slow.sdc`` and ``9_view_fast.sdc``
in the flow's results) with two changes, each checked by count:

* No ``set_driving_cell``. ``write_timing_model`` counts the clock port's driving cell into
  every arc, and the SoC's own clock driver would then be counted twice. On run 7's
  database this moved the arcs by about 13 ps at SS.
* No divided clocks. ``write_timing_model`` gives arcs only for clocks that enter at a port,
  and ``clk_dec`` and ``clk_in`` are made inside the block. Without their generated clocks,
  ``clk_core`` reaches their registers through the clock gates, which pass exactly the core
  edges on which the divided clocks rise. The ``s_axis_`` and ``s_axil_`` arcs are therefore
  related to ``clk_core``, at the core edge that starts the divided cycle (see "Divider
  alignment"). The SoC times them as a multicycle of 4 (``clk_in``) or 2 (``clk_dec``) core
  periods for setup, with hold at the same edge, or on its own copies of the divided
  clocks with the same arcs.

Seven ports have no arc, because no path reaches them: ``s_axis_tkeep[0]``,
``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]`` are read by no cell (registers are
word-addressed, and the first byte of a beat is always valid), and ``s_axil_bresp[0]`` and
``s_axil_rresp[0]`` are driven by tie cells. ``liberty_ports.py`` lists them from the
netlist and fails if a port without arcs is read by a cell.

The abstract's obstructions would be the bounding box of the block's shapes rather than the
die, which in run 6c left a 0.037 um strip open along the south edge. The final stage adds a
die-sized obstruction while it writes the abstract, and ``lef_check.sh`` runs in ``make
signoff``.

What was not checked
--------------------

* The SRAM macros have typical-only Liberty models, derated by 10% at SS and FF. Every timing
  and power figure that involves a macro is an estimate.
* The kit has no electromigration rules, so neither the supply mesh nor the signal wires
  have been checked for current density.
* Only static IR drop was analysed, with the workload's average power.
* The abstract and the Liberty views have not been used in an SoC-level place and route or
  timing run. The checks above read their contents only. In particular, no SoC tool has yet
  connected to the supply pins under the M8 and M9 obstructions.
* Each Liberty view gives one clock-to-output table per output, which the SoC's timing uses
  for both setup and hold.
* Capture cycles in test mode are not timed, and no test patterns have been generated.
