Run 16: release 1.1's RTL at 937.5 ps, measured through global route
=====================================================================

Run 16 measured what the LPDDR5X-8533 grade asks of the design before anything was changed
for it. Release 1.1's RTL (``rtl/`` with release 1.1's patches) was synthesized with
``clk_core`` at 937.5 ps and taken through release 1.0's floorplan, scan, placement, clock
tree and global route with release 1.0's settings, in the flow variant ``g8533``: the flow
of the commit that adds this record, with the grade's settings files still empty, so without
spare cells or hold setting. 8 threads on cores 0 to 7. ``runs/grade_paths.tcl`` sorted every endpoint that misses at SS
into classes and printed the worst path of each class cell by cell.

Where the misses are
--------------------

Placement (``5_1_global.odb``, timing-driven global placement, ideal clocks, before any
timing repair) and the clock tree (``6_1_cts.odb``, propagated clocks, before the tree's
repair) are the two points at which the design stands as synthesized. Both with placement
parasitics, at SS with 5% OCV and the specified uncertainties.

.. list-table::
   :header-rows: 1

   * - Class
     - Placement: misses, WNS, TNS
     - Clock tree: misses, WNS, TNS
   * - Copy engine loop (history banks and copy engine registers on clk_core)
     - 604, -246.1 ps, -25,111 ps
     - 514, -136.2 ps, -33,335 ps
   * - Output stage (clk_core)
     - 40, -61.8 ps, -1,114 ps
     - 19, -47.7 ps, -328 ps
   * - Output stage to the copy engine's issue registers (clk_core)
     - none
     - 14, -56.0 ps, -215 ps
   * - Decoder table read and the rest of clk_dec
     - none
     - none
   * - clk_in
     - none
     - none
   * - ``m_axis_tready`` and the other port paths
     - none
     - none
   * - Crossings between the clocks
     - none
     - none

The worst paths:

- Placement, copy engine: ``u_copy_engine.staged_line[1]`` to ``write_data[63]``, 20 cells
  (5 LVT, 13 RVT, 1 SLVT), 846.5 ps of cells and 186.2 ps of wire. The bypass compare and
  the rotator select are 14 small gates near the copy engine; then three buffers spread the
  select over 89, 46 and 29 um, and the last buffer drives a 248.6 um net to the
  ``write_data`` register beside its bank (42.7 ps, then 89.8 ps in the OA21 at its end).
- Clock tree, copy engine: the history read, ``u_hist[2].u_macro/rd_out[104]`` to
  ``ring[2][112]``. The bank's data leaves at 695.9 ps (its clock pin's latency and 218 ps
  plus 10% of macro clock to output), then 18 cells (6 LVT, 11 RVT, 1 SLVT), 580.3 ps of cells
  and 37.7 ps of wire.
- Clock tree, output stage to copy engine: ``u_out_stage.line_ready`` to
  ``u_copy_engine.issue_high_line[10]``, 19 cells (5 LVT, 10 RVT, 4 SLVT), 707.1 ps of cells,
  with two buffers each driving 80 um.
- Placement, output stage: ``operand_target[0][1]`` to ``update_value[0][27]``, the E8
  operand adder, 27 cells mostly SLVT after repair, 815 ps of cells and 7 ps of wire.

How far the flow's own repair took it
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 at 1.0 GHz (run 15)
     - 937.5 ps (run 16)
   * - Placement repair: endpoints found, swaps to a faster flavour
     - 143, 27
     - 643, 396
   * - After placement: worst clk_core slack (ideal clocks)
     - -0.8 ps
     - -4.1 ps (37 endpoints)
   * - Tree repair with a 25 ps margin: endpoints found, swaps
     - 568, 551
     - 664, 1,207
   * - After the tree's repair
     - +24.8 ps
     - +25.0 ps
   * - Global route repair: endpoints found, first WNS
     - 300, -18.5 ps
     - 438, -123.2 ps
   * - After global route: worst slack, endpoints under the 25 ps margin
     - +25.0 ps, 0
     - +13.0 ps, 6
   * - SLVT share after global route
     - 9.4%
     - 10.5%
   * - Misses at global route (``runs/grade_paths.tcl``, propagated clocks)
     - none
     - none

Decision
--------

Every miss lies on ``clk_core`` inside the copy engine and the output stage, and cell choice
alone closed all of them before routing, at 10.5% SLVT against the specification's 35%. No
port path, crossing or divided-clock path misses. So the grade keeps release 1.0's
floorplan, macro and pin placement, clock structure and RTL, and goes through the same
stages, including the ECO stages that recovered release 1.0's loss from global route to the
routed database (+25 to -14 ps in run 7, +6.1 ps after the ECO in run 9). The grade adds its
spare cells and a hold margin of 7 ps at FF (the floorplan page's grade section). The 6
endpoints under the margin at global route are the first place to look if the routed
database misses.

Not done here: no detailed route of this variant; the run stopped at global route.
