LZX stream format
=================

The engine decodes LZX with a 32 KB window, 30 position slots, 496 main symbols and 249 length
symbols. A job is one stream in one of two framings. Cabinet framing is the folder data of a
Microsoft cabinet (typeCompress 0x0F03), kept as one decoder state across its 32 KB frames. Image
framing is one LZX chunk of a WIM resource, decoded from a reset state. This document is the rule
for both, and ``model/lzxd_model.py`` is its executable form. ``tests/crosscheck.py`` holds the
model against ``cabextract`` and against chunks written by ``wimlib-imagex``.

Bit order
---------

The input is read as 16-bit little-endian units, and each unit is read from bit 15 down to bit 0.
A field of n bits takes the next n bits, the first one as its most significant bit. For example,
the bytes ``12 34 56 78`` form the units 0x3412 and 0x7856, so a 3-bit field at the start reads
001 and the 16 bits after it read 1010 0000 1001 0011 (0xA093).

An input of odd length is read as if one zero byte followed it. Raw bytes of an uncompressed block
are read in stream order, one byte at a time, starting at a unit boundary.

Stream header
-------------

Only cabinet framing has a stream header. It is read once, at the start of the job.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - E8 flag
     - 1
     - 1 turns on E8 reversal
   * - Translation size
     - 32
     - Present only when the flag is 1. Sent as the high 16 bits, then the low 16 bits

Image framing has no header. E8 reversal is always on, with a translation size of 12000000.

Blocks
------

Every block starts with a header. The size counts output bytes.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Field
     - Bits
     - Meaning
   * - Type
     - 3
     - 1 verbatim, 2 aligned offset, 3 uncompressed
   * - Size (cabinet)
     - 24
     - Sent as the high 16 bits, then the low 8 bits
   * - Size (image)
     - 1, or 1 + 16
     - A first bit of 1 means 32768. A first bit of 0 is followed by the size in 16 bits

A size of 0 is legal. The block's aligned tree and code lengths, or its alignment and R
values, are still sent, and the next block header follows them. A block may declare more bytes
than the job still needs, because the job ends when OUT_SIZE bytes exist.

An aligned block then sends the eight aligned-tree lengths, 3 bits each. Verbatim and aligned
blocks then send their code lengths in three runs, each with its own pretree: main symbols 0 to 255,
main symbols 256 to 495, and length symbols 0 to 248. The coded symbols follow until the block's
size is reached.

Trees
-----

Every tree is a canonical Huffman code. Codes are assigned in order of length, and within one
length in order of symbol. A length of 0 means the symbol has no code.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 45

   * - Tree
     - Symbols
     - Longest code
     - Lengths sent as
   * - Main
     - 496
     - 16
     - Deltas through the pretree
   * - Length
     - 249
     - 16
     - Deltas through the pretree
   * - Aligned
     - 8
     - 7
     - 3-bit fields
   * - Pretree
     - 20
     - 15
     - 4-bit fields

A tree must be complete (its codes fill the code space exactly) or empty (every length is 0).
Note that main and length code lengths run from 0 to 16, so they need 5 bits of storage.

The main and length code lengths are zero at the start of a job and are kept from block to block,
because each block sends only the change from the previous lengths. Uncompressed blocks leave them
alone.

Pretree coding
~~~~~~~~~~~~~~

A run of lengths starts with 20 pretree lengths of 4 bits each. Then pretree symbols are decoded
until the run is filled. In the table, ``prev`` is the length that the symbol at the current
position held before this block.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Symbol
     - Extra bits
     - Effect
   * - 0 to 16
     - none
     - One length, (prev − symbol) mod 17
   * - 17
     - 4
     - 4 + extra lengths of 0
   * - 18
     - 5
     - 20 + extra lengths of 0
   * - 19
     - 1, then a pretree symbol v
     - 4 + extra lengths, each (prev − v) mod 17 with prev taken at the first position of the run

For example, a delta of 1 from a previous length of 0 gives (0 − 1) mod 17 = 16. A run may not go
past the end of its range of symbols, and the symbol v after 19 must be 16 or less.

Uncompressed blocks
-------------------

After the block header, 1 to 16 bits are dropped so that the stream sits on a unit boundary. If it
already sits on one, a whole unit of 16 bits is dropped. Then come R0, R1 and R2 as 32-bit
little-endian values (12 bytes), which replace the repeat offsets, and then the block's bytes.
After an odd number of bytes, one pad byte is dropped, so the next block header again starts on a
unit boundary. If the job reaches OUT_SIZE inside the block, nothing more is read.

Matches
-------

A main symbol below 256 is a literal byte. A symbol s of 256 or more is a match, with
``header = (s − 256) & 7`` and ``slot = (s − 256) >> 3``. The match length is header + 2. A header
of 7 is followed by a length-tree symbol, and the length is then 9 plus that symbol, so lengths run
from 2 to 257.

Slots 0, 1 and 2 repeat a recent offset. Every other slot reads a footer and forms a new offset.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Slot
     - Offset
     - Update
   * - 0
     - R0
     - none
   * - 1
     - R1
     - swap R0 and R1
   * - 2
     - R2
     - swap R0 and R2
   * - 3 to 29
     - base[slot] + footer − 2
     - R2 = R1, R1 = R0, R0 = offset

R0, R1 and R2 are 1 at the start of a job. In a verbatim block the footer is ``extra[slot]`` bits.
In an aligned block a slot with 3 or more extra bits sends ``extra − 3`` bits, which are shifted
left by 3, followed by an aligned-tree symbol that gives the low 3 bits. Slots with fewer extra bits
send plain footer bits in both block types. The largest offset that a footer can form is 32765.

.. list-table:: Position slots
   :header-rows: 1

   * - Slot
     - Base
     - Extra
     - Slot
     - Base
     - Extra
     - Slot
     - Base
     - Extra
   * - 0
     - 0
     - 0
     - 10
     - 32
     - 4
     - 20
     - 1024
     - 9
   * - 1
     - 1
     - 0
     - 11
     - 48
     - 4
     - 21
     - 1536
     - 9
   * - 2
     - 2
     - 0
     - 12
     - 64
     - 5
     - 22
     - 2048
     - 10
   * - 3
     - 3
     - 0
     - 13
     - 96
     - 5
     - 23
     - 3072
     - 10
   * - 4
     - 4
     - 1
     - 14
     - 128
     - 6
     - 24
     - 4096
     - 11
   * - 5
     - 6
     - 1
     - 15
     - 192
     - 6
     - 25
     - 6144
     - 11
   * - 6
     - 8
     - 2
     - 16
     - 256
     - 7
     - 26
     - 8192
     - 12
   * - 7
     - 12
     - 2
     - 17
     - 384
     - 7
     - 27
     - 12288
     - 12
   * - 8
     - 16
     - 3
     - 18
     - 512
     - 8
     - 28
     - 16384
     - 13
   * - 9
     - 24
     - 3
     - 19
     - 768
     - 8
     - 29
     - 24576
     - 13

A match copies one byte at a time from ``offset`` bytes back, so an offset smaller than the length
repeats the last ``offset`` bytes. The offset is checked before the copy, against the bytes output
so far in the job and against the window. Matches copy from the history before E8 reversal.

Frames and realignment
----------------------

Output is cut into frames of 32768 bytes, counted from the start of the job. The last frame of a
job holds whatever is left.

In cabinet framing the input is realigned at every frame end. When a literal or match in a verbatim
or aligned block brings the output count to or past a multiple of 32768, the stream skips to the
next unit boundary (0 to 15 bits) before the next code word or block header. A frame that ends
inside the bytes of an uncompressed block causes no skip, because the stream is read by bytes
there. A block can span any number of frames, and its header is not repeated.

Our encoder never writes a match that crosses a frame end, and libmspack (cabextract) rejects
one. The engine decodes such a match and realigns after it, as the model does.

Image framing has no realignment. An image job normally fits in one frame, and a longer one is
decoded by the same rules with E8 reversal per frame.

E8 reversal
-----------

When E8 reversal is on, each frame of the output is scanned after it is decoded. Positions p count
from the start of the job, and the scan stops before the frame's last 10 bytes. At each scanned
position holding 0xE8, the next four bytes are read as a signed little-endian value A, and the
translation size S is also taken as a signed 32-bit value.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Condition
     - Operand written
   * - −p ≤ A < S and A ≥ 0
     - A − p
   * - −p ≤ A < S and A < 0
     - A + S
   * - otherwise
     - A, unchanged

The scan then moves on to p + 5, whether or not the operand changed, so the operand bytes are never
scanned themselves. The scan restarts at the start of every frame. E8 bytes in the last 10 bytes of
a frame, or of the job, are never translated.

For example, with S = 0x100000 and an E8 at p = 12 followed by ``34 12 00 00``, A = 0x1234 and the
output operand is 0x1228 (``28 12 00 00``). If the fourth operand byte is FF instead, A is below −12
and the bytes stay as they are. The operand can lie in the next 16-byte line, so a line's output
depends on bytes that arrive later.

Job end and errors
------------------

A job is complete when OUT_SIZE bytes have been produced. The count is checked after every literal,
match and raw byte, and nothing more is read after it is reached. Input words after that point are
drained without error. The stream is read in order, and the first error ends the job. Only the
status code is specified for a failed job, since the bytes sent before it depend on where the
engine stood.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Code
     - Raised when
   * - 0
     - OUT_SIZE bytes were produced
   * - 1
     - A block type is 0, 4, 5, 6 or 7. The type is checked once the whole block header is read
   * - 2
     - A tree is over-subscribed, or incomplete and not empty, or a pretree is empty. The
       aligned tree is checked after its 8 lengths and each pretree after its 20 lengths. The
       main tree is checked together with the length tree after the length tree's 249 lengths,
       so a stream that ends inside those ends with code 6 even after a bad main tree. An empty pretree
       is an error at once because every run decodes at least one symbol with it. Also raised when a pretree run (17, 18 or 19) goes
       past the end of its range, or the symbol after 19 is above 16, checked once the run's
       extra bits and value symbol are read
   * - 3
     - A code word is needed from an empty tree (main, length or aligned). An empty tree that is
       never used is not an error
   * - 4
     - A match offset is 0, above 32768, or above the number of bytes output so far in the job.
       Checked once every field of the match is read
   * - 5
     - A match is longer than the bytes left in its block, or than OUT_SIZE minus the bytes
       output so far. Checked after code 4
   * - 6
     - A field, code word or raw byte lies past the end of the input (with an odd length
       extended as above). A code word's length is found with zero bits past the end, so a code
       that would need those bits raises 6

Offsets of 0 or above 32765 can only come from the R values of an uncompressed block, and they are
an error only when a match uses them. Code 7 (abort) does not come from the stream. It is set when
a domain reset ends the job, as described with the registers.

Test case files
---------------

``tests/gen_cases.py`` writes each case as ``tests/cases/NAME.hex`` for ``$readmemh``, one 64-bit
word a line after a comment line, and lists the cases in ``tests/cases/index.txt``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Word
     - Contents
   * - 0
     - [63:32] OUT_SIZE, [31:8] number of input words N, [7:4] expected status, [3] framing
       (1 image), [2:0] bytes in the last input word minus 1
   * - 1 to N
     - Input words, stream byte 0 in [7:0]
   * - N + 1 on
     - For status 0 only, the expected output: two words per 16-byte line, low 8 bytes first,
       with unused bytes of the last line zero
