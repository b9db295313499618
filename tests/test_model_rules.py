"""Every rule of the specification checked on the model's trace, against tests/cases/reference.py.

The trace is taken with repeat-table mode off, so that every code is checked against its own block's table.
tests/test_model_repeat.py checks the frames with the mode on against the reference's whole frame.
"""

import copy

import pytest

import generate
import reference
import zdec
import zmodel

SMALL = [name for name in generate.CATALOG if name not in generate.LARGE]
ALL = SMALL + [pytest.param(name, marks=pytest.mark.slow) for name in generate.LARGE]
KINDS = ("ll", "ml", "of")


@pytest.fixture(scope="session")
def model_run(model_run):
    return lambda name: model_run(name, repeat_tables=False)


def matches(block):
    position = block["start"]
    for sequence in block["sequences"]:
        position += sequence["ll"]
        yield position, sequence
        position += sequence["ml"]


def codes_of(sequence):
    return reference.sequence_codes(sequence["ll"], sequence["ml"], sequence["ov"])


def tables_of(block):
    tables, logs = {}, {}
    for kind in KINDS:
        if block["modes"][kind] == "fse":
            counts = block["normalized"][kind]
            logs[kind] = block["table_logs"][kind]
            tables[kind] = reference.decoding_table(counts, logs[kind])
        else:
            tables[kind] = None
    return tables, logs


# Checks

def check_blocks(data, trace):
    assert trace, "no blocks"
    start = 0
    for index, block in enumerate(trace):
        assert block["index"] == index
        assert block["start"] == start, f"block {index} starts at {block['start']}, previous closed at {start}"
        assert block["end_cap"] == min(start + 8192, len(data)), f"block {index} end_cap {block['end_cap']}"
        assert start < block["close"] <= block["end_cap"], f"block {index} closes at {block['close']}"
        assert len(block["sequences"]) <= 1024, f"block {index} has {len(block['sequences'])} sequences"
        if len(block["sequences"]) == 1024:
            position, last = list(matches(block))[-1]
            assert block["close"] == position + last["ml"], f"block {index} runs past its 1,024th sequence"
        else:
            assert block["close"] == block["end_cap"], f"block {index} closed early at {block['close']}"
        assert block["last"] == (index == len(trace) - 1), f"block {index} Last_Block {block['last']}"
        start = block["close"]
    assert start == len(data), f"blocks end at {start} of {len(data)}"


def check_positions(data, trace):
    for block in trace:
        covered = 0
        end = block["start"]
        for position, sequence in matches(block):
            assert sequence["ll"] >= 0
            covered += sequence["ml"]
            end = position + sequence["ml"]
        assert end <= block["close"], f"block {block['index']} sequences run to {end}"
        assert block["literals"] == block["close"] - block["start"] - covered, \
            f"block {block['index']} literal count {block['literals']}"


def check_candidate_bound(data, trace):
    for block in trace:
        for position, sequence in matches(block):
            limit = min(position, 32704)
            assert 1 <= sequence["distance"] <= limit, \
                f"distance {sequence['distance']} at {position} outside 1..{limit}"


def check_match_lengths(data, trace):
    for block in trace:
        for position, sequence in matches(block):
            length, distance = sequence["ml"], sequence["distance"]
            assert length >= 4, f"match of {length} at {position}"
            assert position + length <= block["end_cap"], f"match at {position} crosses {block['end_cap']}"
            assert data[position:position + length] == data[position - distance:position - distance + length], \
                f"match at {position} of {length} at distance {distance} does not hold"


def check_offset_values(data, trace):
    spec = committed = (1, 4, 8)
    for block in trace:
        assert tuple(block["spec_history"]) == spec, f"block {block['index']} speculative history"
        assert tuple(block["committed_history"]) == committed, f"block {block['index']} committed history"
        start_committed = committed
        for position, sequence in matches(block):
            ll, distance = sequence["ll"], sequence["distance"]
            value = reference.offset_value(distance, ll, spec)
            assert sequence["spec_ov"] == value, f"spec_ov {sequence['spec_ov']} at {position}, expected {value}"
            spec = reference.next_history(spec, value, ll)
            value = reference.offset_value(distance, ll, committed)
            assert sequence["ov"] == value, f"ov {sequence['ov']} at {position}, expected {value}"
            committed = reference.next_history(committed, value, ll)
        if block["raw"]:
            committed = start_committed


def check_histograms(data, trace):
    for block in trace:
        expected = reference.histograms([codes_of(sequence) for sequence in block["sequences"]])
        for kind in KINDS:
            assert list(block["histograms"][kind]) == expected[kind], f"block {block['index']} {kind} histogram"


def check_modes(data, trace):
    for block in trace:
        for kind in KINDS:
            present = sum(1 for count in block["histograms"][kind] if count)
            expected = None if not block["sequences"] else "rle" if present == 1 else "fse"
            assert block["modes"][kind] == expected, \
                f"block {block['index']} {kind} mode {block['modes'][kind]} with {present} symbols"


def normalization_properties(histogram, max_log, nb_seq, log, counts):
    counts = list(counts) + [0] * (len(histogram) - len(counts))
    assert log == min(max_log, max(5, nb_seq.bit_length())), f"table log {log} for nbSeq {nb_seq}"
    assert sum(counts) == 1 << log, f"counts sum to {sum(counts)}, not {1 << log}"
    for symbol, count in enumerate(histogram):
        if count:
            assert counts[symbol] >= 1, f"present symbol {symbol} has count {counts[symbol]}"
        else:
            assert counts[symbol] == 0, f"absent symbol {symbol} has count {counts[symbol]}"
    expected = reference.normalize(histogram, max_log, nb_seq)[1]
    assert counts == expected, f"counts {counts} differ from {expected}"


def check_normalization(data, trace):
    for block in trace:
        nb_seq = len(block["sequences"])
        for kind in KINDS:
            histogram = list(block["histograms"][kind])
            if block["modes"][kind] == "fse":
                normalization_properties(histogram, reference.MAX_LOG[kind], nb_seq,
                                         block["table_logs"][kind], block["normalized"][kind])
                last = max(symbol for symbol, count in enumerate(histogram) if count)
                assert len(block["normalized"][kind]) == last + 1, f"{kind} counts not cut at the last symbol"
            else:
                assert block["table_logs"][kind] is None, f"block {block['index']} {kind} table log without a table"
                if block["modes"][kind] == "rle":
                    assert block["normalized"][kind] == histogram.index(nb_seq), f"{kind} RLE symbol"


def check_table_descriptions(data, trace):
    for block in trace:
        for kind in KINDS:
            written = block["table_descriptions"][kind]
            if block["modes"][kind] == "fse":
                expected = reference.table_description(block["normalized"][kind], block["table_logs"][kind]).hex()
            elif block["modes"][kind] == "rle":
                expected = bytes([block["normalized"][kind]]).hex()
            else:
                continue
            assert written == expected, f"block {block['index']} {kind} description {written}, expected {expected}"


def check_bitstream(data, trace):
    for block in trace:
        if not block["sequences"]:
            assert block["bitstream"] is None
            continue
        tables, logs = tables_of(block)
        expected = reference.encode_sequences([codes_of(sequence) for sequence in block["sequences"]], tables, logs)
        assert block["bitstream"] == expected.hex(), f"block {block['index']} bitstream"


def check_raw_decision(data, trace):
    for block in trace:
        if not block["sequences"]:
            assert block["raw"] and block["compressed_size"] is None, f"block {block['index']} without sequences"
        else:
            expected = block["compressed_size"] >= block["close"] - block["start"]
            assert block["raw"] == expected, \
                f"block {block['index']} raw {block['raw']} with {block['compressed_size']} of " \
                f"{block['close'] - block['start']} bytes"


def check_block_bytes(data, trace):
    for block in trace:
        emitted = bytes.fromhex(block["block"])
        header = int.from_bytes(emitted[:3], "little")
        body = emitted[3:]
        assert header & 1 == block["last"], f"block {block['index']} Last_Block"
        assert header >> 3 == len(body), f"block {block['index']} Block_Size"
        if block["raw"]:
            assert (header >> 1) & 3 == 0, f"block {block['index']} should be Raw_Block"
            assert body == data[block["start"]:block["close"]], f"block {block['index']} raw content"
            continue
        assert (header >> 1) & 3 == 2, f"block {block['index']} should be Compressed_Block"
        assert len(body) == block["compressed_size"], f"block {block['index']} compressed_size"

        literals = bytearray()
        position = block["start"]
        for sequence in block["sequences"]:
            literals += data[position:position + sequence["ll"]]
            position += sequence["ll"] + sequence["ml"]
        literals += data[position:block["close"]]
        modes = 0
        for kind, shift in (("ll", 6), ("of", 4), ("ml", 2)):
            modes |= reference.MODE_FIELD[block["modes"][kind]] << shift
        expected = (reference.literals_header(len(literals)) + literals
                    + reference.sequences_header(len(block["sequences"])) + bytes([modes])
                    + b"".join(bytes.fromhex(block["table_descriptions"][kind]) for kind in reference.CODE_ORDER)
                    + bytes.fromhex(block["bitstream"]))
        assert body == expected, f"block {block['index']} layout"


def check_frame(data, frame, trace):
    header = reference.MAGIC + bytes([0x84, 0x28]) + len(data).to_bytes(4, "little")
    checksum = (zdec.xxh64(data) & 0xFFFFFFFF).to_bytes(4, "little")
    expected = header + b"".join(bytes.fromhex(block["block"]) for block in trace) + checksum
    assert frame == expected, "frame is not the header, the traced blocks and the checksum"


def check_parse(data, trace):
    blocks = reference.parse(data)
    assert len(blocks) == len(trace), f"{len(trace)} blocks, expected {len(blocks)}"
    for block, expected in zip(trace, blocks):
        assert (block["start"], block["close"]) == (expected["start"], expected["close"]), \
            f"block {block['index']} spans {block['start']}..{block['close']}, " \
            f"expected {expected['start']}..{expected['close']}"
        got = [(sequence["ll"], sequence["ml"], sequence["distance"]) for sequence in block["sequences"]]
        for number, (mine, theirs) in enumerate(zip(got, expected["sequences"])):
            assert mine == theirs, f"block {block['index']} sequence {number} is {mine}, expected {theirs}"
        assert len(got) == len(expected["sequences"]), f"block {block['index']} sequence count"


TRACE_CHECKS = [check_blocks, check_positions, check_candidate_bound, check_match_lengths, check_offset_values,
                check_histograms, check_modes, check_normalization, check_table_descriptions, check_bitstream,
                check_raw_decision, check_block_bytes]


# Model traces

@pytest.mark.parametrize("check", TRACE_CHECKS, ids=lambda check: check.__name__[6:])
@pytest.mark.parametrize("name", ALL)
def test_trace(model_run, name, check):
    check(generate.case(name), model_run(name)[1])


@pytest.mark.parametrize("name", ALL)
def test_frame_assembly(model_run, name):
    frame, trace = model_run(name)
    check_frame(generate.case(name), frame, trace)


@pytest.mark.parametrize("name", ALL)
def test_greedy_parse(model_run, name):
    check_parse(generate.case(name), model_run(name)[1])


def test_trace_keys(model_run):
    keys = {"index", "start", "close", "end_cap", "last", "sequences", "spec_history", "committed_history",
            "literals", "histograms", "modes", "table_logs", "normalized", "table_descriptions", "bitstream",
            "compressed_size", "costs", "raw", "block"}
    for block in model_run("raw_then_repeat")[1]:
        assert set(block) == keys
        for sequence in block["sequences"]:
            assert set(sequence) == {"ll", "ml", "distance", "spec_ov", "ov"}


def test_constants():
    assert zmodel.MAX_DISTANCE == reference.MAX_DISTANCE == 32704
    words = [0, 1, 0xFFFFFFFF, 0x61626364, 0x80000000] + [(index * 0x9E3779B1) & 0xFFFFFFFF for index in range(2000)]
    for word in words:
        assert zmodel.hash4(word) == reference.hash4(word), f"hash of {word:#010x}"
    assert all(0 <= reference.hash4(word) < 8192 for word in words)


# Each check fed a doctored trace

def reference_trace(data):
    """Frame and trace in the model's trace format, built by tests/cases/reference.py alone."""
    frame, blocks = reference.compress(data, zdec.xxh64, repeat_tables=False)
    trace = []
    for index, block in enumerate(blocks):
        trace.append({
            "index": index, "start": block["start"], "close": block["close"], "end_cap": block["end_cap"],
            "last": index == len(blocks) - 1,
            "sequences": [{"ll": ll, "ml": ml, "distance": distance, "spec_ov": spec_value, "ov": value}
                          for (ll, ml, distance), spec_value, value
                          in zip(block["sequences"], block["spec_ov"], block["ov"])],
            "spec_history": list(block["spec_history"]), "committed_history": list(block["committed_history"]),
            "literals": block["literals"], "histograms": block["histograms"],
            "modes": {kind: block["modes"].get(kind) for kind in KINDS},
            "table_logs": {kind: block["table_logs"].get(kind) for kind in KINDS},
            "normalized": {kind: block["normalized"].get(kind) for kind in KINDS},
            "table_descriptions": {kind: block["table_descriptions"][kind].hex()
                                   if kind in block["table_descriptions"] else None for kind in KINDS},
            "bitstream": block["bitstream"].hex() if block["bitstream"] is not None else None,
            "compressed_size": block["compressed_size"], "raw": block["raw"], "block": block["block"].hex(),
        })
    return frame, trace


def doctored(name):
    data = generate.case(name)
    frame, trace = reference_trace(data)
    return data, frame, trace


def first_fse(trace, kind):
    return next(block for block in trace if block["modes"][kind] == "fse")


def _close_early(trace):
    trace[0]["close"] -= 1
    trace[1]["start"] -= 1


def _swap_last_flags(trace):
    trace[0]["last"], trace[-1]["last"] = True, False


def _literal_count(trace):
    trace[0]["literals"] += 1


def _longer_literal_run(trace):
    trace[0]["sequences"][0]["ll"] += 1


def _distance_past_bound(trace):
    block = trace[1]
    position, sequence = next(matches(block))
    sequence["distance"] = min(position, 32704) + 1


def _short_match(trace):
    trace[0]["sequences"][0]["ml"] = 3


def _wrong_distance(trace):
    trace[0]["sequences"][5]["distance"] += 1


def _swap_offset_values(trace):
    sequence = trace[1]["sequences"][0]
    sequence["spec_ov"], sequence["ov"] = sequence["ov"], sequence["spec_ov"]


def _committed_follows_raw(trace):
    trace[1]["committed_history"] = trace[1]["spec_history"]


def _histogram_bin(trace):
    trace[0]["histograms"]["ml"][1] += 1


def _fse_for_one_symbol(trace):
    block = next(block for block in trace if block["modes"]["ll"] == "rle")
    block["modes"]["ll"] = "fse"


def _moved_count(trace):
    counts = first_fse(trace, "of")["normalized"]["of"]
    low = counts.index(max(counts))
    high = max(symbol for symbol, count in enumerate(counts) if count and symbol != low)
    counts[low] -= 1
    counts[high] += 1


def _rle_table_log(trace):
    trace[0]["table_logs"]["ml"] = 5


def _description_bit(trace):
    block = first_fse(trace, "ml")
    written = bytearray.fromhex(block["table_descriptions"]["ml"])
    written[1] ^= 0x04
    block["table_descriptions"]["ml"] = written.hex()


def _bitstream_byte(trace):
    block = first_fse(trace, "ll")
    written = bytearray.fromhex(block["bitstream"])
    written[len(written) // 2] ^= 0x10
    block["bitstream"] = written.hex()


def _raw_flag(trace):
    trace[0]["raw"] = not trace[0]["raw"]


def _block_byte(trace):
    written = bytearray.fromhex(trace[0]["block"])
    written[7] ^= 0x01
    trace[0]["block"] = written.hex()


DOCTORED = [
    (check_blocks, "text_16385", _close_early),
    (check_blocks, "text_16385", _swap_last_flags),
    (check_positions, "text_16385", _literal_count),
    (check_positions, "text_16385", _longer_literal_run),
    (check_candidate_bound, "text_16385", _distance_past_bound),
    (check_match_lengths, "text_16385", _short_match),
    (check_match_lengths, "text_16385", _wrong_distance),
    (check_offset_values, "raw_then_repeat", _swap_offset_values),
    (check_offset_values, "raw_then_repeat", _committed_follows_raw),
    (check_histograms, "text_16385", _histogram_bin),
    (check_modes, "zeros_16385", _fse_for_one_symbol),
    (check_normalization, "text_16385", _moved_count),
    (check_normalization, "zeros_16385", _rle_table_log),
    (check_table_descriptions, "text_16385", _description_bit),
    (check_bitstream, "text_16385", _bitstream_byte),
    (check_raw_decision, "text_16385", _raw_flag),
    (check_block_bytes, "text_16385", _block_byte),
    (check_parse, "text_16385", _wrong_distance),
]


@pytest.mark.parametrize("check, name, change", DOCTORED,
                         ids=[f"{check.__name__[6:]}-{change.__name__[1:]}" for check, _, change in DOCTORED])
def test_check_rejects_doctored_trace(check, name, change):
    data, _, trace = doctored(name)
    check(data, trace)
    change(trace)
    with pytest.raises(AssertionError):
        check(data, trace)


def test_frame_check_rejects_doctored_frame():
    data, frame, trace = doctored("text_16385")
    check_frame(data, frame, trace)
    for position in (4, 5, 9, 20, len(frame) - 1):
        broken = bytearray(frame)
        broken[position] ^= 0x40
        with pytest.raises(AssertionError):
            check_frame(data, bytes(broken), trace)
