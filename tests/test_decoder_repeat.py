"""Repeat_Mode tests of the zdec decoder on hand-made frames, each also read by zstd -d."""

import shutil
import subprocess
from collections import Counter
from typing import List, NamedTuple, Optional, Tuple

import pytest

import zdec

PREDEFINED, RLE, FSE, REPEAT = range(4)
RAW_BLOCK, RLE_BLOCK, COMPRESSED_BLOCK = range(3)
MAGIC = (0xFD2FB528).to_bytes(4, "little")

# Window descriptor exponent 3 gives an 8 KB window, far above any test block.
WINDOW_BYTE = 3 << 3

REPEAT_MESSAGE = r"table: repeat mode without an earlier table in the frame"

# default distributions (Zstandard Compression Format, "Default Distributions")
LITERALS_LENGTH_DEFAULT = [
    4, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 2, 1, 1, 1, 1, 1,
    -1, -1, -1, -1]
OFFSET_DEFAULT = [
    1, 1, 1, 1, 1, 1, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, -1, -1, -1, -1, -1]
MATCH_LENGTH_DEFAULT = [
    1, 4, 3, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, -1, -1,
    -1, -1, -1, -1, -1]


# FSE tables

class Row(NamedTuple):
    symbol: int
    bits: int
    baseline: int


class Coding(NamedTuple):
    """One symbol type's mode in a block, the bytes it adds and the table it leaves."""
    mode: int
    description: bytes
    rows: List[Row]


def decoding_rows(probabilities: List[int], accuracy_log: int) -> List[Row]:
    size = 1 << accuracy_log
    symbols: List[Optional[int]] = [None] * size

    # less-than-one symbols from the top
    high = size - 1
    for symbol, probability in enumerate(probabilities):
        if probability == -1:
            symbols[high] = symbol
            high -= 1

    # spread
    step = (size >> 1) + (size >> 3) + 3
    position = 0
    for symbol, probability in enumerate(probabilities):
        for _ in range(max(probability, 0)):
            symbols[position] = symbol
            position = (position + step) % size
            while position > high:
                position = (position + step) % size
    assert position == 0

    # shares, the lowest states of a symbol taking double width
    bits = [accuracy_log] * size
    baselines = [0] * size
    for symbol, probability in enumerate(probabilities):
        if probability <= 0:
            continue
        states = [state for state in range(size) if symbols[state] == symbol]
        shares = 1
        while shares < probability:
            shares *= 2
        width = (size // shares).bit_length() - 1
        doubles = shares - probability
        baseline = 0
        for index in list(range(doubles, probability)) + list(range(doubles)):
            state = states[index]
            bits[state] = width + 1 if index < doubles else width
            baselines[state] = baseline
            baseline += 1 << bits[state]
        assert baseline == size
    return [Row(symbols[state], bits[state], baselines[state]) for state in range(size)]


def description(probabilities: List[int], accuracy_log: int) -> bytes:
    total = 1 << accuracy_log
    assert sum(1 if probability == -1 else probability for probability in probabilities) == total
    value = accuracy_log - 5
    position = 4

    def put(field: int, bits: int) -> None:
        nonlocal value, position
        value |= field << position
        position += bits

    allocated = 0
    symbol = 0
    while symbol < len(probabilities):
        probability = probabilities[symbol]
        largest = total - allocated + 1
        width = largest.bit_length()
        short_values = (1 << width) - 1 - largest
        field = probability + 1
        if field < short_values:
            put(field, width - 1)
        elif field < 1 << (width - 1):
            put(field, width)
        else:
            put(field + short_values, width)
        allocated += 1 if probability == -1 else probability
        symbol += 1

        # zero runs
        if probability == 0:
            run = 0
            while symbol + run < len(probabilities) and probabilities[symbol + run] == 0:
                run += 1
            symbol += run
            while run >= 3:
                put(3, 2)
                run -= 3
            put(run, 2)
    return value.to_bytes((position + 7) // 8, "little")


def fse(probabilities: List[int], accuracy_log: int) -> Coding:
    return Coding(FSE, description(probabilities, accuracy_log),
                  decoding_rows(probabilities, accuracy_log))


def rle(symbol: int) -> Coding:
    return Coding(RLE, bytes([symbol]), [Row(symbol, 0, 0)])


def repeat(previous: Coding) -> Coding:
    return Coding(REPEAT, b"", previous.rows)


PREDEFINED_LITERALS_LENGTH = Coding(PREDEFINED, b"", decoding_rows(LITERALS_LENGTH_DEFAULT, 6))
PREDEFINED_OFFSET = Coding(PREDEFINED, b"", decoding_rows(OFFSET_DEFAULT, 5))
PREDEFINED_MATCH_LENGTH = Coding(PREDEFINED, b"", decoding_rows(MATCH_LENGTH_DEFAULT, 6))


# sequences section

def choose_states(rows: List[Row], codes: List[int]) -> Tuple[int, List[Tuple[int, int]]]:
    """First state and the (value, bits) updates that make the table decode codes in order.

    We walk back from the last code, because the rows of one symbol split the state range
    between them, so exactly one row of each symbol leads to any given next state.
    """
    state = next(index for index, row in enumerate(rows) if row.symbol == codes[-1])
    updates: List[Tuple[int, int]] = []
    for code in reversed(codes[:-1]):
        for index, row in enumerate(rows):
            if row.symbol == code and row.baseline <= state < row.baseline + (1 << row.bits):
                updates.append((state - row.baseline, row.bits))
                state = index
                break
        else:
            raise AssertionError(f"code {code} is not in the table")
    return state, updates[::-1]


def backward(fields: List[Tuple[int, int]]) -> bytes:
    """Pack (value, bits) fields so that a backward reader meets them in list order."""
    value = 1
    for field, bits in fields:
        value = (value << bits) | field
    return value.to_bytes((value.bit_length() + 7) // 8, "little")


def sequences_section(sequences: List[Tuple[int, int, int]], literals_length: Coding,
                      offset: Coding, match_length: Coding) -> bytes:
    """Sequences of (literal length 0..15, offset above 0, match length 3..34), so the
    length codes carry no extra bits and every offset value is a new offset."""
    if not sequences:
        return b"\x00"
    assert 0 < len(sequences) < 128
    literals_codes, offset_codes, match_codes, offset_extras = [], [], [], []
    for literal_length, distance, match_length_value in sequences:
        assert 0 <= literal_length <= 15 and 3 <= match_length_value <= 34 and distance > 0
        offset_value = distance + 3
        code = offset_value.bit_length() - 1
        literals_codes.append(literal_length)
        match_codes.append(match_length_value - 3)
        offset_codes.append(code)
        offset_extras.append((offset_value - (1 << code), code))

    literals_state, literals_updates = choose_states(literals_length.rows, literals_codes)
    offset_state, offset_updates = choose_states(offset.rows, offset_codes)
    match_state, match_updates = choose_states(match_length.rows, match_codes)

    def accuracy(coding: Coding) -> int:
        return len(coding.rows).bit_length() - 1

    fields = [(literals_state, accuracy(literals_length)), (offset_state, accuracy(offset)),
              (match_state, accuracy(match_length))]
    for index in range(len(sequences)):
        fields.append(offset_extras[index])
        if index < len(sequences) - 1:
            fields += [literals_updates[index], match_updates[index], offset_updates[index]]

    modes = (literals_length.mode << 6) | (offset.mode << 4) | (match_length.mode << 2)
    tables = literals_length.description + offset.description + match_length.description
    return bytes([len(sequences), modes]) + tables + backward(fields)


def raw_literals(data: bytes) -> bytes:
    if len(data) < 32:
        return bytes([len(data) << 3]) + data
    assert len(data) < 4096
    return bytes([(1 << 2) | ((len(data) & 15) << 4), len(data) >> 4]) + data


# frames

class FrameWriter:
    """Windowed frame without checksum, with the content it must decode to."""

    def __init__(self) -> None:
        self.blocks: List[Tuple[int, int, bytes]] = []
        self.content = bytearray()

    def raw(self, data: bytes) -> "FrameWriter":
        self.blocks.append((RAW_BLOCK, len(data), data))
        self.content += data
        return self

    def rle(self, byte: int, count: int) -> "FrameWriter":
        self.blocks.append((RLE_BLOCK, count, bytes([byte])))
        self.content += bytes([byte]) * count
        return self

    def compressed(self, literals: bytes, sequences: List[Tuple[int, int, int]],
                   literals_length: Coding = PREDEFINED_LITERALS_LENGTH,
                   offset: Coding = PREDEFINED_OFFSET,
                   match_length: Coding = PREDEFINED_MATCH_LENGTH) -> "FrameWriter":
        body = raw_literals(literals) + sequences_section(sequences, literals_length, offset,
                                                          match_length)
        self.blocks.append((COMPRESSED_BLOCK, len(body), body))

        # expected content
        used = 0
        for literal_length, distance, match_length_value in sequences:
            self.content += literals[used:used + literal_length]
            used += literal_length
            for _ in range(match_length_value):
                self.content.append(self.content[-distance] if distance <= len(self.content) else 0)
        self.content += literals[used:]
        return self

    def frame(self) -> bytes:
        data = MAGIC + bytes([0, WINDOW_BYTE])
        for index, (kind, size, body) in enumerate(self.blocks):
            last = index == len(self.blocks) - 1
            data += (int(last) | (kind << 1) | (size << 3)).to_bytes(3, "little") + body
        return data


@pytest.fixture(scope="session")
def zstd() -> str:
    path = shutil.which("zstd")
    if path is None:
        pytest.fail("zstd command-line tool not found, so the repeat tests cannot run")
    return path


def zstd_decode(zstd_path: str, data: bytes) -> Optional[bytes]:
    result = subprocess.run([zstd_path, "-q", "-d", "-c"], input=data, capture_output=True)
    return result.stdout if result.returncode == 0 else None


def check_decodes(zstd_path: str, writer: FrameWriter, repeats: int) -> None:
    frame = writer.frame()
    features: Counter = Counter()
    assert zdec.decompress(frame, features=features) == bytes(writer.content)
    assert zstd_decode(zstd_path, frame) == bytes(writer.content), "zstd disagrees"
    for code in ("literals length", "offset", "match length"):
        assert features[f"{code} repeat"] == repeats, code


# tables and sequences

# literals length codes 0, 3, 4 and 5, one of them below one
LITERALS_LENGTH_FSE = fse([10, 0, 0, 12, -1, 9], 5)
# offset codes 2 to 4, distances 1 to 28
OFFSET_FSE = fse([0, 0, 14, 10, 8], 5)
# match lengths 3 to 8
MATCH_LENGTH_FSE = fse([20, 16, 12, 8, 6, 2], 6)

# a second set over other codes: literal lengths 0 to 2, distances 1 to 12, match lengths 3 and 6
LITERALS_LENGTH_OTHER = fse([-1, 15, 16], 5)
OFFSET_OTHER = fse([0, 0, 16, 16], 5)
MATCH_LENGTH_OTHER = fse([8, 0, 0, 24], 5)

LITERALS = b"kaunas slice, three lanes"
FIRST = [(5, 3, 8), (3, 8, 4), (0, 13, 6), (4, 2, 3), (5, 20, 7), (0, 1, 5)]
SECOND = [(0, 1, 5), (4, 25, 3), (3, 6, 8), (5, 14, 4), (0, 2, 6), (3, 28, 3), (4, 9, 7)]
THIRD = [(3, 16, 6), (5, 4, 5), (0, 11, 3), (4, 27, 8)]
OTHER = [(1, 2, 3), (2, 9, 6), (0, 4, 6), (1, 11, 3), (2, 1, 6), (1, 10, 3), (0, 3, 3)]


def fse_codings() -> Tuple[Coding, Coding, Coding]:
    return LITERALS_LENGTH_FSE, OFFSET_FSE, MATCH_LENGTH_FSE


def repeated(codings: Tuple[Coding, ...]) -> Tuple[Coding, ...]:
    return tuple(repeat(coding) for coding in codings)


# valid frames

def test_repeat_after_fse(zstd):
    writer = FrameWriter()
    writer.compressed(LITERALS, FIRST, *fse_codings())
    writer.compressed(LITERALS[:21], SECOND, *repeated(fse_codings()))
    check_decodes(zstd, writer, 1)


def test_repeat_after_rle(zstd):
    # literal length 4, offset code 2 and match length 6 in every sequence
    codings = (rle(4), rle(2), rle(3))
    writer = FrameWriter()
    writer.compressed(b"abcdefghijklmnop", [(4, 4, 6), (4, 1, 6), (4, 3, 6)], *codings)
    writer.compressed(b"ABCDEFGHI", [(4, 2, 6), (4, 4, 6)], *repeated(codings))
    check_decodes(zstd, writer, 1)


def test_repeat_after_predefined(zstd):
    codings = (PREDEFINED_LITERALS_LENGTH, PREDEFINED_OFFSET, PREDEFINED_MATCH_LENGTH)
    writer = FrameWriter()
    writer.compressed(LITERALS, FIRST, *codings)
    writer.compressed(LITERALS[3:], SECOND, *repeated(codings))
    check_decodes(zstd, writer, 1)


def test_repeat_after_mixed_modes(zstd):
    # Each code keeps the table of its own mode.
    codings = (LITERALS_LENGTH_FSE, rle(2), PREDEFINED_MATCH_LENGTH)
    writer = FrameWriter()
    writer.compressed(LITERALS, [(5, 3, 8), (3, 4, 4), (0, 1, 6), (4, 2, 3)], *codings)
    writer.compressed(LITERALS, [(0, 4, 5), (4, 1, 3), (3, 3, 8), (5, 2, 7)], *repeated(codings))
    check_decodes(zstd, writer, 1)


def test_repeat_through_two_blocks(zstd):
    writer = FrameWriter()
    writer.compressed(LITERALS, FIRST, *fse_codings())
    writer.compressed(LITERALS[:21], SECOND, *repeated(fse_codings()))
    writer.compressed(LITERALS[5:], THIRD, *repeated(fse_codings()))
    check_decodes(zstd, writer, 2)


def test_repeat_takes_newest_table(zstd):
    others = (LITERALS_LENGTH_OTHER, OFFSET_OTHER, MATCH_LENGTH_OTHER)
    writer = FrameWriter()
    writer.compressed(LITERALS, FIRST, *fse_codings())
    writer.compressed(LITERALS, OTHER[:4], *others)
    writer.compressed(LITERALS, OTHER[4:], *repeated(others))
    check_decodes(zstd, writer, 1)


BETWEEN = {
    "raw block": lambda writer: writer.raw(b"raw block between"),
    "RLE block": lambda writer: writer.rle(0x5A, 40),
    "raw and RLE blocks": lambda writer: writer.raw(b"0123456789").rle(0x20, 7),
    "compressed block without sequences": lambda writer: writer.compressed(b"literals only", []),
}


@pytest.mark.parametrize("between", BETWEEN)
def test_repeat_across_blocks_without_tables(zstd, between):
    # Raw, RLE and sequence-free blocks leave the tables of the block before them.
    writer = FrameWriter()
    writer.compressed(LITERALS, FIRST, *fse_codings())
    BETWEEN[between](writer)
    writer.compressed(LITERALS[:21], SECOND, *repeated(fse_codings()))
    check_decodes(zstd, writer, 1)


# repeats without a table

REPEATED_CODE = {
    "literals length": (repeat(PREDEFINED_LITERALS_LENGTH), PREDEFINED_OFFSET,
                        PREDEFINED_MATCH_LENGTH),
    "offset": (PREDEFINED_LITERALS_LENGTH, repeat(PREDEFINED_OFFSET), PREDEFINED_MATCH_LENGTH),
    "match length": (PREDEFINED_LITERALS_LENGTH, PREDEFINED_OFFSET,
                     repeat(PREDEFINED_MATCH_LENGTH)),
}

BEFORE = {
    "nothing": lambda writer: writer,
    "raw block": lambda writer: writer.raw(b"raw block first, no tables"),
    "compressed block without sequences": lambda writer: writer.compressed(b"no tables yet", []),
}


@pytest.mark.parametrize("before", BEFORE)
@pytest.mark.parametrize("code", REPEATED_CODE)
def test_repeat_without_table_rejected(zstd, code, before):
    # The same block decodes once a predefined block comes first, so only the table is missing.
    codings = REPEATED_CODE[code]
    valid = FrameWriter().compressed(LITERALS, FIRST)
    BEFORE[before](valid)
    valid.compressed(LITERALS[:21], SECOND, *codings)
    frame = valid.frame()
    assert zdec.decompress(frame) == bytes(valid.content)
    assert zstd_decode(zstd, frame) == bytes(valid.content)

    writer = BEFORE[before](FrameWriter())
    writer.compressed(LITERALS, SECOND, *codings)
    frame = writer.frame()
    with pytest.raises(zdec.FormatError, match=rf"block \d: sequences section: {code} {REPEAT_MESSAGE}"):
        zdec.decompress(frame)
    assert zstd_decode(zstd, frame) is None, "zstd accepts a repeat without a table"


def test_repeat_in_next_frame_rejected(zstd):
    # Tables never pass from one frame to the next.
    first = FrameWriter().compressed(LITERALS, FIRST, *fse_codings())
    second = FrameWriter().compressed(LITERALS, SECOND, *repeated(fse_codings()))
    assert zdec.decompress(first.frame()) == bytes(first.content)

    stream = first.frame() + second.frame()
    with pytest.raises(zdec.FormatError,
                       match=rf"frame 2 at byte {len(first.frame())}: block 1: sequences section: "
                             rf"literals length {REPEAT_MESSAGE}"):
        zdec.decompress(stream)
    assert zstd_decode(zstd, stream) is None, "zstd accepts a repeat across frames"
