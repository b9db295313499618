"""Frame, block, literals and sequences decoding.

Frames are decoded one after another into a single output buffer. A compressed
block first yields its literals, then its sequences are decoded from the backward
bitstream and executed at once against the output, with the repeat offsets, the
last Huffman table and the last three FSE tables carried from block to block.
"""

from collections import Counter
from typing import List, Optional, Tuple

from .bits import BackwardBits
from .checksum import xxh64
from .errors import FormatError
from .fse import (LITERALS_LENGTH_PREDEFINED, MATCH_LENGTH_PREDEFINED, OFFSET_PREDEFINED, Table,
                  build_table, read_distribution, rle_table)
from .huffman import HuffmanTable, decode_stream, read_tree

MAGIC = 0xFD2FB528
SKIPPABLE_MAGIC_MASK = 0xFFFFFFF0
SKIPPABLE_MAGIC = 0x184D2A50
BLOCK_SIZE_MAX = 128 * 1024

# Decoder limits, which the format lets a decoder choose. The whole output is held
# in memory, so the output limit also stops a small frame from expanding without bound.
WINDOW_LIMIT = 1 << 31
OUTPUT_LIMIT = 1 << 28

# code tables (Zstandard Compression Format, "The codes for literals lengths, match lengths, and offsets")
LITERALS_LENGTH_BASELINES = list(range(16)) + [
    16, 18, 20, 22, 24, 28, 32, 40, 48, 64, 128, 256, 512, 1024, 2048, 4096,
    8192, 16384, 32768, 65536]
LITERALS_LENGTH_EXTRA_BITS = [0] * 16 + [
    1, 1, 1, 1, 2, 2, 3, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16]
MATCH_LENGTH_BASELINES = list(range(3, 35)) + [
    35, 37, 39, 41, 43, 47, 51, 59, 67, 83, 99, 131, 259, 515, 1027, 2051,
    4099, 8195, 16387, 32771, 65539]
MATCH_LENGTH_EXTRA_BITS = [0] * 32 + [
    1, 1, 1, 1, 2, 2, 3, 3, 4, 4, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16]

LITERALS_LENGTH_MAX_SYMBOL = 35
MATCH_LENGTH_MAX_SYMBOL = 52
# Offset codes up to 31 are accepted, the largest a 32-bit offset needs.
OFFSET_MAX_SYMBOL = 31
LITERALS_LENGTH_ACCURACY_MAX = 9
MATCH_LENGTH_ACCURACY_MAX = 9
OFFSET_ACCURACY_MAX = 8

MODE_NAMES = ("predefined", "RLE", "FSE", "repeat")


class Cursor:
    """Byte position in the input with bounds-checked reads."""

    def __init__(self, data: bytes, position: int, end: int):
        self.data = data
        self.position = position
        self.end = end

    def remaining(self) -> int:
        return self.end - self.position

    def take(self, count: int, what: str) -> bytes:
        if count > self.end - self.position:
            raise FormatError(f"{what}: truncated, needs {count} bytes but "
                              f"{self.end - self.position} remain")
        start = self.position
        self.position += count
        return self.data[start:self.position]

    def integer(self, count: int, what: str) -> int:
        return int.from_bytes(self.take(count, what), "little")


class FrameState:
    """What one block leaves to the next within a frame."""

    def __init__(self, window_size: int, block_max: int, frame_start: int):
        self.window_size = window_size
        self.block_max = block_max
        self.frame_start = frame_start
        self.repeat_offsets = [1, 4, 8]
        self.huffman: Optional[HuffmanTable] = None
        self.literals_length_table: Optional[Table] = None
        self.offset_table: Optional[Table] = None
        self.match_length_table: Optional[Table] = None


def _expand(table: Table, baselines: List[int], extra_bits: List[int]) -> List[Tuple[int, int, int, int]]:
    """Join each state's code baseline and extra bits to its own next-state fields."""
    rows = []
    for state in range(1 << table.accuracy_log):
        symbol = table.symbols[state]
        rows.append((baselines[symbol], extra_bits[symbol], table.bits[state], table.baselines[state]))
    return rows


# literals section

def decode_literals(block: bytes, state: FrameState, features: Counter) -> Tuple[bytes, int]:
    """Return the block's literals and the size of its literals section."""
    if not block:
        raise FormatError("literals section: truncated, header missing")
    first = block[0]
    literals_type = first & 3
    size_format = (first >> 2) & 3

    # raw and RLE
    if literals_type in (0, 1):
        if size_format in (0, 2):
            header_size, regenerated = 1, first >> 3
        elif size_format == 1:
            header_size = 2
            if len(block) < 2:
                raise FormatError("literals section: truncated header")
            regenerated = (first >> 4) + (block[1] << 4)
        else:
            header_size = 3
            if len(block) < 3:
                raise FormatError("literals section: truncated header")
            regenerated = (first >> 4) + (block[1] << 4) + (block[2] << 12)
        if regenerated > state.block_max:
            raise FormatError(f"literals section: regenerated size {regenerated} exceeds the "
                              f"block maximum {state.block_max}")
        if literals_type == 0:
            features["literals raw"] += 1
            end = header_size + regenerated
            if end > len(block):
                raise FormatError(f"literals section: raw literals truncated, {regenerated} "
                                  f"bytes needed but {len(block) - header_size} remain")
            return block[header_size:end], end
        features["literals RLE"] += 1
        if header_size + 1 > len(block):
            raise FormatError("literals section: truncated, RLE literal byte missing")
        return bytes([block[header_size]]) * regenerated, header_size + 1

    # compressed and treeless
    header_size = (3, 3, 4, 5)[size_format]
    if len(block) < header_size:
        raise FormatError("literals section: truncated header")
    header = int.from_bytes(block[:header_size], "little")
    field_bits = (10, 10, 14, 18)[size_format]
    regenerated = (header >> 4) & ((1 << field_bits) - 1)
    compressed = header >> (4 + field_bits)
    streams = 1 if size_format == 0 else 4
    if regenerated > state.block_max:
        raise FormatError(f"literals section: regenerated size {regenerated} exceeds the "
                          f"block maximum {state.block_max}")
    end = header_size + compressed
    if end > len(block):
        raise FormatError(f"literals section: compressed size {compressed} runs past the "
                          f"block end, {len(block) - header_size} bytes remain")
    if compressed == 0:
        raise FormatError("literals section: compressed size is zero")

    position = header_size
    if literals_type == 2:
        features["literals compressed"] += 1
        try:
            table, used = read_tree(block, position, end)
        except FormatError as error:
            raise FormatError(f"literals section: {error}") from None
        features["Huffman weights FSE" if block[position] < 128 else "Huffman weights direct"] += 1
        state.huffman = table
        position += used
    else:
        features["literals treeless"] += 1
        if state.huffman is None:
            raise FormatError("literals section: treeless literals without an earlier "
                              "Huffman table in the frame")
        table = state.huffman

    if streams == 1:
        features["Huffman 1 stream"] += 1
        literals = decode_stream(table, block[position:end], regenerated,
                                 "literals section: Huffman stream 1 of 1")
        return literals, end

    features["Huffman 4 streams"] += 1
    if regenerated < 6:
        raise FormatError(f"literals section: 4 streams need at least 6 literals, "
                          f"regenerated size is {regenerated}")
    if end - position < 10:
        raise FormatError(f"literals section: 4 streams need at least 10 bytes, "
                          f"{end - position} remain after the tree")
    sizes = [int.from_bytes(block[position + 2 * index:position + 2 * index + 2], "little")
             for index in range(3)]
    position += 6
    last_size = end - position - sum(sizes)
    if last_size < 1:
        raise FormatError(f"literals section: jump table sizes {sizes} leave "
                          f"{last_size} bytes for stream 4")
    sizes.append(last_size)
    share = (regenerated + 3) // 4
    counts = [share, share, share, regenerated - 3 * share]
    parts = []
    for index in range(4):
        parts.append(decode_stream(table, block[position:position + sizes[index]], counts[index],
                                   f"literals section: Huffman stream {index + 1} of 4"))
        position += sizes[index]
    return b"".join(parts), end


# sequences section

def _code_table(mode: int, block: bytes, position: int, previous: Optional[Table],
                predefined: Table, max_symbol: int, max_accuracy: int,
                name: str) -> Tuple[Table, int]:
    if mode == 0:
        return predefined, position
    if mode == 1:
        if position >= len(block):
            raise FormatError(f"{name} table: truncated, RLE symbol missing")
        symbol = block[position]
        if symbol > max_symbol:
            raise FormatError(f"{name} table: RLE symbol {symbol} exceeds the largest "
                              f"code {max_symbol}")
        return rle_table(symbol), position + 1
    if mode == 2:
        probabilities, accuracy_log, used = read_distribution(
            block, position, len(block), max_accuracy, max_symbol, name)
        return build_table(probabilities, accuracy_log), position + used
    if previous is None:
        raise FormatError(f"{name} table: repeat mode without an earlier table in the frame")
    return previous, position


def decode_sequences(block: bytes, position: int, literals: bytes, output: bytearray,
                     state: FrameState, features: Counter) -> None:
    """Decode the sequences section at block[position:] and execute it into output."""
    block_start = len(output)
    if position >= len(block):
        raise FormatError("sequences section: truncated, sequence count missing")
    first = block[position]
    if first < 128:
        count = first
        position += 1
    elif first < 255:
        if position + 2 > len(block):
            raise FormatError("sequences section: truncated sequence count")
        count = ((first - 128) << 8) + block[position + 1]
        position += 2
    else:
        if position + 3 > len(block):
            raise FormatError("sequences section: truncated sequence count")
        count = block[position + 1] + (block[position + 2] << 8) + 0x7F00
        position += 3

    # A zero count ends the section, so any byte after it is rejected. The FSE tables
    # are left as they are, because Repeat_Mode reaches back to the last block with sequences.
    if count == 0:
        features["sequences none"] += 1
        if position != len(block):
            raise FormatError(f"sequences section: {len(block) - position} bytes follow a "
                              f"sequence count of zero")
        output += literals
        return

    if position >= len(block):
        raise FormatError("sequences section: truncated, compression modes missing")
    modes = block[position]
    position += 1
    if modes & 3:
        raise FormatError(f"sequences section: reserved bits of the compression modes byte "
                          f"are {modes & 3}, must be zero")
    literals_length_mode = modes >> 6
    offset_mode = (modes >> 4) & 3
    match_length_mode = (modes >> 2) & 3
    features[f"literals length {MODE_NAMES[literals_length_mode]}"] += 1
    features[f"offset {MODE_NAMES[offset_mode]}"] += 1
    features[f"match length {MODE_NAMES[match_length_mode]}"] += 1

    literals_length_table, position = _code_table(
        literals_length_mode, block, position, state.literals_length_table,
        LITERALS_LENGTH_PREDEFINED, LITERALS_LENGTH_MAX_SYMBOL, LITERALS_LENGTH_ACCURACY_MAX,
        "sequences section: literals length")
    offset_table, position = _code_table(
        offset_mode, block, position, state.offset_table, OFFSET_PREDEFINED,
        OFFSET_MAX_SYMBOL, OFFSET_ACCURACY_MAX, "sequences section: offset")
    match_length_table, position = _code_table(
        match_length_mode, block, position, state.match_length_table,
        MATCH_LENGTH_PREDEFINED, MATCH_LENGTH_MAX_SYMBOL, MATCH_LENGTH_ACCURACY_MAX,
        "sequences section: match length")
    state.literals_length_table = literals_length_table
    state.offset_table = offset_table
    state.match_length_table = match_length_table

    if position >= len(block):
        raise FormatError("sequences section: truncated, bitstream missing")
    reader = BackwardBits(block[position:], "sequences section")
    read = reader.read
    literals_rows = _expand(literals_length_table, LITERALS_LENGTH_BASELINES,
                            LITERALS_LENGTH_EXTRA_BITS)
    match_rows = _expand(match_length_table, MATCH_LENGTH_BASELINES, MATCH_LENGTH_EXTRA_BITS)
    offset_codes = offset_table.symbols
    offset_bits = offset_table.bits
    offset_baselines = offset_table.baselines

    literals_state = read(literals_length_table.accuracy_log)
    offset_state = read(offset_table.accuracy_log)
    match_state = read(match_length_table.accuracy_log)

    offset1, offset2, offset3 = state.repeat_offsets
    literal_position = 0
    literal_total = len(literals)
    history_base = state.frame_start
    window_size = state.window_size
    block_limit = block_start + state.block_max
    last = count - 1
    repeat_counts = [0] * 8

    for index in range(count):
        # decode
        literals_baseline, literals_extra, literals_bits, literals_next = literals_rows[literals_state]
        match_baseline, match_extra, match_bits, match_next = match_rows[match_state]
        offset_code = offset_codes[offset_state]
        offset_value = (1 << offset_code) + read(offset_code)
        match_length = match_baseline + read(match_extra)
        literal_length = literals_baseline + read(literals_extra)
        if index != last:
            literals_state = literals_next + read(literals_bits)
            match_state = match_next + read(match_bits)
            offset_state = offset_baselines[offset_state] + read(offset_bits[offset_state])

        # literals
        if literal_length:
            literal_end = literal_position + literal_length
            if literal_end > literal_total:
                raise FormatError(f"sequences section: sequence {index + 1}: literal length "
                                  f"{literal_length} overruns the literals, "
                                  f"{literal_total - literal_position} of {literal_total} remain")
            output += literals[literal_position:literal_end]
            literal_position = literal_end

        # repeat offsets
        if offset_value > 3:
            offset = offset_value - 3
            offset1, offset2, offset3 = offset, offset1, offset2
        else:
            slot = offset_value if literal_length else offset_value + 1
            repeat_counts[slot if literal_length else slot + 3] += 1
            if slot == 1:
                offset = offset1
            elif slot == 2:
                offset = offset2
                offset1, offset2 = offset2, offset1
            elif slot == 3:
                offset = offset3
                offset1, offset2, offset3 = offset3, offset1, offset2
            else:
                offset = offset1 - 1
                if offset == 0:
                    raise FormatError(f"sequences section: sequence {index + 1}: offset is zero "
                                      f"(first repeat offset minus one with literal length 0)")
                offset1, offset2, offset3 = offset, offset1, offset2

        # match
        position_now = len(output)
        if position_now + match_length > block_limit:
            raise FormatError(f"sequences section: sequence {index + 1}: block decodes to more "
                              f"than the block maximum {state.block_max}")
        history = position_now - history_base
        if offset > history:
            raise FormatError(f"sequences section: sequence {index + 1}: offset {offset} "
                              f"exceeds bytes decoded so far ({history})")
        # An offset equal to Window_Size is accepted because zstd -19 writes such offsets.
        if offset >= window_size:
            if offset > window_size:
                raise FormatError(f"sequences section: sequence {index + 1}: offset {offset} "
                                  f"exceeds the window size {window_size}")
            features["offset equal to window size"] += 1
        start = position_now - offset
        if match_length <= offset:
            output += output[start:start + match_length]
        else:
            pattern = output[start:position_now]
            repeats = match_length // offset + 1
            output += (pattern * repeats)[:match_length]

    reader.finish()
    state.repeat_offsets = [offset1, offset2, offset3]
    for slot, name in ((1, "repeat offset 1"), (2, "repeat offset 2"), (3, "repeat offset 3"),
                       (5, "repeat offset 2 at literal length 0"),
                       (6, "repeat offset 3 at literal length 0"),
                       (7, "repeat offset 1 minus 1 at literal length 0")):
        if repeat_counts[slot]:
            features[name] += repeat_counts[slot]

    # last literals
    if len(output) + literal_total - literal_position > block_limit:
        raise FormatError(f"sequences section: block decodes to more than the block maximum "
                          f"{state.block_max}")
    output += literals[literal_position:]


# frames and blocks

def _frame_header(cursor: Cursor, output_limit: int) -> Tuple[int, Optional[int], bool, bool]:
    """Return (window size, content size or None, single-segment flag, checksum flag)."""
    descriptor = cursor.integer(1, "frame header")
    content_size_flag = descriptor >> 6
    single_segment = (descriptor >> 5) & 1
    if descriptor & 0x08:
        raise FormatError("frame header: reserved bit is set")
    checksum_flag = bool(descriptor & 0x04)
    dictionary_flag = descriptor & 3

    window_size = 0
    if not single_segment:
        window_byte = cursor.integer(1, "frame header: window descriptor")
        window_base = 1 << (10 + (window_byte >> 3))
        window_size = window_base + (window_base >> 3) * (window_byte & 7)

    dictionary_id = cursor.integer((0, 1, 2, 4)[dictionary_flag], "frame header: dictionary ID")
    if dictionary_id:
        raise FormatError(f"frame header: dictionary {dictionary_id} is required, "
                          f"dictionaries are not supported")

    content_size: Optional[int] = None
    field_size = (1 if single_segment else 0, 2, 4, 8)[content_size_flag]
    if field_size:
        content_size = cursor.integer(field_size, "frame header: content size")
        if field_size == 2:
            content_size += 256
    if single_segment:
        window_size = content_size
    if window_size > WINDOW_LIMIT:
        raise FormatError(f"frame header: window size {window_size} exceeds the decoder's "
                          f"limit {WINDOW_LIMIT}")
    if content_size is not None and content_size > output_limit:
        raise FormatError(f"frame header: content size {content_size} exceeds the decoder's "
                          f"output limit {output_limit}")
    return window_size, content_size, bool(single_segment), checksum_flag


def _decode_frame(cursor: Cursor, output: bytearray, output_limit: int, features: Counter) -> None:
    window_size, content_size, single_segment, checksum_flag = _frame_header(cursor, output_limit)
    features["frame single segment" if single_segment else "frame windowed"] += 1
    features["frame checksum" if checksum_flag else "frame no checksum"] += 1
    state = FrameState(window_size, min(window_size, BLOCK_SIZE_MAX), len(output))

    number = 0
    while True:
        number += 1
        try:
            last = _decode_block(cursor, output, state, features)
        except FormatError as error:
            raise FormatError(f"block {number}: {error}") from None
        produced = len(output) - state.frame_start
        if content_size is not None and produced > content_size:
            raise FormatError(f"block {number}: content size exceeded, {produced} bytes decoded "
                              f"but the header gives {content_size}")
        if len(output) > output_limit:
            raise FormatError(f"block {number}: output exceeds the decoder's limit {output_limit}")
        if last:
            break

    produced = len(output) - state.frame_start
    if content_size is not None and produced != content_size:
        raise FormatError(f"content size mismatch, {produced} bytes decoded but the header "
                          f"gives {content_size}")
    if checksum_flag:
        stored = cursor.integer(4, "content checksum")
        actual = xxh64(bytes(output[state.frame_start:])) & 0xFFFFFFFF
        if stored != actual:
            raise FormatError(f"content checksum mismatch, frame has {stored:08x} but the "
                              f"content hashes to {actual:08x}")


def _decode_block(cursor: Cursor, output: bytearray, state: FrameState, features: Counter) -> bool:
    header = cursor.integer(3, "block header")
    last = bool(header & 1)
    block_type = (header >> 1) & 3
    size = header >> 3
    if block_type == 3:
        raise FormatError("block header: reserved block type 3")
    if size > state.block_max:
        raise FormatError(f"block header: block size {size} exceeds the block maximum "
                          f"{state.block_max}")

    if block_type == 0:
        features["block raw"] += 1
        output += cursor.take(size, "raw block")
    elif block_type == 1:
        features["block RLE"] += 1
        output += cursor.take(1, "RLE block") * size
    else:
        features["block compressed"] += 1
        content = cursor.take(size, "compressed block")
        literals, used = decode_literals(content, state, features)
        decode_sequences(content, used, literals, output, state, features)
    return last


def decompress(data: bytes, output_limit: int = OUTPUT_LIMIT,
               features: Optional[Counter] = None) -> bytes:
    """Decode one or more concatenated frames, skipping skippable frames.

    Raises FormatError on any malformed input. When features is given, it counts
    the block, literals and table modes met, for coverage checks.
    """
    data = bytes(data)
    if features is None:
        features = Counter()
    if not data:
        raise FormatError("input is empty, no frame found")
    output = bytearray()
    cursor = Cursor(data, 0, len(data))
    number = 0
    while cursor.remaining():
        number += 1
        start = cursor.position
        try:
            magic = cursor.integer(4, "magic number")
            if magic & SKIPPABLE_MAGIC_MASK == SKIPPABLE_MAGIC:
                features["frame skippable"] += 1
                size = cursor.integer(4, "skippable frame size")
                cursor.take(size, "skippable frame data")
                continue
            if magic != MAGIC:
                raise FormatError(f"bad magic number {magic:08x}")
            _decode_frame(cursor, output, output_limit, features)
        except FormatError as error:
            raise FormatError(f"frame {number} at byte {start}: {error}") from None
        except Exception as error:
            # An unforeseen failure on corrupt input must still surface as a format error.
            raise FormatError(f"frame {number} at byte {start}: malformed data "
                              f"({type(error).__name__}: {error})") from error
    return bytes(output)
