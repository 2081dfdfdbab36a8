Tuncurry-LZXD specification
===========================

Tuncurry-LZXD expands LZX data compressed with a 32 KB window. Compressed bytes arrive on a
64-bit AXI4-Stream at 250 MHz, are decoded at one code word per 500 MHz decode cycle, and
are copied into a 32 KB history at up to 16 bytes per 1 GHz core cycle. The history's write
stream, with the E8 call translation reversed, leaves on a 128-bit AXI4-Stream to the NoC.
The block is implemented flat in ASAP7 as one level, ``lzxd``, with twelve SRAM macros.

The ports, registers and job rules are on the interface page, and the two stream framings
with every header field on the format page. This page describes how the block works and
derives its main sizes and margins. The floorplan page gives the layout and power grid.

Data flow
---------

.. code-block:: text

   s_axis (64 b, clk_in)
     -> in_stream -> u_inbuf (64 x 64, write clk_in, read clk_dec)
     -> bit_reader -> block_parser -+-> table_rebuild (u_lengths, u_main_list, u_len_list)
                                    +-> symbol_decoder (reads the lists)
     -> cmd_queue (8 entries, clk_dec to clk_core)
     -> copy_engine (u_hist[0..7], 16 bytes a core cycle)
     -> out_stage (E8 reversal, skid buffer) -> m_axis (128 b, clk_core)

A job is one LZX stream, ended by ``s_axis_tlast``, and gives one output packet, ended by
``m_axis_tlast``. The parser reads the stream and block headers and hands each block to the
table rebuild unit and then to the symbol decoder, or sends an uncompressed block's bytes
itself. The decoder turns code words into commands: literal runs of up to 8 bytes, and
matches of length 2 to 257 and offset 1 to 32,768. The copy engine expands the commands into
16-byte lines, writes them into the history and passes them to the output stage.

Units
-----

One module per file. Cell counts are from the first synthesis (see the runs page) and
replace the plan's estimates once known.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock net
     - Function
   * - ``lzxd_clkgen``
     - clk_core_free
     - Clock mux, clock gates, phase counter, aligned flag, reset levels, idle control
   * - ``lzxd_reset_sync`` (2)
     - own free net
     - Asynchronous assert, two-flop release, masks a stream port's handshake outputs
   * - ``lzxd_sync``
     - clk_core_free, clk_dec_free
     - Two-flop synchronizer of a reset pin, and of ``rst_dec_n`` for the AXI4-Lite mask
   * - ``lzxd_in_stream``
     - clk_in_free
     - AXI4-Stream slave, input buffer writes, word marks
   * - ``lzxd_bit_reader``
     - clk_dec_gated
     - 128-bit bit window, 32-bit peek, 0 to 64 bits consumed a cycle, drain
   * - ``lzxd_block_parser``
     - clk_dec_gated
     - Stream and block headers, uncompressed blocks, frames, job sequencing
   * - ``lzxd_table_rebuild``
     - clk_dec_gated
     - Pretree, delta-coded lengths, counts, canonical limits, sorted lists
   * - ``lzxd_symbol_decoder``
     - clk_dec_gated
     - One code word a decode cycle, match decode, repeat offsets
   * - ``lzxd_cmd_queue``
     - clk_dec_gated to clk_core_gated
     - Eight-entry command FIFO in flops
   * - ``lzxd_copy_engine``
     - clk_core_gated
     - Line assembly, bank reads and writes, byte rotator, bypass, write queue
   * - ``lzxd_out_stage``
     - clk_core_gated
     - E8 reversal, skid buffer, AXI4-Stream master
   * - ``lzxd_regs``
     - clk_dec_free
     - AXI4-Lite slave and registers

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Clocks
     - Contents
   * - ``u_inbuf``
     - fakeregfile_64x64
     - 64 x 64
     - write clk_in, read clk_dec
     - Input words
   * - ``u_lengths``
     - fakeram7_128x64
     - 128 x 64
     - clk_dec
     - Current code lengths, 12 of 5 bits a word (42 main and 21 length words)
   * - ``u_main_list``
     - fakeregfile_128x64
     - 128 x 64, masked
     - clk_dec
     - Main-tree symbols in code order, 4 slots of 16 bits a word (124 words)
   * - ``u_len_list``
     - fakeregfile_64x64
     - 64 x 64, masked
     - clk_dec
     - Length-tree symbols in code order, 4 slots a word (63 words)
   * - ``u_hist[0..7]``
     - fakeram_256x128
     - 256 x 128
     - clk_core
     - History: line L in bank L[2:0], row L[10:3]

Each macro sits behind a wrapper, and the project supplies its own behavioural models,
because the kit's models are missing for some macros, have other ports for others, and OR
a write into the old word. All macro timing rests on typical-only Liberty (218 ps clock to
output, 50 ps setup), so every figure that involves a macro is an estimate and is derated by
10% in timing.

Why 5-bit lengths: a pretree delta of 1 applied to a previous length of 0 gives
(0 - 1) mod 17 = 16, so lengths run from 0 to 16.

Decoder
-------

Each decode cycle consumes one code word: a main symbol, a length symbol, verbatim footer
bits or an aligned symbol. The symbol of the previous cycle selects the kind. In one cycle
the next 16 bits of the stream are compared with the 16 left-justified code limits of the
selected tree, which gives the code length L. The list index is the top L bits plus a
per-length offset, modulo 512, and addresses one word of the sorted list. The window shifts
by L bits at the same edge. The list word arrives after that edge and is classified at
once, so the loop from the list output through classification, the comparators and the
index adder back to the list address is one decode cycle of 2.0 ns.

A main symbol below 256 is a literal. Consecutive literals are packed into one command of up
to 8 bytes. A main symbol s of 256 or more carries a length header (s - 256) mod 8 and a
position slot (s - 256) / 8. A header of 7 is followed by a length symbol. Slots 0 to 2 are
the repeat offsets R0 to R2, and higher slots read their footer: verbatim bits, or in
aligned blocks the top footer bits verbatim and the low 3 bits as an aligned symbol. A match
therefore takes one to four decode cycles.

Table rebuild
-------------

A verbatim or aligned block starts with its trees. The aligned tree (8 lengths of 3 bits) and
the pretree (20 lengths of 4 bits) are kept in flops. The main and length code lengths
arrive as pretree symbols, one symbol a decode cycle, each a delta against the stored length
of the previous block or a run of zeros or of one value. Then the rebuild reads the lengths
back 12 at a time and counts them per code length with ``REBUILD_LANES`` lanes, forms the
canonical limits and offsets, and writes the sorted lists one symbol a cycle into each list
macro.

``REBUILD_LANES`` sets how many lengths the count pass takes per decode cycle. The lengths
macro gives one 64-bit word, 12 lengths, per cycle, so lanes beyond 12 would idle, and the
value is 8 to 12. A rebuild then takes about 745 / lanes + 500 decode cycles after the serial
decode of the lengths, because each list takes one symbol write per cycle. It walks every
length and every main symbol whatever the trees, so its time is fixed: with 12 lanes
``REBUILD_CYCLES`` reads 578 decode cycles for every rebuild (1.2 us), where the estimate gives 562.

Copy engine
-----------

The engine takes one command per core cycle and fills a 16-byte line register. A match reads
one new source line per cycle from the history (two in its first cycle) and keeps the
previous source line in a register, so a rotator sees 256 bits from two lines and selects 16
bytes. Whether a source line comes from a bank or from the line register or write queue is
decided by line number when the read is issued, and in the rotate cycle any byte of either
source line that was written since then is replaced from the line register or write queue.
Offsets below 16 replicate their period into a 32-byte window at match start, so every
offset moves 16 bytes per cycle after one setup cycle.

A completed line goes to the output stage and to a two-entry write queue, which writes each
cycle to every bank that is not being read, so a constant offset never stalls the engine.
The output stage takes its lines from the engine, so the history has no read port for
output.

Output stage
------------

An E8 byte near the end of a line has its operand in the next line, and whether it is
translated depends on all four operand bytes. Each line is therefore held until the next
line has been scanned, or until the frame or the job ends, and the two are translated
together. The start flags of the E8 translations in a line form a prefix computation over
16 byte positions with a carried skip count of 0 to 4 bytes (see "Optimal-Depth Circuits
for Prefix Computation and Addition", section 2). Every ``m_axis_`` output leaves a
register. ``m_axis_tready`` drives that register's load enable directly, and a two-entry
skid buffer gives the E8 pipeline a registered ready.

Clocks
------

The periods below are those of releases 1.0 and 1.1. The LPDDR5X-8533 grade (release 2.0)
runs ``clk_core`` at 937.5 ps, so ``clk_dec`` is 1.875 ns and ``clk_in`` 3.75 ns, and its
budgets are on the floorplan page.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Nets and loads
   * - clk_core
     - port ``clk_core`` through the scan clock mux
     - 1.0 ns
     - clk_core_free (clock generator, resets, ``irq``), clk_core_gated (history, copy engine,
       output stage, command queue read side)
   * - clk_dec
     - clock gates passing every second core pulse
     - 2.0 ns
     - clk_dec_free (AXI4-Lite and registers), clk_dec_gated (bit reader, parser, rebuild,
       decoder, table macros, buffer read, command queue write side)
   * - clk_in
     - clock gate passing every fourth core pulse
     - 4.0 ns
     - clk_in_free (input stream, buffer write)
   * - scan_clk
     - port ``scan_clk`` through the scan clock mux
     - 10 ns
     - every flop in mode ``shift``

Only the clock mux, its buffer and the clock gates sit at the root, so every flop, those of the clock
generator included, is at a balanced leaf. Each divided clock is a clock-gate divider: a
generated clock with edges 1, 2 and 5 (clk_dec) or 1, 2 and 9 (clk_in) of clk_core, high for
half a core period. The idle enable of a divided tree is folded into its one gate. The gate enables are
flops on clk_core_free leaves, launched by a late clock and captured at the gates by the early
clock, so each enable path loses the tree below the gates (about 0.22 ns of its 1.0 ns) and is kept
to a flop and a short wire.

The clock root is a short row just north of the history row, at the first channel boundary
west of the row's middle, with the ``clk_core`` pin on the north edge above it. That place
lies between the register centroids of the core trees in the east (about x = 178 um) and of
the decode and input trees in the west (x = 17 to 57 um), so no trunk is longer than about
150 um. The mux drives only a BUFx24 beside it, which drives the four gates and the clock
generator's own root buffer, so each gate sees a sharp edge. ``flow/scripts/cts.tcl``
builds every tree below its gate the same way:

- a BUFx24 beside the gate takes the trunk, because a four-drive gate on a long net gave a
  167 ps slew in the first trial,
- top and middle BUFx24 levels, each buffer at the centroid of the buffers it drives, and
- BUFx24 leaves that drive at most 24 registers within 40 um, or one macro clock pin each.

The groups come from recursive bisection of the sinks across the longer side of their box,
so they are nearly equal and compact. Every tree, the free ones included, has the same
seven stages from the ``clk_core`` pin, so the three clocks arrive together by construction.
A few delay buffers then lift leaves that arrive more than 25 ps before the mean of the
clk_core registers. The trunk nets (above the leaves) are routed at twice the
spacing, against coupling. Twice the width as well would have halved their
resistance, but the detailed router could not clear the rect-only rules of the wide M4 and
M5 wires.

Paths between every pair of functional clocks are timed single-cycle paths of the faster
clock: one core period between clk_core and either divided clock, and one decode period
between clk_in and clk_dec. There are no synchronizers between them. The two modes are
``func`` and ``shift``. In ``shift`` the constraints define only scan_clk and hold
``test_mode`` and ``scan_en`` at 1, and every gate passes the clock through its test enable.

Timing budgets
--------------

Targets at SS (0.63 V, 100 C) with 5% OCV:

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Core loop (line register, bypass, rotator, line register)
     - 1000 ps
     - 1000 less 30 uncertainty, about 95 flop clock to output and setup (SDFHx1 at SS:
       70 to 80 and 17 to 25), 5% derate, leaves about 830 ps of logic and wire
   * - History read to rotator
     - 1000 ps
     - 218 ps macro clock to output plus 10% derate leaves about 700 ps
   * - Decode loop (list output to list address)
     - 2000 ps
     - 218 ps list clock to output plus 10%, 50 ps setup plus 10%, 60 ps uncertainty, leaves
       about 1.6 ns; the loop is about 1.0 ns of logic
   * - Clock gate enables
     - 1000 ps
     - The tree below the gates (about 220 ps) is lost, leaving about 700 ps for a flop and a wire
   * - ``m_axis_tready`` to the output register's enable
     - 620 ps
     - 1000 less the 350 ps input delay and 30 uncertainty, for a buffer tree of about 150
       enables
   * - Insertion delay
     - 350 ps (clk_core), 420 ps (divided)
     - Seven stages from the pin, budgeted to 320 ps below (clock budget)

Clock budget
------------

The insertion delay is budgeted stage by stage at SS from the ``clk_core`` pin, so that the
sum stays near 320 ps and extraction and the sign-off's measurement keep 30 ps in hand on
clk_core and 100 ps on the divided clocks. The estimates are the tree stage's own, on
placement wires with the M5 resistance (19.3 ohm/um) and no derate, for the latest
clk_core sink of the trial that fixed the structure (a history bank). That trial's trunk
wires had twice the width, which the estimate counts. At the minimum width that the routed
design keeps, the tree stage read about 30 ps more on its latest sink (350.9 ps against
318.5 ps with the derate, run 7), so the top and middle rows take up the budget's margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell and wire
     - Budget (ps)
     - Estimate (ps)
   * - Pin to mux
     - SoC driver (BUFx8 in the constraints), about 70 um on M5
     - 25
     - 23
   * - Root mux
     - AO22x2, SLVT, driving the root buffer beside it
     - 30
     - 27
   * - Root buffer
     - BUFx24 driving four gates and the clock generator's buffer
     - 30
     - 31
   * - Gate
     - ICGx4 driving the drive buffer beside it
     - 35
     - 31
   * - Drive buffer
     - BUFx24 driving the trunk, up to 150 um on M5 to M7
     - 35
     - 31
   * - Top buffer
     - BUFx24 with the trunk's wire delay, driving up to 8 middle buffers
     - 60
     - 61
   * - Middle buffer
     - BUFx24 with its wire, driving up to 8 leaves over up to 120 um
     - 55
     - 57
   * - Leaf buffer
     - BUFx24 driving up to 24 registers within 40 um, or one macro
     - 45
     - 39
   * - Leaf wire
     - M5 and the via stack to the pin
     - 5
     - 3
   * - Total
     -
     - 320
     - 303

Three hazards move with this budget. The gate enables are launched at clk_core_free leaves
(about 300 ps) and captured at gates that see the clock at about 80 ps, so an enable path
loses some 220 ps of its 1.0 ns. The trees must meet at the crossing flops within 80 ps,
which the equal stage count and the leaf balance give. And in idle, with no job, the gated trees
stop, but the pin, the mux, the root buffer, the gates' clock pins and the three free trees
keep running: clk_core_free (the clock generator's 35 registers) at 1 GHz, clk_dec_free
(the AXI4-Lite port and registers) at 500 MHz and clk_in_free (the input stream) at
250 MHz. These are about 650 of the 7,500 registers, which keeps the idle power low.

Resets
------

Each domain has its own active-low reset pin. On each stream port a reset synchronizer, with
asynchronous assertion and a two-flop release on the domain's free net, only masks the
port's handshake outputs, so the port accepts no transfer from the moment its reset asserts.
rst_dec_n does not reset the AXI4-Lite slave, so its mask follows the pin through a two-flop
synchronizer on clk_dec_free instead and changes only just after the clk_dec edges at which
both sides take their handshakes. Every other use of a reset sees the pin through a two-flop
synchronizer on clk_core, so both of its edges are synchronous, and a register in each
domain. Every flop outside these
synchronizers has a synchronous reset or none, so every one of them can take a scan flop.

The aligned flag is cleared at the clk_core edge at which the block reset is first seen. A
``div_sync`` from that edge until the last of the three resets is seen released sets it (after
the first release, only while the domains are still held for alignment), and
while it is clear, and for 15 clk_core cycles after each pulse, every domain's job reset is
held. A pulse after the first of staggered releases therefore moves no running clock edge. The interface page gives what each reset
does and the minimum length of 32 clk_core cycles, which covers the synchronizer (3 cycles),
the register into the slowest domain (4 cycles), and 8 clk_in cycles of pipeline and
handshake clearing with margin.

Size
----

The plan estimated about 50,000 cells with scan, 7,500 um\ :sup:`2` of standard cells, and
12,346 um\ :sup:`2` of macros. The first synthesis of the full design (flow run 2, see the
runs page) gives 59,866 cells and 58,293 after placement, with 7,831 um\ :sup:`2` of
standard cells, so the planned size is corrected to about 60,000 cells. The unit syntheses
put the difference in the copy engine (about 17,200 cells against 12,000 planned) and the
table rebuild (about 11,600 against 9,000). ``REBUILD_LANES`` moves the rebuild unit by
only about 300 cells between 8 and 12 lanes, so it stays at 12, which gives the shortest
rebuild. At 52% utilization counting cells and macros over the core, the core is
38,833 um\ :sup:`2`, about 249 x 156 um at 1.6:1.
