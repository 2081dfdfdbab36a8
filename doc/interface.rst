Interface
=========

This page gives what an integrator or a testbench sees of ``lzxd``: its ports, clocks,
resets, registers and the rules of a job. Wherever two requests can meet on one
address or resource, the outcome is stated, or the order is stated to be free.
It describes revision 2.2 (releases 2.2 and later). Each revision changed the ports as
follows.

.. list-table::
   :header-rows: 1

   * - Revision
     - Releases
     - Change at the ports
   * - 1.0
     - 1.0
     - First revision
   * - 1.1
     - 1.1, 2.0
     - ``IRQ_ENABLE.SYNC_MISMATCH`` lets ``STATUS.SYNC_MISMATCH`` raise ``irq`` (see Interrupt
       under Registers)
   * - 2.1
     - 2.1
     - ``IRQ_ENABLE.ABORT`` lets ``STATUS.ABORT`` raise ``irq``
   * - 2.2
     - 2.2
     - ``div_sync`` is taken until the last reset is released, and the AXI4-Lite mask
       follows ``rst_dec_n`` through a synchronizer on ``clk_dec`` (see Resets)

Ports
-----

Every port is timed against one clock. The divided clocks ``clk_dec`` and ``clk_in``
are made inside the block from ``clk_core`` and are not ports. The SoC's fabric runs
its own copies of them, and ``div_sync`` aligns the block's copies to the fabric's
(see Clocks below).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Main clock, 1.0 GHz (NoC clock)
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz, used only with ``test_mode`` high
   * - ``div_sync``
     - in
     - 1
     - clk_core
     - One-cycle pulse at a common rising edge of the fabric's divided clocks
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Reset of the clk_core domain, active low, also the ``m_axis`` interface reset
   * - ``rst_dec_n``
     - in
     - 1
     - async
     - Reset of the clk_dec domain, active low
   * - ``rst_in_n``
     - in
     - 1
     - async
     - Reset of the clk_in domain, active low, also the ``s_axis`` interface reset
   * - ``test_mode``
     - in
     - 1
     -
     - Selects ``scan_clk`` as the root clock and opens every clock gate; 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - Scan chain outputs: each is the AND of its chain's last flop and ``test_mode``, so it is low in functional mode (the chains are stitched after placement)
   * - ``s_axis_tdata``
     - in
     - 64
     - clk_in
     - Compressed stream, stream byte 0 in bits [7:0]
   * - ``s_axis_tkeep``
     - in
     - 8
     - clk_in
     - All ones, except on the ``tlast`` beat, where it is contiguous from bit 0 (1 to 8 bytes)
   * - ``s_axis_tlast``
     - in
     - 1
     - clk_in
     - Last beat of a job's stream
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk_in
     -
   * - ``s_axis_tready``
     - out
     - 1
     - clk_in
     -
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - 
     - 
     - clk_dec
     - AXI4-Lite slave: ``awaddr[7:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``,
       ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``,
       ``araddr[7:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``,
       ``rvalid``, ``rready``
   * - ``m_axis_tdata``
     - out
     - 128
     - clk_core
     - Decompressed stream, byte 0 in bits [7:0]
   * - ``m_axis_tkeep``
     - out
     - 16
     - clk_core
     - Contiguous from bit 0. All ones but on the last beat of a job. All zero only on a
       null ``tlast`` beat that closes a packet cut short
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_core
     - Last beat of a job's output packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk_core
     -
   * - ``m_axis_tready``
     - in
     - 1
     - clk_core
     -
   * - ``irq``
     - out
     - 1
     - clk_core
     - High while a ``STATUS`` bit and its ``IRQ_ENABLE`` bit are both set (see Interrupt under Registers)

All AXI outputs leave flops, apart from the reset masks described below, and follow the
AXI4-Stream and AXI4-Lite handshake rules: once valid is high, the payload holds until the
transfer completes.

Clocks
------

``clk_core`` runs at 1.0 GHz. ``clk_dec`` (500 MHz) and ``clk_in`` (250 MHz) are
``clk_core`` with every second or every fourth pulse passed by a clock gate, so each has a
high time of half a core period (0.5 ns) and rises with ``clk_core``. In the LPDDR5X-8533
grade (release 2.0) ``clk_core`` runs at 1066.7 MHz (937.5 ps) and the divided clocks
follow it. A two-bit phase counter steps at every
``clk_core`` edge. It has no reset, and ``div_sync`` is its only load.

The clock controller drives ``div_sync`` high for one ``clk_core`` cycle so that the block
samples it high at an edge E at which the fabric's ``clk_in`` and ``clk_dec`` both rise.
The block's ``clk_in`` then rises at E + 4k and its ``clk_dec`` at E + 2k, for every k, in
step with the fabric. For example, if ``div_sync`` is sampled high at edge 100, the block's
``clk_in`` rises at edges 100, 104, 108 and its ``clk_dec`` at 100, 102, 104.

``div_sync`` is taken from the edge at which all three resets are first seen low until the
release of the last of them, so the pulse of a block reset may follow the release of one or
two resets. After the first release a pulse is taken only while every domain is still held
for alignment, that is before the 15 settle cycles after an earlier pulse of the same block
reset have run out, so a second pulse never moves the clock of a released domain. A
``div_sync`` outside that window that agrees with the counter changes nothing.
One that disagrees is ignored, because moving an edge then would shorten a divided clock's
cycle.
It sets ``STATUS.SYNC_MISMATCH`` at the first ``clk_dec`` edge that is at least four
``clk_core`` edges after the one at which it was sampled. With the clocks of the example
above, a pulse sampled at edge 101 or at edge 102 sets the bit at edge 106.

The ``s_axis_`` ports are timed on the block's ``clk_in`` and the ``s_axil_`` ports on its
``clk_dec``, so the fabric must drive and sample them on its copies of those clocks.
Every path between two of the three clocks is a timed single-cycle path of the faster clock.

Resets
------

Each of ``rst_core_n``, ``rst_dec_n`` and ``rst_in_n`` may be asserted at any time and
released at any time, in any order. The *block reset* is all three asserted together.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - Port behaviour while asserted
   * - block reset
     - Everything: the AXI4-Lite slave, every register, ``irq``, the aligned flag and all job
       logic. The input buffer is emptied
     - No port accepts or offers a transfer, once each port's mask below is up
   * - ``rst_in_n`` alone
     - The input stream logic. The input buffer is emptied and the current job's pending
       ``tlast`` is forgotten, since the fabric drops the rest of the packet
     - ``s_axis_tready`` is low from the moment of assertion
   * - ``rst_dec_n`` alone
     - The bit reader's window, the parser, the table rebuild and the decoder
     - The AXI4-Lite mask follows the pin through a two-flop synchronizer on ``clk_dec``. It
       is up from the second ``clk_dec`` edge at which the pin is sampled low until the second
       at which it is sampled high again, so it changes only just after ``clk_dec`` edges.
       While it is up, ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low.
       The slave itself is not reset, so a request accepted before the reset is answered
       once, before the mask is up or after it is down again, and a write whose address and
       data were both taken still takes effect (see Registers)
   * - ``rst_core_n`` alone
     - The command queue, copy engine and output stage
     - ``m_axis_tvalid`` is low from the moment of assertion. The packet in flight is dropped
       on both sides, because the NoC port shares this reset

A job is open, and so in progress, from its ``START`` until ``DONE`` is set. A reset of one
domain alone ends the job in progress. ``STATUS.ABORT`` is set and ``STATUS.ERROR`` reads 7,
unless the job has already met an error, whose code it keeps. A reset while the NoC still
holds a complete job's packet therefore aborts that job (ERROR 7), and one while only
``DRAINING`` is high ends no job. If ``rst_core_n`` was not among the resets, the job's ``m_axis``
packet is closed with ``tlast``, by a null beat (``tkeep`` zero) when no bytes are pending.
``DONE`` is set after that beat is taken, as for a complete job (see Jobs), or at once when
``rst_core_n`` dropped the packet. The input is then drained through the job's ``tlast`` word
(see Jobs), unless ``rst_in_n`` was among the resets.

``ABORT``, and ``DONE`` when ``rst_core_n`` drops the packet, are set at the fourth or fifth
``clk_core`` edge after ``rst_core_n`` falls, and at the sixth or seventh after ``rst_dec_n``
or ``rst_in_n`` falls, counting the first edge after the fall as one. ``irq`` on ``ABORT``
therefore rises at most eight edges after the fall.

Registers, ``STATUS`` and ``irq`` survive a reset of one domain alone, so software can see
why a job ended.

Minimum length
   Every reset, alone or together with others, must be held low for at least 32
   ``clk_core`` cycles (8 ``clk_in`` cycles). Inside the block each reset pin passes a
   two-flop synchronizer on ``clk_core`` (2 to 3 cycles), is registered into each divided
   domain (up to 4 more), and then clears pipelines of at most 8 ``clk_dec`` cycles. After
   a block reset no domain leaves reset before the 20th ``clk_core`` edge after the one at
   which ``div_sync`` was sampled, even when the last reset was released earlier.

First access after a reset
   An AXI4-Lite request or an ``s_axis`` word presented in the first ``clk_dec`` or
   ``clk_in`` cycle after the domain's reset is released waits until the block's ready is
   high. No handshake is lost or taken twice.

Clock gating and idle
---------------------

The ``clk_dec`` and ``clk_core`` trees have an idle gate each. A tree is enabled while any
reset is asserted and for 16 ``clk_core`` cycles after the last release, while a job runs or
drains, while the input buffer holds words, and while the command queue, copy engine or
output stage hold data. The AXI4-Lite slave, the registers, the reset synchronizers, the
phase counter, the idle control and ``irq`` sit on branches that never stop. Idle gating is
invisible at the ports.

Registers
---------

The AXI4-Lite address is a byte address of a 32-bit register; bits [1:0] are ignored.
Byte strobes apply per byte lane. Responses are OKAY, or SLVERR for an address that no
register uses (reads then return 0 and writes change nothing).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - CTRL
     - RW
     - [0] START (write 1 starts a job, reads 0), [1] FORMAT (0 cabinet, 1 image)
   * - 0x04
     - STATUS
     - R, W1C
     - [0] BUSY (R, see below), [1] DRAINING (R), [2] DONE (W1C), [3] ABORT (W1C),
       [4] SYNC_MISMATCH (W1C), [5] START_IGNORED (W1C), [11:8] ERROR (R, the last job's
       code, cleared by START)
   * - 0x08
     - OUT_SIZE
     - RW
     - Output bytes of the job, 1 to 2\ :sup:`30`
   * - 0x0C
     - IRQ_ENABLE
     - RW
     - [0] DONE, [3] ABORT, [4] SYNC_MISMATCH (all written under byte lane 0)
   * - 0x10
     - IN_WORDS
     - R
     - Input words taken by the current or last job
   * - 0x14
     - OUT_BYTES
     - R
     - Output bytes sent on ``m_axis`` by the current or last job
   * - 0x18
     - DRAIN_WORDS
     - R
     - Words discarded by the last drain, those before and after a reset of one domain that
       interrupts it included. A job that discards no word (it used its own ``tlast`` word)
       leaves it unchanged
   * - 0x1C
     - BLOCKS
     - R
     - Blocks started in the current or last job
   * - 0x20
     - REBUILD_CYCLES
     - R
     - ``clk_dec`` cycles of the last table rebuild that completed, from the first count read
       to the last list write
   * - 0x24
     - ID
     - R
     - 0x4C5A5844

Every register resets to 0 on the block reset, apart from ID. A write takes effect at the
first ``clk_dec`` edge after both its address and its data have been taken at which no
earlier write response waits, and its ``bvalid`` rises at that edge. This holds while
``rst_dec_n`` is asserted too (a ``bvalid`` that rises while the AXI4-Lite mask is up is
shown once it is down), so a ``START`` taken just before ``rst_dec_n`` opens a job that the
reset aborts at once.

``BUSY`` is high from an accepted ``START`` until ``DONE`` is set, and while a reset of one
domain is seen inside the block. A ``START`` during such a reset, or while the NoC still
holds the last job's packet, is therefore ignored.

ERROR codes:

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - Job complete
   * - 1
     - Block type 0 or 4 to 7
   * - 2
     - Bad tree: over-subscribed, or incomplete and not empty, or an empty pretree, or a
       pretree run past the end of its lengths
   * - 3
     - A code word read from an empty main, length or aligned tree
   * - 4
     - Match offset beyond the bytes the job has produced
   * - 5
     - Output beyond the current block's size, or a match that runs past ``OUT_SIZE``
   * - 6
     - The job's ``tlast`` word was used up before ``OUT_SIZE`` bytes were produced
   * - 7
     - Aborted by a domain reset

Interrupt
   ``irq`` is a flop on ``clk_core``. At every ``clk_core`` edge it takes the value of

   (``STATUS.DONE`` and ``IRQ_ENABLE.DONE``) or (``STATUS.ABORT`` and
   ``IRQ_ENABLE.ABORT``) or (``STATUS.SYNC_MISMATCH`` and ``IRQ_ENABLE.SYNC_MISMATCH``)

   as it stood just before that edge. It therefore follows a change of a status bit or of an
   enable one ``clk_core`` edge after the edge of the change. For example, a W1C of
   ``SYNC_MISMATCH`` that takes effect at edge 200 lowers ``irq`` at edge 201, unless
   ``DONE`` and its enable keep it high. The block reset is the only reset of ``irq``, so it
   goes on following the registers through a reset of one domain alone.

   ``ABORT`` lets a driver see a reset of one domain at once. ``DONE`` of an aborted job
   waits for the closing beat on ``m_axis``, which the NoC can hold off for a long time.
   ``STATUS.ABORT`` is set at every ``clk_dec`` edge at which the job is open and a reset of
   one domain is seen inside the block. It is therefore set again at each edge while that
   reset lasts with the job open, and a W1C in that time leaves it set.

   In revision 1.1, bit 3 of ``IRQ_ENABLE`` reads 0 and ignores writes, and ``irq`` takes
   only the ``DONE`` and ``SYNC_MISMATCH`` terms. In revision 1.0, bits 3 and 4 read 0 and
   ignore writes, and ``irq`` follows ``DONE`` alone. The timing is the same in every
   revision.

Meeting requests
   A write and a read of the same register that complete at the same ``clk_dec`` edge: the
   read returns the value from before the write. The write and read channels are otherwise
   independent, and their order is free. A write of ``START`` while ``BUSY`` or ``DRAINING``
   is ignored and sets ``START_IGNORED``, but the same write's ``FORMAT`` bit is still
   stored. A W1C write of ``DONE`` or ``SYNC_MISMATCH`` that
   takes effect at the edge at which the hardware sets the bit again leaves it set, and so
does a W1C of ``ABORT``. A write
   of ``IRQ_ENABLE`` at the edge at which a status bit changes is followed by ``irq`` one
   edge later, as for any other change. CTRL.FORMAT and OUT_SIZE are sampled at ``START``
   and may be rewritten while a job runs without effect on it.

Jobs
----

A job is one LZX stream in cabinet or image framing (see the format page). Software writes
``OUT_SIZE`` and ``CTRL.FORMAT`` and then sets ``CTRL.START``. The stream's words may
arrive before or after ``START``. The 64-word input buffer accepts words whenever it has
room, and a job takes buffer words from the first word after the previous job's ``tlast``
word.

A job ends complete (ERROR 0) at the edge at which its ``OUT_SIZE``-th byte is produced.
Its output packet on ``m_axis`` carries exactly ``OUT_SIZE`` bytes and ends with ``tlast``.
The output stage registers the handshake first, so ``DONE`` is set at the first ``clk_dec``
edge at least two ``clk_core`` edges after the one at which the ``tlast`` beat is taken. For
example, with ``clk_dec`` rising at edges 100, 102 and 104, a ``tlast`` beat taken at edge
100 sets ``DONE`` at edge 102 (``irq`` rises at 103), and one taken at edge 101 sets it at
edge 104. The same holds for the closing beat of an aborted job. The rest of its input, through its
``tlast`` word, is then drained. Words of the job's stream beyond the last block are not an
error.

A job that meets an error ends at once. Its packet is closed with ``tlast`` as for an abort,
``ERROR`` holds the code, and the input is drained through the job's ``tlast`` word. During
a drain ``STATUS.DRAINING`` is high and ``s_axis_tready`` stays high while the buffer has
room. When the ``tlast`` word was already in the buffer, the drain ends without waiting for
the port. ``DRAIN_WORDS`` counts the words discarded. A new ``START`` is accepted once
``BUSY`` and ``DRAINING`` are both low.

Bytes sent before an error or an abort are the decoded bytes up to that point and carry no
promise beyond that.

Throughput
----------

Between table rebuilds the output stage sends up to 16 bytes per ``clk_core`` cycle. The
copy engine spends ceil(L / 16) ``clk_core`` cycles on a match of L bytes, so with
``m_axis_tready`` high, back-to-back matches of 256 bytes run at 16 bytes per cycle and
matches of 257 bytes at about 15.1. Literals are decoded at one per ``clk_dec`` cycle and
uncompressed blocks at up to 8 bytes per ``clk_dec`` cycle, bounded by the input rate of 8
bytes per ``clk_in`` cycle. After the serial decode of the code lengths, a table rebuild
walks every length and every main symbol whatever the trees, so it takes the same time in
every block: ``REBUILD_CYCLES`` reads 578
with the 12 lanes of this design.
