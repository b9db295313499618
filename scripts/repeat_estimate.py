#!/usr/bin/env python3
"""Repeat-table estimate against exact block sizes: python3 scripts/repeat_estimate.py OBJECT ..."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "sw"))

import zmodel  # noqa: E402
from zmodel.codes import INITIAL_HISTORY  # noqa: E402
from zmodel.frame import encode_block  # noqa: E402
from zmodel.parser import parse  # noqa: E402

CODES = ("ll", "of", "ml")
FRAME_HEADER = 10
CHECKSUM = 4


def check(data):
    """Code the object with repeat tables on, and every block that could repeat a code also with that
    code's decision flipped. Return the frame and the figures of the comparison."""
    figures = {"blocks": 0, "not_allowed": 0, "decisions": 0, "repeats": 0, "larger": 0, "larger_repeats": 0,
               "lost": 0, "largest": 0, "frame_lost": 0}
    pieces = []
    committed = INITIAL_HISTORY
    records = None
    blocks = parse(data)
    for index, block in enumerate(blocks):
        last = index == len(blocks) - 1
        emitted, after, fields, next_records = encode_block(data, block, committed, last, records, True)
        pieces.append(emitted)
        figures["blocks"] += 1

        for name in CODES:
            costs = fields["costs"][name]
            if costs is None:
                figures["not_allowed"] += fields["modes"][name] == "fse"
                continue
            held_cost, new_cost = costs
            chosen = fields["modes"][name] == "repeat"
            if chosen != (held_cost <= new_cost):
                raise SystemExit(f"block {index} {name}: mode {fields['modes'][name]} against costs {costs}")

            other, _, other_fields, _ = encode_block(data, block, committed, last, records, True,
                                                     {name: not chosen})
            if (other_fields["modes"][name] == "repeat") == chosen:
                raise SystemExit(f"block {index} {name}: forcing the decision did not change the mode")

            figures["decisions"] += 1
            figures["repeats"] += chosen
            excess = fields["compressed_size"] - other_fields["compressed_size"]
            if excess > 0:
                figures["larger"] += 1
                figures["larger_repeats"] += chosen
                figures["lost"] += excess
                figures["largest"] = max(figures["largest"], excess)
            figures["frame_lost"] += max(0, len(emitted) - len(other))

        committed = after
        records = next_records

    # The replay must give exactly the model's frame, or the figures describe some other coding.
    frame = zmodel.compress(data, repeat_tables=True)
    if frame[FRAME_HEADER:-CHECKSUM] != b"".join(pieces):
        raise SystemExit("the replayed blocks differ from the model's frame")
    return frame, figures


def main(paths):
    if not paths:
        raise SystemExit("usage: repeat_estimate.py OBJECT ...")
    for path in paths:
        _, figures = check(Path(path).read_bytes())
        print(path, " ".join(f"{key}={value}" for key, value in figures.items()))


if __name__ == "__main__":
    main(sys.argv[1:])
