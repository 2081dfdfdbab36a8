Clocks, resets, input stream and registers
==========================================

These units sit around the data path. ``lzxd_clkgen`` makes every clock net and
reset level of the block, ``lzxd_in_stream`` takes ``s_axis`` words into the input
buffer, and ``lzxd_regs`` is the AXI4-Lite slave with the control and status
registers. ``lzxd_reset_sync``, ``lzxd_sync``, ``lzxd_clock_gate``,
``lzxd_clock_mux`` and ``lzxd_regfile_inbuf`` are the wrappers that they use.

Clock nets
----------

The root is a clock mux built from two kit cells (``AO22x2`` and ``INVx2``, instance
``u_clkgen/u_clock_mux/u_mux``), so the constraints can name its output. In
functional mode it passes ``clk_core`` and in scan mode ``scan_clk``. Four clock
gates (``ICGx4``) follow it, and nothing else sits at the root.

.. list-table::
   :header-rows: 1

   * - Net
     - Gate
     - Enabled at a core edge when
     - Loads
   * - clk_core_free
     - none
     - always
     - phase counter, aligned flag, reset levels, gate enables, ``irq``
   * - clk_core_gated
     - ``u_gate_core``
     - core work is pending, or the hold window is open
     - command queue read side, copy engine, history, output stage
   * - clk_dec_free
     - ``u_gate_dec_free``
     - the counter is even after the edge
     - registers, AXI4-Lite slave, decode-side reset levels
   * - clk_dec_gated
     - ``u_gate_dec``
     - as clk_dec_free, and decode work is pending or the hold window is open
     - bit reader, parser, rebuild, decoder, table macros, buffer read port,
       command queue write side
   * - clk_in_free
     - ``u_gate_in``
     - the counter is 0 after the edge
     - input stream, buffer write port, ``in_reset``

Every gate has ``test_mode`` on its test enable, so in scan mode every net carries
``scan_clk``. Each enable is a flop on clk_core_free, computed one core cycle ahead
from the value that the phase counter will hold after the next edge, and wired
straight to its gate. The enable paths therefore start at a leaf and end at the root
gate, which costs them one insertion delay, and they hold nothing but the flop.

Phase counter and div_sync
--------------------------

The phase counter has two bits, steps at every core edge and has no reset. Its only
load is ``div_sync``, so that no reset can move a divided edge away from the
fabric's. The pulse first passes three flops, one more than the reset
synchronizers, and acts three edges after it was sampled. A pulse sampled at edge E
loads 3 at edge E + 3, which is the value the counter holds there if E left it at 0.
The gates follow the new phase from edge E + 4. For example, with ``div_sync`` high
at edge 100, the counter reads 3 after edge 103 and both divided clocks rise at edge
104, then clk_dec at 106 and 108 and clk_in at 108.

A pulse is taken in the window of a block reset. The window opens when the
synchronized pins show all three resets asserted at the edge where the pulse acts or
at the one before, and a flop (``block_open``) keeps it open while any of the three is
still seen asserted and for one edge after. Because the delay matches the
synchronizer, a pulse at any edge from the first that samples all three pins low
through the last edge that samples the last pin low is taken, so a pulse after the
first of staggered releases still counts. Once block_seen has fallen, the pulse is
taken only while ``settled`` is low, so a second pulse after the settle time neither
moves a running clock nor restarts the hold of a released domain. The extra flop gives one cycle of margin
for a synchronizer that resolves late, and in simulation it also admits a pulse one
edge before the first low edge. Outside the window the pulse changes nothing. When it disagrees with the counter while the
domains run, the clock generator raises ``sync_mismatch`` for two core cycles and the
registers set ``STATUS.SYNC_MISMATCH``. A pulse after the release of a block reset
that had none is not taken either, and the block stays in reset until the next block
reset.

Aligned flag
------------

The aligned flag is cleared at the edge where the block reset is first seen and set
by every load. A load at that same edge wins, and since the flag is never cleared
during the rest of the block reset, a pulse in the last reset cycle still counts.
While the flag is clear, and for 15 core cycles after each load, every job reset and
the block reset are held. We added this settle time so that each domain sees at least
three of its own edges of reset on the aligned clocks, even when the pulse comes in
the last reset cycle. It also makes four-state simulation come out of reset, since
the counter is unknown until its first load.

The flag and the entry detector have no reset of their own. If both power up set and
the first block reset carries no ``div_sync``, the domains are released on an
unaligned counter. A pulse in every block reset, which the interface requires,
always loads the counter and avoids this.

Resets
------

Each reset pin goes two ways. For the stream ports a ``lzxd_reset_sync`` on the
domain's free net asserts at once and releases after two edges of that net, and its
output only masks the port's handshake outputs (``s_axis_tready``,
``m_axis_tvalid``). rst_dec_n does not reset the AXI4-Lite slave, so its mask of
``awready``, ``wready``, ``bvalid``, ``arready`` and ``rvalid`` is a two-flop
``lzxd_sync`` on clk_dec_free, which changes only just after the edges at which the
slave and the SoC's master take their handshakes. The masked value is also what the
unit behind the port uses as the handshake, so a transfer that the port refused is
never taken inside. Everything else sees the pin through a two-flop ``lzxd_sync`` on
clk_core_free, so both edges of the reset are synchronous, and through the levels
below. The async-reset flops of the two stream masks are the only ones in the
block.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Asserted while
     - Used by
   * - ``core_reset``
     - clk_core_free
     - rst_core_n is seen, the block reset was seen an edge ago, or the flag is not
       settled
     - command queue, copy engine, output stage, ``OUT_BYTES`` shadow
   * - ``core_abort``
     - clk_core_free
     - as above for rst_dec_n or rst_in_n
     - copy engine, output stage
   * - ``block_reset_core``
     - clk_core_free
     - the block reset is seen now or an edge ago, or the flag is not settled
     - ``irq``, output stage job toggle
   * - ``dec_reset``, ``dec_abort``, ``in_reset_dec``, ``block_reset_dec``
     - clk_dec_free
     - the matching core-side level, one clk_dec edge later
     - decode front, command queue write side, registers
   * - ``in_reset``
     - clk_in_free
     - the rst_in_n level, one clk_in edge later
     - input stream

A pin change reaches the levels on clk_core_free after three core edges (two in the
synchronizer and one in the level flop) and the clk_in logic after at most four more.
A level is high for as many core cycles as its pin was low, so a reset of the minimum
length, 32 core cycles, is seen by the clk_in logic at eight of its edges and by the
clk_dec logic at sixteen. A synchronizer that resolves late can take one edge off
either count. The port
masks release after two edges of their own net, before the job logic behind them, and
those units hold their ready and valid outputs low while in reset.

Idle control
------------

The hold window is open while any of ``core_reset``, the decode-side level or the
input-side level is asserted, and for 16 core cycles after the last one falls, so
that every synchronous reset sees clock edges. The top level supplies the two
activity inputs.

.. list-table::
   :header-rows: 1

   * - Input
     - Sources
   * - ``dec_active``
     - ``job_start``, the decode front's busy and done, a running drain, input buffer
       not empty
   * - ``core_active``
     - command queue not empty, copy engine busy, output stage busy

The activity signals leave flops in the divided or core domains, pass an OR gate and
are captured by the enable flops a core cycle later, so a START pulse from the
registers still finds clk_dec_gated running at the next decode edge.

Input stream
------------

The input stream runs on clk_in_free. ``s_axis_tready`` is a flop, set while the
buffer will still have room after this edge, and masked by the port mask. The room is
computed from the bit reader's ``rd_ptr``, which lags by up to a decode cycle and only
understates it. An accepted word is written to ``u_inbuf/u_macro`` at the same edge,
together with its tlast mark and its byte count minus one, taken from the highest set
bit of ``s_axis_tkeep``. ``in_reset`` clears ``wr_ptr`` and the ready flop, and the
bit reader clears ``rd_ptr`` with ``in_reset_dec`` at the same or an earlier edge.

Register slave
--------------

The AXI4-Lite slave runs on clk_dec_free and is cleared only by the block reset. The
AW and W channels each fill a holding register, and the write is done at the first
edge where both are full and no B response is pending. A read is answered from the
register values before the edge that takes the AR beat, so a read and a write that
complete at the same edge return the old value. Ready goes low while the holding
register is full, and each channel carries one request at a time.

Counters of the units (``IN_WORDS``, ``BLOCKS``, ``REBUILD_CYCLES``, ``OUT_BYTES``,
``DRAIN_WORDS``) are copied into shadow registers. A shadow stops following its unit
while the unit's domain is in reset and until the next START, so a domain reset does
not clear what software reads. ``REBUILD_CYCLES`` copies only a count other than
zero, which the rebuild unit sets when a rebuild completes, and ``DRAIN_WORDS``
follows only during a drain.

``DONE`` is set in three ways: when the output stage's job toggle changes (the
closing tlast beat was taken), at once when ``core_reset`` rises during a job, or when
a job that has ended or aborted has nothing left in flight on either side. Every
accepted START flips ``start_toggle`` towards the output stage, which then closes an
aborted job with a null beat even when its START line never arrived, and stays busy
until that beat is taken. The last case therefore only covers a START accepted in the
last cycles of a reset, which the output stage does not see as aborted. A domain reset during a job sets ``ABORT`` and
``ERROR`` 7. ``ERROR`` keeps the first code of a job. ``irq`` is a flop on
clk_core_free.

Unit testbench
--------------

``make -C tests/unit/infra`` builds and runs the unit testbench with Verilator. It
uses the real clock generator, input stream, buffer wrapper and register slave, and
stands in for the other units. The kit cells are replaced by small models in the same
folder.

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
   * - Power-up block reset, ``div_sync`` in the middle
     - divided edges follow the pulse from E + 4, resets release
   * - ``div_sync`` in the last reset cycle, one edge off the old phase
     - flag set, phase moved, no mismatch
   * - No ``div_sync``, then one after the release
     - domains stay in reset, phase unchanged, no mismatch
   * - ``div_sync`` at the first low edge, and two edges before it
     - taken, and not taken with a mismatch report
   * - Disagreeing ``div_sync`` while running and during ``rst_dec_n`` alone
     - ignored, ``sync_mismatch`` high for two cycles, ``STATUS`` bit set
   * - Each reset alone at a random point of a cycle
     - port mask at once, levels in each domain, hold window of 16 cycles, idle after
   * - Input stream with a slow reader, then ``rst_in_n`` in mid-traffic
     - data, marks and order, tready low at 64 words, buffer emptied, traffic after
   * - AXI4-Lite registers
     - ID, SLVERR, byte strobes, same-edge read and write, START and START_IGNORED,
       DONE and ``irq``, W1C against a set at the same edge, ``rst_dec_n`` between AR
       and R and between W and AW, aborts by ``rst_dec_n``, ``rst_core_n`` and
       ``rst_in_n``, block reset

Every pulse of a gated net is checked to be 0.5 ns wide. The bench was seen to fail on
altered copies of the RTL: a flag cleared for the whole block reset, a pulse taken
after the release, a two-flop delay on ``div_sync``, a take window without the
previous edge, a hold window without its 16 cycles, and a W1C that wins over a set.
