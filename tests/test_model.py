"""Tests of the reference model, the encoder, the generated cases and the cross-checks."""

import random
import struct
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import crosscheck  # noqa: E402
import gen_cases  # noqa: E402
from lzx_encoder import BitWriter, Encoder, canonical_codes, compress, limited_lengths  # noqa: E402
from lzxd_model import (  # noqa: E402
    BAD_BLOCK_TYPE, BAD_OFFSET, BAD_TREE, CABINET, EMPTY_TREE, EXTRA_BITS, IMAGE, INPUT_ENDED,
    LENGTH_SYMBOLS, MAIN_SYMBOLS, OK, OVERRUN, POSITION_BASE, decode, e8_forward, e8_reverse,
    read_case,
)

WORK = ROOT / "build" / "model" / "pytest"


@pytest.fixture(scope="module")
def work():
    crosscheck.require_tools()
    WORK.mkdir(parents=True, exist_ok=True)
    return WORK


def random_data(rng, size):
    kind = rng.choice(["random", "program", "zeros", "runs"])
    if kind == "random":
        return rng.randbytes(size)
    if kind == "program":
        return gen_cases.program_like(rng, size)
    if kind == "zeros":
        return bytes(size)
    data = bytearray()
    while len(data) < size:
        data += bytes([rng.randrange(256)]) * rng.randint(1, 300)
    return bytes(data[:size])


def random_layout(rng, size, largest):
    layout = []
    while size:
        block = min(size, rng.randint(1, largest))
        layout.append((rng.choice(["verbatim", "aligned", "uncompressed"]), block))
        size -= block
    return layout


# Tables

def test_position_slots():
    assert len(POSITION_BASE) == 30
    assert POSITION_BASE[:12] == [0, 1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 48]
    assert POSITION_BASE[29] == 24576 and EXTRA_BITS[29] == 13
    assert POSITION_BASE[29] + (1 << EXTRA_BITS[29]) - 1 - 2 == 32765


def test_limited_lengths():
    rng = random.Random(1)
    for limit, count in ((7, 100), (15, 20), (16, 496)):
        weights = [rng.choice([0, 1, 2, 10**rng.randint(0, 30)]) for _ in range(count)]
        lengths = limited_lengths(weights, limit)
        assert max(lengths) <= limit
        assert sum(2.0 ** -length for length in lengths if length) == pytest.approx(1.0)
        assert all((weight > 0) == (length > 0) for weight, length in zip(weights, lengths))
        assert canonical_codes(lengths) is not None


def test_e8_inverse():
    rng = random.Random(2)
    for size in (1, 1000, 0x100000, 12000000, 0x7FFFFFFF, 0x80000010, 0xFFFFFFFF):
        data = bytearray(rng.randbytes(70000))
        for _ in range(6000):
            data[rng.randrange(len(data))] = 0xE8
        assert e8_reverse(e8_forward(bytes(data), size), size) == bytes(data)


# Round trips

@pytest.mark.parametrize("seed", range(12))
def test_round_trip_cabinet(seed):
    rng = random.Random(100 + seed)
    data = random_data(rng, rng.choice([1, 17, 900, 5000, 33000, 70001]))
    layout = random_layout(rng, len(data), 25000)
    e8_size = rng.choice([None, 0, 12000000, len(data), 0x90000000])
    encoded = compress(data, CABINET, layout, e8_size=e8_size, deep=rng.random() < 0.3)
    assert decode(encoded.stream, len(data), CABINET) == (data, OK)


@pytest.mark.parametrize("seed", range(8))
def test_round_trip_image(seed):
    rng = random.Random(200 + seed)
    data = random_data(rng, rng.choice([1, 11, 400, 6000, 32768]))
    layout = random_layout(rng, len(data), 32768)
    encoded = compress(data, IMAGE, layout, deep=rng.random() < 0.3)
    assert decode(encoded.stream, len(data), IMAGE) == (data, OK)


@pytest.mark.parametrize("framing", [CABINET, IMAGE])
def test_round_trip_tokens(framing):
    rng = random.Random(3)
    tokens = [rng.randrange(256) for _ in range(40)]
    position = 40
    offsets = [1]
    while position < 30000:
        if rng.random() < 0.3:
            tokens.append(rng.randrange(256))
            position += 1
            continue
        offset = rng.choice(offsets[-3:]) if rng.random() < 0.4 else rng.randint(1, min(position, 32765))
        offsets.append(offset)
        length = rng.randint(2, min(257, 32768 - position)) if position < 32766 else 2
        tokens.append((length, offset))
        position += length
    encoder = Encoder(framing, e8_size=None)
    encoder.block("aligned", tokens=tokens[:len(tokens) // 2])
    encoder.block("verbatim", tokens=tokens[len(tokens) // 2:], deep=True)
    encoded = encoder.finish()
    assert decode(encoded.stream, len(encoded.output), framing) == (encoded.output, OK)


def test_odd_length_and_trailing_bytes():
    data = gen_cases.program_like(random.Random(4), 3000)
    encoded = compress(data, CABINET, [("uncompressed", 1001)] + [("verbatim", 1999)])
    assert decode(encoded.stream + b"\x5a", len(data)) == (data, OK)
    assert decode(encoded.stream + bytes(64), len(data)) == (data, OK)


# Errors

def raw_stream(write):
    writer = BitWriter()
    write(writer)
    writer.align()
    return bytes(writer.data)


def pretree(writer, lengths):
    for symbol in range(20):
        writer.bits(lengths.get(symbol, 0), 4)


@pytest.mark.parametrize("block_type", [0, 4, 5, 6, 7])
def test_bad_block_type(block_type):
    stream = raw_stream(lambda writer: (writer.bits(0, 1), writer.bits(block_type, 3), writer.bits(10, 24)))
    assert decode(stream, 10)[1] == BAD_BLOCK_TYPE
    image = raw_stream(lambda writer: (writer.bits(block_type, 3), writer.bits(1, 1)))
    assert decode(image, 10, IMAGE)[1] == BAD_BLOCK_TYPE


def test_bad_pretree():
    def write(writer):
        writer.bits(0, 1)
        writer.bits(1, 3)
        writer.bits(10, 24)
        pretree(writer, {0: 1, 1: 1, 2: 1})
    assert decode(raw_stream(write), 10)[1] == BAD_TREE


def test_incomplete_main_tree():
    lengths = [0] * MAIN_SYMBOLS
    lengths[0x41] = 1
    encoder = Encoder(CABINET)
    encoder.block("verbatim", tokens=[0x41] * 4, main_lengths=lengths)
    assert decode(encoder.finish().stream, 4)[1] == BAD_TREE


def test_bad_main_tree_then_input_ended():
    # One main length of 1 is an incomplete tree, but the stream ends inside the length
    # tree's lengths, where both trees are checked.
    def write(writer):
        writer.bits(0, 1)
        writer.bits(1, 3)
        writer.bits(10, 24)
        pretree(writer, {0: 2, 16: 2, 17: 2, 18: 2})
        writer.bits(1, 2)
        for _ in range(5):
            writer.bits(3, 2)
            writer.bits(31, 5)
        pretree(writer, {0: 2, 16: 2, 17: 2, 18: 2})
        for run in [31, 31, 31, 31, 16]:
            writer.bits(3, 2)
            writer.bits(run, 5)
        pretree(writer, {0: 2, 16: 2, 17: 2, 18: 2})
    assert decode(raw_stream(write), 10)[1] == INPUT_ENDED


def test_pretree_run_past_end():
    def write(writer):
        writer.bits(0, 1)
        writer.bits(1, 3)
        writer.bits(10, 24)
        pretree(writer, {0: 1, 18: 1})
        for _ in range(5):
            writer.bits(1, 1)
            writer.bits(31, 5)
        writer.bits(1, 1)
        writer.bits(0, 5)
    assert decode(raw_stream(write), 10)[1] == BAD_TREE


def test_pretree_run_value_above_16():
    def write(writer):
        writer.bits(0, 1)
        writer.bits(1, 3)
        writer.bits(10, 24)
        pretree(writer, {17: 1, 19: 1})
        writer.bits(1, 1)
        writer.bits(0, 1)
        writer.bits(0, 1)
    assert decode(raw_stream(write), 10)[1] == BAD_TREE


def test_empty_pretree():
    def write(writer):
        writer.bits(0, 1)
        writer.bits(1, 3)
        writer.bits(10, 24)
        pretree(writer, {})
    assert decode(raw_stream(write), 10)[1] == BAD_TREE


def test_empty_trees_used():
    encoder = Encoder(CABINET)
    encoder.block("verbatim", tokens=[1, 2], main_lengths=[0] * MAIN_SYMBOLS, partial=True)
    assert decode(encoder.finish().stream, 2)[1] == EMPTY_TREE

    encoder = Encoder(CABINET)
    encoder.block("aligned", tokens=list(range(40)) + [(5, 30)], aligned_lengths=[0] * 8, partial=True)
    assert decode(encoder.finish().stream, 45)[1] == EMPTY_TREE

    # An empty tree that is never used is not an error.
    encoder = Encoder(CABINET)
    encoder.block("aligned", tokens=list(range(40)) + [(5, 3)], aligned_lengths=[0] * 8,
                  length_lengths=[0] * LENGTH_SYMBOLS)
    encoded = encoder.finish()
    assert decode(encoded.stream, 45) == (encoded.output, OK)


@pytest.mark.parametrize("recent, offset, status", [
    ((1, 1, 1), 21, BAD_OFFSET),
    ((0, 1, 1), 0, BAD_OFFSET),
    ((40000, 1, 1), 40000, BAD_OFFSET),
    ((32768, 1, 1), 32768, OK),
])
def test_offset_limits(recent, offset, status):
    rng = random.Random(5)
    encoder = Encoder(CABINET)
    size = 20 if offset == 21 else 40001
    encoder.block("uncompressed", data=rng.randbytes(size), recent=recent)
    encoder.block("verbatim", tokens=[(10, offset)], use_repeats=offset != 21)
    encoded = encoder.finish()
    output, result = decode(encoded.stream, size + 10)
    assert result == status
    if status == OK:
        assert output[size:] == output[size - 32768:size - 32768 + 10]


def test_overrun():
    encoder = Encoder(CABINET)
    encoder.block("verbatim", tokens=list(range(30)) + [(20, 30)], size=40)
    assert decode(encoder.finish().stream, 50)[1] == OVERRUN

    encoder = Encoder(CABINET)
    encoder.block("verbatim", tokens=list(range(30)) + [(20, 30)])
    assert decode(encoder.finish().stream, 45)[1] == OVERRUN
    assert decode(encoder.finish().stream, 30)[1] == OK


def test_input_ended():
    data = gen_cases.program_like(random.Random(6), 4000)
    encoded = compress(data, CABINET, [("aligned", 2000), ("uncompressed", 501), ("verbatim", 1499)])
    for cut in range(0, len(encoded.stream) * 4 // 5, 37):
        assert decode(encoded.stream[:cut], len(data))[1] == INPUT_ENDED


def test_flipped_bit_is_detected():
    data = gen_cases.program_like(random.Random(7), 5000)
    encoded = compress(data, CABINET, [("aligned", 5000)], e8_size=12000000)
    assert decode(encoded.stream, len(data)) == (data, OK)
    rng = random.Random(8)
    for _ in range(40):
        damaged = bytearray(encoded.stream)
        damaged[rng.randrange(8, len(damaged) - 8)] ^= 1 << rng.randrange(8)
        assert decode(bytes(damaged), len(data)) != (data, OK)


def test_realignment_is_needed():
    rng = random.Random(9)
    tokens = [rng.randrange(256) for _ in range(100)] + [(257, 100)] * 127 + [(32768 - 100 - 127 * 257, 100)]
    tokens += [rng.randrange(256) for _ in range(50)]
    encoder = Encoder(CABINET)
    encoder.block("verbatim", tokens=tokens)
    encoded = encoder.finish()
    assert encoder.realign_bits and encoder.realign_bits[0] != 0
    assert decode(encoded.stream, len(encoded.output)) == (encoded.output, OK)
    assert decode(encoded.stream, len(encoded.output), IMAGE) != (encoded.output, OK)


# Generated cases

def test_cases_match_generator():
    cases = gen_cases.build_cases()
    assert {case.name for case in cases} == {path.stem for path in (ROOT / "tests" / "cases").glob("*.hex")}
    for case in cases:
        text = (ROOT / "tests" / "cases" / f"{case.name}.hex").read_text()
        assert text == "\n".join(case.hex_lines()) + "\n", f"{case.name}.hex is stale, run tests/gen_cases.py"
        out_size, error, framing, stream, expected = read_case(ROOT / "tests" / "cases" / f"{case.name}.hex")
        output, status = decode(stream, out_size, framing)
        assert status == error
        if error == OK:
            assert output == expected


def test_cases_size():
    cases = gen_cases.build_cases()
    assert sum(case.out_size for case in cases) < 200000


# Cross-checks

def test_cabextract(work):
    lines = crosscheck.check_cabinet(work)
    assert len(lines) == len(crosscheck.CABINET_RUNS)


def test_cabextract_on_cases(work):
    for case in gen_cases.build_cases():
        if case.framing == CABINET and case.error == OK and case.encoded is not None:
            crosscheck.cabextract_check(work, f"case_{case.name}", case.encoded, case.expected)


def test_cabextract_check_fails_on_damage(work):
    data = crosscheck.sample_data(10, 40000)
    encoded = compress(data, CABINET, [("verbatim", 40000)], e8_size=12000000)
    crosscheck.cabextract_check(work, "undamaged", encoded, data)
    damaged = bytearray(encoded.stream)
    damaged[len(damaged) // 2] ^= 0x10
    encoded.stream = bytes(damaged)
    with pytest.raises(crosscheck.CrosscheckError):
        crosscheck.cabextract_check(work, "damaged", encoded, data)


def test_wimlib(work):
    lines = crosscheck.check_image(work)
    assert "LZX chunks decoded" in lines[0]
