#!/usr/bin/env python3
"""Reference decoder for Tuncurry-LZXD (LZX, 32 KB window, cabinet and image framing)."""

import argparse
import sys

WINDOW_SIZE = 32768
FRAME_SIZE = 32768
NUM_CHARS = 256
NUM_SLOTS = 30
MAIN_SYMBOLS = NUM_CHARS + 8 * NUM_SLOTS
LENGTH_SYMBOLS = 249
ALIGNED_SYMBOLS = 8
PRETREE_SYMBOLS = 20
MIN_MATCH = 2
IMAGE_E8_SIZE = 12000000

VERBATIM = 1
ALIGNED = 2
UNCOMPRESSED = 3

CABINET = "cab"
IMAGE = "image"

# Status codes
OK = 0
BAD_BLOCK_TYPE = 1
BAD_TREE = 2
EMPTY_TREE = 3
BAD_OFFSET = 4
OVERRUN = 5
INPUT_ENDED = 6

EXTRA_BITS = [0, 0, 0, 0] + [(slot - 2) // 2 for slot in range(4, NUM_SLOTS)]
POSITION_BASE = [0]
for _slot in range(NUM_SLOTS - 1):
    POSITION_BASE.append(POSITION_BASE[-1] + (1 << EXTRA_BITS[_slot]))


class LzxdError(Exception):
    def __init__(self, code, message):
        super().__init__(message)
        self.code = code


class BitReader:
    """LZX bit order: 16-bit little-endian units, each read from bit 15 down."""

    def __init__(self, data):
        data = bytes(data)
        if len(data) % 2:
            data += b"\x00"
        self.data = data
        self.total_bits = 8 * len(data)
        swapped = bytearray(len(data))
        swapped[0::2] = data[1::2]
        swapped[1::2] = data[0::2]
        self.swapped = bytes(swapped) + bytes(8)
        self.position = 0

    def peek(self, count):
        byte = self.position >> 3
        window = int.from_bytes(self.swapped[byte:byte + 5], "big")
        return (window >> (40 - (self.position & 7) - count)) & ((1 << count) - 1)

    def skip(self, count):
        if self.position + count > self.total_bits:
            raise LzxdError(INPUT_ENDED, "input ended")
        self.position += count

    def read(self, count):
        if count == 0:
            return 0
        value = self.peek(count)
        self.skip(count)
        return value

    def align(self):
        self.skip(-self.position % 16)

    def read_byte(self):
        assert self.position % 8 == 0
        self.skip(8)
        return self.data[(self.position >> 3) - 1]

    def read_u32(self):
        value = 0
        for index in range(4):
            value |= self.read_byte() << (8 * index)
        return value


class HuffmanTree:
    """Canonical code: shorter codes first, equal lengths in symbol order."""

    def __init__(self, lengths, max_length, name):
        self.name = name
        self.lengths = list(lengths)
        self.max_length = max_length
        self.count = [0] * (max_length + 1)
        for length in self.lengths:
            self.count[length] += 1
        self.empty = self.count[0] == len(self.lengths)

        space = 0
        for length in range(1, max_length + 1):
            space += self.count[length] << (max_length - length)
        if space > (1 << max_length):
            raise LzxdError(BAD_TREE, f"{name} tree over-subscribed")
        if space != (1 << max_length) and not self.empty:
            raise LzxdError(BAD_TREE, f"{name} tree incomplete")

        self.first_code = [0] * (max_length + 2)
        self.base = [0] * (max_length + 2)
        code = 0
        index = 0
        for length in range(1, max_length + 1):
            self.first_code[length] = code
            self.base[length] = index
            code = (code + self.count[length]) << 1
            index += self.count[length]
        self.symbols = sorted(range(len(self.lengths)), key=lambda s: (self.lengths[s], s))
        self.symbols = [s for s in self.symbols if self.lengths[s]]

    def decode(self, reader):
        if self.empty:
            raise LzxdError(EMPTY_TREE, f"empty {self.name} tree used")
        window = reader.peek(self.max_length)
        for length in range(1, self.max_length + 1):
            code = window >> (self.max_length - length)
            delta = code - self.first_code[length]
            if delta < self.count[length]:
                reader.skip(length)
                return self.symbols[self.base[length] + delta]
        raise AssertionError("complete code did not resolve")


def read_lengths(reader, lengths, first, last):
    pretree_lengths = [reader.read(4) for _ in range(PRETREE_SYMBOLS)]
    pretree = HuffmanTree(pretree_lengths, 16, "pretree")

    # An empty pretree is a bad tree once its lengths are read, because every range decodes
    # at least one symbol with it.
    if pretree.empty:
        raise LzxdError(BAD_TREE, "empty pretree")

    index = first
    while index < last:
        symbol = pretree.decode(reader)
        if symbol <= 16:
            lengths[index] = (lengths[index] - symbol) % 17
            index += 1
            continue

        if symbol == 17:
            run = 4 + reader.read(4)
            value = 0
        elif symbol == 18:
            run = 20 + reader.read(5)
            value = 0
        else:
            run = 4 + reader.read(1)
            value_symbol = pretree.decode(reader)
            if value_symbol > 16:
                raise LzxdError(BAD_TREE, "pretree run value above 16")
            value = (lengths[index] - value_symbol) % 17
        if index + run > last:
            raise LzxdError(BAD_TREE, "pretree run past the end of the lengths")
        for position in range(index, index + run):
            lengths[position] = value
        index += run


def to_signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def e8_reverse(data, translation_size):
    """Undo the E8 call translation per 32 KB frame, positions counted from the job start."""
    size = to_signed32(translation_size)
    output = bytearray(data)
    for frame_start in range(0, len(output), FRAME_SIZE):
        frame_end = min(frame_start + FRAME_SIZE, len(output))
        position = frame_start
        while position < frame_end - 10:
            if output[position] != 0xE8:
                position += 1
                continue
            absolute = to_signed32(int.from_bytes(output[position + 1:position + 5], "little"))
            if -position <= absolute < size:
                relative = absolute - position if absolute >= 0 else absolute + size
                output[position + 1:position + 5] = (relative & 0xFFFFFFFF).to_bytes(4, "little")
            position += 5
    return bytes(output)


def e8_forward(data, translation_size):
    """Encoder side of the E8 translation, the inverse of e8_reverse."""
    size = to_signed32(translation_size)
    output = bytearray(data)
    for frame_start in range(0, len(output), FRAME_SIZE):
        frame_end = min(frame_start + FRAME_SIZE, len(output))
        position = frame_start
        while position < frame_end - 10:
            if output[position] != 0xE8:
                position += 1
                continue
            relative = to_signed32(int.from_bytes(output[position + 1:position + 5], "little"))
            if -position <= relative < size:
                if relative < size - position:
                    absolute = relative + position
                else:
                    absolute = relative - size
                output[position + 1:position + 5] = (absolute & 0xFFFFFFFF).to_bytes(4, "little")
            position += 5
    return bytes(output)


class Decoder:
    def __init__(self, stream, out_size, framing=CABINET):
        if framing not in (CABINET, IMAGE):
            raise ValueError(f"unknown framing {framing}")
        if not 1 <= out_size <= 1 << 30:
            raise ValueError("OUT_SIZE must be 1 to 2^30")
        self.reader = BitReader(stream)
        self.out_size = out_size
        self.framing = framing
        self.output = bytearray()
        self.main_lengths = [0] * MAIN_SYMBOLS
        self.length_lengths = [0] * LENGTH_SYMBOLS
        self.recent = [1, 1, 1]
        self.e8_enable = framing == IMAGE
        self.e8_size = IMAGE_E8_SIZE
        self.next_frame = FRAME_SIZE
        self.block_types = []

    def run(self):
        reader = self.reader

        # Stream header
        if self.framing == CABINET:
            self.e8_enable = bool(reader.read(1))
            if self.e8_enable:
                self.e8_size = reader.read(32)

        while len(self.output) < self.out_size:
            block_type = reader.read(3)
            if self.framing == CABINET:
                block_size = reader.read(24)
            elif reader.read(1):
                block_size = 32768
            else:
                block_size = reader.read(16)
            self.block_types.append(block_type)

            if block_type == UNCOMPRESSED:
                self.uncompressed_block(block_size)
            elif block_type in (VERBATIM, ALIGNED):
                self.compressed_block(block_type, block_size)
            else:
                raise LzxdError(BAD_BLOCK_TYPE, f"block type {block_type}")

    def uncompressed_block(self, block_size):
        reader = self.reader

        # Realign by 1 to 16 bits, never 0
        reader.skip(16 - reader.position % 16)
        self.recent = [reader.read_u32() for _ in range(3)]

        for _ in range(block_size):
            if len(self.output) == self.out_size:
                return
            self.output.append(reader.read_byte())
        if len(self.output) == self.out_size:
            return
        if block_size % 2:
            reader.read_byte()

        # Frames that ended inside the raw bytes get no realignment.
        while self.next_frame <= len(self.output):
            self.next_frame += FRAME_SIZE

    def compressed_block(self, block_type, block_size):
        reader = self.reader

        # Trees
        aligned_tree = None
        if block_type == ALIGNED:
            aligned_lengths = [reader.read(3) for _ in range(ALIGNED_SYMBOLS)]
            aligned_tree = HuffmanTree(aligned_lengths, 7, "aligned")
        read_lengths(reader, self.main_lengths, 0, NUM_CHARS)
        read_lengths(reader, self.main_lengths, NUM_CHARS, MAIN_SYMBOLS)
        read_lengths(reader, self.length_lengths, 0, LENGTH_SYMBOLS)

        # The main tree is checked with the length tree, after the length tree's lengths,
        # so a stream that ends inside them ends with code 6 even after a bad main tree.
        main_tree = HuffmanTree(self.main_lengths, 16, "main")
        length_tree = HuffmanTree(self.length_lengths, 16, "length")

        remaining = block_size
        while remaining > 0 and len(self.output) < self.out_size:
            symbol = main_tree.decode(reader)
            if symbol < NUM_CHARS:
                self.output.append(symbol)
                remaining -= 1
            else:
                length, offset = self.decode_match(symbol - NUM_CHARS, length_tree, aligned_tree)
                if offset == 0 or offset > WINDOW_SIZE or offset > len(self.output):
                    raise LzxdError(BAD_OFFSET, f"offset {offset} at output {len(self.output)}")
                if length > remaining or length > self.out_size - len(self.output):
                    raise LzxdError(OVERRUN, f"match of {length} past the block or OUT_SIZE")
                source = len(self.output) - offset
                for index in range(length):
                    self.output.append(self.output[source + index])
                remaining -= length

            # Cabinet frames end on a 16-bit boundary of the input.
            if self.framing == CABINET and len(self.output) >= self.next_frame:
                reader.align()
                self.next_frame = (len(self.output) // FRAME_SIZE + 1) * FRAME_SIZE

    def decode_match(self, symbol, length_tree, aligned_tree):
        reader = self.reader
        length_header = symbol & 7
        slot = symbol >> 3

        length = length_header + MIN_MATCH
        if length_header == 7:
            length += length_tree.decode(reader)

        recent = self.recent
        if slot == 0:
            offset = recent[0]
        elif slot == 1:
            offset = recent[1]
            recent[0], recent[1] = recent[1], recent[0]
        elif slot == 2:
            offset = recent[2]
            recent[0], recent[2] = recent[2], recent[0]
        else:
            extra = EXTRA_BITS[slot]
            if aligned_tree is not None and extra >= 3:
                footer = reader.read(extra - 3) << 3
                footer += aligned_tree.decode(reader)
            else:
                footer = reader.read(extra)
            offset = POSITION_BASE[slot] + footer - 2
            recent[2] = recent[1]
            recent[1] = recent[0]
            recent[0] = offset
        return length, offset

    def finish(self):
        if not self.e8_enable:
            return bytes(self.output)
        return e8_reverse(self.output, self.e8_size)


def decode(stream, out_size, framing=CABINET):
    """Decode one job. Returns (output bytes, status code)."""
    decoder = Decoder(stream, out_size, framing)
    try:
        decoder.run()
        status = OK
    except LzxdError as error:
        status = error.code
    return decoder.finish(), status


def decode_verbose(stream, out_size, framing=CABINET):
    decoder = Decoder(stream, out_size, framing)
    try:
        decoder.run()
        return decoder.finish(), OK, "complete", decoder
    except LzxdError as error:
        return decoder.finish(), error.code, str(error), decoder


def read_case(path):
    """Read a tests/cases .hex file into (out_size, error, framing, stream, expected)."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            words.extend(int(token, 16) for token in line.split())
    header = words[0]
    out_size = header >> 32
    count = (header >> 8) & 0xFFFFFF
    error = (header >> 4) & 0xF
    framing = IMAGE if (header >> 3) & 1 else CABINET
    last_bytes = (header & 7) + 1
    stream = b"".join(word.to_bytes(8, "little") for word in words[1:1 + count])
    stream = stream[:len(stream) - 8 + last_bytes] if count else b""
    expected = None
    if error == OK:
        lines = b"".join(word.to_bytes(8, "little") for word in words[1 + count:])
        expected = lines[:out_size]
    return out_size, error, framing, stream, expected


def main(argv=None):
    parser = argparse.ArgumentParser(description="LZX reference decoder")
    commands = parser.add_subparsers(dest="command", required=True)

    decode_parser = commands.add_parser("decode_file", help="decode one raw LZX stream")
    decode_parser.add_argument("input")
    decode_parser.add_argument("output")
    decode_parser.add_argument("--out-size", type=int, required=True)
    decode_parser.add_argument("--format", choices=[CABINET, IMAGE], default=CABINET)

    case_parser = commands.add_parser("check_case", help="decode a .hex case and compare")
    case_parser.add_argument("cases", nargs="+")

    args = parser.parse_args(argv)

    if args.command == "decode_file":
        with open(args.input, "rb") as handle:
            stream = handle.read()
        output, status, message, decoder = decode_verbose(stream, args.out_size, args.format)
        with open(args.output, "wb") as handle:
            handle.write(output)
        print(f"status {status} ({message}), {len(output)} bytes, {len(decoder.block_types)} blocks")
        return 0 if status == OK else 1

    failures = 0
    for path in args.cases:
        out_size, error, framing, stream, expected = read_case(path)
        output, status = decode(stream, out_size, framing)
        good = status == error and (error != OK or output == expected)
        failures += not good
        print(f"{'PASS' if good else 'FAIL'} {path}: status {status}, expected {error}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
