"""Repeat-table mode: model frames in both modes against the reference and both decoders, and the trace of
every repeat case against what its name says."""

import functools
import math
import shutil
import subprocess

import pytest

import generate
import reference
import zdec

REPEAT = list(generate.REPEAT_CASES)
SMALL = [name for name in generate.CATALOG if name not in generate.LARGE]
MODES = {"on": True, "off": False}
FOUR_KB = [name for name in SMALL if name.endswith("_4k")]
CODES = ("ll", "of", "ml")
FIELD = {"rle": 1, "fse": 2, "repeat": 3}


@functools.lru_cache(maxsize=None)
def reference_run(name, repeat_tables):
    return reference.compress(generate.case(name), zdec.xxh64, repeat_tables=repeat_tables)


def zstd(frame):
    binary = shutil.which("zstd")
    assert binary, "zstd command line tool not found"
    return subprocess.run([binary, "-d", "-c", "-q"], input=frame, capture_output=True, timeout=120)


# Frame walk

def block_fields(frame, position=0):
    """Symbol compression modes of each block of the frame at position, as (ll, of, ml) fields, () for a
    compressed block without sequences and None for a raw or RLE block, and the frame's end. Reads the
    frame layout that the slice writes: a 4-byte content size, a checksum and raw or RLE literals."""
    assert frame[position:position + 4] == bytes([0x28, 0xB5, 0x2F, 0xFD]), f"no frame at {position}"
    assert frame[position + 4] == 0x84, f"Frame_Header_Descriptor {frame[position + 4]:#04x}"
    position += 10
    fields = []
    while True:
        header = int.from_bytes(frame[position:position + 3], "little")
        last, block_type, size = header & 1, (header >> 1) & 3, header >> 3
        assert block_type != 3, f"reserved block type at {position}"
        body = frame[position + 3:position + 3 + size]
        position += 3 + (1 if block_type == 1 else size)
        if block_type != 2:
            fields.append(None)
        else:
            literals_type, size_format = body[0] & 3, (body[0] >> 2) & 3
            assert literals_type in (0, 1), f"compressed literals in block {len(fields)}"
            if size_format in (0, 2):
                cursor, count = 1, body[0] >> 3
            elif size_format == 1:
                cursor, count = 2, (body[0] >> 4) + (body[1] << 4)
            else:
                cursor, count = 3, (body[0] >> 4) + (body[1] << 4) + (body[2] << 12)
            cursor += count if literals_type == 0 else 1
            first = body[cursor]
            if first == 0:
                fields.append(())
            else:
                modes = body[cursor + (1 if first < 128 else 2 if first < 255 else 3)]
                assert modes & 3 == 0, f"reserved bits set in block {len(fields)}"
                fields.append((modes >> 6, (modes >> 4) & 3, (modes >> 2) & 3))
        if last:
            return fields, position + 4


def trace_fields(trace):
    fields = []
    for record in trace:
        if record["raw"]:
            fields.append(None)
        else:
            fields.append(tuple(FIELD[record["modes"][kind]] for kind in CODES))
    return fields


# Expected behaviour of each repeat case, per block and code. ("repeat", n) means that the code repeats the
# table that block n sent, and "tie" that it does so at equal costs. "rejected" means that the estimate turned
# that table down, and "over_by_one" that it did so by one sixteenth of a bit. "forbidden" means that a present
# symbol has no count in it, and "cleared" that the record was dropped although the table would have been
# taken. "new" is a fresh table with no record to compare.

FIRST = {"ll": "new", "of": "new", "ml": "new"}
REPEATED = {"ll": ("repeat", 0), "of": ("repeat", 0), "ml": ("repeat", 0)}
FORBIDDEN = ("forbidden", 0)

EXPECTED = {
    "repeat_ll": [FIRST, {"ll": ("repeat", 0), "of": FORBIDDEN, "ml": FORBIDDEN}],
    "repeat_of": [FIRST, {"ll": FORBIDDEN, "of": ("repeat", 0), "ml": FORBIDDEN}],
    "repeat_ml": [FIRST, {"ll": FORBIDDEN, "of": FORBIDDEN, "ml": ("repeat", 0)}],
    "repeat_all": [FIRST, REPEATED],
    "repeat_every_block": [FIRST, REPEATED, REPEATED, REPEATED, REPEATED],
    "repeat_new_symbol": [FIRST, {"ll": FORBIDDEN, "of": ("repeat", 0), "ml": FORBIDDEN}],
    "repeat_rejected": [FIRST, {**REPEATED, "ll": ("rejected", 0)}],
    "repeat_after_rle": [FIRST, {**REPEATED, "ml": "rle"}, {**REPEATED, "ml": ("cleared", 0)}],
    "repeat_after_raw_written": [FIRST, {"raw": True, "ll": FORBIDDEN, "of": FORBIDDEN, "ml": FORBIDDEN},
                                 {"ll": ("cleared", 0), "of": ("cleared", 0), "ml": ("cleared", 0)}],
    "repeat_after_raw_kept": [FIRST, {"raw": True, "ll": ("repeat", 0), "of": FORBIDDEN, "ml": "rle"},
                              {**REPEATED, "of": ("cleared", 0)}],
    "repeat_after_raw_empty": [FIRST, {"raw": True, "ll": None, "of": None, "ml": None}, REPEATED],
    "repeat_tie": [FIRST, {**REPEATED, "ll": ("tie", 0)}],
    "repeat_rejected_by_one": [FIRST, {**REPEATED, "ll": ("over_by_one", 0)}],
}


def check_code(trace, index, kind, expected):
    record = trace[index]
    mode, costs = record["modes"][kind], record["costs"].get(kind)
    where = f"block {index} {kind}"
    if not isinstance(expected, tuple):
        assert mode == {"new": "fse"}.get(expected, expected), f"{where}: mode {mode}"
        assert costs is None, f"{where}: costs {costs}"
        return

    label, source = expected
    assert trace[source]["modes"][kind] == "fse" and not trace[source]["raw"], f"{where}: block {source} sent no table"
    held = (trace[source]["table_logs"][kind], trace[source]["normalized"][kind])
    histogram = record["histograms"][kind]
    log = reference.table_log(reference.MAX_LOG[kind], len(record["sequences"]))
    counts = record["normalized"][kind]
    description = reference.table_description(counts, log)
    possible = reference.repeat_costs(histogram, held, counts, log, description)

    if label == "forbidden":
        assert mode == "fse" and costs is None, f"{where}: mode {mode}, costs {costs}"
        assert possible is None, f"{where}: every present symbol is in the table of block {source}"
    elif label == "cleared":
        assert mode == "fse" and costs is None, f"{where}: mode {mode}, costs {costs}"
        assert possible and possible[0] <= possible[1], f"{where}: the table of block {source} would not be taken"
    else:
        assert costs == possible, f"{where}: costs {costs}, against the table of block {source} {possible}"
        if label == "rejected":
            assert mode == "fse" and costs[0] > costs[1], f"{where}: mode {mode}, costs {costs}"
        elif label == "over_by_one":
            assert mode == "fse" and costs[0] == costs[1] + 1, f"{where}: mode {mode}, costs {costs}"
        else:
            assert mode == "repeat" and costs[0] <= costs[1], f"{where}: mode {mode}, costs {costs}"
            assert record["table_logs"][kind] == held[0], f"{where}: log {record['table_logs'][kind]}"
            assert record["table_descriptions"][kind] == "", f"{where}: description sent"
            if label == "tie":
                assert costs[0] == costs[1], f"{where}: costs {costs}"


def check_case(name, trace):
    expected = EXPECTED[name]
    assert len(trace) == len(expected), f"{len(trace)} blocks"
    for index, block in enumerate(expected):
        assert trace[index]["raw"] == block.get("raw", False), f"block {index} raw {trace[index]['raw']}"
        for kind in CODES:
            check_code(trace, index, kind, block[kind])


# Frames against the reference and the decoders

@pytest.mark.parametrize("mode", MODES)
@pytest.mark.parametrize("name", SMALL)
def test_same_frame_as_reference(model_run, name, mode):
    frame, trace = model_run(name, MODES[mode])
    expected, blocks = reference_run(name, MODES[mode])
    for record, block in zip(trace, blocks):
        for kind in CODES:
            assert record["modes"][kind] == block["modes"].get(kind), f"block {record['index']} {kind} mode"
            assert record["costs"][kind] == block["costs"].get(kind), f"block {record['index']} {kind} costs"
    assert frame == expected


@pytest.mark.parametrize("mode", MODES)
@pytest.mark.parametrize("name", SMALL)
def test_zdec_decodes(model_run, name, mode):
    assert zdec.decompress(model_run(name, MODES[mode])[0]) == generate.case(name)


@pytest.mark.parametrize("mode", MODES)
@pytest.mark.parametrize("name", SMALL)
def test_zstd_decodes(model_run, name, mode):
    result = zstd(model_run(name, MODES[mode])[0])
    assert result.returncode == 0, result.stderr.decode(errors="replace")
    assert result.stdout == generate.case(name)


# Modes

@pytest.mark.parametrize("name", SMALL)
def test_mode_off_sends_no_repeat(model_run, name):
    frame, trace = model_run(name, False)
    fields, end = block_fields(frame)
    assert end == len(frame)
    assert fields == trace_fields(trace)
    assert not [index for index, field in enumerate(fields) if field and 3 in field]
    assert all(code is None for record in trace for code in record["costs"].values())


@pytest.mark.parametrize("name", SMALL)
def test_mode_on_fields_match_trace(model_run, name):
    frame, trace = model_run(name, True)
    fields, end = block_fields(frame)
    assert end == len(frame)
    assert fields == trace_fields(trace)


def test_frame_walk_sees_repeats(model_run):
    fields, _ = block_fields(model_run("repeat_all", True)[0])
    assert fields == [(2, 2, 2), (3, 3, 3)]


@pytest.mark.parametrize("name", FOUR_KB)
def test_four_kb_frame_same_in_both_modes(model_run, name):
    assert model_run(name, True)[0] == model_run(name, False)[0]


def test_modes_differ_beyond_one_block(model_run):
    assert model_run("repeat_all", True)[0] != model_run("repeat_all", False)[0]


@pytest.mark.parametrize("name", SMALL)
def test_first_block_never_repeats(model_run, name):
    frame, trace = model_run(name, True)
    assert "repeat" not in trace[0]["modes"].values()
    assert all(costs is None for costs in trace[0]["costs"].values())
    first = block_fields(frame)[0][0]
    assert not first or 3 not in first


def test_frame_after_same_frame(model_run):
    """The same two-block object twice on one lane: the second frame starts afresh."""
    frame = model_run("repeat_all", True)[0]
    pair = frame + frame
    first, end = block_fields(pair)
    second, _ = block_fields(pair, end)
    assert first == second == [(2, 2, 2), (3, 3, 3)]
    assert zdec.decompress(pair) == generate.case("repeat_all") * 2
    result = zstd(pair)
    assert result.returncode == 0, result.stderr.decode(errors="replace")
    assert result.stdout == generate.case("repeat_all") * 2


# Repeat cases

@pytest.mark.parametrize("name", REPEAT)
def test_case_does_what_its_name_says(model_run, name):
    check_case(name, model_run(name, True)[1])


@pytest.mark.parametrize("name", sorted(set(REPEAT) - {"repeat_after_raw_written"}))
def test_case_check_fails_with_mode_off(model_run, name):
    with pytest.raises(AssertionError):
        check_case(name, model_run(name, False)[1])


def test_case_check_fails_when_raw_block_keeps_tables(monkeypatch):
    monkeypatch.setattr(reference, "next_records", _raw_keeps_tables)
    _, blocks = reference.compress(generate.case("repeat_after_raw_written"), zdec.xxh64, repeat_tables=True)
    with pytest.raises(AssertionError):
        check_case("repeat_after_raw_written", blocks)


def test_new_symbols_fall_inside_and_beyond_held_table(model_run):
    trace = model_run("repeat_new_symbol", True)[1]
    ll_held, ml_held = trace[0]["normalized"]["ll"], trace[0]["normalized"]["ml"]
    ll_new = [symbol for symbol, count in enumerate(trace[1]["histograms"]["ll"]) if count]
    ml_new = [symbol for symbol, count in enumerate(trace[1]["histograms"]["ml"]) if count]
    assert [symbol for symbol in ll_new if symbol >= len(ll_held) or not ll_held[symbol]] == [15]
    assert [symbol for symbol in ml_new if symbol >= len(ml_held)] == [reference.match_length_code(40)[0]]


def test_log2_table():
    assert reference.LOG2_FRACTION == tuple(round(16 * math.log2(1 + m / 16)) for m in range(16))
    assert [reference.log2_fixed(value) for value in (1, 2, 3, 17, 100, 511, 512)] == [0, 16, 25, 65, 106, 143, 144]


# Broken rules that the comparison with the reference must catch

def _strict(costs):
    return costs is not None and costs[0] < costs[1]


def _raw_keeps_tables(records, result):
    return records if result["raw"] else NEXT_RECORDS(records, result)


def _rle_keeps_record(records, result):
    kept = NEXT_RECORDS(records, result)
    for kind, mode in result["modes"].items():
        if mode == "rle" and not result["raw"]:
            kept[kind] = records[kind]
    return kept


def _raw_clears_all(records, result):
    return {kind: None for kind in records} if result["raw"] else NEXT_RECORDS(records, result)


NEXT_RECORDS = reference.next_records
BROKEN = {
    "strict_comparison": ("takes_repeat", _strict, "repeat_tie"),
    "raw_keeps_written_tables": ("next_records", _raw_keeps_tables, "repeat_after_raw_written"),
    "rle_keeps_record": ("next_records", _rle_keeps_record, "repeat_after_rle"),
    "raw_clears_every_record": ("next_records", _raw_clears_all, "repeat_after_raw_kept"),
    "log2_fraction_floor": ("LOG2_FRACTION", (0, 1, 2, 3, 5, 6, 7, 8, 9, 10, 11, 12, 12, 13, 14, 15),
                            "repeat_rejected_by_one"),
}


@pytest.mark.parametrize("broken", BROKEN)
def test_reference_comparison_catches(model_run, monkeypatch, broken):
    attribute, value, name = BROKEN[broken]
    monkeypatch.setattr(reference, attribute, value)
    frame, _ = reference.compress(generate.case(name), zdec.xxh64, repeat_tables=True)
    assert frame != model_run(name, True)[0]


def test_decoders_reject_repeat_in_first_block(model_run):
    frame, trace = model_run("repeat_all", True)
    broken = bytearray(frame)
    literals = trace[0]["literals"]
    modes = 13 + (3 if literals >= 4096 else 2 if literals >= 32 else 1) + literals \
        + (2 if len(trace[0]["sequences"]) >= 128 else 1)
    assert broken[modes] == 0xA8
    broken[modes] = 0xE8
    with pytest.raises(zdec.FormatError):
        zdec.decompress(bytes(broken))
    assert zstd(bytes(broken)).returncode != 0
