"""Crafted objects for the hard block and the design review's edge cases."""

import shutil
import subprocess

import pytest

import generate
import reference
import zdec
import zmodel
from test_model_rules import matches, reference_trace

HARD = [name for name in generate.CATALOG if name.startswith("hard_")]


def zstd_decode(frame):
    binary = shutil.which("zstd")
    assert binary, "zstd command line tool not found"
    result = subprocess.run([binary, "-d", "-c", "-q"], input=frame, capture_output=True, timeout=120)
    assert result.returncode == 0, result.stderr.decode(errors="replace")
    return result.stdout


def decodes(frame, data):
    assert zdec.decompress(frame) == data
    assert zstd_decode(frame) == data


def sequence_starts(trace):
    return {position: sequence for block in trace for position, sequence in matches(block)}


# Hard block

def check_hard(data, trace):
    """Past the literal preamble, every full block is 1,024 sequences of (0, 4) over 4,096 bytes.

    With repeat-table mode on, a block may repeat the offset table of the block before it.
    """
    preamble = min(1024, len(data) // 4 * 4)
    first = trace[0]["sequences"]
    assert first[0]["ll"] == preamble and first[0]["ml"] == 4, f"first sequence {first[0]}"
    for block in trace:
        sequences = block["sequences"] if block["index"] else block["sequences"][1:]
        assert all((sequence["ll"], sequence["ml"]) == (0, 4) for sequence in sequences), \
            f"block {block['index']} has a sequence other than (0, 4)"
        assert all(sequence["ov"] > 3 for sequence in sequences), f"block {block['index']} uses a repeat code"
        if block["index"] and not block["last"]:
            assert len(sequences) == 1024 and block["close"] - block["start"] == 4096, \
                f"block {block['index']} has {len(sequences)} sequences over {block['close'] - block['start']}"
        if block["index"]:
            assert block["modes"]["ll"] == block["modes"]["ml"] == "rle"
            assert block["modes"]["of"] in ("fse", "repeat")
    full = len(data) >= 4096 + 1024 + 4096
    assert not full or len(trace[1]["sequences"]) == 1024


@pytest.mark.parametrize("name", HARD)
def test_hard_block(model_run, name):
    check_hard(generate.case(name), model_run(name)[1])


def test_hard_check_rejects_a_broken_pattern():
    data = generate.case("hard_16385")
    check_hard(data, reference_trace(data)[1])
    broken = data[:7000] + bytes(4) + data[7004:]
    with pytest.raises(AssertionError):
        check_hard(broken, reference_trace(broken)[1])


def test_hard_tail(model_run):
    frame, trace = model_run("hard_4101")
    data = generate.case("hard_4101")
    assert len(trace) == 1 and trace[0]["close"] == 4101 and trace[0]["literals"] == 1024 + 1
    decodes(frame, data)


# DR-1: candidate bound

def test_zero_objects_back_to_back():
    data = generate.case("zeros_4k")
    first, trace = zmodel.compress_with_trace(data)
    second = zmodel.compress(data)
    assert first == second
    position, sequence = next(matches(trace[0]))
    assert (position, sequence["ll"], sequence["distance"]) == (1, 1, 1)
    decodes(first, data)
    decodes(second, data)
    assert zstd_decode(first + second) == data + data


@pytest.mark.parametrize("distance", [32704, 32705, 32767, 32768])
def test_distance_bound(model_run, distance):
    name = f"distance_{distance}"
    data = generate.case(name)
    frame, trace = model_run(name)
    target = 1000 + distance
    starts = sequence_starts(trace)

    # the object must offer the match, or the bound is not being tested
    unbounded = sequence_starts([{"start": block["start"], "sequences": [
        {"ll": ll, "ml": ml, "distance": d} for ll, ml, d in block["sequences"]]}
        for block in reference.parse(data, max_distance=65535)])
    assert unbounded[target]["distance"] == distance and unbounded[target]["ml"] == 48

    assert all(sequence["distance"] <= 32704 for sequence in starts.values())
    if distance <= 32704:
        assert starts[target]["distance"] == distance and starts[target]["ml"] == 48
    else:
        covering = [position for position, sequence in starts.items()
                    if position < target + 48 and position + sequence["ml"] > target]
        assert not covering, f"a match covers the copy at {target}"
    decodes(frame, data)


def test_first_sequence_within_object(model_run):
    for name in generate.CATALOG:
        if name in generate.LARGE:
            continue
        for block in model_run(name)[1]:
            for position, sequence in matches(block):
                assert sequence["distance"] <= position, f"{name} reaches before the object at {position}"


# DR-2: matches near block and object ends

@pytest.mark.parametrize("back", range(1, 6))
def test_match_near_end(model_run, back):
    name = f"block_end_{back}"
    data = generate.case(name)
    frame, trace = model_run(name)
    starts = sequence_starts(trace)
    for end in (8192, len(data)):
        position = end - back
        if back >= 4:
            assert position in starts and starts[position]["ml"] == back, f"no match of {back} at {position}"
        else:
            assert not [start for start in starts if position <= start < end], f"match starts after {position}"
    assert trace[1]["start"] == 8192 and trace[1]["sequences"][0]["ll"] == 0
    assert trace[1]["sequences"][0]["distance"] == 96
    decodes(frame, data)


# DR-3: RLE modes

@pytest.mark.parametrize("name", ["zeros_4k", "zeros_8193", "zeros_16385", "zeros_64k", "hard_4k", "hard_64k"])
def test_rle_modes(model_run, name):
    frame, trace = model_run(name)
    modes = [block["modes"] for block in trace if block["sequences"]]
    if name.startswith("zeros"):
        assert all(set(mode.values()) == {"rle"} for mode in modes)
    else:
        assert any(mode["ml"] == "rle" for mode in modes)
    decodes(frame, generate.case(name))


# DR-10: raw block ahead of repeat offsets

def test_raw_block_then_repeat_offsets(model_run):
    data = generate.case("raw_then_repeat")
    frame, trace = model_run("raw_then_repeat")
    assert trace[0]["raw"] and trace[0]["sequences"], "block 0 must be raw with a sequence"
    assert not trace[1]["raw"]
    assert trace[1]["spec_history"] != trace[1]["committed_history"]
    assert any(sequence["spec_ov"] != sequence["ov"] for sequence in trace[1]["sequences"])
    assert any(sequence["spec_ov"] <= 3 for sequence in trace[1]["sequences"])
    assert any(sequence["ov"] <= 3 for sequence in trace[1]["sequences"])
    decodes(frame, data)


# DR-11: no state across objects

def test_same_object_after_different_predecessors():
    """The model keeps no state between objects, so this holds trivially here. The RTL testbench must repeat
    it on one lane, with an aborted object among the predecessors."""
    data = generate.case("text_16385")
    alone = zmodel.compress(data)
    for predecessor in ("zeros_4k", "random_16385", "hard_16385", "distance_32768"):
        zmodel.compress(generate.case(predecessor))
        assert zmodel.compress(data) == alone, f"frame changed after {predecessor}"
    with pytest.raises(ValueError):
        zmodel.compress(data[:4000])
    assert zmodel.compress(data) == alone
