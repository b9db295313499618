"""Model frames: decoded by the project's decoder, header and checksum as specified, and equal to the frame
that tests/cases/reference.py builds on its own."""

import pytest

import generate
import reference
import zdec
import zmodel

SMALL = [name for name in generate.CATALOG if name not in generate.LARGE]
ALL = SMALL + [pytest.param(name, marks=pytest.mark.slow) for name in generate.LARGE]


def check_header(frame, size):
    assert frame[:4] == bytes([0x28, 0xB5, 0x2F, 0xFD]), "Magic_Number"
    assert frame[4] == 0x84, f"Frame_Header_Descriptor {frame[4]:#04x}"
    assert frame[5] == 0x28, f"Window_Descriptor {frame[5]:#04x}"
    assert frame[6:10] == size.to_bytes(4, "little"), "Frame_Content_Size"


def check_checksum(frame, data):
    assert frame[-4:] == (zdec.xxh64(data) & 0xFFFFFFFF).to_bytes(4, "little"), "Content_Checksum"


@pytest.mark.parametrize("name", ALL)
def test_zdec_decodes(model_run, name):
    assert zdec.decompress(model_run(name)[0]) == generate.case(name)


@pytest.mark.parametrize("name", ALL)
def test_header_and_checksum(model_run, name):
    frame = model_run(name)[0]
    data = generate.case(name)
    check_header(frame, len(data))
    check_checksum(frame, data)
    assert zmodel.xxh64(data) == zdec.xxh64(data)


@pytest.mark.parametrize("name", SMALL)
def test_same_frame_as_reference(model_run, name):
    data = generate.case(name)
    expected, _ = reference.compress(data, zdec.xxh64, repeat_tables=True)
    assert model_run(name, True)[0] == expected


def test_compress_matches_trace(model_run):
    for name in ("text_16385", "raw_then_repeat", "hard_4101"):
        assert zmodel.compress(generate.case(name)) == model_run(name)[0]


@pytest.mark.parametrize("size", [4095, 1048577])
def test_size_limits(size):
    with pytest.raises(ValueError):
        zmodel.compress(bytes(size))


def test_header_check_rejects_bad_fields():
    frame, _ = reference.compress(generate.case("text_4k"), zdec.xxh64)
    check_header(frame, 4096)
    with pytest.raises(AssertionError):
        check_header(frame, 4097)
    for position, value in ((0, 0x29), (4, 0xA4), (5, 0x30), (9, 0x01)):
        broken = bytearray(frame)
        broken[position] = value
        with pytest.raises(AssertionError):
            check_header(bytes(broken), 4096)


def test_checksum_check_rejects_bad_field():
    data = generate.case("text_4k")
    frame, _ = reference.compress(data, zdec.xxh64)
    check_checksum(frame, data)
    with pytest.raises(AssertionError):
        check_checksum(frame[:-1] + bytes([frame[-1] ^ 1]), data)
    with pytest.raises(AssertionError):
        check_checksum(frame, data[:-1] + b"?")


def corrupted_frames(frame, trace):
    """A frame broken in its checksum, its first compressed block's bitstream, its block sizes, and its end."""
    compressed = next(block for block in trace if not block["raw"])
    offset = 10 + sum(len(bytes.fromhex(block["block"])) for block in trace[:compressed["index"]])
    size = len(bytes.fromhex(compressed["block"]))
    broken = {}
    for label, position, mask in (("checksum", len(frame) - 2, 0x10),
                                  ("bitstream", offset + size - 2, 0x21),
                                  ("block_size", offset + 1, 0x08),
                                  ("block_type", offset, 0x06)):
        changed = bytearray(frame)
        changed[position] ^= mask
        broken[label] = bytes(changed)
    broken["truncated"] = frame[:-7]
    return broken


@pytest.mark.parametrize("label", ["checksum", "bitstream", "block_size", "block_type", "truncated"])
def test_zdec_rejects_corrupted_frame(model_run, label):
    frame, trace = model_run("text_16385")
    with pytest.raises(zdec.FormatError):
        zdec.decompress(corrupted_frames(frame, trace)[label])
