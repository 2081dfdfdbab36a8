Run 9: the ECO's slew split fixed, SIGNOFF PASS
================================================

Run 9 is the run that counts for release 1.0. It continued run 8's clone: the clone was
fast-forwarded to commit 6850d58, which changes the ECO's slew split, ``runs/signoff.csv``
(run 8's figures) and ``signoff/pending`` (emptied), and ``make signoff`` went on. The
content stamps kept every stage up to detailed route, which is run 8's (and run 7's) route
of commit 2af8694's flow, and reran the ECO from its SS session. RTL of commit 83a9f55, 8
threads in every flow stage, ``-j 8`` for the sign-off.

.. image:: run9_route.png

The picture is run 9's final layout.

What changed from run 8
-----------------------

Run 8's sign-off found 12 pins over the slew limit at SS, up to 365.5 ps, all on the output
of an INVx1 to which both ECO sessions had added a BUFx10 (a parallel copy of a buffer
driver, fed from that driver's input). The split in ``flow/scripts/eco_lib.tcl`` now puts a
BUFx6f behind the split net itself, so no upstream net gains a load.

Stages
------

The SS session split the same 8 nets as run 8 (the worst at 360.1 ps on the extraction of
the first route), now each with a BUFx6f; ``repair_design``, setup repair and 2 flavour
swaps for hold followed (10 cells in all). The FF session split 2 nets, made 45 flavour
swaps and added 63 port hold buffers (68 cells), and rerouted the whole design from its
guides: 18,796 violations after the first pass, 0 after the last. On the rerouted database
setup read -4.0 ps at SS (TNS -8.9 ps); the swap stage made 2 flavour swaps and left
+6.1 ps, the FF stage undid none (hold +1.5 ps at FF), and no pin was over the slew limit
at SS or FF.

Results
-------

``make signoff`` (exit 0), tail of its log::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS lzxd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 8 chains, 7475 flops, lengths 1640 1639 27 345 265 1187 1187 1185
    SLVT SHARE PASS: 5766 of 61578 standard cells are SLVT (9.4%, limit 35%), 12674 LVT, 43138 RVT
    CLOCK REPORT PASS
    IDLE POWER PASS
    RESET CHECK PASS
    LEF CHECK PASS
    LIBERTY PORTS PASS: 7 groups      (SS view)
    LIBERTY PORTS PASS: 7 groups      (FF view)
    check_floorplan: 0 failed

``signoff run signoff/lzxd.toml --release`` on the same build, last line::

    SIGNOFF PASS lzxd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Setup WNS at SS (ps)
     - +6.4
     - +6.1
   * - Hold WNS (ps)
     - +0.5 (FF)
     - +1.5 (FF), +8.3 (TT), +14.9 (SS)
   * - Pins over the slew limit
     - 12 at SS, worst 365.5 ps
     - 0
   * - clk_core insertion at SS, flops (ps)
     - 262.5 to 305.8
     - 262.1 to 305.1
   * - clk_dec and clk_in insertion at SS (ps)
     - 256.4 to 294.5, 252.9 to 284.7
     - 256.1 to 294.5, 252.5 to 283.6
   * - Insertion at FF, worst (ps)
     - 204.9
     - 204.6
   * - Skew within a domain, worst (ps)
     - 43.3 (SS)
     - 43.0 (clk_core, SS); 39.7 at FF
   * - Skew at the crossing flops, worst (ps)
     - 40.7 (SS)
     - 41.0 (clk_dec to clk_core, SS); 22.2 at FF
   * - Idle standard-cell power at TT
     - 5.7%
     - 5.7% (0.971 of 17.000 mW)
   * - Power on the workload at TT (mW)
     - 73.90
     - 73.90
   * - IR drop, worst rail
     - 0.91%
     - 0.91%
   * - Clock slew at TT (ps)
     - 37.3
     - 37.1
   * - Cells, cell area
     - 61,578, 8,262.5 um2
     - 61,578, 8,262.4 um2
   * - Wire
     - 549,230 um
     - 549,171 um

The Liberty comparison at SS: stream inputs' worst setup arc 413.2 ps against a limit of
1,809.6 ps and hold 190.5 ps against 260.4 ps; AXI4-Lite inputs 259.9 against 667.6 ps and
167.0 against 262.4 ps; stream outputs' clock to output 610.4 against 860.2 ps. Seven ports
have no arc because no path reaches them (listed in the integration notes).

What failed or went unchecked
-----------------------------

- Nothing failed. Hold at FF is +1.5 ps, so a top-level flat analysis, which reads hold
  inside a block a few picoseconds worse than the block alone, may need margin there.
- The run was not one uninterrupted ``make signoff`` from an empty folder: the stages to
  detailed route ran at commit 2af8694, the first ECO and sign-off at commit 168371b (run
  8), and this ECO and sign-off at commit 6850d58 in the same clone. The content stamps
  rebuilt every stage whose inputs changed; none before the ECO did.
- The picture shows cells as a grey area and no pins; a picture with pin markers was
  tried in run 8 and did not render.
