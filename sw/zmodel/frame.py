"""Block back end and frame assembly."""

from .codes import LL_SYMBOLS, ML_SYMBOLS, OF_SYMBOLS, INITIAL_HISTORY, ll_code, ml_code, of_code, offset_value
from .fse import LL_MAX_LOG, ML_MAX_LOG, OF_MAX_LOG, normalize, describe, decoding_table, encode_bitstream
from .parser import parse
from .xxh64 import xxh64

MAGIC = bytes([0x28, 0xB5, 0x2F, 0xFD])
FRAME_HEADER_DESCRIPTOR = 0x84
WINDOW_DESCRIPTOR = 0x28
MIN_OBJECT = 4096
MAX_OBJECT = 1 << 20

RAW_BLOCK = 0
COMPRESSED_BLOCK = 2
MODE_RLE = 1
MODE_FSE = 2
MODE_REPEAT = 3

# Cost estimate of a table in 1/16 bits: log2(n) is the bit position of n's leading one plus
# LOG2_FRACTION of the four bits below it, round(16 * log2(1 + m / 16)).
FRACTION_BITS = 4
LOG2_FRACTION = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15)

CODE_TYPES = (("ll", LL_MAX_LOG), ("of", OF_MAX_LOG), ("ml", ML_MAX_LOG))


def block_header(size, block_type, last):
    return ((size << 3) | (block_type << 1) | int(last)).to_bytes(3, "little")


def literals_header(count):
    if count < 32:
        return bytes([count << 3])
    if count < 4096:
        return bytes([0x04 | ((count & 0x0F) << 4), count >> 4])
    return bytes([0x0C | ((count & 0x0F) << 4), (count >> 4) & 0xFF, count >> 12])


def sequences_header(nb_seq, modes):
    if nb_seq < 128:
        count = bytes([nb_seq])
    else:
        count = bytes([0x80 + (nb_seq >> 8), nb_seq & 0xFF])
    return count + bytes([(modes["ll"] << 6) | (modes["of"] << 4) | (modes["ml"] << 2)])


def literals_of(data, block):
    pieces = []
    position = block.start
    for literal_length, match_length, _, _ in block.sequences:
        pieces.append(data[position:position + literal_length])
        position += literal_length + match_length
    pieces.append(data[position:block.close])
    return b"".join(pieces)


def log2_fixed(count):
    """log2 of a normalized count in 1/16 bits."""
    position = count.bit_length() - 1
    mantissa = ((count << FRACTION_BITS) >> position) & ((1 << FRACTION_BITS) - 1)
    return (position << FRACTION_BITS) + LOG2_FRACTION[mantissa]


def sequence_cost(histogram, counts, table_log):
    """Estimated state bits of a block's symbols under a table, in 1/16 bits, initial state included."""
    whole = table_log << FRACTION_BITS
    return whole + sum(count * (whole - log2_fixed(counts[symbol]))
                       for symbol, count in enumerate(histogram) if count)


def can_repeat(histogram, held):
    """True when every symbol present in the block has a nonzero count in the held table."""
    _, counts = held
    return all(symbol < len(counts) and counts[symbol] for symbol, count in enumerate(histogram) if count)


def encode_block(data, block, committed, last, records=None, repeat_tables=False, force=None):
    """Code one block; return (block bytes, committed history after it, trace fields, records after it).

    records maps each code to the held (table_log, counts) that the decoder can repeat, or None.
    force, where given, maps a code to True or False and overrides the repeat decision of a code
    that could repeat; it serves only the check of the estimate.
    """
    records = dict(records) if records else {"ll": None, "of": None, "ml": None}
    raw_size = block.close - block.start
    literals = literals_of(data, block)

    # offset values from the committed history
    history = committed
    offsets = []
    for literal_length, _, distance, _ in block.sequences:
        value, history = offset_value(distance, literal_length, history)
        offsets.append(value)

    # codes and histograms
    codes = []
    histograms = {"ll": [0] * LL_SYMBOLS, "ml": [0] * ML_SYMBOLS, "of": [0] * OF_SYMBOLS}
    ll_histogram, ml_histogram, of_histogram = histograms["ll"], histograms["ml"], histograms["of"]
    for (literal_length, match_length, _, _), value in zip(block.sequences, offsets):
        entry = (ll_code(literal_length), ml_code(match_length), of_code(value))
        ll_histogram[entry[0][0]] += 1
        ml_histogram[entry[1][0]] += 1
        of_histogram[entry[2][0]] += 1
        codes.append(entry)

    nb_seq = len(codes)
    fields = {
        "histograms": histograms,
        "modes": {"ll": None, "of": None, "ml": None},
        "table_logs": {"ll": None, "of": None, "ml": None},
        "normalized": {"ll": None, "of": None, "ml": None},
        "table_descriptions": {"ll": None, "of": None, "ml": None},
        "bitstream": None,
        "compressed_size": None,
        "costs": {"ll": None, "of": None, "ml": None},
    }

    body = None
    if nb_seq:
        # tables
        modes = {}
        tables = {}
        descriptions = []
        for name, max_log in CODE_TYPES:
            histogram = histograms[name]
            present = [symbol for symbol, count in enumerate(histogram) if count]
            if len(present) == 1:
                modes[name] = MODE_RLE
                tables[name] = None
                description = bytes([present[0]])
                fields["modes"][name] = "rle"
                fields["normalized"][name] = present[0]
            else:
                table_log, counts = normalize(histogram, max_log, nb_seq)
                description = describe(counts, table_log)
                held = records[name]
                repeat = False
                if repeat_tables and held is not None and can_repeat(histogram, held):
                    held_cost = sequence_cost(histogram, held[1], held[0])
                    new_cost = (len(description) << (3 + FRACTION_BITS)) + sequence_cost(histogram, counts, table_log)
                    fields["costs"][name] = [held_cost, new_cost]
                    repeat = held_cost <= new_cost
                    if force is not None and name in force:
                        repeat = force[name]
                fields["normalized"][name] = counts
                if repeat:
                    modes[name] = MODE_REPEAT
                    tables[name] = decoding_table(held[1], held[0])
                    description = b""
                    fields["modes"][name] = "repeat"
                    fields["table_logs"][name] = held[0]
                else:
                    modes[name] = MODE_FSE
                    tables[name] = decoding_table(counts, table_log)
                    fields["modes"][name] = "fse"
                    fields["table_logs"][name] = table_log
            fields["table_descriptions"][name] = description.hex()
            descriptions.append(description)

        bitstream = encode_bitstream(codes, tables)
        body = b"".join([literals_header(len(literals)), literals, sequences_header(nb_seq, modes)]
                        + descriptions + [bitstream])
        fields["bitstream"] = bitstream.hex()
        fields["compressed_size"] = len(body)

    # raw fallback
    # A raw block leaves the decoder's tables alone, but a table built for it has replaced the
    # encoder's, so that code can no longer repeat.
    if body is None or len(body) >= raw_size:
        fields["raw"] = True
        emitted = block_header(raw_size, RAW_BLOCK, last) + data[block.start:block.close]
        after = committed
        for name, mode in fields["modes"].items():
            if mode == "fse":
                records[name] = None
    else:
        fields["raw"] = False
        emitted = block_header(len(body), COMPRESSED_BLOCK, last) + body
        after = history
        for name, mode in fields["modes"].items():
            if mode == "fse":
                records[name] = (fields["table_logs"][name], fields["normalized"][name])
            elif mode == "rle":
                records[name] = None
    fields["offsets"] = offsets
    return emitted, after, fields, records


def _check_size(size, allow_any_size):
    if not allow_any_size and not MIN_OBJECT <= size <= MAX_OBJECT:
        raise ValueError(f"object size {size} outside {MIN_OBJECT}..{MAX_OBJECT}")


def _compress(data, allow_any_size, want_trace, repeat_tables):
    data = bytes(data)
    size = len(data)
    _check_size(size, allow_any_size)
    header = MAGIC + bytes([FRAME_HEADER_DESCRIPTOR, WINDOW_DESCRIPTOR]) + size.to_bytes(4, "little")
    pieces = [header]
    trace = []

    blocks = parse(data)
    if not blocks:
        empty = block_header(0, RAW_BLOCK, True)
        pieces.append(empty)
        if want_trace:
            trace.append(_empty_record(empty))

    committed = INITIAL_HISTORY
    records = None
    for index, block in enumerate(blocks):
        last = index == len(blocks) - 1
        emitted, after, fields, records = encode_block(data, block, committed, last, records, repeat_tables)
        pieces.append(emitted)
        if want_trace:
            trace.append(_record(index, block, size, last, committed, emitted, fields))
        committed = after

    pieces.append((xxh64(data) & 0xFFFFFFFF).to_bytes(4, "little"))
    return b"".join(pieces), trace


def _record(index, block, size, last, committed, emitted, fields):
    sequences = [
        {"ll": literal_length, "ml": match_length, "distance": distance, "spec_ov": spec_ov, "ov": value}
        for (literal_length, match_length, distance, spec_ov), value in zip(block.sequences, fields["offsets"])
    ]
    return {
        "index": index,
        "start": block.start,
        "close": block.close,
        "end_cap": min(block.start + 8192, size),
        "last": last,
        "sequences": sequences,
        "spec_history": list(block.spec_history),
        "committed_history": list(committed),
        "literals": (block.close - block.start) - sum(match_length for _, match_length, _, _ in block.sequences),
        "histograms": fields["histograms"],
        "modes": fields["modes"],
        "table_logs": fields["table_logs"],
        "normalized": fields["normalized"],
        "table_descriptions": fields["table_descriptions"],
        "bitstream": fields["bitstream"],
        "compressed_size": fields["compressed_size"],
        "costs": fields["costs"],
        "raw": fields["raw"],
        "block": emitted.hex(),
    }


def _empty_record(emitted):
    nothing = {"ll": None, "of": None, "ml": None}
    return {
        "index": 0,
        "start": 0,
        "close": 0,
        "end_cap": 0,
        "last": True,
        "sequences": [],
        "spec_history": list(INITIAL_HISTORY),
        "committed_history": list(INITIAL_HISTORY),
        "literals": 0,
        "histograms": {"ll": [0] * LL_SYMBOLS, "ml": [0] * ML_SYMBOLS, "of": [0] * OF_SYMBOLS},
        "modes": dict(nothing),
        "table_logs": dict(nothing),
        "normalized": dict(nothing),
        "table_descriptions": dict(nothing),
        "bitstream": None,
        "compressed_size": None,
        "costs": dict(nothing),
        "raw": True,
        "block": emitted.hex(),
    }


def compress(data, allow_any_size=False, repeat_tables=True):
    """Zstandard frame of one object."""
    return _compress(data, allow_any_size, False, repeat_tables)[0]


def compress_with_trace(data, allow_any_size=False, repeat_tables=True):
    """Zstandard frame of one object and one trace record per block."""
    return _compress(data, allow_any_size, True, repeat_tables)
