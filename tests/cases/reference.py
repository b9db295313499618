"""Second implementation of the slice's compression rules, kept apart from sw/zmodel for the tests."""

from bisect import bisect_right

MAX_DISTANCE = 32704
BLOCK_SIZE = 8192
MAX_SEQUENCES = 1024
HEAD_COUNT = 8192
MAX_LOG = {"ll": 9, "ml": 9, "of": 8}
SYMBOL_COUNT = {"ll": 36, "ml": 53, "of": 32}
CODE_ORDER = ("ll", "of", "ml")
MODE_FIELD = {"rle": 1, "fse": 2, "repeat": 3}

MAGIC = bytes([0x28, 0xB5, 0x2F, 0xFD])
FRAME_HEADER_DESCRIPTOR = 0x84
WINDOW_DESCRIPTOR = 0x28

LL_BASELINE = list(range(16)) + [16, 18, 20, 22, 24, 28, 32, 40, 48, 64, 128, 256, 512, 1024, 2048, 4096,
                                 8192, 16384, 32768, 65536]
LL_EXTRA = [0] * 16 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16]
ML_BASELINE = list(range(3, 35)) + [35, 37, 39, 41, 43, 47, 51, 59, 67, 83, 99, 131, 259, 515, 1027, 2051, 4099,
                                    8195, 16387, 32771, 65539]
ML_EXTRA = [0] * 32 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 4, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16]


def hash4(word):
    return ((word * 2654435761) & 0xFFFFFFFF) >> 19


def word_at(data, position):
    return int.from_bytes(data[position:position + 4], "little")


# Repeat offsets

def offset_value(distance, literal_length, history):
    r1, r2, r3 = history
    if literal_length > 0:
        if distance == r1:
            return 1
        if distance == r2:
            return 2
        if distance == r3:
            return 3
    else:
        if distance == r2:
            return 1
        if distance == r3:
            return 2
        if distance == r1 - 1:
            return 3
    return distance + 3


def next_history(history, value, literal_length):
    r1, r2, r3 = history
    if value > 3:
        return (value - 3, r1, r2)
    if literal_length == 0:
        if value == 3:
            return (r1 - 1, r1, r2)
        value += 1
    if value == 1:
        return history
    if value == 2:
        return (r2, r1, r3)
    return (r3, r1, r2)


# Match finder

def parse(data, max_distance=MAX_DISTANCE):
    """Greedy parse of one object: a list of blocks, each a dict of start, close, end_cap, sequences
    (as (ll, ml, distance) tuples) and the speculative history at the block's start."""
    size = len(data)
    heads = [None] * HEAD_COUNT
    history = (1, 4, 8)
    blocks = []
    start = 0
    while start < size:
        end = min(start + BLOCK_SIZE, size)
        block = {"start": start, "end_cap": end, "spec_history": history, "sequences": []}
        sequences = block["sequences"]
        literal_length = 0
        position = start
        while position < end:
            stored = None
            if position + 4 <= size:
                index = hash4(word_at(data, position))
                stored = heads[index]
                heads[index] = position & 0xFFFF

            best_length = 0
            best_distance = 0
            if position + 4 <= end:
                limit = min(position, max_distance)
                candidates = [history[0]]
                if stored is not None:
                    candidates.append((position - stored) & 0xFFFF)
                # repeat candidate first, so a tie keeps it
                for distance in candidates:
                    if not 1 <= distance <= limit:
                        continue
                    if data[position:position + 4] != data[position - distance:position - distance + 4]:
                        continue
                    length = 4
                    while position + length < end and data[position + length] == data[position + length - distance]:
                        length += 1
                    if length > best_length:
                        best_length, best_distance = length, distance

            if not best_length:
                literal_length += 1
                position += 1
                continue

            value = offset_value(best_distance, literal_length, history)
            history = next_history(history, value, literal_length)
            sequences.append((literal_length, best_length, best_distance))
            for inside in range(position + 1, position + best_length):
                if inside + 4 <= size:
                    heads[hash4(word_at(data, inside))] = inside & 0xFFFF
            position += best_length
            literal_length = 0
            if len(sequences) == MAX_SEQUENCES:
                break
        block["close"] = position
        blocks.append(block)
        start = position
    return blocks


# Codes

def literal_length_code(value):
    code = bisect_right(LL_BASELINE, value) - 1
    return code, value - LL_BASELINE[code], LL_EXTRA[code]


def match_length_code(value):
    code = bisect_right(ML_BASELINE, value) - 1
    return code, value - ML_BASELINE[code], ML_EXTRA[code]


def offset_code(value):
    code = value.bit_length() - 1
    return code, value - (1 << code), code


def sequence_codes(literal_length, match_length, value):
    return {"ll": literal_length_code(literal_length), "ml": match_length_code(match_length),
            "of": offset_code(value)}


def histograms(coded):
    counts = {kind: [0] * SYMBOL_COUNT[kind] for kind in SYMBOL_COUNT}
    for codes in coded:
        for kind in counts:
            counts[kind][codes[kind][0]] += 1
    return counts


# Normalization

def table_log(max_log, nb_seq):
    return min(max_log, max(5, nb_seq.bit_length()))


def normalize(histogram, max_log, nb_seq):
    present = [symbol for symbol, count in enumerate(histogram) if count]
    log = table_log(max_log, nb_seq)
    size = 1 << log
    factor = ((size - len(present)) * 4096) // nb_seq
    counts = [1 + ((count * factor) >> 12) if count else 0 for count in histogram]
    largest = min(present, key=lambda symbol: (-counts[symbol], symbol))
    counts[largest] += size - sum(counts)
    return log, counts


# FSE tables

class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0
        self.out = bytearray()

    def write(self, value, bits):
        if not 0 <= value < (1 << bits) and not (bits == 0 and value == 0):
            raise ValueError(f"{value} does not fit in {bits} bits")
        self.value |= value << self.count
        self.count += bits
        while self.count >= 8:
            self.out.append(self.value & 0xFF)
            self.value >>= 8
            self.count -= 8

    def finish(self):
        if self.count:
            self.out.append(self.value)
        self.value = 0
        self.count = 0
        return bytes(self.out)


def table_description(counts, log):
    writer = BitWriter()
    writer.write(log - 5, 4)
    remaining = 1 << log
    last = max(symbol for symbol, count in enumerate(counts) if count)
    symbol = 0
    while symbol <= last:
        count = counts[symbol]
        value = count + 1
        maximum = remaining + 1
        bits = maximum.bit_length()
        short = (1 << bits) - 1 - maximum
        if value < short:
            writer.write(value, bits - 1)
        elif value < (1 << (bits - 1)):
            writer.write(value, bits)
        else:
            writer.write(value + short, bits)
        remaining -= count
        symbol += 1

        if count == 0:
            run = 0
            while counts[symbol + run] == 0:
                run += 1
            symbol += run
            while run >= 3:
                writer.write(3, 2)
                run -= 3
            writer.write(run, 2)
    if remaining:
        raise ValueError("counts do not sum to the table size")
    return writer.finish()


def decoding_table(counts, log):
    """Cells of (symbol, number of bits, baseline) by the format's spread and baseline rules."""
    size = 1 << log
    step = (size >> 1) + (size >> 3) + 3
    symbols = [None] * size
    position = 0
    for symbol, count in enumerate(counts):
        for _ in range(count):
            symbols[position] = symbol
            position = (position + step) & (size - 1)
    if position != 0 or None in symbols:
        raise ValueError("spread did not fill the table")

    table = [None] * size
    for symbol, count in enumerate(counts):
        if not count:
            continue
        cells = [cell for cell in range(size) if symbols[cell] == symbol]
        power = 1 << (count - 1).bit_length()
        bits = log - (power.bit_length() - 1)
        doubled = power - count
        baseline = 0
        for cell in cells[doubled:] + cells[:doubled]:
            cell_bits = bits + 1 if cell in cells[:doubled] else bits
            table[cell] = (symbol, cell_bits, baseline)
            baseline += 1 << cell_bits
        if baseline != size:
            raise ValueError("baselines do not cover the table")
    return table


def encode_sequences(coded, tables, logs):
    """Backward encoding of one block's sequences. tables[kind] is a decoding table, or None in RLE mode."""
    ranges = {}
    for kind, table in tables.items():
        if table is not None:
            by_symbol = {}
            for cell, (symbol, bits, baseline) in enumerate(table):
                by_symbol.setdefault(symbol, []).append((baseline, bits, cell))
            ranges[kind] = by_symbol

    writer = BitWriter()

    def extras(codes):
        for kind in ("ll", "ml", "of"):
            writer.write(codes[kind][1], codes[kind][2])

    last = coded[-1]
    extras(last)
    state = {kind: min(cell for _, _, cell in ranges[kind][last[kind][0]]) for kind in ranges}

    for codes in reversed(coded[:-1]):
        for kind in ("of", "ml", "ll"):
            if kind not in ranges:
                continue
            for baseline, bits, cell in ranges[kind][codes[kind][0]]:
                if baseline <= state[kind] < baseline + (1 << bits):
                    writer.write(state[kind] - baseline, bits)
                    state[kind] = cell
                    break
            else:
                raise ValueError(f"no {kind} cell covers state {state[kind]}")
        extras(codes)

    for kind in ("ml", "of", "ll"):
        if kind in ranges:
            writer.write(state[kind], logs[kind])
    writer.write(1, 1)
    return writer.finish()


# Repeat-table estimate

LOG2_FRACTION = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15)


def log2_fixed(value):
    """log2 of a positive integer in sixteenths of a bit."""
    exponent = value.bit_length() - 1
    return (exponent << 4) + LOG2_FRACTION[((value << 4) >> exponent) & 15]


def sequence_cost(histogram, counts, log):
    """Estimated bits of one code's states, in sixteenths, with L bits for the initial state."""
    cost = log << 4
    for symbol, occurrences in enumerate(histogram):
        if occurrences:
            cost += occurrences * ((log << 4) - log2_fixed(counts[symbol]))
    return cost


def repeat_costs(histogram, held, counts, log, description):
    """[held_cost, new_cost], or None when the held table cannot code the block."""
    if held is None:
        return None
    held_log, held_counts = held
    for symbol, occurrences in enumerate(histogram):
        if occurrences and (symbol >= len(held_counts) or not held_counts[symbol]):
            return None
    return [sequence_cost(histogram, held_counts, held_log),
            (len(description) << 7) + sequence_cost(histogram, counts, log)]


def takes_repeat(costs):
    return costs is not None and costs[0] <= costs[1]


def next_records(records, result):
    """Held table of each code after a block. A raw block leaves a code alone unless its build wrote the
    code's table, because only then does the encoder's table stop matching the decoder's."""
    updated = dict(records)
    for kind, mode in result["modes"].items():
        if mode == "repeat" or (result["raw"] and mode == "rle"):
            continue
        if mode == "fse" and not result["raw"]:
            updated[kind] = (result["table_logs"][kind], result["normalized"][kind])
        else:
            updated[kind] = None
    return updated


# Block and frame layout

def literals_header(count):
    if count < 32:
        return bytes([count << 3])
    if count < 4096:
        return bytes([((count & 0xF) << 4) | 0x4, count >> 4])
    return bytes([((count & 0xF) << 4) | 0xC, (count >> 4) & 0xFF, count >> 12])


def sequences_header(nb_seq):
    if nb_seq < 128:
        return bytes([nb_seq])
    return bytes([0x80 + (nb_seq >> 8), nb_seq & 0xFF])


def block_header(last, block_type, size):
    value = int(last) | (block_type << 1) | (size << 3)
    return value.to_bytes(3, "little")


def back_end(data, block, ov_list, records=None):
    """Everything the back end derives for one block from its sequences and committed offset values.
    records holds each code's repeatable table as (log, counts), or None."""
    records = records or {}
    start, close = block["start"], block["close"]
    sequences = block["sequences"]
    coded = [sequence_codes(ll, ml, value) for (ll, ml, _), value in zip(sequences, ov_list)]
    result = {"histograms": histograms(coded), "modes": {}, "table_logs": {}, "normalized": {},
              "table_descriptions": {}, "costs": {}, "bitstream": None, "compressed_size": None}

    literals = bytearray()
    position = start
    for ll, ml, _ in sequences:
        literals += data[position:position + ll]
        position += ll + ml
    literals += data[position:close]
    result["literals"] = len(literals)

    if sequences:
        tables = {}
        logs = {}
        for kind in CODE_ORDER:
            histogram = result["histograms"][kind]
            present = [symbol for symbol, count in enumerate(histogram) if count]
            if len(present) == 1:
                result["modes"][kind] = "rle"
                result["normalized"][kind] = present[0]
                result["table_descriptions"][kind] = bytes([present[0]])
                result["costs"][kind] = None
                tables[kind] = None
                continue

            log, counts = normalize(histogram, MAX_LOG[kind], len(sequences))
            description = table_description(counts, log)
            costs = repeat_costs(histogram, records.get(kind), counts, log, description)
            result["normalized"][kind] = counts[:present[-1] + 1]
            result["costs"][kind] = costs
            if takes_repeat(costs):
                log, counts = records[kind]
                description = b""
                result["modes"][kind] = "repeat"
            else:
                result["modes"][kind] = "fse"
            result["table_logs"][kind] = log
            result["table_descriptions"][kind] = description
            tables[kind] = decoding_table(counts, log)
            logs[kind] = log
        bitstream = encode_sequences(coded, tables, logs)
        modes = (MODE_FIELD[result["modes"]["ll"]] << 6) | (MODE_FIELD[result["modes"]["of"]] << 4) \
            | (MODE_FIELD[result["modes"]["ml"]] << 2)
        body = literals_header(len(literals)) + bytes(literals) + sequences_header(len(sequences)) \
            + bytes([modes]) + b"".join(result["table_descriptions"][kind] for kind in CODE_ORDER) + bitstream
        result["bitstream"] = bitstream
        result["compressed_size"] = len(body)
        result["body"] = body
    result["raw"] = not sequences or result["compressed_size"] >= close - start
    return result


def compress(data, checksum, repeat_tables=True):
    """Whole frame and per-block records. checksum is an XXH64 function taken from outside."""
    blocks = parse(data)
    records = {kind: None for kind in CODE_ORDER}
    committed = (1, 4, 8)
    spec = (1, 4, 8)
    out = bytearray(MAGIC + bytes([FRAME_HEADER_DESCRIPTOR, WINDOW_DESCRIPTOR]) + len(data).to_bytes(4, "little"))
    for index, block in enumerate(blocks):
        last = index == len(blocks) - 1
        block["committed_history"] = committed
        spec_values = []
        values = []
        for ll, _, distance in block["sequences"]:
            spec_value = offset_value(distance, ll, spec)
            spec = next_history(spec, spec_value, ll)
            spec_values.append(spec_value)
            value = offset_value(distance, ll, committed)
            committed = next_history(committed, value, ll)
            values.append(value)
        result = back_end(data, block, values, records)
        if repeat_tables:
            records = next_records(records, result)
        block.update(result)
        block["spec_ov"] = spec_values
        block["ov"] = values
        if result["raw"]:
            committed = block["committed_history"]
            emitted = block_header(last, 0, block["close"] - block["start"]) + data[block["start"]:block["close"]]
        else:
            emitted = block_header(last, 2, len(result["body"])) + result["body"]
        block["block"] = emitted
        out += emitted
    if not blocks:
        out += block_header(True, 0, 0)
    out += (checksum(data) & 0xFFFFFFFF).to_bytes(4, "little")
    return bytes(out), blocks
