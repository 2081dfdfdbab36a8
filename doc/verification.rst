Verification
============

The top-level testbench ``tb/lzxd_tb.sv`` drives ``lzxd`` the way the SoC does and checks
every port against the interface page. It was written from the interface and specification
pages only, without reference to the RTL. Expected output comes from the case files in
``tests/cases``, which ``tests/gen_cases.py`` writes with the reference model, so the bench
itself decodes nothing. Each case file also carries the number of block headers that the
model reads before the job ends, as a last word after the expected output. The bench builds
with Verilator (``--binary --timing``) and also with Icarus Verilog, uses no DPI, writes no
file and reaches only the ports of ``dut``.

How the bench drives the block
------------------------------

``clk_core`` runs at ``+period_ns`` (1.0 ns by default). The bench keeps its own copies of
the fabric's ``clk_in`` and ``clk_dec``, which rise with ``clk_core`` in the same time step
every fourth and every second cycle. Their starting phase depends on ``+seed``, so the
block's phase counter must be loaded by ``div_sync`` before anything lines up. ``div_sync``
is always sampled at a fabric ``clk_in`` edge, except where a test wants it to disagree.

Every input changes a quarter period after the edge of its clock: ``s_axis_`` on the fabric
``clk_in``, ``s_axil_`` on the fabric ``clk_dec``, ``m_axis_tready``, ``div_sync`` and the
resets on ``clk_core``. Outputs are sampled at the edges themselves. The stream driver
inserts random gaps in ``s_axis_tvalid`` and drives random data while it is low, and in
the lanes of the ``tlast`` beat that ``tkeep`` leaves out. The
``m_axis_tready`` pattern mixes long high stretches (50 to 450 cycles), random stretches at
20 to 90% and stalls of up to 40 cycles. The AXI4-Lite master sends AW and W together or
up to three cycles apart in either order, and delays ``bready`` and ``rready`` at random.

A job is run as software would run it: write ``OUT_SIZE`` and ``CTRL.FORMAT``, then
``CTRL.START``, wait for ``irq`` (``IRQ_ENABLE.DONE`` set), read ``STATUS`` and the counters,
wait for ``BUSY`` and ``DRAINING`` to fall, and clear ``DONE`` with a W1C write. Streams are
sent before or after ``START``, and in ``+test=cabinet`` five streams are queued at once, so
each job must start at the word after the previous job's ``tlast`` word.

Checks
------

Every check stops the run with ``BENCH FAIL``, the time and the first difference. The last
line is ``BENCH PASS`` only when every check of the run held.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - Output data
     - Beat N carries bytes 16N to 16N + 15 of the expected output. ``tkeep`` is contiguous
       from bit 0, all ones except on the ``tlast`` beat, and ``tlast`` comes exactly at
       ``OUT_SIZE`` bytes. No beat arrives without a job, after ``tlast``, or beyond
       ``OUT_SIZE``.
   * - Cut packets
     - After an error or a domain reset the packet may end early and a null ``tlast`` beat
       is allowed. Bytes sent before the reset must match. Bytes sent after it must match
       except in the last 16 bytes of the packet, because the E8 rule for a job's last 10
       bytes moves with the job's end.
   * - Output handshake
     - While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, valid, data, ``tkeep``
       and ``tlast`` hold.
   * - AXI4-Lite handshake
     - ``bvalid``/``bresp`` and ``rvalid``/``rdata``/``rresp`` hold until taken. No response
       comes without an accepted request, and none is lost or repeated across ``rst_dec_n``.
   * - Ports in reset
     - ``s_axis_tready`` is low while ``rst_in_n`` is low and ``m_axis_tvalid`` while
       ``rst_core_n`` is low, from the first edge after assertion. ``awready``, ``wready``,
       ``arready``, ``bvalid`` and ``rvalid`` are low while ``rst_dec_n`` is low from the
       fourth ``clk_core`` edge at which the pin is sampled low, which holds two of the
       block's ``clk_dec`` edges whatever its phase against the fabric's.
   * - Divided-clock ports
     - ``s_axis_tready`` changes only after a fabric ``clk_in`` edge and every AXI4-Lite
       output only after a fabric ``clk_dec`` edge, apart from a reset pin changing.
   * - Job end
     - ``irq`` does not rise before the ``tlast`` beat is taken (unless ``rst_core_n``
       dropped the packet). ``STATUS`` then shows ``DONE``, the expected ``ERROR`` and
       ``ABORT``. ``OUT_BYTES`` equals the bytes taken on ``m_axis``. ``IN_WORDS`` is at
       most the stream's word count and ``IN_WORDS + DRAIN_WORDS`` at least that count.
       ``BLOCKS`` of a complete job equals the case's block count. ``IN_WORDS`` equals the
       word count for error 6.
   * - Rebuild time
     - ``REBUILD_CYCLES`` is at most 652, which is 745 / 8 + 500 with 10% added, since the
       interface page gives the rebuild time only as "about".
   * - Watchdog
     - A run ends with ``BENCH FAIL`` after 500 us of simulated time (``+watchdog_us``), and
       every wait inside a run has its own limit.

Runs
----

The runs are listed in the ``bench`` entry of ``design.json``. Each power-up starts from the
resets released and then asserted, so that the block's state before the first reset is not
judged.

.. list-table::
   :header-rows: 1
   :widths: 18 44 20 18

   * - Run
     - What it covers
     - Findings and cases
     - Figures
   * - ``+test=cabinet +seed=1``, ``+seed=2``
     - Five cabinet streams queued back to back with mixed ready, then ``cab_mixed`` and
       ``cab_two_frames`` again with steady ready and the stream before ``START``.
     - R4, R10 (job boundary); ``cab_verbatim``, ``cab_aligned``, ``cab_uncompressed``,
       ``cab_mixed``, ``cab_two_frames``
     -
   * - ``+test=image +seed=3``
     - Image chunks with normal and slow input, and a framing switch to cabinet and back.
     - R4; ``img_small``, ``img_chunk``, ``cab_verbatim``
     -
   * - ``+test=review +seed=4``
     - The review's data cases with mixed ready, then ``e8_lines`` with steady ready.
     - R1 (``len16``), R2 (``e8_lines``), R3 and S4 (``offsets``), R4, R5
     - ``rebuild_cycles``
   * - ``+test=errors +seed=5``
     - Each malformed stream, its ``ERROR`` code and closed packet, followed each time by a
       good job to show the drain and recovery. ``long_stream`` has words after its last
       block.
     - R10; ``bad_blocktype``, ``bad_tree``, ``empty_tree_used``, ``bad_offset``,
       ``block_overrun``, ``early_tlast``, ``long_stream``, ``empty_pretree``
     -
   * - ``+test=workload``
     - ``long_matches`` with ``m_axis_tready`` always high, then 2,500 idle cycles with the
       clocks running and no job. The power windows are the job and the idle stretch.
     - Throughput; ``long_matches``
     - ``peak_bytes_per_cycle`` (most bytes in 8 cycles / 8), ``cycles``,
       ``load_start_ns``, ``load_end_ns``, ``idle_start_ns``, ``idle_end_ns``
   * - ``+test=resets +seed=6``, ``+seed=7``
     - Block reset at the minimum length with a read and a stream word in its first cycle.
       Each reset alone while idle, then a first access. Each reset alone at each of the four
       ``clk_core`` phases of a ``clk_in`` cycle with ``tvalid`` high, half before the first
       output line and half while lines flow. Two domains together. ``rst_core_n`` under
       backpressure. Aborts with the whole stream buffered and the next job behind it.
       ``rst_dec_n`` between AR and R, AW and W, W and AW. All three mid-job. Each abort is
       followed by a good job.
     - R6, R8, R9, R10, S1, S2; ``cab_mixed``, ``img_small``, ``long_matches``
     -
   * - ``+test=divsync +seed=8``, ``+seed=9``
     - ``div_sync`` missing at power-up (no port ready for 400 cycles, nor after a pulse
       after the release), at the first edge at which all three resets are low, late, in the
       last reset cycle, with staggered assertion and release, after the fabric's phase
       moves by one cycle inside the reset, agreeing and disagreeing mid-job, and during
       ``rst_core_n`` alone.
     - R7, S3; ``img_small``, ``cab_mixed``
     -
   * - ``+test=regs +seed=10``
     - Reset values, byte strobes, bits [1:0] of the address, read-only registers, SLVERR
       on unmapped addresses, a read and a write of one register at one edge, DONE and
       ``irq`` with the enable off and on, W1C, ``START`` while ``BUSY`` and while
       ``DRAINING`` (``START_IGNORED``), ``OUT_SIZE`` and ``FORMAT`` rewritten during a job,
       ``ERROR`` cleared by ``START``, and the block reset.
     - R8; ``img_small``, ``long_stream``, ``bad_blocktype``
     -
   * - ``+test=streams +seed=11``
     - Streams that reach rarely used paths. Aligned blocks whose aligned trees have codes of
       1 to 7 bits. E8 bytes inside an operand that runs into the next 16-byte line. Input
       given one word at a time, 40 to 59 ``clk_in`` cycles apart, so that the decoder runs
       out of bits at every word boundary, inside the code-length trees too. Then 64 jobs of
       three-word streams, so that the ``tlast`` word of one of them lands on each word of
       the 64-word input buffer, with 2 to 8 bytes in that word.
     - ``aligned_trees``, ``e8_operands``, ``img_small``, ``tail_1`` to ``tail_8``
     -

Results on the RTL
------------------

The runs were made with Verilator 5.046 on the RTL and macro models of ``design.json``,
built with ``--x-initial unique``, and repeated through ``signoff run signoff/lzxd.toml
--only design,bench``, which gave the same verdicts in 4.3 s of simulation for all twelve.
With ``+verilator+rand+reset+2`` (random start state) every test passed on seeds 1 to 3,
and ``+test=resets`` passed on seeds 1 to 15. In Icarus Verilog, on the design as the reset
check below elaborates it, ``+test=regs``, ``+test=cabinet`` and ``+test=streams`` also
passed.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Run
     - Result
     - Time
     - Figures
   * - ``+test=cabinet +seed=1``
     - pass
     - 0.44 s
     -
   * - ``+test=cabinet +seed=2``
     - pass
     - 0.47 s
     -
   * - ``+test=image +seed=3``
     - pass
     - 0.25 s
     -
   * - ``+test=review +seed=4``
     - pass
     - 0.24 s
     - ``rebuild_cycles`` 578
   * - ``+test=errors +seed=5``
     - pass
     - 0.24 s
     -
   * - ``+test=workload``
     - pass
     - 0.05 s
     - ``peak_bytes_per_cycle`` 16.00, ``cycles`` 3818 for 24,773 bytes
   * - ``+test=resets +seed=6``
     - pass
     - 0.63 s
     -
   * - ``+test=resets +seed=7``
     - pass
     - 0.77 s
     -
   * - ``+test=divsync +seed=8``
     - pass
     - 0.13 s
     -
   * - ``+test=divsync +seed=9``
     - pass
     - 0.22 s
     -
   * - ``+test=regs +seed=10``
     - pass
     - 0.12 s
     -
   * - ``+test=streams +seed=11``
     - pass
     - 0.72 s
     -

The ``empty_pretree`` case joined ``+test=errors`` after the figures above were taken. All
twelve runs passed with it under ``signoff run signoff/lzxd.toml --only lock,design,bench``,
and ERROR reads 2 for it, with a null ``tlast`` beat. The sign-off of run 7 ran coverage
(96.1% lines, 95.6% branches) and mutants (26 of 30, 20 of 20) again with it. With the case's expected code changed to 3 in a copy outside the repository,
the run stopped as it should::

   BENCH FAIL empty_pretree: STATUS 00000204, expected DONE, ABORT 0, ERROR 3 (at 30710.750 ns, test errors, seed 5)

Earlier versions of the RTL failed ``+test=resets`` in three ways, each now fixed:
``OUT_BYTES`` kept the previous job's count when ``rst_core_n`` cut a job before its first
line, ``IN_WORDS + DRAIN_WORDS`` came out one word short after ``rst_dec_n``, and a job cut
by ``rst_in_n`` or ``rst_dec_n`` before its first line set ``DONE`` without the null
``tlast`` beat::

   BENCH FAIL rst_in_n at phase 2: irq before the packet was closed (at 45513.750 ns, test resets, seed 7)

Each check was also seen to fail on purpose. A wrapper around the RTL, kept outside the
repository, broke one output at a time: payload moving while stalled, one wrong byte, no
reset mask on ``s_axis_tready``, ``rdata`` moving while waiting, a partial beat, an early
``irq``, a lost beat, ``arready`` changing off the ``clk_dec`` edges, a wrong ``rresp`` and an
early ``tlast``. Every one stopped at least one run with the matching message. A ``div_sync``
moved one cycle off the fabric's ``clk_in`` edge stopped every run at the divided-clock
check within 60 ns. The exact ``BLOCKS`` check and ``+test=streams`` failed on copies
of the RTL with each of the five mutants in the table below made by hand, and a case file
without its block count stops the run when it is loaded::

   BENCH FAIL case img_small has no block count (0) (at 0.000 ns, test image, seed 3)

Mutants
-------

``signoff run signoff/lzxd.toml --only lock,design,bench,coverage,mutants`` changes one bit
of the RTL at a time and repeats the twelve runs on each change. Eight mutants of the main
draw survived the first eleven runs. Five of them are now caught:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Caught by
   * - Aligned-tree lookup: code bit 14 stuck at 1 in the compare with the limits
     - ``aligned_trees``. A code such as the 2-bit code 10 is then taken for a longer
       one. The earlier cases had only 3-bit or 1-and-2-bit aligned trees, where no limit
       falls in the range that the stuck bit moves the code across.
   * - Byte count of input buffer word 54, bit 0 inverted
     - The 64 ``tail`` jobs. One of them has its ``tlast`` word there, and its last data
       byte reads as zero.
   * - ``BLOCKS`` counter, bit 17 inverted in the increment
     - The exact ``BLOCKS`` check, in every run with a complete job.
   * - Pretree decoder: bit 5 of the available bit count inverted
     - ``img_small`` given word by word. With fewer than 32 bits left the decoder takes a
       code length that is not all there yet.
   * - E8 skip count: bit 1 stuck at 0
     - ``e8_operands``. A skip of 2 or 3 bytes into the next line becomes 0 or 1, and an E8
       byte of the operand is then translated as a call.

Four mutants survive in the draw of runs 6b and 6c (commit 83a9f55), and no test at the ports of
the RTL can catch them:

- ``busy`` of the copy engine held high, and the hold counter of the idle control that never
  counts down after the last reset. Both only keep the idle clock gates open. The interface
  page makes idle gating invisible at the ports, and a copy of the RTL with either change,
  kept outside the repository, gave the same ``m_axis`` outputs in every cycle, valid or
  not, over ``+test=streams``, ``+test=resets`` and ``+test=workload``. They show only in
  the idle power.
- The first flop of the ``s_axis`` port mask stuck at 1, so that the mask lets go one
  ``clk_in`` cycle after ``rst_in_n`` rises instead of two. The input stream's own ready is
  cleared during any reset of the minimum length and only rises after the reset has passed
  the synchronizer and the register into ``clk_in``, later than either release of the mask.
  ``s_axis_tready`` therefore rises at the same edge. Only a ``rst_in_n`` pulse shorter than
  the specification's minimum would show the difference.

- ``test_mode`` inverted at pin B of the scan output gate of chain 1 (a mutant that the
  scan output gates of commit 83a9f55 brought into the draw). It is equivalent at RTL. The
  chains are stitched after placement, so in the RTL the gate's chain input is tied low and
  its output is 0 for either value of ``test_mode``. The sign-off's proof keeps the kit's AND
  cell as a box and compares its pins, and could not show this. The gate is exercised on the
  netlist by the scan shift simulation (``scripts/scan_shift.sh`` with
  ``tb/scan_shift_tb.sv``, see Scan shift below), which holds ``test_mode`` high and
  compares every ``scan_out`` after each shift. With the mutant put into a copy of the
  final netlist of run 6c, kept outside the repository, the chain trace stopped at the gate
  (``SCAN CHAINS FAIL: chain 1 has 0 scan points after ...``), and the simulation run with
  the chain lengths of the unchanged netlist found 47 wrong bits on chain 1.

The result is 26 of the 30 mutants of the main draw (2 more are proved to change no output)
and 20 of the 20 of the control draw, in the sign-off runs of runs 6b and 6c. Before the scan output
gates, it was 27 of 30.

Release 1.1 bench
-----------------

Release 1.1's bench is release 1.0's with ``eco/release_1_1_bench.patch`` applied, and it
runs on the patched RTL (``make eco1-bench``, and the configuration
``signoff/lzxd_eco1.toml``). A small interrupt model in the bench, written from the interface
page's Interrupt item, checks ``irq`` at every ``clk_core`` edge against ``STATUS.DONE``,
``STATUS.SYNC_MISMATCH`` and both ``IRQ_ENABLE`` bits one edge earlier. The new task
``test_irqsync`` runs in the same simulation as ``test_regs`` (``+test=regs,irqsync
+seed=10``), because the sign-off allows 12 runs and release 1.0 already has 12. It covers:

- a ``div_sync`` pulse that agrees with the phase, which sets nothing;
- a mismatch at each disagreeing phase with the enable clear, and a write of bit 4 without
  byte lane 0, which changes nothing;
- the enable written while the bit is set (0x11, 0x01 and 0x10), with ``irq`` following one
  edge after the write, and a W1C that lowers it;
- a W1C swept against the edge at which the hardware sets the bit again (the set must win
  on at least one of the 24 attempts, and 6 of them land on that edge);
- ``DONE`` and ``SYNC_MISMATCH`` together after a real job, cleared in each order and
  together;
- each domain reset alone with the enable set, twice each, with the bit set before the
  reset and inside it;
- the block reset at the end, which clears both enables and ``irq``.

The release 1.0 checks of ``IRQ_ENABLE`` read back 0x11 after a write of all ones. The task
fails on the frozen ``lzxd_regs.sv`` and on five wrong versions of the change, each made in
a scratch copy: ``irq`` without the mismatch term, a W1C that wins over the set, the term one
flop late, ``irq`` reset by ``rst_core_n`` alone, and the bit 4 enable reset by
``rst_dec_n`` alone. The scenarios live in the bench task itself, since the bench reads its
test streams from ``tests/cases/`` and this test needs none.

Release 2.0 bench
-----------------

Release 2.0 runs release 1.1's bench unchanged on release 1.1's RTL (the same patches, in a
copy under ``build/g8533/``), with ``clk_core`` at the grade's period, through the
configuration ``signoff/lzxd_8533.toml`` (``make g8533-bench``). Its figures in cycles equal
release 1.1's: 3,818 cycles for the workload, 578 for a rebuild and a peak of 16 bytes per
core cycle. The bench waits half a period at its 1 ps resolution, so a period of 937.5 ps
runs as 938 ps in simulation. The cycle counts do not depend on it.

Release 2.1 bench
-----------------

Release 2.1 adds ``IRQ_ENABLE.ABORT`` (bit 3, written under byte lane 0), so that
``STATUS.ABORT`` raises ``irq`` with the same timing as ``DONE`` and ``SYNC_MISMATCH``. The
driver then learns of an abort at once, even while ``DONE`` waits for a closing beat that the
NoC holds off. The bench is release 1.1's with ``eco/release_2_1_bench.patch`` applied after
release 1.1's patch, and it runs on the patched RTL in the copy under ``build/g8533_eco1/``
(``make g8533-eco1-bench``, configuration ``signoff/lzxd_8533_eco1.toml``).

The interrupt model takes the third term. The interface page places the hardware set of
``ABORT`` at the first ``clk_dec`` edge at which the block sees the reset, which lies behind
the reset's synchronizers and no port edge fixes, so the model leaves the term out from the
assertion of a domain reset in mid-job until ``STATUS`` has been read after it, as it does
for ``DONE`` during a job. The
release 1.0 check that ``irq`` does not rise before the closing beat lets an aborted job raise
it in the new task. In ``+test=regs`` a write of all ones to ``IRQ_ENABLE`` now reads back
0x19.

The new task ``test_irqabort`` runs in the same simulation as ``test_regs`` and
``test_irqsync`` (``+test=regs,irqsync,irqabort +seed=10``), since the sign-off allows 12
runs. Its jobs decode ``long_matches`` with ``m_axis_tready`` held low, so the job stays open
and its closing beat cannot be taken. It covers:

- the reset value, and bit 3 set and cleared under each of the 16 strobe values, which must
  change it only when lane 0 is on;
- each domain reset alone in mid-job, with the enable set (0x08 for ``rst_core_n``, 0x09 for
  the others) and clear (0x10, 0x11). ``STATUS`` is polled every two ``clk_dec`` cycles
  through ``rst_core_n`` and ``rst_in_n``. ``irq`` must be low at the edge after a read that
  saw ``ABORT`` clear and high at the edge after a read that saw it set. During ``rst_dec_n``
  the port is down, so ``irq`` must only rise within the reset. With the enable clear ``irq``
  stays low while ``DONE`` waits. After the reset the enable is written and ``ABORT`` cleared
  with ``ABORT`` set, each followed by ``irq`` one edge later, and then the closing beat sets
  ``DONE``;
- a W1C of ``ABORT`` presented from 0 up to 11 ``clk_core`` cycles after ``rst_core_n`` is
  asserted in mid-job, with ``ABORT`` and its enable set before. ``irq`` stays high
  throughout only where the W1C takes effect at the edge of the hardware set, and at least one
  attempt must end that way. Each of the two passes stops at the first W1C that leaves
  ``ABORT`` clear;
- ``IRQ_ENABLE`` written at and around the edge at which ``SYNC_MISMATCH`` is set, with
  ``ABORT`` set (24 attempts), then a W1C of ``ABORT`` at that edge with the enables 0x18 and
  0x08;
- ``ABORT`` and an enable of 0x19 through each domain reset alone, with ``irq`` high
  throughout, and the block reset at the end, which clears the enable and ``irq``.

``signoff run signoff/lzxd_8533_eco1.toml -j 4 --only lock,design,bench --out
build/signoff/g8533_eco1_bench`` passed lock, design and bench (16 of 16 bench items, 29 s,
verdict ``SIGNOFF PARTIAL`` since the other groups were left out), with
every one of the twelve runs ending in ``BENCH PASS`` and the figures of release 2.0
(3,818 cycles for the workload, 578 for a rebuild, 16 bytes per cycle). The combined run took
0.14 s in Verilator and 36 s in Icarus Verilog on the design as the reset check elaborates
it. In that run the W1C met the hardware set of ``ABORT`` in 4 of 6 attempts, an enable
write met the ``SYNC_MISMATCH`` set in 6 of 24, and the model checked ``irq`` at 6,908
``clk_core`` edges of the new task. The new task alone also passed on seeds 1 to 24, on
seeds 1 to 3 at a 1.0 ns period, and the combined run on seeds 1 to 5 from a random start
state (``+verilator+rand+reset+2``).

The line that tracks ``ABORT`` through ``rst_core_n`` read::

   rst_core_n mid-job with IRQ_ENABLE 08: ABORT clear at edge 24348 and set at 24352, irq first high at 24350 (reset at 24343)

Wrong versions of ``lzxd_regs.sv``, each made in a scratch copy outside the repository, were
run with the combined line. Every one stopped it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Wrong version
     - First check that failed
   * - No ``ABORT`` term in ``irq``
     - ``rst_core_n`` mid-job with 0x08: no ``irq`` by the end of the reset
   * - ``ABORT`` gated by the ``DONE`` enable
     - The same check
   * - Enable not read back
     - ``IRQ_ENABLE`` after a write of all ones in ``test_regs`` (0x11, expected 0x19). The
       new task alone stops at the strobe sweep
   * - Enable written under byte lane 1 (data bit 11)
     - Strobe sweep, since a write of 0x19 on every lane leaves the bit clear
   * - Term one flop late
     - The interrupt model, at the write of 0x00 with ``ABORT`` set after the first
       ``rst_core_n`` abort
   * - Enable cleared by ``rst_dec_n`` alone
     - ``rst_dec_n`` mid-job with 0x09: no ``irq`` by the end of the reset
   * - W1C of ``ABORT`` wins over the hardware set
     - No W1C of ``ABORT`` met the hardware set at one edge
   * - Enable reset to 1
     - Reset values after power-up (0x08, expected 0)
   * - Release 1.1's ``lzxd_regs.sv``
     - ``IRQ_ENABLE`` after a write of all ones (0x11, expected 0x19)

``signoff run signoff/lzxd_8533_eco1.toml -j 4 --only lock,design,bench,coverage,mutants
--out build/signoff/g8533_eco1_mutants`` passed all five groups. Coverage reached 96.1% of
lines (1,687 of 1,755) and 95.6% of branches (808 of 845), with no line or branch of
``lzxd_regs.sv`` left out. Mutants gave 26 of 30 in the main draw (2 more proved to change
no output) and 20 of 20 in the control draw. The four survivors are the ones listed under
Mutants above, for the reasons given there: the copy engine's ``busy`` term, the idle hold
counter, the first flop of the ``s_axis`` port mask and ``test_mode`` at the scan output gate
of chain 1. The draw put four mutants in ``lzxd_regs.sv``, all caught, and none in the new
logic, which the wrong versions above stand in for.

The interface page says that ``ABORT`` is set again at each edge while the reset lasts with
the job open, but no test makes a W1C of ``ABORT`` later in a long ``rst_in_n`` or
``rst_dec_n`` reset, so that rule is not tested. The rise of ``irq`` after the hardware set is bounded by ``STATUS`` reads four
``clk_core`` edges apart, not placed on one edge, and the one-edge timing of the term is
checked exactly only at enable writes and W1C writes. The full sign-off of release 2.1
(run 22) ran the same bench on the ECO's netlist (gatesim, 24 of 24 items) and proved the
netlist against the patched RTL (equiv and rtl), where the spare flop ``spare_3_0`` was
matched to the RTL's ``irq_enable_abort``.

Release 2.2 bench
-----------------

Release 2.2 repairs five faults at the ports (design review rows P1 to P5). The bench is
release 2.1's with ``eco/release_2_2_bench.patch`` applied after it, on the RTL in the copy
under ``build/g8533_2_2/`` (``make g8533-2-2-bench``, configuration
``signoff/lzxd_8533_2_2.toml``). The new tasks run in the streams simulation
(``+test=streams,divwindow,divsecond,e8short,rebuildkeep,drainkeep +seed=11``), which keeps
the bench at the sign-off's twelve runs:

- ``divwindow``: a block reset of 32 cycles without ``div_sync``, then the pins released one
  at a time, each pin first in turn. The pulse comes at a fabric phase-0 edge 0 to 8
  ``clk_core`` edges after the first pin is seen high (27 cases), in half of them after the
  second pin too. An AXI4-Lite read and an ``s_axis`` word offered in the first cycle must
  both be taken within 400 cycles, the registers must read their reset values and an
  ``img_small`` job must run, with the alignment checks on throughout.
- ``divsecond``: a second pulse in the same block reset. After a block reset with an
  agreeing pulse, ``rst_in_n`` is released alone and ``cab_mixed`` is posted, and once 8 to 31
  words are in the buffer a second pulse comes at each fabric phase while the other two pins
  are low. ``STATUS`` must then read 0 for phase 0 and exactly ``SYNC_MISMATCH`` for the
  others, and the job must run correctly. In the other part the fabric's clocks move by 1 to
  3 cycles after a pulse at the reset's last edge, and a second pulse at the new phase 5 to
  11 edges after the first, before the settle time ends, must be taken.
- ``e8short``: one-word cabinet streams that end inside the E8 translation size (bytes
  ``00 80`` with ``tkeep`` 0x03, and 3- and 4-byte words cut one bit short). Each must give
  ERROR 6, exactly one null ``tlast`` beat and ``IN_WORDS`` 1, with ``DONE`` and ``irq``
  low while the NoC holds the beat, and a correct ``img_small`` job after it. A stream
  cannot end inside the E8 flag itself, since a short word is padded to whole 16-bit units,
  so the parser's short-input path in that state is not reachable.
- ``rebuildkeep``: a job of uncompressed blocks after power-up reads ``REBUILD_CYCLES`` 0,
  and after a verbatim job it reads 578 through each reset alone (40 cycles, idle) and a
  following job without a rebuild, and through each reset alone aborting a verbatim job in
  its table rebuild (near cycle 330 of 578).
- ``drainkeep``: ``cab_uncompressed`` (175 words) cut to 200 bytes, with the fabric holding
  back the last 40 words so that the drain waits. ``rst_dec_n`` or ``rst_core_n`` alone
  during the drain must leave ERROR 0 and no ``ABORT``, and ``rst_core_n`` while the NoC
  holds a finished job's packet must abort it (ERROR 7). In all three ``IN_WORDS +
  DRAIN_WORDS`` must equal 175.

Each task failed on release 2.1's RTL, and each repair reverted alone made only its own task
fail:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - First check that failed
   * - Release 2.1
     - ``div_sync 0 edges after rst_in_n rose first: within 400 clk_core cycles 0 AXI4-Lite
       reads and 0 s_axis words taken``
   * - Div_sync window reverted
     - The same line
   * - E8 header repair reverted
     - ``E8 size cut after 15 bits: irq before the packet was closed``
   * - ``REBUILD_CYCLES`` repair reverted
     - ``REBUILD_CYCLES after rst_core_n alone: register 20 expected 00000242, seen 00000000``
   * - Drain count repair reverted
     - ``rst_dec_n during a drain: IN_WORDS 30 + DRAIN_WORDS 40, fewer than the 175 words of
       the stream``

The first version of release 2.2's window, without the limit to the settle time, failed
``divsecond``: an agreeing second pulse emptied the input buffer of the running domain
(``null m_axis beat in a packet that is not cut short``) and a disagreeing one moved its
clock (``s_axis_tready changed after a clk_core edge of fabric phase 1, not at clk_in``).
Release 2.1's window fails its second part (``AXI4-Lite outputs changed after a clk_core
edge of fabric phase 1, not at clk_dec``). Neither part puts the pulse at the edge where the
window closes, and the first part always releases ``rst_in_n`` first.

On release 2.2's RTL the tasks of the first four rows passed on seeds 1 to 40 and
``divsecond`` on seeds 1 to 13. The seed-11 run now ends at 238 us of simulated time (168 us
before) and takes about 1 s more.
The exact sum of ``IN_WORDS`` and ``DRAIN_WORDS`` is checked only in ``drainkeep``, and the
aborts in a table rebuild depend on the rebuild's timing, so a later change of that timing
could leave them passing without reaching the case.

Four-state reset check
----------------------

``scripts/reset_check.sh`` runs ``tb/reset_check_tb.sv`` in Icarus Verilog with every flop
starting unknown. All three resets are low from time zero, ``div_sync`` is pulsed inside the
reset, and the resets are released after 40 cycles. From the release on, for 300 cycles,
``s_axis_tready``, every AXI4-Lite ready and valid, ``m_axis_tvalid``, ``m_axis_tlast`` and
``irq`` must be 0 or 1. Icarus Verilog does not accept some of the RTL's SystemVerilog, so
the script has Yosys elaborate the design into plain Verilog processes first (``read_slang``
and ``proc``, no optimization). ``tb/reset_check_cells.v`` holds small models of the clock
gate, inverter and AO22 cells used in the clock wrappers. The script fails when the design
does not elaborate or build, when any of those outputs is unknown, or when the simulation
does not reach its end.

On the frozen RTL of release 1.0 the check passes with no unknown sample in the 300
cycles (run 9's sign-off). It failed on earlier RTL, in which the output register's
``tlast`` had no reset and was loaded from the unreset skid buffer. That register got its
reset before the RTL freeze. With ``-DSKIP_DIV_SYNC``
(no ``div_sync`` pulse) 295 of the 300 samples are unknown and the check fails, which shows
it failing on a bad input. Release 1.1 runs the same check on its patched RTL.

Where the specification is silent
---------------------------------

The bench settles these points as follows.

- ``BUSY`` is not required to fall at the same time as ``DONE`` rises. The RTL has kept
  it high for one register read after a ``rst_core_n`` abort, and the bench waits for it.
- ``IN_WORDS + DRAIN_WORDS`` is held only to at least the stream's word count in the
  tests of release 1.0's bench. Release 2.2's ``drainkeep`` holds it to the count exactly.
- "A read and a write that complete at the same edge" is taken as the AR handshake at the
  edge of the later of the AW and W handshakes. Other orders accept the old or the new
  value.
- After a ``div_sync`` is missed, a pulse after the release is taken to be ignored, as the
  Clocks section says. The block then needs another block reset.
- A domain reset while no job runs is only required to leave the next job working, since
  the pages do not say whether it sets ``ABORT``.
- ``OUT_SIZE`` values written in ``+test=regs`` stay below 2\ :sup:`30`, since the width of
  the register is not given.
- ``BLOCKS`` is checked only after a complete job. After an error the pages do not say
  whether a block whose header was read, but whose type or trees were bad, counts as started.
- Lanes of a ``tlast`` beat outside ``tkeep`` are taken to carry no data, as AXI4-Stream
  null bytes, so the bench fills them with random bytes.

What is not covered
-------------------

The bench does not check ``REBUILD_CYCLES`` against a lower bound. A W1C of ``DONE`` at the
edge at which the hardware sets it again is not forced. ``div_sync`` pulses longer than one
cycle, ``test_mode`` and ``scan_en`` are not exercised (scan has its own simulation).

Physical checks of our own
--------------------------

Scan shift
~~~~~~~~~~

``scripts/scan_shift.sh`` takes a placed or later database, or a netlist, and shifts a
stream through all eight chains at gate level::

   scripts/scan_shift.sh build/flow/results/asap7/lzxd/base/5_place.odb

Without an argument it reads ``SCAN_INPUT``, or else the routed database. OpenROAD first
traces every chain with ``scripts/scan_chains.tcl``, from ``scan_in[i]`` through SI pins,
buffers, inverters and the scan output gate (an AND with ``test_mode``) to ``scan_out[i]``, and writes the netlist when it was given a
database. The trace fails when a chain forks, stops, loops, ends on another chain's port or
holds no flop, and when any scan flop is on no chain. Its lengths and inversions are all
that the testbench knows of the chains, so nothing is typed in.

Icarus Verilog then runs ``tb/scan_shift_tb.sv`` on the netlist with the kit's Verilog cell
models and the macro models. ``test_mode`` and ``scan_en`` are held at 1, ``clk_core`` at 0
and the resets released, and ``scan_clk`` runs at 100 MHz through the root mux and the four
clock gates, which pass it through their test enable. Each chain gets a stream of 64 bits:

- a single one at bit 4 + 3i of chain i among 32 zeros, which must leave the chain after
  exactly its length and shows that no two chains are crossed,
- the pairs 0011 for 32 bits, which take every stage through both values and both edges.

After L rising edges, chain i of length L must show bit 0 of its stream, inverted when L
plus the inverters on the way is odd, since every SDFH stage drives only QN. Flops start
unknown, so a chain longer than traced shows X where the marker is due. Every bit is
compared with ``!==``, and any difference fails the check.

Two details of the kit's models need care. Verilog models exist for the RVT cells only, so
the script renames LVT and SLVT cells to RVT in its copy of the netlist, which is safe
because the three flavors have the same function. The kit's flop model also changes QN in
the same time step as its clock, so a flop behind a deeper branch of the clock tree would
take its neighbour's new value. In a two-flop test with twelve buffers on one clock this
happened, and a chain would look one stage short. We therefore rename every SDFH cell to a
wrapper defined at the end of the testbench file, which keeps the kit's model and delays QN
by 10 ps. The present clock tree is shallow enough that the chains also shift without the
wrapper, but a deeper tree or a later repair could change that.

On the database after clock tree synthesis of the current flow run the check passes in
55 s, and the placed database gives the same chains:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock net
     - Flops
     - Output inverted
   * - 0
     - clk_core_gated
     - 1640
     - no
   * - 1
     - clk_core_gated
     - 1639
     - yes
   * - 2
     - clk_core_free
     - 27
     - yes
   * - 3
     - clk_dec_free
     - 345
     - yes
   * - 4
     - clk_in_free
     - 265
     - yes
   * - 5 to 7
     - clk_dec_gated
     - 1187, 1187, 1185
     - yes

The check was seen to fail on copies of that netlist kept outside the repository. With the
SI pin of one flop in chain 5 tied low, the trace stops at the flop before it. With the
scan enable of one flop in chain 5 tied low, chain 5 shows 64 wrong bits, and so does
chain 3 with the clock pin of its last flop tied low. With the lengths of chains 3 and 6
given one short and one long to the simulation, each shows 18 wrong bits, starting with the
marker, and with the inversion of chain 4 flipped, all 64 bits of chain 4 are wrong.
The routed database has not been checked yet.

SLVT share
~~~~~~~~~~

``scripts/slvt_share.tcl`` counts the standard cells of a database by threshold flavor and
holds the SLVT share to the specification's 35% of cells::

   SLVT_DATABASE=build/flow/results/asap7/lzxd/base/5_place.odb \
     openroad -no_init -exit scripts/slvt_share.tcl

Without ``SLVT_DATABASE`` it reads the routed database, and ``SLVT_LIMIT_PCT`` gives another
limit. We count every instance of a core master, tie cells and clock buffers included. Macros,
well taps, fill and decaps are left out, because they carry no signal and their number
follows the core area and the fill stage. A standard cell whose name ends in no known
flavor (``_R``, ``_L``, ``_SL``) fails the check, as does a database that cannot be read.

.. list-table::
   :header-rows: 1

   * - Database
     - SLVT
     - LVT
     - RVT
     - SLVT share
   * - After global placement
     - 4,471
     - 12,184
     - 41,917
     - 7.6%
   * - After placement
     - 4,537
     - 12,320
     - 42,119
     - 7.7%
   * - After clock tree synthesis
     - 4,557
     - 12,897
     - 42,133
     - 7.6%

With ``SLVT_LIMIT_PCT=5`` the check fails on the same databases. The routed database has
not been measured yet.

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_report.sh`` measures the three functional clock trees of a database with a
built tree, at the slow corner (SS, the platform's WC Liberty) and the fast corner (FF, its
BC Liberty)::

   scripts/clock_report.sh build/flow/results/asap7/lzxd/base/7_1_global_route.odb

Without an argument it reads the routed database, and a second argument gives a SPEF. Each
corner runs in its own OpenROAD session, because a generated clock's latency mixes corners
when several are loaded. The cell Liberty lists are the platform's for our three threshold
flavors, with the four macro views of the flow configuration added. The session reads
``constraints/func.sdc`` with the clock tree marked as built, so every clock is propagated.
Parasitics come from the given SPEF, else from OpenRCX when the database holds routed wires
(the SPEF written at the slow corner is reused at the fast one), else from global routing
or placement, and the report says which.

All three clocks leave the ``clk_core`` port at time 0, and the divided clocks reach their
flops through the root gates, so the rising arrival at every sink is its insertion delay
from the port. We remove the constraints' 5% derate for this, since it belongs to the setup
and hold checks and would add a tenth of the insertion delay to every skew. Even without
derates, the timer's early and late arrivals at a pin differ by the slews that it merges on
the way (up to 33 ps at SS on the present tree), and we take their mean, as the port budgets
do. Macro clock pins are shown apart from the flops. The history banks have no flop in
their Liberty, so ``all_registers`` misses them, and the script collects the clock pins of
every macro itself. Flops and macros are both held to the insertion limit, and the skew
limit applies to the flops.

The skew at the crossing flops is taken pair by pair. For each ordered pair of clocks we
take the worst setup path and the worst hold path into every capture register of that
crossing, and compare the arrival at the launching register with the arrival at the
capturing one. The largest difference of either sign is the crossing's skew. We use pairs
of timed paths, and not the spread over all crossing flops, because only a pair's own
difference moves its slack, and the worst setup and hold paths are the first that it moves.
Ports, false paths and paths held off by case analysis drop out, since the timer does not
time them.

The limits are the specification's. They can be lowered for a test, never raised:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Applies to
   * - ``CLOCK_CORE_INSERTION_PS``
     - 350
     - largest insertion delay of ``clk_core``
   * - ``CLOCK_DIVIDED_INSERTION_PS``
     - 420
     - largest insertion delay of ``clk_dec`` and of ``clk_in``
   * - ``CLOCK_SKEW_PS``
     - 80
     - skew over the flops of each clock
   * - ``CLOCK_CROSSING_SKEW_PS``
     - 80
     - skew of each crossing, in both directions

The script prints a table for each corner and exits with 1 when any figure misses, when a
corner's session stops early, when a macro shows no clock pin to the timer, or when a
crossing with ``clk_core`` has no timed path. Both corners take about 2.5 minutes. On the
database after global routing of the current flow run, with parasitics estimated from the
global routes, it gives these figures (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - ``clk_core`` insertion, flops and macros
     - 467 to 538
     - 265 to 328
     - 350
   * - ``clk_dec`` insertion, flops and macros
     - 457 to 510
     - 265 to 297
     - 420
   * - ``clk_in`` insertion, flops and macro
     - 450 to 467
     - 264 to 275
     - 420
   * - Skew of ``clk_core``, ``clk_dec``, ``clk_in`` flops
     - 52, 50, 17
     - 63, 29, 11
     - 80
   * - Crossing skew, ``clk_core`` to ``clk_dec`` and back
     - 44, 38
     - 37, 31
     - 80
   * - Crossing skew, ``clk_core`` to ``clk_in`` and back
     - 26, 37
     - 3, 9
     - 80
   * - Crossing skew, ``clk_dec`` to ``clk_in`` and back
     - 8, 57
     - 6, 31
     - 80

Every skew is met, and the fast corner passes as a whole. The slow corner misses the
insertion limits of all three clocks, by up to 188 ps on ``clk_core``. On an earlier
database after clock tree synthesis, before the trees were balanced against each other,
the same script gave crossing skews of 444 to 574 ps at SS.

Note that ``report_clock_latency`` adds the source latency of ``clk_dec`` and ``clk_in`` to
a network latency that already holds it, so its totals for the divided clocks are too large
by that source latency (about 240 ps at SS on this database). The clock network delays in
the path reports of ``report_checks`` agree with this script.

The check was seen to fail on bad inputs. A missing database stops it before OpenROAD
starts, and ``CLOCK_SKEW_PS=100`` is refused. On the same database, the fast corner fails
with ``CLOCK_CORE_INSERTION_PS=300`` (327.7 ps) and ``CLOCK_SKEW_PS=60`` (62.8 ps on
``clk_core``). Constraints that name ``ICGx1`` root gates stop ``read_sdc`` on a database
with ``ICGx4`` gates, and both corners then report that they did not finish. In ``make
signoff`` it runs on each release's routed database with its extracted SPEF
(``9_final.spef``); in run 15 it passed on both (release 1.1: insertion at SS 305.1, 294.5
and 283.5 ps, skew 43.1 ps).

Idle power
~~~~~~~~~~

``scripts/idle_power.sh`` compares the standard-cell power with the clocks running and no
job against full load, using the activity of the testbench's workload run on the netlist::

   scripts/idle_power.sh build/flow/results/asap7/lzxd/base/7_1_global_route.odb

Without an argument it reads the routed database, and a second argument gives a SPEF.
OpenROAD writes the netlist from the database, and Verilator builds it with
``tb/lzxd_tb.sv``, the kit's Verilog cell models and the project's macro models. The build
takes about ten minutes and is kept in ``build/idle_power/sim`` while its sources stay the
same. The scan ports keep the values that the testbench gives them, which are 0. The run
``+test=workload`` prints its two windows as ``FIGURE`` lines, and the script reads them
from that run:

.. list-table::
   :header-rows: 1

   * - Window
     - From (ns)
     - To (ns)
     - What the block does
   * - Load
     - 96.8
     - 3914.8
     - decodes ``long_matches`` with ``m_axis_tready`` high, from ``START`` to the last beat
   * - Idle
     - 4080.8
     - 6580.8
     - no job, ``clk_core`` and both dividers running

Verilator writes one VCD per run and ignores ``$dumpoff``, so each window gets a run of its
own, which starts the dump at the window's start and ends at its end. OpenROAD then reads
the database, the functional constraints, the parasitics (chosen as for the clock report)
and the typical Liberty of every cell and macro, which is the corner that the sign-off power
check uses. For each window it reads the dump with ``read_vcd -scope lzxd_tb/dut`` and
reports the power. Standard-cell power is the total less the macros. The macro power is
printed beside it but not counted, and it is an estimate, since the macros have
typical-only views.

Three things about the simulation need care:

- The kit has Verilog models for its RVT cells only. LVT and SLVT cells have the same
  function, so the script renames them to RVT in its copy of the netlist.
- The kit's flops are UDPs, which Verilator updates before the root clock gates' latches
  close, so the gates passed the wrong core edges. The first netlist run stopped after
  56.5 ns with ``AXI4-Lite outputs changed after a clk_core edge of fabric phase 1``.
  ``scripts/idle_power_cells.v`` therefore models the scan flops, the reset flops and the
  clock gates with nonblocking updates, and the kit's own ``dff.v`` serves for the plain
  flops. Combinational cells come from the kit.
- Verilator 5.046 leaves changes made after the last delay of a loop body out of the
  trace. The testbench's clock loop is such a body, so every falling edge of ``clk_core``
  was lost and the dump showed it constant. Public variables are traced at every step, so
  the script makes the testbench's variables public in a Verilator configuration file.

Any ``BENCH FAIL`` line of the workload run fails the script. (Until the scan output gates
were added, the netlist's ``scan_out`` carried the last flop of each chain in func, and the
script let the bench's closing check that ``scan_out`` is low fail with a note.) It also
fails when a window figure is
missing, when a dump does not end at its window's end or holds fewer or more ``clk_core``
values than two per core period, when more than 0.5% of the pins stay unannotated, when the
root mux output does not toggle at the ``clk_core`` rate in the dump, or when a register
clock pin takes its activity from anywhere but the dump. ``IDLE_POWER_LIMIT_PCT`` may lower
the specification's 15%, never raise it.

On the database after global routing of the current flow run, with parasitics estimated
from the global routes, the check passes (mW):

.. list-table::
   :header-rows: 1

   * - Window
     - Sequential
     - Combinational
     - Clock
     - Standard cells
     - Macros
   * - Load
     - 7.097
     - 3.605
     - 7.834
     - 18.535
     - 31.624
   * - Idle
     - 0.377
     - 0.104
     - 0.745
     - 1.226
     - 2.219

Idle standard-cell power is 6.6% of full load. All 235,348 pins in each dump were
annotated. The earlier database after clock tree synthesis gave 8.6%. The whole run took
11 minutes, of which the build was 9.5, and a run that keeps the build takes under 3.

The check was seen to fail on bad inputs. With ``IDLE_POWER_LIMIT_PCT=5`` it fails at 8.6%,
and ``IDLE_POWER_LIMIT_PCT=20`` is refused, as is a missing database. In a copy of the
project outside the repository, a testbench without the ``idle_end_ns`` line stopped it
with ``the workload run printed no FIGURE idle_end_ns``, and a build without the public
variables stopped it with ``the load dump holds 1 values of clk_core over 96.8 to 3914.8
ns``. A dump from an older netlist of the same design left 3,043 of 224,483 pins
unannotated, which fails.

The simulation has no delays, so glitch power is not counted, and the activity comes from
one seed of one case. In ``make signoff`` it runs on each release's routed database with
its extracted SPEF (``9_final.spef``); in run 15 it passed on both (5.7%: 0.971 of 17.000 mW
on release 1.0, 0.972 of 17.007 mW on release 1.1).

Release 2.0's checks
~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs the same scripts on release 2.0's database with the grade's period in
``CORE_PERIOD``, which the constraints, the clock report, the idle power run and the
Liberty port comparison read. The spare flops stand outside the chains (``spare_*`` is the
floorplan check's list of flops outside them), and the floorplan check reads the grade's own
floorplan reports.

The abstract check also compares the abstract with a reference database, release 1.0's
floorplan, pin by pin and shape by shape (``LEF_PINS_DATABASE``). Release 1.1's abstract of
run 15 passed it (345 signal pins compared). It failed on a copy of that abstract with
``irq`` moved by 48 nm and on a reference database that does not exist.

The idle power run waits half a period at 1 ps resolution, so the edge count that proves
the dumps complete allows for 469 ps half periods. On release 1.1's database of run 15,
with ``CORE_PERIOD=937.5``, the run passed (5.7% of full load).

On release 2.0's database of run 19 OpenROAD stopped in ``read_vcd`` with ``stoll``. The
dumps also hold the testbench's real variables (period, drive delay, watchdog and the dump
window's bounds), outside the design's scope. OpenSTA's VCD reader takes the code of a real
value as the next token, and a code that starts with ``#`` is read as a time: the grade's
netlist has more signals, so its watchdog got the code ``#D,`` (release 1.1's dumps gave the
real variables codes such as ``;J,``). The script now removes the real variables from both
dumps, then fails on any line after the definitions that is not a time, a scalar or vector
value or a dump keyword. That check fails on the grade's original load dump (``line 611592:
r0.9375 }C,``). With it the script passed on run 19's database: 5.8% of full load (1.039 of
17.922 mW), 234,984 pins annotated in each dump, none missing. On release 1.1's database of run 15
the changed script gave the figures of run 15 to the last digit (0.972 of 17.007 mW, 5.7%).

The spare stage fails when
a tie net has the name of a cell (seen with the naming of run 18), since Yosys, Icarus,
Verilator and the SPEF reader refuse or misread such a netlist.

On run 18's database the SLVT share, clock report, reset check, abstract check, Liberty
ports at SS and FF and floorplan check passed; the scan shift and idle power netlists did
not build, for the naming above.

In run 21, ``make signoff`` on a fresh clone of e7ccccf with an empty build folder, the
sign-off and every one of these scripts passed on release 2.0's database (run 19's, byte for
byte): scan shift (8 chains, 7,476 flops), SLVT share 10.4%, clock report, idle power 5.8%,
reset check, abstract check (345 signal pins against release 1.0's floorplan), Liberty ports
at SS and FF, floorplan check, and the verdict check (``runs/run21_release.rst``).

Release 2.1's checks
~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs the same scripts on release 2.1's database, with the abstract compared
pin by pin against release 2.0's final database, and two more. The ECO stage's timing check
(``scripts/spare_timing_check.py``) reads the view's reports at SS, TT and FF in func before
and after the change: the view on release 2.0's database must give the sign-off's figures of
run 21 to 0.05 ps, and release 2.1 must keep 5 ps of hold at every corner, at the change's
endpoints and at the registers of the new flop's clock leaf. It failed on a report with a
line cut out, on a hold goal of 12 ps and on a view figure 0.4 ps off the sign-off's. The
spare page check writes ``doc/spare_cells.rst`` again from release 2.1's final DEF and fails
if the committed page differs (seen failing on a page with one line added); the page's
generator fails when spares drive nets and no release is named. In run 22 every script
passed on release 2.1's database: scan shift (8 chains, 7,476 flops, the used spare flop
outside them), SLVT share 10.4%, clock report (insertion 320.6, 291.5 and 307.9 ps at SS,
skew 55.2 ps, crossings 40.1 ps), idle power at 1066.7 MHz 5.8% (1.040 of 17.923 mW), reset
check, abstract check (345 signal pins equal to release 2.0's), Liberty ports at SS and FF,
floorplan check and the spare page (``runs/run22_eco.rst``).

Release 2.2's checks
~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs the same scripts on release 2.2's database, with the abstract compared
pin by pin against release 1.0's floorplan, then the timed AXI4-Lite reset check below and
the spare page, which is written again from release 2.2's final DEF and must equal the
committed page. In run 26 every script passed on release 2.2's database: scan shift (8
chains, 7,478 flops, lengths 1,640 1,639 28 347 265 1,187 1,187 1,185), SLVT share 9.8%
(6,195 of 63,424 cells), clock report (insertion 288.7, 288.5 and 280.6 ps at SS, skew 34.6
ps, crossings 33.1 ps), idle power at 1066.7 MHz 5.9% (1.073 of 18.186 mW, 236,203 pins
annotated in each dump, none missing), reset check, abstract check (every signal pin on the
side and layer of release 1.0's floorplan), Liberty ports at SS and FF (7 of 7 groups),
floorplan check, the timed AXI4-Lite reset check (232 cases, 0 failed) and the spare page
(``runs/run26_route.rst``).

Timed AXI4-Lite reset check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fall of ``rst_dec_n`` just before a ``clk_dec`` edge can reach the slave's flops before the
edge and the SoC's master after it, through the master's outside path. A zero-delay
simulation cannot show that, so ``scripts/axil_reset_timing.sh`` (``make
axil-reset-timing``) synthesises the RTL of a design description with Yosys to a generic
netlist (``tests/timed/axil_reset_timing.tcl``, macros and clock wrapper cells as black
boxes) and simulates it in Icarus Verilog with ``tests/timed/axil_reset_timing_tb.sv``. The
master drives and samples the AXI4-Lite ports through 600 ps of transport delay each way,
inside the 1.0 ns output budget, and is reset only with the block. Each case starts from a
block reset. Just before each ``clk_dec`` edge the testbench compares the master's view of
each handshake with the block's.

The cases are a reference run of each channel without a reset, the write of 0x200 to
``OUT_SIZE`` with the fall 300 ps before the edge that takes AW (held 40 ns, then W and B),
the read of ``ID`` with the fall 300 ps before the edge that takes R followed by a read of
``OUT_SIZE``, and for each of AW, W, B, AR and R a sweep of the fall from 40 to 2,240 ps
before the taking edge in 50 ps steps: 232 cases. Every take must be seen by both sides,
every response must answer one request with the right data, no wait may last 300
``clk_dec`` cycles, the transfer counts must match and the registers must read back. The
script fails on a missing tool, an unreadable description, a synthesis or build error, a
simulation that does not finish in 900 s, or any failed case.

On release 2.1's RTL 70 of the 232 cases failed (the AW, W, B and AR sweeps for falls from
40 to 590 ps before the edge, the R sweep for those and for falls that land within 600 ps of
the AR edge a period earlier)::

   AXIL_TIMING FAIL write of OUT_SIZE, fall 300 ps before AW: AW taken by the master but not by the block at 1142.344 ns
   AXIL_TIMING FAIL read of ID, fall 300 ps before R: R taken by the master but not by the block at 1957.969 ns
   AXIL RESET TIMING FAIL: build/g8533_2_2/design.json, 232 cases, 70 failed, 301 failures

On release 2.2's RTL every case passed (``AXIL RESET TIMING PASS: 232 cases, 0 failed``),
with 34 s of synthesis, 32 s of compilation and 54 s of simulation. The netlist has no
delays of its own, so clock insertion delay, the block's output delay and synchronizer
metastability are not modelled, only one outside path length is used, ``bready`` and
``rready`` stay high and one transaction is outstanding at a time.

The stream ports keep masks that assert with their pins, because their own reset also
resets the unit behind them. In a scratch probe of the same kind (not part of the check) a
NoC port that samples the block through 350 ps and sees ``rst_core_n`` later than the block
took the last beat of a packet that the block then reported as dropped (``STATUS`` 0x70C).
The integration notes therefore ask the NoC port to assert its own reset asynchronously
with the pin. On ``s_axis`` a word lost the same way does no harm, since the fabric drops the
rest of the packet and the block aborts the job.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

The sign-off command exits 0 when its verdict is ``SIGNOFF OPEN`` (every miss on the pending
list) or ``SIGNOFF PARTIAL``, so no sign-off target of the Makefile takes its exit status
as the verdict. After the sign-off runs and our own checks, ``scripts/signoff_verdict.py``
reads ``verdict`` from each report, release 2.2's ``build/signoff/g8533_2_2/report.json``
for ``make signoff``, and fails unless every one is ``PASS``. A missing or
unreadable report, or one without a verdict, fails as well.

The script was seen to fail on bad inputs, in the build folder of runs 9 and 10: it passed
release 1.0's report (``SIGNOFF VERDICT PASS: lzxd``), failed release 1.1's (``SIGNOFF
VERDICT FAIL: lzxd_eco1 ended OPEN, not PASS``), failed a report path that does not exist
and failed a report of ``{}`` (``no verdict``), each with exit status 1. On release 1.0's report of
run 9 and release 1.1's of run 14 it passes both (``SIGNOFF VERDICT PASS: lzxd_eco1``).
