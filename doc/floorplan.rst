Floorplan and power grid
========================

The block is one flat level on a rectangular core of 249.264 x 155.79 um (1.6:1), with a
2.16 um margin to the die on every side, so the die is 253.584 x 160.11 um. The twelve
macros sit along the core's edges, in the order in which data passes through them: the
input buffer on the west edge next to the input stream, the three table macros in the
north-west next to the decoder, and the eight history banks in one row along the south
edge, under the copy engine and close to the output port on the east edge. Logic fills the
middle. The floorplan is built by ``flow/scripts/floorplan.tcl`` and the grid by
``flow/scripts/pdn.tcl``, both from queries on the synthesized netlist.

Outline
-------

The core area is the standard-cell area, with every flop counted at the size of its scan
flop, plus the macro area, divided by the 52% start utilization. The scan flops replace the
plain ones only after the floorplan, so counting them here keeps the start utilization at
52% when they arrive. The height is rounded to whole rows (0.27 um) and the width to whole
sites (0.054 um).

Macros
------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Place
     - Orientation
   * - ``u_hist[0..7]``
     - fakeram_256x128
     - 16.72 x 84.0
     - south edge, flush east, x from 69.664 to 251.424
     - R180 and MX in turn
   * - ``u_inbuf``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - west edge, just south of the core's middle
     - MY
   * - ``u_main_list``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - north edge, flush west
     - MY
   * - ``u_len_list``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - north edge, 14 um east of ``u_main_list``
     - MY
   * - ``u_lengths``
     - fakeram7_128x64
     - 16.72 x 21.6
     - north edge, 14 um east of ``u_len_list``
     - MY

Every macro has its pins on one long edge. The history banks stand in four facing pairs,
each pair 45.44 um wide, with a 12 um channel between the two banks that both banks' pins
face. R180 and MX put the read data pins at the top of each bank, next to the copy engine
above the row. The other macros are mirrored (MY) so that their pins face
east into the core. Each macro is flush with a core edge or at least 14 um from one, and no
macro has its pin edge on the core edge.

Rows, halos and channels
------------------------

Rows stop 2 um short of every macro, and taps stand every 25 um in each row, with end caps at
both ends. The history channels carry only the banks' pins. Each has a soft placement
blockage, which keeps the placer's logic out but still lets repair buffers sit next to the
pins.

The clock root (the clock mux and the four clock gates) is placed by the floorplan in one
short row just north of the history row, at x = 109.1 um (the first channel boundary west
of the row's middle, less half a channel), directly below the ``clk_core`` pin, so that every
tree starts from one place. The place lies between the register centroids of the core trees
in the east and of the decode and input trees in the west (see the specification's
clocking section).

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Range (um from the die's corner)
     - Layer
   * - ``s_axis_*``
     - west
     - 12.16 to 80.06
     - M4
   * - ``s_axil_*``
     - west
     - 80.06 to 112.95
     - M4
   * - ``m_axis_*``, ``irq``
     - east, above the history row
     - 90.16 to 153.95
     - M4
   * - ``clk_core``
     - north, above the clock root
     - 109.1
     - M5
   * - ``scan_clk``, ``div_sync``, resets, ``test_mode``, ``scan_*``
     - north
     - 49.1 to 149.1
     - M5

Power grid
----------

The grid runs from M1 and M2 rails under every row up to M9, and each layer from M5 up crosses
the one below. M5 to M7 carry signals too, so their straps stay narrow. M8 and M9 carry no
signals, and both are a dense mesh of the widest straps that the DRC deck allows (2 um). The
banks and the other macros have their supplies on M4 rails across the macro, which the M5
straps above them cross.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VDD to VSS spacing (um)
     - Pitch of a pair (um)
     - Signal tracks taken
   * - M1, M2
     - horizontal
     - 0.018
     - rails
     - 0.54
     - rails only
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4; 2.7 over the banks; 1.35 over the other macros
     - 8.6%; 18% over the banks and 36% over the other macros
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 15.8%
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 10.8, and one more pair at the east edge; 5.4 over the other macros
     - 16%
   * - M8
     - horizontal
     - 2.0
     - 2.0
     - 8.0
     - not a signal layer
   * - M9
     - vertical
     - 2.0
     - 2.0
     - 8.0
     - not a signal layer

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um. That leaves
46 nm between V6 cuts against the deck's 45 nm and 74 nm between V8 cuts against 57 nm.
pdngen's own V6 arrays break the deck's spacing, and its V8 arrays fail the sign-off's GDS
check. The M7 to M8 vias keep the technology's 0.078 um pitch.

The small macros get denser straps than the banks because their density is higher. A list
macro is 8.36 um wide and draws about 3.8 mW in the drop run (its own power and the 1 mW
of the specification), which is 16 uW/um\ :sup:`2`, against 5.6 uW/um\ :sup:`2` for a bank.
Their M7 pair at 5.4 um makes sure that each of them has M7 straps of its own. With the core's
10.8 um pitch an 8.36 um macro can fall between two pairs. The core's pitch also left the
last 9.7 um of the east side, over the last bank, without VDD on M7, so one more pair
stands 1.6 um from the east edge.

Track figures count the 0.072 um spacing that the technology asks next to wide metal.

Feed points
-----------

The SoC feeds the block only from above, at supply pads of 16 um. Each rail has a pad every
40 um in x and y, and the VSS array is offset from the VDD array by 20 um in both
directions. The arrays are centred on the core, which gives 24 pads a rail. The first VDD
pad is centred at (16.792, 10.055) and the first VSS pad at (36.792, 30.055).

The M8 and M9 pitch is a fifth of the pad pitch, 8 um, with VDD and VSS straps alternating
every 4 um. A VDD pad is then centred on a VSS strap and covers the VDD straps 4 um either
side on both layers. The VSS pads lie 20 um away, two and a half mesh pitches, so they see
the same pattern with the rails swapped. A pad feeds its rail through the four M8 to M9 vias
under it, at 4 um from its centre in x and y. These 96 points a rail are the feed points of
the flow's drop run and of the sign-off configuration. The sign-off lists them by hand, and
the floorplan check compares the two lists.

A single point at each pad's centre would push the pad's whole current through one node of
the thin M9, which is much narrower than the pad, and would read a far higher drop than the
pad gives. The four vias are the closer model.

Drop budget
-----------

The specification allows 2.5% of the 0.63 V supply, 15.75 mV, on each rail. We hold the drop
run on the floorplan's grid to 2.0%, which leaves 0.5% for what it cannot see before
placement: cells at their real places instead of on the taps, the scan flops' power, and
the workload's activity.

The drop run (``flow/scripts/pdn_drop.tcl``, target ``flow-drop``) takes every net toggling
once in five core cycles. Before placement the cells' estimate is spread evenly over the
taps. Each macro draws its own Liberty power at that rate plus the specification's figure,
5 mW for a bank and 1 mW for every other macro, because the sign-off adds the figure to the
macro's workload power in the same way. That gives 7.8 mW a bank and 62.6 mW for the
history row. M8 and M9 get 0.01 kohm/um, the sign-off's value, which is 0.4 ohm a square
at their 40 nm minimum width, so a 2 um strap has 0.2 ohm/um.

As an example, on the floorplan's grid the load is 92 mW, 146 mA a rail, or about 6 mA a
pad and 1.5 mA a feed point on average. The mesh is worst at the core's edges, because each
rail's outer pads stand 28 to 35 um inside them with no pad beyond. At the east end of the
history row the load is 62.6 mW over 181.76 x 84 um, 6.5 uA/um\ :sup:`2`, and the outer feed
points carry about 4 mA each. The M8 mesh (one 2 um strap in every 8 um) is a sheet of
1.6 ohm a square, which drops 6.5 uA/um\ :sup:`2` x 1.6 ohm x (30.6 um)\ :sup:`2` / 2, about
4.9 mV or 0.78%, from the last feed point to the core's edge. At the worst cell rows the
mesh takes most of the floorplan's drop, and M5 to M7, the vias and the rails the rest. A
pad column or row of each rail within about 15 um of every core edge would halve the mesh's
share; the integration notes give the pad pattern that the block was closed to.

Drop figures
------------

The floorplan is that of the base flow at commit c5d9d2b, and the databases lie under
``build/flow/results/asap7/lzxd/``. All three rows use the drop run's loads, resistances and
activity. The placed row takes the base flow's placement (``base/5_place.odb``), replaces
its grid with this one and lets every placed cell draw its own power. Scan flops are in by
then, and the slow-corner Liberty of the scan flop draws 8.5 uW at this rate, about nine
times the plain flop, so the cells draw 70.8 mW instead of 15.9 mW.

.. list-table::
   :header-rows: 1

   * - Grid and cells
     - Database
     - Load (mW)
     - VDD drop
     - VSS drop
   * - Previous grid (M8 and M9 straps 20 and 40 um apart, one feed point a rail every
       40 um on each M9 strap), floorplan
     - ``gridold/3_pdn.odb``
     - 91.8
     - 4.11%
     - 3.30%
   * - This grid, floorplan
     - ``grid/3_pdn.odb``
     - 91.8
     - 0.97%
     - 1.27%
   * - This grid, placed cells
     - ``gridplace/3_pdn.odb``
     - 146.7
     - 1.77%
     - 1.78%

On the floorplan's grid the worst points are ``u_len_list`` and the east end of the history
row on VDD, and the channel between the two list macros on the north edge on VSS. With placed
cells the worst points are the channels between the table macros on the north edge, which
are full of table rebuild logic. Placement alone took 0.8% of the VDD drop (0.97% to 1.77%), more than the
0.5% held back for it, so the floorplan's 2.0% is not a safe bound for a later block. The
sign-off's own ir check, with the workload's power on the routed design, reads far less
than either (runs 6c and 7 in the runs page), because the workload's activity is lower
than the drop run's one toggle in five cycles.

LPDDR5X-8533 grade
------------------

Release 2.0 is the same block for the SoC's LPDDR5X-8533 memory grade. ``clk_core`` is the
8533 command clock, 1066.7 MHz (937.5 ps), and ``clk_dec`` (1.875 ns) and ``clk_in``
(3.75 ns) follow it through the same dividers and sync pulse. The function is release 1.1's,
and the die, the core, every pin and the pin order are release 1.0's, so that the SoC's
floorplan takes either grade. Uncertainties and the delays outside the ports stay in
absolute time, so every budget on a ``clk_core`` path loses the whole 62.5 ps.

The grade is a variant of the same flow (``flow/grade_8533.mk``). The constraints take the
core period from ``CORE_PERIOD``, synthesis maps for 937.5 ps, and the grade's own settings
(``flow/grade_8533_settings.mk`` and ``flow/grade_8533_stages.mk``) add the spare cells, the
scaled macro power of the drop run and the hold margin.

Budgets at 937.5 ps
~~~~~~~~~~~~~~~~~~~

The budgets are derived as in the specification's timing budgets, at SS with 5% OCV on cells
and wires and 10% on the macros.

.. list-table::
   :header-rows: 1

   * - Path
     - 1.0 GHz
     - 937.5 ps
     - Derivation at 937.5 ps
   * - Copy engine loop (line register, bypass, rotator, line register)
     - about 830 ps
     - about 770 ps
     - 937.5 less 30 uncertainty, about 95 flop clock to output and setup, 5% derate
   * - History read to the ring
     - about 670 ps
     - about 610 ps
     - 218 ps macro clock to output plus 10%, 30 uncertainty, 25 setup, 5% derate
   * - Decode loop on ``clk_dec`` (list output to list address)
     - about 1.5 ns
     - about 1.45 ns
     - 1875 less 240 list clock to output, 55 setup and 60 uncertainty, 5% derate; the loop
       is about 1.0 ns of logic
   * - Clock gate enables
     - about 660 ps
     - about 600 ps
     - launched at the free leaves, which release 1.1 clocks at up to 305 ps, about 225 ps
       after the gates see the clock; 30 uncertainty and about 60 flop and gate setup
   * - ``m_axis_tready`` to the output register's enable
     - 620 ps
     - 557.5 ps
     - 937.5 less the 350 ps input delay and 30 uncertainty, from the mean clock arrival
   * - ``m_axis_*`` and ``irq`` clock to output
     - 570 ps
     - 507.5 ps
     - 937.5 less the 400 ps output delay and 30 uncertainty, from the mean clock arrival
   * - ``div_sync`` to its first register
     - 470 ps
     - 407.5 ps
     - 937.5 less the 500 ps input delay and 30 uncertainty
   * - Crossings into ``clk_core``
     - 970 ps
     - 907.5 ps
     - one core period, since both dividers launch on a core edge, less 30 uncertainty
   * - ``clk_core`` into ``clk_dec`` and ``clk_in``
     - 940 and 880 ps
     - 877.5 and 817.5 ps
     - one core period less the capturing clock's 60 or 120 ps, with up to 80 ps of skew
       between the trees on top
   * - Between ``clk_dec`` and ``clk_in``
     - 1940 and 1880 ps
     - 1815 and 1755 ps
     - one ``clk_dec`` period less the capturing clock's uncertainty
   * - AXI4-Lite inputs and outputs
     - 940 ps
     - 815 ps
     - 1875 less the 1000 ps port delays and 60 uncertainty
   * - Input stream inputs, ``s_axis_tready``
     - 2080 and 2280 ps
     - 1830 and 2030 ps
     - 3750 less the 1800 and 1600 ps port delays and 120 uncertainty

The port delays do not scale with the clocks, so the AXI4-Lite port loses 125 ps and the
input stream 250 ps. Both still keep over 800 ps.

What the measurement showed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's RTL was synthesized at 937.5 ps and taken through this floorplan with scan
flops, clock gates, OCV and uncertainty in (run 16, ``runs/run16_measure.rst``). Before the
placement's timing repair, every miss was on ``clk_core`` inside the copy engine and the
output stage: 604 copy engine endpoints down to -246 ps and 40 in the output stage down to
-62 ps. The worst path runs from a staged line register through the bypass compare and the
rotator select to a ``write_data`` register beside its bank, and a fifth of its delay is the
wire to that bank (a 249 um net). ``clk_dec``, ``clk_in``, the port paths and the crossings
had no miss at placement, nor after the clock tree, when the history read to the ring and
the output stage's ``line_ready`` to the copy engine's issue registers joined the list.
The flow's own repair cleared all of it: 37 endpoints at -4 ps after placement, none after
the clock tree's repair, and at global route a worst slack of +13 ps with 10.5% SLVT cells.
Routed with the spare cells in (run 18), the grade met setup at SS with +5.1 ps and 10.4%
SLVT cells.

Changes for the grade
~~~~~~~~~~~~~~~~~~~~~

- Macro and pin placement, the power grid and the clock tree structure stay as they are.
  The frozen outline and pins leave no room to move a bank, and the misses were cured by
  cell choice, so no macro moved.
- SLVT: the repair swaps flavours on the critical paths. The measurement reached 10.5% of
  the cells at global route, well within the specification's 35%.
- Clock tree: the insertion delay targets are the same in ps (350 and 420 ps). Release
  1.1's routed tree measures 305.1 ps on ``clk_core`` at SS, so the tree keeps its
  structure, and the grade's own clock report measures it again. The gate enable path
  loses 62.5 ps of its margin, which the tree's repair covered.
- RTL: no change, since placed timing showed no path that cell choice could not close.
- Hold: the ECO stages repair hold at FF to 7 ps, so that the SoC keeps 5 ps at every corner
  in both modes (``ECO_HOLD_MARGIN`` in ``flow/grade_8533_stages.mk``). FF is the corner
  with the least hold, and shift adds no worse path, because a chain never leaves its clock
  net. Release 1.0 read the same worst hold in both modes at each corner, and 14.9 ps at SS
  against 1.5 ps at FF. The sign-off holds the grade to 5 ps at SS, TT and FF in both modes
  as goals.
- Spare cells, below.

Spare cells
~~~~~~~~~~~

Release 1.x has no spare cells, so any fix after release needs every layer. The grade's
base carries a set for metal-only ECOs. A group is sized for one of the usual fixes:

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells it needs
   * - Register block: a new control bit, or a bit's reset value or decode
     - a flop, a write decode (AND3), an enable mux (AOI22 and an inverter), the synchronous
       reset (NOR2) and a read term (OAI22): five gates
   * - Control state machine: a new arc or a changed condition
     - NAND2, NOR2 and AOI22 or OAI22 terms and an inverter, sometimes a state flop
   * - Datapath: an inverted or compared bit, a steered bit, a heavier load
     - XOR2, AOI22 or OAI22, and a buffer

Every register of the block has a synchronous reset, so the spare flop needs none: a
DFFHQNx1 with a NOR2 in front of D serves. One group is one DFFHQNx1, two each of INVx1,
NAND2x1 and NOR2x1, one each of AOI22x1, OAI22x1, AND3x1, OR3x1 and XOR2x1, and one
BUFx4f, all LVT: 13 cells, enough for a register bit with gates to spare, and two tie
cells. 45 groups are 585 spare cells and 90 tie cells, 675 in all, 1.1% of the 59,500
placed cells. Release 1.1's interrupt ECO, as an example, needed one flop and 22 gates (9
inverters, 5 AND3 and AND4, 3 buffers, two OR2, one NAND2, OR3 and OA211). Each group has
one AND3 and one OR3, so those are the scarce masters: with an AND4 from two AND3, that fix
takes seven AND3 and so seven groups, unless the ANDs are built from NAND2 and NOR2 pairs,
and release 2.1 needed a second group for one AND3 and one OR3 (below).

A spare flop's clock pin is tied, so a metal-only fix that uses it connects the pin to the
nearest leaf of the right tree. A leaf drives up to 24 registers, and one more load moves
its arrival by a few picoseconds, which the fix's own timing run must show.

``flow/scripts/spares.tcl`` places them after global placement. It counts the placed logic
cells in an 8 x 5 grid of bins over the core and gives each bin its share of the groups by
largest remainder, so the bins of the copy engine and the decoder get the most and the
history row none. Each group stands in one row at the centroid of its part of the bin,
and detailed placement legalises it. Every input is tied through the group's own TIELO or
TIEHI cell (NOR, OR and buffer inputs high, the rest low, for the least leakage), and the
outputs are open. The combinational spares and the tie nets are dont-touch, so repair
leaves them. The flops are not, because the clock tree builder stops on a dont-touch flop
(ODB-0370); their clock pins are tied, so the tree never sees them. The spares are added
after the scan chains are stitched and stay out of them. The integration notes list them.

Release 2.1
-----------

Release 2.1 adds ``IRQ_ENABLE.ABORT`` (interface page, revision 2.1) to release 2.0 as a
metal-only change. Release 2.0's final database is the start, and the change may use only
the spare and tie cells that it already holds, with wires and vias. No cell is added,
removed, moved or swapped for another master or flavour, and the fill stays. The ECO is one
stage, ``flow/scripts/spare_eco.tcl`` (``flow/grade_8533_eco1.mk``, settings in
``flow/grade_8533_eco1_settings.mk``), followed by release 2.0's final stage and views in
the variant ``g8533_eco1``.

The cone
~~~~~~~~

Release 2.1's RTL synthesised at 937.5 ps (``files.synth`` of the sign-off) builds the new
bit as every other ``IRQ_ENABLE`` bit: an OA211 of the data bit, the shared write enable, a
NAND2 hold term and the block reset, then a buffer, in front of a DFFHQNx1. ``irq`` becomes
an OA222 of the three enabled terms with a NOR2 for the reset, and the read term joins bit
3's read mux through an OAI22. Neither OA211 nor OA222 is among the spares, so the change is
mapped by hand onto the spare masters, on the nets of release 2.0's netlist:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare gate
     - Inputs
   * - Write enable, active high
     - INVx1
     - the shared write enable of ``IRQ_ENABLE`` (active low, from the OA211s of bits 0
       and 4)
   * - Hold mux
     - AOI22x1
     - write enable low with the flop's QN, write enable high with ``w_data[3]``'s QN, so
       its output is the next value
   * - Synchronous reset
     - AND3x1
     - the hold mux, the block reset of ``clk_dec`` (active low, the OA211s' C input) and
       the group's TIEHI
   * - ``IRQ_ENABLE.ABORT``
     - DFFHQNx1
     - D from the AND3, clock from a leaf of the ``clk_dec`` free tree; it holds the
       enable, and QN gives it inverted
   * - ``irq`` term
     - NOR2x1
     - the flop's QN and ``STATUS.ABORT``'s QN, so high for ABORT and its enable
   * - ``irq`` sum
     - OR3x1
     - release 2.0's OAI22 sum of the DONE and SYNC_MISMATCH terms, the new term and the
       group's TIELO; its output takes over pin B of the AND2 in front of ``irq``
   * - Read term
     - OR3x1
     - the flop's QN and the two address terms of bit 0's read term, so low when
       ``IRQ_ENABLE`` is read with the enable set
   * - Read sum
     - AND3x1
     - release 2.0's product term at pin B2 of bit 3's read AO221, the read term and the
       group's TIEHI; its output takes over that pin

The flop has no reset and an inverted output, as the floorplan's spare plan expected, and
the reset is the AND3 in front of D, since only the active-low reset net exists in the
register block (the plan had a NOR2 on an active-high reset). Seven gates and one flop,
against five and one in the plan's register-bit estimate, because the interrupt and read
sums need two gates each where the resynthesised netlist has complex gates. The script
finds each tap from the registers' pins and checks the gate family on the way (OA211 in
front of both enables, AND2 with an OAI22 in front of ``irq``, INV and AO221 in front of
``s_axil_rdata[3]``), so a different netlist stops it. That check is a guard, not a proof:
the mapping is correct only because release 2.0's AO221 gives the inverse of the read value
through its B term and the two address terms decode exactly ``IRQ_ENABLE``. The proof is
the sign-off's equivalence check of the ECO's netlist against the resynthesised RTL, and
the release 2.1 bench also runs on that netlist (gate-level simulation).

Spares
~~~~~~

Each gate takes the free spare of its master nearest the centre of the cells that it
serves: the cells on its tap nets (nets of up to 8 pins, since the 33 pins of the reset net
have no useful centre) and the cell whose pin its output takes over. The gates are taken in
the order of the table above, and a gate served only by other gates (the reset AND3 and the
flop) stands at the centre of the gates already chosen.
The script lists the choice in ``8_4_spare_eco.txt`` in the reports.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Lower left corner (um)
   * - Write enable INV
     - ``spare_3_2``
     - 25.110, 79.920
   * - Hold mux AOI22
     - ``spare_3_7``
     - 26.568, 79.920
   * - Reset AND3
     - ``spare_3_9``
     - 27.756, 79.380
   * - Flop
     - ``spare_3_0``
     - 23.976, 79.920
   * - ``irq`` term NOR2
     - ``spare_3_6``
     - 26.298, 79.650
   * - ``irq`` sum OR3
     - ``spare_9_10``
     - 42.174, 80.460
   * - Read term OR3
     - ``spare_3_10``
     - 27.972, 80.190
   * - Read sum AND3
     - ``spare_9_9``
     - 41.850, 80.730

Group 3 stands 3 to 8 um north of the ``IRQ_ENABLE`` registers (24.9 to 32.6 um east, 74.8
to 76.7 um north) and holds the bit, the ``irq`` term and the read term. Group 9, 14 um
further east, gives the read sum's AND3 and the ``irq`` sum's OR3. The read sum comes last in
the order and group 3's AND3 had gone to the reset, and the ``irq`` sum's cells (the OAI22
at 30.2 um and the AND2 at 45.7 um) lie nearer group 9's OR3 than group 3's.
The ``irq`` flop of release 2.0 stands at (52.7, 84.8), 20 um east of the register block
and not near the east pins, and its AND2 at (45.7, 75.9), so no new net is longer than
about 25 um and no spare buffer repeats one. The long wire from ``irq`` to its pin on the
east edge is release 2.0's and stays as it is.

Clock leaf
~~~~~~~~~~

The flop's clock pin leaves its tie for a leaf of the ``clk_dec`` free tree. One more load
on a leaf delays every register that the leaf clocks, which takes hold from every path that
those registers capture, so the script reads hold at FF on release 2.0's database for each
leaf of that tree whose buffer lies within 30 um of the flop. It takes the nearest leaf whose
registers keep 10 ps (the 5 ps goal, and as much again for the load and the reroute), since
a longer branch loads a leaf more. Twelve leaves lie within 30 um, with 8.8 to 13.3 ps of
hold at their worst register. The nearest, ``clkdelay_49_net`` at 6.3 um with 11.0 ps, is
the leaf of the other ``IRQ_ENABLE`` bits and of ``w_data[3]``, so the data path into the
new flop starts and ends on one leaf. In run 22 the leaf's 23 registers kept 10.82 ps of
hold at FF after the change against 11.04 ps before (20.45 against 20.59 ps at TT, 35.54
against 35.63 ps at SS), and the new flop itself has 32.0 ps at FF.

Hold before the change
~~~~~~~~~~~~~~~~~~~~~~

This release cannot resize, so its timing view must read what the sign-off reads before any
change is made. Release 2.0's ECO stage repaired hold at FF to +9.0 ps (worst endpoint the
history bank 0 data pin ``wd_in[114]``) on the parasitics of the route before the repair,
with the repaired nets estimated. It then took the wires off all 63,792 nets and routed the
block again, and on the new extraction hold at FF read +5.5 ps, at
``u_decode_front.u_table_rebuild.main_offset[75]`` (a scan input path from ``main_offset[1]``).
The setup swaps after it (6 cells at SS) changed nothing at FF (+5.5 ps before and after
their check), and the sign-off read +5.546 ps. So the 3.5 ps went in the reroute, not in the
swaps or in a difference of timing views.

The ECO's timing view (``flow/scripts/spare_timing.tcl``, one session a corner, with the
flow's own extraction) was then run on release 2.0's final database and compared with the
sign-off of run 21:

.. list-table::
   :header-rows: 1

   * - Corner (func)
     - Sign-off setup / hold (ps)
     - View setup / hold (ps)
   * - SS
     - 6.699 / 18.874
     - 6.699 / 18.874
   * - TT
     - 156.799 / 15.630
     - 156.799 / 15.630
   * - FF
     - 216.491 / 5.546
     - 216.491 / 5.546

The first session read hold at SS as 28.557 ps. Its worst sign-off path starts at the port
``scan_in[7]``, whose budget counts from a reference register that the constraints pick by
clock arrival when they are read. With the constraints read before the SPEF, the view took
a register 13 ps later than the sign-off did. The view now reads the SPEF first, as the
sign-off does, and the stage checks every figure above to 0.05 ps before it accepts the
change. The view does not judge mode ``shift``: OpenSTA passes no clock edge through an
ICG whose test enable is held at 1, so in a session of our own the divided and gated
registers are untimed in shift. The sign-off times them. Its shift hold equals its func
hold at TT and FF (the same scan input paths below the clock mux), and at SS its worst
shift path is again the ``scan_in[7]`` port path (9.5 ps), which the change does not touch.

Routes and layers
~~~~~~~~~~~~~~~~~

Every net whose pins change is routed again, whole, with every other net held
(``flow/scripts/eco_route_changed.tcl``, release 1.1's scratch session). They are the 8
outputs of the used spares, the 6 tap nets that gain a load (the write enable, the reset,
``w_data[3]``'s and ``STATUS.ABORT``'s QN and the two address terms), the 2 nets whose pin
the new sums take over, the clock leaf, and the TIELO and TIEHI nets of groups 3 and 9,
whose spares leave them: 21 nets, the figure of the sign-off's ``nets_rerouted`` goal.

The tap nets run on M2 to M4 in release 2.0, and the spares stand within about 20 um of
what they serve, so the global route gives the changed nets guides on M2 to M4. The
detailed router still put short jogs on M5 in two nets (0.3 um in the new ``irq`` term and
0.2 um in group 9's TIEHI net), so the change needs M1 to M5. M6 to M9 and the vias V5 to V8
keep release 2.0's shapes, and the sign-off's frozen check holds them (``layers``). The
stage stops if a changed net has a wire above M5. The routes, measured on the final
databases by ``runs/spare_routes.tcl`` (run 22):

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Release 2.0 (um)
     - Release 2.1 (um, by layer)
   * - ``irq_abort_term`` (new ``irq`` term, group 3 to group 9)
     - 2
     - none
     - 19.3 (M2 1.6, M3 3.1, M4 14.3, M5 0.3)
   * - ``read_bit3_terms_abort`` (read sum to the AO221)
     - 2
     - none
     - 15.7 (M2 0.6, M3 5.4, M4 9.6)
   * - ``read_irq_enable_abort_n`` (read term, group 3 to group 9)
     - 2
     - none
     - 15.0 (M2 0.9, M3 1.1, M4 13.0)
   * - ``irq_terms_abort`` (``irq`` sum to the AND2)
     - 2
     - none
     - 7.8 (M2 1.6, M3 4.5, M4 1.6)
   * - ``irq_enable_abort_d``, ``_n``, ``_next``, ``irq_enable_write`` (inside group 3)
     - 2 to 4
     - none
     - 4.3, 3.8, 1.2 and 1.6
   * - Write enable (``_057069_``)
     - 7
     - 28.1
     - 30.6
   * - Block reset of ``clk_dec`` (``net8312``)
     - 34
     - 67.1
     - 69.8
   * - ``w_data[3]``'s QN, ``STATUS.ABORT``'s QN, the two address terms
     - 5 to 6
     - 9.8, 3.4, 3.8 and 5.9
     - 12.5, 12.7, 13.0 and 15.1
   * - Sum nets taken over (``_058060_``, ``_042039_``)
     - 2
     - 15.7 and 12.0
     - 17.4 and 22.4
   * - Clock leaf ``clkdelay_49_net``
     - 25
     - 29.1
     - 33.3
   * - TIELO and TIEHI nets of groups 3 and 9
     - 5 to 20
     - 6.2 to 7.6
     - 5.8 to 6.3 (group 9's TIEHI with 0.2 on M5)

Budgets at 937.5 ps
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - AXI4-Lite write data (``w_data[3]``) to the enable flop
     - about 1.7 ns
     - a ``clk_dec`` register path: 1875 less 60 uncertainty, about 50 clock to output and
       30 setup, 5% derate. The port budget of 815 ps ends at ``w_data``, which is
       unchanged
   * - Enable and ``STATUS.ABORT`` to ``irq``
     - about 710 ps
     - ``clk_dec`` to ``clk_core``: one core period, since both dividers launch on a core
       edge, less 30 uncertainty, up to 80 ps of skew between the trees, about 50 clock to
       output and 30 setup (747.5 ps), 5% derate. The new OR3 and its wire also lie on the
       ``DONE`` and ``SYNC_MISMATCH`` paths, so the stage reports setup at ``irq``
   * - Enable to ``s_axil_rdata[3]``
     - about 1.7 ns
     - a ``clk_dec`` register path, as the first row
   * - Hold on every new path
     - 5 ps at every corner
     - the goal of the grade. The paths into the new flop start and end on one leaf. The
       paths into ``irq`` cross from ``clk_dec`` to ``clk_core``, where the trees may differ by
       up to 80 ps, so the stage reads hold at ``irq`` and ``s_axil_rdata[3]`` as well as at
       the new flop, at SS, TT and FF. The new flop shares its leaf with the two enables
       that already cross into ``irq``, so its crossing skew is theirs to within its own
       branch of the leaf

In run 22 the view read, at the data pins of the change's endpoints, setup slack at SS of
630 ps at ``irq`` (657 ps in release 2.0), 276 ps at ``s_axil_rdata[3]`` (320 ps) and
1,333 ps at the new flop, since the new OR3 and AND3 sit in series on release 2.0's paths to
the first two. Hold at FF reads 59.7 ps at ``irq`` (40.3 ps), 37.7 ps at
``s_axil_rdata[3]`` (37.6 ps) and 32.0 ps at the new flop. The block's worst setup and hold
at every corner in func are release 2.0's to the last digit.

Release 2.2
-----------

Release 2.2 changes the RTL in five places (interface page, revision 2.2), which touch the
clock generator, the block parser, the bit reader and the register block. The changes add
and remove logic across four units, so they are laid out again rather than made in metal.
The layout is release 2.0's: the variant ``g8533_2_2`` (``flow/grade_8533_2_2.mk``) runs the
grade's settings and stages (``GRADE=8533``) on release 2.2's RTL, in release 1.0's outline
and pins, with the 45 spare groups placed afresh. Release 2.1's ECO stage and its files stay
in the tree for that release and are not part of this build.

The one new path class is the AXI4-Lite mask. Its first flop (``u_sync_dec_port``) samples
``rst_dec_n`` on ``clk_dec_free``, and the reset pins keep their bound of one core period
from the pin. The second flop drives the five handshake outputs as the old mask did, so the
output budgets are unchanged.
