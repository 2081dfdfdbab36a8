Run 22: release 2.1, IRQ_ENABLE.ABORT on release 2.0's spares
=============================================================

Run 22 built release 2.1 as a metal-only ECO on release 2.0's final database, in run 21's
build folder (commit e7ccccf's database, byte for byte run 19's). The stage ``8_4_spare_eco``
ran six times before it wrote its database; each attempt below changed the stage, not the
design. The attempt that wrote it, and every stage after it, ran the scripts and settings of
commit cb2ed57 (the content stamps of the build folder equal those files); later commits
change documents, records and ``runs/spare_routes.tcl``. The
stages ran at 8 threads on cores 0 to 7, the sign-off at ``-j 8`` on cores 0 to 7 and the
project's own checks on cores 8 to 14.

Attempts of the ECO stage
-------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
     - Fix
   * - a
     - The scratch routing session stopped with ``[ERROR DRT-0155] Guide in net _000322_
       uses layer M5 (10) that is outside the allowed routing range [M2 (4), M4 (8)]``. The
       stage had lowered ``MAX_ROUTING_LAYER`` for the scratch session, whose held nets
       near the change keep guides up to M7.
     - The scratch session keeps the full range; the changed nets get guides on M2 to M4
       from the global route alone, and the stage checks their wires afterwards.
   * - b
     - The 23 nets routed clean in two router iterations, and the router's check session
       stopped at once: ``[ERROR DRT-0415] Net clk_core already has routes.``
       ``set_routing_layers -signal M2-M4`` stores the range in the block, and with a top of
       M4 the router refuses ``clk_core``'s M5 and M6 wires. Reproduced on release 2.0's
       database with only ``set_routing_layers`` and ``global_route -start_incremental``;
       the block read ``getMaxRoutingLayer`` 4 afterwards and 7 before.
     - Release 2.0's range is set back after the incremental global route.
   * - c
     - Routing and check clean; the stage's layer check stopped: ``spare: 1 changed nets
       have wires above M4: irq_abort_term``.
     - Guides stay on M2 to M4 (``SPARE_GUIDE_LAYER``); wires may reach M5
       (``SPARE_TOP_LAYER``), and the frozen layers are V5 and M6 to M9.
   * - d
     - The first spare rule anchored each gate at its taps' drivers. The shared write
       enable is driven by an OR3 20 um west of its loads, so the write INV and the hold
       mux went to group 2, 11 um west of the enable flop in group 3.
     - Anchors at the centre of every cell on a tap net of up to 8 pins.
   * - e
     - Gates without anchors were chosen last, so the read sum took group 3's AND3 and the
       enable's reset AND3 went to group 2, 16 um from its mux and flop. The same attempt
       took leaf ``clkdelay_56_net`` (23.7 um away, 13.3 ps of hold at FF, the most of the
       12 leaves within 30 um).
     - Gates in the table's order, a gate served only by gates at the centre of those
       already chosen; the nearest leaf whose registers keep 10 ps. The attempt was
       stopped. (A further attempt ended in a Tcl error after its routing, because the
       stage's script was edited while it ran; OpenROAD reads its main script as it goes.)
   * - f
     - Spares of groups 3 and 9, leaf ``clkdelay_49_net``, 21 nets routed in one pass of
       the scratch session, the router's check clean, no wire above M5, 21 nets whose wires
       differ from release 2.0's.
     - Database written.

.. code-block:: text

   spare: gate write         spare_3_2    INVx1_ASAP7_75t_L     25.110   79.920    4.8
   spare: gate enable_mux    spare_3_7    AOI22x1_ASAP7_75t_L   26.568   79.920    4.9
   spare: gate enable_reset  spare_3_9    AND3x1_ASAP7_75t_L    27.756   79.380    1.6
   spare: gate enable        spare_3_0    DFFHQNx1_ASAP7_75t_L  23.976   79.920    3.1
   spare: gate irq_term      spare_3_6    NOR2x1_ASAP7_75t_L    26.298   79.650   10.6
   spare: gate irq_or        spare_9_10   OR3x1_ASAP7_75t_L     42.174   80.460    6.5
   spare: gate read_term     spare_3_10   OR3x1_ASAP7_75t_L     27.972   80.190    9.4
   spare: gate read_and      spare_9_9    AND3x1_ASAP7_75t_L    41.850   80.730   17.1
   spare: clock leaf clkdelay_49_net
   eco: pass 1: the router's check names 0 routed nets and 0 held nets
   spare: 8 spares used, clock leaf clkdelay_49_net, 21 nets rerouted

The final stage placed no fill (``[INFO DPL-0001] Placed 0 filler instances.``).

Timing view before and after
----------------------------

Before the change, the view's first session on release 2.0's database read hold at SS as
28.557 ps against the sign-off's 18.874 ps, at the port path from ``scan_in[7]``: the
constraints had been read before the SPEF, so the port's reference register was picked on
unannotated arrivals (283.1 ps at SS against the sign-off's 270.2 ps). With the SPEF read
first, the view gives the sign-off's six func figures to the last digit, and the stage
checks them to 0.05 ps. Mode ``shift`` is left to the sign-off (floorplan page, "Hold before
the change").

.. code-block:: text

   Release 2.1 timing in func (ps)
   corner     sign-off 2.0      view on 2.0      view on 2.1
   SS        6.699  18.874    6.699  18.874    6.699  18.874
   TT      156.799  15.630  156.799  15.630  156.799  15.630
   FF      216.491   5.546  216.491   5.546  216.491   5.546

   Endpoints of the change on release 2.1: setup and hold at the data pin (ps)
   SS     spare_3_0                                 1332.758   70.918
   SS     u_regs.irq$_SDFF_PP0_                      629.944  128.648
   SS     u_regs.s_axil_rdata[3]$_SDFFE_PP0P_        275.697   82.042
   FF     spare_3_0                                 1570.243   31.983
   FF     u_regs.irq$_SDFF_PP0_                      760.022   59.668
   FF     u_regs.s_axil_rdata[3]$_SDFFE_PP0P_        528.192   37.737

   Clock leaf of the new register: worst hold at its registers' data pins (ps)
   corner registers   before    after  new register
   SS            23   35.630   35.541  spare_3_0 70.918
   TT            23   20.591   20.449  spare_3_0 46.905
   FF            23   11.040   10.822  spare_3_0 31.983
   SPARE TIMING PASS

The leaf's added flop and 4 um of wire cost its registers 0.22 ps of hold at FF.
``scripts/spare_timing_check.py`` was seen failing on a report with a line cut out, on a
hold goal of 12 ps and on a view figure 0.4 ps off the sign-off's.

Sign-off
--------

The first full sign-off of the ECO's database ended ``SIGNOFF FAIL lzxd_8533_eco1 (not
signed off): 29 passed; failed: record``, because ``runs/signoff.csv`` had no rows of the new
configuration. A second full run on the same database with ``--record`` wrote them and
ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 173 s
   PASS  frozen       13 of 13 items passed, 204 s
   PASS  gatesim      24 of 24 items passed, 674 s
   PASS  rtl          7 of 7 items passed, 1216 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS lzxd_8533_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence matched the spare flop ``spare_3_0`` to the resynthesised RTL's
``u_regs.irq_enable_abort``, so the flop keeps its spare name, and the frozen check compares
cells in their places by name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 21)
     - Release 2.1 (run 22)
   * - Setup at SS, func / shift
     - +6.7 / +509.8 ps
     - +6.7 / +509.8 ps
   * - Hold, func FF / TT / SS
     - +5.5 / +15.6 / +18.9 ps
     - +5.5 / +15.6 / +18.9 ps
   * - Hold, shift FF / TT / SS
     - +5.5 / +15.6 / +9.5 ps
     - +5.5 / +15.6 / +9.5 ps
   * - Cells added, removed, moved, resized
     - not a goal
     - 0, 0, 0, 0
   * - Nets rerouted (goal 21)
     - not a goal
     - 21
   * - Frozen items
     - 4 of 4 (against release 1.0's floorplan)
     - 13 of 13 (base layers, ports, pins, pin order, outline, M6 to M9 and V5 to V8
       against release 2.0's final database)
   * - Wire length
     - 557,903 um
     - 558,022 um
   * - Power on the workload (TT), IR drop
     - 78.66 mW, 0.74%
     - 78.66 mW, 0.74%
   * - SLVT share, cell area
     - 10.4%, 8,439 um2
     - 10.4%, 8,439 um2

Our own checks
--------------

Run with ``make own-checks`` and the arguments that ``make signoff`` gives for release 2.1,
on cores 8 to 14 beside the first sign-off:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 7476 flops, lengths 1640 1639 27 346 265 1187 1187 1185
   SLVT SHARE PASS: 6555 of 63306 standard cells are SLVT (10.4%, limit 35%), 13454 LVT, 43297 RVT
   CLOCK REPORT PASS
   Idle standard-cell power is 5.8% of full load (limit 15%). Macros are shown apart and not counted.
   IDLE POWER PASS
   RESET CHECK PASS
   Reference build/flow/results/asap7/lzxd/g8533/9_final.odb: 345 signal pins compared shape by shape
   LEF CHECK PASS
   LIBERTY PORTS PASS: 7 groups            (SS and FF)
   check_floorplan: 0 failed
   SPARE PAGE PASS

The clock report reads release 2.0's figures: insertion 320.6, 291.5 and 307.9 ps at SS,
skew 55.2 ps, worst crossing skew 40.1 ps (``clk_dec -> clk_core``). The floorplan check finds
the used spare flop among the listed flops outside the chains.

The older releases
------------------

No file that the stages of releases 1.0 and 1.1 read has changed since run 20's commit:

.. code-block:: text

   $ git diff --stat e824932 HEAD -- rtl constraints design.json tb model tests/cases \
       flow/config.mk flow/flow.mk flow/stages.mk flow/eco.mk flow/eco1.mk flow/eco1_settings.mk \
       flow/scripts eco/release_1_1_* signoff/lzxd.toml signoff/lzxd_eco1.toml \
       signoff/lzxd_common.toml signoff/lzxd_modes.toml signoff/lzxd.limits.toml scripts
    flow/scripts/spare_eco.tcl    | 418 ++++++++++
    flow/scripts/spare_timing.tcl |  90 +++++
    scripts/clock_power_page.py   |   3 +-
    scripts/idle_power.sh         |  19 ++
    scripts/spare_table.py        |  43 ++++-
    scripts/spare_timing_check.py | 106 +++++++

The two flow scripts are new and only release 2.1's stage reads them. Of the project's own
checks in ``make signoff-1.1`` only the idle power script changed (after run 20), and on
release 1.1's database it gives run 15's figures to the last digit. So ``make signoff-1.1``
was not run again.

Not done
--------

The one uninterrupted ``make signoff`` on a fresh clone with an empty build folder, which
builds release 2.0 from nothing and then release 2.1, has not run. Run 22 used run 21's
build folder, whose release 2.0 stages the content stamps left standing, and its ECO stage
was rerun by hand through the attempts above.
