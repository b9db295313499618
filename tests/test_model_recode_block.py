"""The recode pass on a full hard block: a raw block that moves the speculative history, then hard blocks."""

from collections import Counter

import pytest

import generate
import zmodel
from test_model_rules import matches


def offset_codes(values):
    return Counter(zmodel.of_code(value)[0] for value in values)


def check_recode_hard(trace):
    """Block 0 is raw with a sequence, and every later block is a full hard block. The first one starts with a
    speculative history that differs from the committed one, and its recode changes an offset code."""
    raw, first = trace[0], trace[1]
    assert raw["raw"] and raw["sequences"], "block 0 must be raw with a sequence"
    assert first["start"] == raw["close"] == 8192, f"block 1 starts at {first['start']}"
    assert first["committed_history"] == raw["committed_history"], "a raw block changed the committed history"
    assert first["spec_history"] != first["committed_history"], "block 0 left the speculative history alone"

    for block in trace[1:]:
        sequences = block["sequences"]
        assert len(sequences) == 1024 and block["close"] - block["start"] == 4096, \
            f"block {block['index']} has {len(sequences)} sequences over {block['close'] - block['start']}"
        assert all((sequence["ll"], sequence["ml"]) == (0, 4) for sequence in sequences), \
            f"block {block['index']} has a sequence other than (0, 4)"
        assert not block["raw"], f"block {block['index']} is raw"
        assert block["modes"]["ll"] == block["modes"]["ml"] == "rle", f"block {block['index']} modes"
        # The raw block 0 wrote the offset table, so block 1 builds its own, and later blocks may repeat it.
        expected = ("fse",) if block is first else ("fse", "repeat")
        assert block["modes"]["of"] in expected, f"block {block['index']} offset mode {block['modes']['of']}"
    assert trace[-1]["last"]

    speculative = offset_codes(sequence["spec_ov"] for sequence in first["sequences"])
    committed = offset_codes(sequence["ov"] for sequence in first["sequences"])
    histogram = first["histograms"]["of"]
    assert committed == Counter({code: count for code, count in enumerate(histogram) if count})
    assert speculative != committed, "the recode changes no offset code"
    assert any(count and not histogram[code] for code, count in speculative.items()), \
        "no code of the fill's histogram drops to zero in the recode"


def test_recode_hard(model_run):
    frame, trace = model_run("recode_hard")
    assert len(trace) == 4
    check_recode_hard(trace)


def test_recode_check_rejects_other_objects(model_run):
    with pytest.raises(AssertionError, match="block 0 must be raw"):
        check_recode_hard(model_run("hard_16385")[1])

    data = bytearray(generate.case("recode_hard"))
    position, sequence = next(matches(model_run("recode_hard")[1][0]))
    for inside in (2, 5):
        data[position + inside] ^= 0xFF
    with pytest.raises(AssertionError, match="block 0 must be raw"):
        check_recode_hard(zmodel.compress_with_trace(bytes(data))[1])

    data = bytearray(generate.case("recode_hard"))
    data[14000] ^= 0xFF
    with pytest.raises(AssertionError, match="other than|sequences over"):
        check_recode_hard(zmodel.compress_with_trace(bytes(data))[1])
