#!/usr/bin/env python3
"""Stimulus and expected match finder output for the unit testbench, from the model's trace."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "sw"))
import zmodel  # noqa: E402

BLOCK = 8192

# Small objects worked out by hand. Each entry is the object, its sequences (ll, ml, distance,
# spec_ov) and its blocks (start, close, literals, last, history at the start).
HAND_WORKED = [
    # position 0 has no candidate (1 > p), position 1 repeats at distance 1 up to the end
    (bytes(20),
     [(1, 19, 1, 1)],
     [(0, 20, 1, True, (1, 4, 8))]),
    # the hash finds "abcdefgh" at distance 8, which is the third history entry
    (b"abcdefghabcdefghZ",
     [(8, 8, 8, 3)],
     [(0, 17, 9, True, (1, 4, 8))]),
    # the second match has no literals and its distance is in no history slot, so 12 + 3
    (b"abcdefghefghabcd",
     [(8, 4, 4, 2), (0, 4, 12, 15)],
     [(0, 16, 8, True, (1, 4, 8))]),
    # too short for any match, and empty
    (b"abc",
     [],
     [(0, 3, 3, True, (1, 4, 8))]),
    (b"",
     [],
     [(0, 0, 0, True, (1, 4, 8))]),
]


def text_like(rng, size):
    words = ("lane block window offset match literal table state frame header stream credit "
             "object length repeat history sequence encoder decoder symbol weight buffer ring "
             "the a of to and in is for with on at by from").split()
    out = bytearray()
    while len(out) < size:
        line = " ".join(rng.choice(words) for _ in range(rng.randint(3, 14)))
        if rng.random() < 0.3:
            line += f" {rng.randint(0, 99999)}"
        out += (line[:1].upper() + line[1:] + ".\n").encode()
    return bytes(out[:size])


def back_to_back(rng, size):
    """Words chosen so that nearly every position after a short preamble starts a
    four-byte match found by the hash, with no literal between matches."""
    firsts = rng.sample(range(256), 64)
    words = [bytes([first]) + rng.randbytes(3) for first in firsts]
    data = bytearray(b"".join(words))
    heads = {}

    def insert_up_to(end):
        for position in range(max(0, insert_up_to.done), end - 3):
            heads[zmodel.hash4(int.from_bytes(data[position:position + 4], "little"))] = position
        insert_up_to.done = max(insert_up_to.done, end - 3)
    insert_up_to.done = 0
    insert_up_to(len(data))

    repeat = None
    while len(data) < size:
        position = len(data)
        choices = list(range(len(words)))
        rng.shuffle(choices)
        for index in choices:
            word = words[index]
            source = heads.get(zmodel.hash4(int.from_bytes(word, "little")))
            if source is None or bytes(data[source:source + 4]) != word:
                continue
            if source + 4 >= position:
                continue
            if repeat is not None and bytes(data[position - repeat:position - repeat + 4]) == word:
                continue
            data += word
            repeat = position - source
            break
        else:
            data += words[choices[0]]
            repeat = None
        insert_up_to(len(data) - 1)
    return bytes(data[:size])


def far_repeats(rng):
    """Random strings copied at distances around the window bound, over zero filler so the
    hash head of each source survives."""
    distances = (32703, 32704, 32705, 32768)
    sources = [200 + 1000 * i for i in range(len(distances))]
    size = max(s + d for s, d in zip(sources, distances)) + 300
    data = bytearray(size)
    data[:100] = rng.randbytes(100)
    for source, distance in zip(sources, distances):
        data[source:source + 40] = rng.randbytes(40)
        data[source + distance:source + distance + 40] = data[source:source + 40]
    data[-150:] = rng.randbytes(150)
    return bytes(data)


def block_ends(rng):
    """Copies that start 6, 5, ..., 1 bytes before a block end, and one before the object end."""
    data = bytearray(rng.randbytes(6 * BLOCK + 700))
    for block, back in enumerate((6, 5, 4, 3, 2, 1), start=1):
        position = block * BLOCK - back
        source = position - 300
        data[position:position + 24] = data[source:source + 24]
    position = len(data) - 5
    data[position:] = data[position - 400:position - 395]
    return bytes(data)


def objects(rng, full):
    zeros = bytes(4096)
    result = [
        ("zeros", zeros, None),
        ("zeros again", zeros, None),
        ("random", rng.randbytes(20000), None),
        ("text", text_like(rng, 70000), None),
        ("back to back", back_to_back(rng, 2 * 4096 + 300), None),
        ("far repeats", far_repeats(rng), None),
        ("block ends", block_ends(rng), None),
        ("aborted text", text_like(rng, 9000), (5000, "abort")),
        ("text after abort", text_like(rng, 12000), None),
        ("aborted early", rng.randbytes(4096), (37, "abort")),
        ("zeros after abort", zeros, None),
        ("reset text", text_like(rng, 6000), (3000, "reset")),
        ("text after reset", text_like(rng, 5000), None),
    ]
    if full:
        result.append(("large text", text_like(rng, 300000), None))
        result.append(("largest object", text_like(rng, 1 << 20), None))
        result.append(("largest random", rng.randbytes(1 << 20), None))
    for index, (data, _, _) in enumerate(HAND_WORKED):
        result.append((f"hand {index}", data, None))
    return result


def expected(data):
    _, blocks = zmodel.compress_with_trace(data, allow_any_size=True, repeat_tables=False)
    sequences, closes = [], []
    for block in blocks:
        for entry in block["sequences"]:
            sequences.append((entry["ll"], entry["ml"], entry["distance"], entry["spec_ov"]))
        closes.append((block["start"], block["close"], block["literals"], len(block["sequences"]),
                       bool(block["last"]), tuple(block["spec_history"])))
    return sequences, closes


def check_hand_worked():
    for data, hand_sequences, hand_blocks in HAND_WORKED:
        sequences, closes = expected(data)
        blocks = [(start, close, literals, last, history)
                  for start, close, literals, _, last, history in closes]
        if sequences != hand_sequences or blocks != hand_blocks:
            sys.exit(f"model disagrees with the hand-worked case {data!r}: {sequences} {blocks}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--full", action="store_true", help="add the long objects")
    parser.add_argument("--break-expectation", action="store_true",
                        help="change one expected distance, for showing that the testbench fails")
    arguments = parser.parse_args()

    check_hand_worked()
    rng = random.Random(arguments.seed)
    broken = False
    with open(arguments.output, "w") as out:
        for name, data, stop in objects(rng, arguments.full):
            after, kind = stop or (-1, "none")
            out.write(f"object {len(data)} {after} {kind} {name.replace(' ', '_')}\n")
            for offset in range(0, len(data), 64):
                out.write(f"bytes {data[offset:offset + 64].hex()}\n")
            if stop is None:
                sequences, closes = expected(data)
                for ll, ml, distance, spec_ov in sequences:
                    if arguments.break_expectation and not broken and name == "text":
                        distance += 1
                        broken = True
                    out.write(f"sequence {ll} {ml} {distance} {spec_ov}\n")
                for start, close, literals, count, last, history in closes:
                    out.write(f"block {start} {close} {literals} {count} {int(last)} "
                              f"{history[0]} {history[1]} {history[2]}\n")
            out.write("end\n")


if __name__ == "__main__":
    main()
