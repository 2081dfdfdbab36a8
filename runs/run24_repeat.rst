Run 24: release 2.1's stages again from a fresh clone
=====================================================

Run 24 repeated release 2.1's ECO in a new build folder, to show that its database follows
from committed files alone. A fresh clone of commit 584d546 got an empty build folder
(``/var/cache/lzxd-rel8``) with only release 2.0's final database and SPEF copied in from run
21's folder (byte for byte run 19's), and ran ``make g8533-eco1-src`` and ``make
build/flow/results/asap7/lzxd/g8533_eco1/9_final.odb`` at 8 threads on cores 0 to 7, from
00:45 to 01:03. The ECO stage chose the same spares and leaf and routed the same 21 nets in
one pass:

.. code-block:: text

   spare: 8 spares used, clock leaf clkdelay_49_net, 21 nets rerouted

.. list-table::
   :header-rows: 1

   * - File
     - Against run 22
   * - ``8_4_spare_eco.odb``, ``9_final.odb``
     - byte for byte
   * - ``9_final.v``, ``9_final.def``, ``9_final.lef``
     - byte for byte
   * - ``9_final.spef``
     - equal but for its ``*DATE`` line

The release 2.0 stages did not run here, and neither did the timing sessions, views or
sign-off; run 22 and run 23 cover those on the same database. The fresh-clone ``make
signoff`` from an empty build folder has still not run.
