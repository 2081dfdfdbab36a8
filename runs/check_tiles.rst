Diagnostic: the router's check marks the boundaries of its own tiles
=====================================================================

Run 14's record left one question open: the router's own check (``drt::check_drc``) finds
markers on release 1.0's signed-off database, which the sign-off's routing check does not
count, and the ECO's check passes find the same class next to the nets that they route.
This diagnostic measured where those markers lie. It changed no flow file, and no stage or
sign-off was run for it. It ran on 2026-12-25 beside run 15, on cores 8 to 14, on run 9's
database of release 1.0 (``base/9_final.odb``) and run 14's database of release 1.1
(``eco1/9_final.odb``).

Method
------

The router and its check work in tiles of 7 gcells. The gcell grid of this block has a step
of 0.570 um, so the tiles are 3.990 um wide, with boundaries at x and y = k x 3.990 um.

- ``runs/check_tiles.py`` reads a report of the check and counts the markers that lie
  within 0.045 um of a tile boundary (the end-of-line keep-out markers stand 0.030 um off
  it). It exits 1 on a missing report or a marker that it cannot read; it was seen to do so
  on a cut-off report (4 markers, 2 read) and on a missing one.
- ``runs/check_tiles.tcl`` runs the check on one box of a database after setting the gcell
  grid to a given step, which moves the tile boundaries and leaves every wire in place:
  the block's own 0.570 um, and 0.600 um (tiles of 4.200 um).

Results
-------

Markers of the check passes that run 14 made (8 threads, second session), all on release
1.0's wires or the wires that the ECO routed next to them:

.. list-table::
   :header-rows: 1

   * - Report
     - Markers
     - Within 0.045 um of a 3.990 um tile boundary
   * - 8_6, check pass 1
     - 603
     - 603
   * - 8_6, check pass 2
     - 602
     - 602
   * - 8_9, top-up round 1
     - 61
     - 61
   * - 8_9, top-up round 2
     - 61
     - 61

The same check with the tiles moved (three threads a box):

.. list-table::
   :header-rows: 1

   * - Database, box (um)
     - Markers, step 0.570 um (all on a tile boundary)
     - Markers, step 0.600 um
   * - release 1.0 (run 9), (2, 76) to (14, 88), the history macros' pins
     - 15 (5 corner spacing, 2 metal spacing, 2 end-of-line spacing, 6 end-of-line
       keep-out; among them ``_032686_`` and ``net9235``, named in run 14's record)
     - 0
   * - release 1.1 (run 14), the same box (``_000265_``'s same-net marker at 7.992,
       81.437)
     - 20
     - 0
   * - release 1.1 (run 14), (114, 142) to (126, 154) (``_027947_``'s same-net marker at
       119.795, 147.600)
     - 12 (on ``_001314_``, ``_027947_`` and ``_028034_``, each within its own shapes)
     - 8, none of them among the 12 and none on a 4.200 um tile boundary (end-of-line
       keep-out within ``net4293`` and within ``_017804_``; end-of-line keep-out and a
       minimum width at ``net6820``)

No marker appears under both tilings. Under the router's own grid every marker in these
boxes and in run 14's check passes lies on a tile boundary, and every one disappears when
the boundaries move. A violation in the wires would be found with either tiling. So these
markers come from how the check cuts the layout into tiles, not from the wires, which is
consistent with the sign-off's routing check counting none of them. By contrast, the
violations that run 11's held-net routing had left (its third check pass) lie inside the
tiles: 25 of that report's 662 markers are off every boundary, corner spacing between two
different nets among them.

Whole die
---------

On 2026-12-27, with nothing else running on the machine, ``runs/check_tiles.tcl`` checked the
whole die in one piece (box 0 0 253584 160110, step 570, 6 threads on cores 0 to 5). Each
check took about 3 minutes and 40.0 GB at its peak (``/usr/bin/time``: maximum resident set
39,961,904 kB for release 2.1).

.. list-table::
   :header-rows: 1

   * - Database
     - Markers
     - Within 0.045 um of a 3.990 um tile boundary
     - By type
   * - release 1.0, run 15's ``base/9_final.odb`` (run 9's byte for byte)
     - 662
     - 662
     - 437 end-of-line keep-out, 104 metal spacing, 55 corner spacing, 47 end-of-line
       spacing, 19 minimum width
   * - release 2.1, run 22's ``g8533_eco1/9_final.odb``
     - 718
     - 718
     - 488 end-of-line keep-out, 107 metal spacing, 51 corner spacing, 42 end-of-line
       spacing, 30 minimum width

Every marker over both dies lies on a tile boundary, and none of release 2.1's names one of
the 21 nets that its ECO routed. So the whole-die check agrees with the boxes: the markers
come from the check's tiling.

What was not done
-----------------

- Earlier whole-die checks (run 9's routed and final databases) grew past 26 GB and 40 GB
  beside run 15 and were ended by the out-of-memory killer, as their OOM score made them the
  first to go; the whole-die check above ran alone.
- The 8 markers that the 0.600 um grid gives in the second box of release 1.1 were not
  traced. They lie on wires that were routed under the 0.570 um grid and are not found by
  the check under that grid.
- Why the check marks its tile boundaries (for example a wire cut at the boundary being
  read as a line end) was not traced in the router's source.
- The ECO's check passes (``flow/scripts/eco_route_changed.tcl``) are unchanged: they count
  only markers that name a routed net and leave same-net markers to the sign-off. Counting
  only markers off the tile boundaries would be a stricter filter; it would change release
  1.1's ECO stages and was not made.
