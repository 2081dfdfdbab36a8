Decode front end
================

``lzxd_decode_front`` turns the words of the input buffer into copy commands. It holds the bit
reader, the block parser, the table rebuild unit, the symbol decoder and the two symbol list
macros (``u_main_list`` and ``u_len_list``), and everything in it runs on ``clk_dec_gated``.

The parser runs the job. It reads the stream header and every block header itself, and sends
the bytes of an uncompressed block as literal commands. For a verbatim or aligned block it
starts the table rebuild, and once the lists are written it hands the block to the symbol
decoder, which takes one code word per decode cycle. Only one of the three units takes bits at
a time, and the parser chooses which one through the bit reader's ``consume`` port.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - ``clk_dec_gated``
   * - ``dec_reset``
     - in
     - Synchronous reset of the decode domain's job logic
   * - ``abort``
     - in
     - Another domain's reset is asserted. Ends the job and holds the reader, rebuild and
       decoder in reset
   * - ``in_reset``
     - in
     - Input domain reset. Clears ``rd_ptr`` and the pending tlast
   * - ``start``, ``format``, ``out_size[31:0]``
     - in
     - START pulse from the registers, with CTRL.FORMAT and OUT_SIZE sampled at it
   * - ``busy``
     - out
     - A job runs, or a drain is still to be requested. Also high in reset and abort
   * - ``done``, ``error[3:0]``
     - out
     - One-cycle pulse when the job's END command has left, and the job's status code
   * - ``blocks[31:0]``
     - out
     - Block headers read in the current or last job
   * - ``draining``, ``drain_count[31:0]``
     - out
     - A drain is running, and the words that the job's drain has discarded since its
       START, through any reset
   * - ``words_taken[31:0]``
     - out
     - Input words read by the current or last job
   * - ``rebuild_cycles[15:0]``
     - out
     - From the table rebuild unit
   * - ``inbuf_raddr[5:0]``, ``inbuf_ren``, ``inbuf_rdata[63:0]``
     - 
     - Read port of ``u_inbuf``
   * - ``wr_ptr[6:0]``, ``entry_last[63:0]``, ``entry_bytes[63:0][2:0]``
     - in
     - Write pointer and word marks from ``lzxd_in_stream``
   * - ``rd_ptr[6:0]``
     - out
     - Read pointer, to ``lzxd_in_stream``
   * - ``cmd_flush``
     - in
     - The command queue is being flushed by the core domain's reset
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_kind[1:0]``, ``cmd_count[3:0]``, ``cmd_payload[63:0]``
     - 
     - Write side of ``lzxd_cmd_queue``

Bit reader
----------

The reader keeps a 128-bit window in LZX order, left-justified, so ``peek_bits`` is simply its
top 32 bits. The buffer's read register serves as a one-word read-ahead stage. A staged word is
merged below the valid bits whenever 64 or fewer bits are left, and the next read is issued in
the same cycle, so the window can give up 64 bits in every cycle. The reader reads only between
``job_start`` and the job's tlast word.

``peek_bytes`` gives the next 8 bytes in stream order. It is meaningful only when ``bit_phase``
is 0. The parser keeps every uncompressed block on whole 16-bit units by taking the last odd byte
and its pad byte together, so phase 8 never occurs there. A tlast word with an odd byte count is
rounded up to whole units with a zero byte, as the model pads an odd stream.

A ``drain`` pulse empties the window and then discards buffer words, one per cycle, through the
job's tlast word. It does nothing when that word has already been read. ``dec_reset`` and
``abort`` clear the window but keep the pending tlast, so the parser requests a drain after
either. ``in_reset`` forgets the pending tlast, because the input side has dropped the packet.

Block parser
------------

For every job the parser sends a START command (E8 enable and translation size) once the stream
header is read, then reads block headers until OUT_SIZE bytes have been produced. A stream that
ends inside its header still gets the START, followed at once by END 6. Every job finishes
with an END command that carries the status code, and then requests the drain. ``busy`` stays high
until the drain has started, so the registers never see a gap between BUSY and DRAINING.

An uncompressed block is sent at up to 8 bytes per decode cycle. The parser realigns by 1 to 16
bits, reads R0 to R2 as 64 and then 32 bits, loads them into the decoder, and sends each chunk as
a LIT command once the decoder's own commands have left. The last chunk of an odd-sized block
also takes the pad byte, unless the job ends with it.

A verbatim block pulses ``start_trees``, and an aligned block pulses ``start_aligned`` first. When
the rebuild is done, the parser pulses ``run`` and lends the reader to the decoder. The decoder
stops at the end of the block, at OUT_SIZE, or when a symbol brings the output to or past a
multiple of 32768 bytes in cabinet framing. After a frame stop the parser skips to the next
16-bit boundary and restarts the decoder, or reads the next header if the block is complete.
Frames that end inside raw bytes cause no skip.

The parser keeps the byte counters of the job: bytes left in the job, in the block, before the
decoder must stop (the lesser of the two), to the next frame end, and the history filled so far
(saturated at 32768). They are updated at the edge at which bytes are produced. The amount
depends on the list data and arrives late, so each counter subtracts only its low 9 bits and
picks the upper bits by the borrow (``lzxd_count_down``).

Symbol decoder
--------------

Each cycle, the list word read at the last edge is classified and the next code word is chosen
from it:

- A literal completes, and the next main code word is read in the same cycle.
- A match with length header 7 reads a length code word.
- Slots 0 to 3 need no footer, so the match completes and the next main code word follows at once.
- Other slots read their verbatim footer bits. In an aligned block, slots 8 and 9 read only an
  aligned symbol, and higher slots read the upper footer bits in one cycle and the aligned symbol
  in the next.

The three code lookups (``lzxd_code_lookup``) run on the window in parallel, and the
classification only selects one of them. A match therefore takes one to four cycles (main, length,
verbatim footer, aligned symbol), and a literal one.

Literals collect in an 8-byte pack. The pack is closed when it is full or when a match completes,
and the decoder also closes it when it stops. A completed match goes into a one-entry stage
with its offset, offset check and length check. In the next cycle the closed pack and then the
staged match are written into a four-entry command FIFO from their registers. Decoding stalls while
the FIFO holds more than two commands. A full command queue stalls it the same way.

For example, the main symbols 0x41, 0x42 and 0x118 (length header 0, slot 3) complete in three
cycles. In the cycle after the third, LIT with count 2 and bytes 41 42 and then MATCH with length 2
and offset 1 are written into the FIFO together.

Decode loop
-----------

The loop runs from the list macro's read data through the classification and the consume
select to the window and the list address. It must close in one decode cycle at SS.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - Clock period
     - 2000
   * - Setup uncertainty
     - -60
   * - Flop setup
     - -25
   * - List clock to output, 218 typical with 5% OCV and 10% for typical-only data
     - -252
   * - Left for logic and wire
     - 1663

After synthesis, buffering and sizing with RVT cells at SS, and with no wire load, the loop
takes 1608 ps of that (54 ps of slack). Classification and the consume select take about
1000 ps, the buffered fanout of the consume bits to 128 window flops about 300 ps, and the last
five shift levels about 300 ps. The reader shifts by the upper consume bits first, because only
the parser and the rebuild use them and they arrive early. Wires will take the margin, so the
flow's LVT cells are expected on this path.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Found by
     - When
   * - 1
     - parser
     - Block type 0 or 4 to 7, after the header has been read
   * - 2
     - rebuild
     - ``error`` with ``done``
   * - 3
     - decoder
     - A main, length or aligned code word is read from an empty tree
   * - 4
     - decoder stage
     - Match offset of 0, or above the history filled so far
   * - 5
     - decoder stage
     - Match longer than the bytes left in the block or the job
   * - 6
     - any unit
     - A field or code word needs bits past the end of the input
   * - 7
     - parser
     - ``abort`` while a job runs

The decoder halts in the cycle after it finds an error, drops the open pack and the staged match,
and reports one code. A footer or aligned symbol error (3 or 6) comes before a check of its own
match. Any other code word error comes after the check of the match that completed in the same
cycle, which is the order in which the model reads the stream. The parser then sends END with the
code.

Reset and abort
---------------

``dec_reset`` clears every job register and sends no END, since the registers report the reset.
``abort`` holds the reader window, the rebuild and the decoder in reset. If a job is running, the
parser replaces any pending command with END 7 and ends the job. While ``cmd_flush`` is asserted
the core side has already dropped the packet, so that END is dropped too. ``cmd_flush`` must
therefore stay high for as long as the queue is flushed. After either reset the parser requests
a drain as soon as ``abort`` is low.

Verification and size
---------------------

The unit bench (``make -C tests/unit/dec``) runs every case in ``tests/cases`` through the front
with the real rebuild unit and macro models. A behavioural input buffer feeds it, and the bench
expands the commands into a history, reverses E8 and compares the result with the expected
output. Every case runs twice in a row, once freely and once with random stalls on both the
input and the command side. Eleven further runs apply ``abort``, ``abort`` with ``cmd_flush``,
``dec_reset`` and ``in_reset`` in the middle of rebuilds, compressed and uncompressed blocks. In
each of them the next job must pass and every input word must be read or drained.

``make -C tests/unit/dec cells`` and ``timing`` synthesize the front with Yosys on ASAP7 RVT SS
cells. The figures below are estimates, because the list macros have typical-only timing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Flops
   * - ``lzxd_bit_reader``
     - 3,261
     - 220
   * - ``lzxd_block_parser`` with its counters
     - 2,022
     - 332
   * - ``lzxd_symbol_decoder`` with three lookups
     - 5,136
     - 475
