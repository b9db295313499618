#!/usr/bin/env python3
"""Objects, expected frames and the run plan for the lane testbench."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "sw"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import generate  # noqa: E402
import zmodel  # noqa: E402

ON, OFF = "on", "off"

# Each run is a list of (case, abort after this many bytes or None, input percent, output percent, repeat-table
# mode), with a sixth entry "behind" where the last block of the object before must still be ahead of the back
# end when this object starts. Objects of one run go back to back on one lane instance, with no reset
# between runs either.
RUNS = {
    "rle": [
        ("mixed", [("zeros_4k", None, 70, 60, ON), ("random_4k", None, 100, 100, OFF),
                   ("zeros_64k", None, 90, 50, ON), ("random_8193", None, 60, 100, ON),
                   ("zeros_16385", None, 100, 30, OFF)]),
        ("abort", [("zeros_16385", 9000, 80, 80, ON), ("random_4k", None, 100, 100, ON),
                   ("random_16385", 100, 100, 100, OFF), ("random_4k", None, 100, 100, ON),
                   ("zeros_4k", 0, 100, 100, ON), ("random_4k", None, 50, 50, OFF),
                   ("random_64k", 40000, 100, 15, ON), ("random_8193", None, 100, 100, ON)]),
        ("rate", [("random_64k", None, 100, 100, ON), ("zeros_64k", None, 100, 100, ON),
                  ("random_8193", None, 100, 100, ON), ("random_4k", None, 100, 100, ON),
                  ("random_16385", None, 100, 100, ON)]),
    ],
    "ci": [
        ("mixed", [("text_4k", None, 70, 60, ON), ("logs_8193", None, 100, 40, OFF),
                   ("database_16385", None, 80, 100, ON), ("zeros_4k", None, 100, 100, ON),
                   ("random_8193", None, 60, 70, OFF), ("hard_4101", None, 90, 90, ON),
                   ("text_16385", None, 100, 25, ON), ("text_16385", None, 100, 25, OFF)]),
        ("predecessors", [("text_16385", None, 100, 100, ON), ("random_4k", None, 100, 100, OFF),
                          ("text_16385", None, 70, 70, ON), ("hard_8k", 5000, 100, 100, ON),
                          ("text_16385", None, 100, 100, ON), ("zeros_64k", 20000, 90, 90, OFF),
                          ("text_16385", None, 50, 80, ON), ("logs_4k", 0, 100, 100, ON),
                          ("text_16385", None, 100, 100, OFF)]),
        ("backpressure", [("hard_64k", None, 100, 5, ON), ("text_16385", 9000, 100, 10, ON),
                          ("hard_16385", None, 100, 10, OFF), ("text_16385", None, 100, 5, ON),
                          ("logs_8193", None, 100, 5, ON)]),
        ("edges", [("raw_then_repeat", None, 100, 100, ON), ("raw_then_repeat", None, 60, 40, OFF),
                   ("distance_32704", None, 100, 100, ON), ("distance_32705", None, 100, 100, ON),
                   ("block_end_1", None, 100, 100, ON), ("block_end_4", None, 100, 100, OFF),
                   ("recode_then_repeat", None, 100, 100, ON), ("recode_then_repeat", None, 70, 50, OFF),
                   ("recode_keeps_history", None, 100, 100, ON)]),
        ("rate", [("hard_64k", None, 100, 100, ON), ("random_64k", None, 100, 100, ON),
                  ("text_64k", None, 100, 100, ON), ("hard_4101", None, 100, 100, ON),
                  ("hard_4k", None, 100, 100, ON), ("random_8193", None, 100, 100, ON),
                  ("random_16385", None, 100, 100, ON), ("hard_16385", None, 100, 100, ON),
                  ("hard_8k", None, 100, 100, ON), ("random_4k", None, 100, 100, ON),
                  ("random_8k", None, 100, 100, ON), ("random_4k", None, 100, 100, ON),
                  ("raw_then_hard", None, 100, 100, ON)]),
        ("shared", [("random_8k", None, 100, 33, ON), ("random_4k", None, 100, 33, ON),
                    ("random_8k", None, 100, 33, ON), ("random_4k", None, 100, 33, ON),
                    ("hard_16385", None, 100, 33, ON), ("hard_4k", None, 100, 33, ON),
                    ("text_16385", None, 100, 33, ON)]),
        # The slow output keeps the ring full, so each start comes while the object before still has
        # blocks waiting for the back end. The last abort comes with the ring full too.
        ("switch", [("text_64k", None, 100, 10, ON), ("logs_64k", None, 100, 10, OFF, "behind"),
                    ("text_64k", None, 100, 10, ON, "behind"), ("text_64k", 30000, 100, 30, ON),
                    ("text_16385", None, 100, 100, ON), ("text_64k", 45000, 100, 10, ON),
                    ("text_16385", None, 100, 100, ON)]),
    ],
    "full": [
        ("large", [("text_1m", None, 100, 100, ON), ("hard_1m", None, 100, 100, ON),
                   ("random_1m", None, 100, 100, ON)]),
        ("large_stalls", [("text_1m", None, 70, 50, OFF)]),
    ],
}

# The first object of a lane in a process of its own with random initial values, once right after power-up
# and once after a core reset that follows 50 us without traffic and is followed by 50 us idle (3,750 cycles
# of the 75 MHz core clock each). The mode is on, as after a register reset.
FIRST_OBJECTS = [("text_4k", 100, 100), ("text_8193", 70, 100), ("text_16385", 100, 40),
                 ("random_4k", 100, 100), ("random_8193", 100, 60), ("random_16385", 80, 100)]
CORE_RESET = (3750, 3750)
RUNS["random_init"] = ([(f"power_up_{name}", [(name, None, inputs, outputs, ON)])
                        for name, inputs, outputs in FIRST_OBJECTS] +
                       [(f"core_reset_{name}", [(name, None, inputs, outputs, ON)])
                        for name, inputs, outputs in FIRST_OBJECTS])

# Objects whose frame must differ between the two modes, so that a frame coded in the wrong mode shows
SENSITIVE = ("text_64k", "logs_64k", "text_16385")


def last_block_repeats(data):
    return "repeat" in zmodel.compress_with_trace(data, repeat_tables=True)[1][-1]["modes"].values()


def recode_then_repeat():
    """Block 0 is sent raw after one match at distance 300. Block 1 repeats at distance 1000, so it is
    recoded, and its end history (1000, 1, 4) differs from the speculative (1000, 300, 1). Block 2
    repeats at distance 300, whose first match is repeat code 2 only in the speculative history."""
    rng = random.Random(31)
    data = bytearray(rng.randbytes(24576))
    generate.place_copy(data, 4700, 5000, 8, rng)
    for target in range(8192 + 100, 16384 - 100, 256):
        generate.place_copy(data, target - 1000, target, 64, rng, protect=False)
    for target in range(16384 + 100, 24576 - 100, 256):
        generate.place_copy(data, target - 300, target, 64, rng, protect=False)
    return bytes(data)


def recode_keeps_history():
    """recode_then_repeat with the third block opening at distance 1000, which is repeat code 1 because the
    recoded second block left 1000 at the head of the history. The back end must keep that history for the
    next recode."""
    data = bytearray(recode_then_repeat())
    generate.place_copy(data, 16384 + 20 - 1000, 16384 + 20, 64, random.Random(32), protect=False)
    return bytes(data)


# A raw block whose one match moves the speculative history, then back-to-back matches: the
# second block has 1,024 sequences and must be recoded.
EXTRA = {
    "zeros_16385": lambda: bytes(16385),
    "raw_then_hard": lambda: generate.case("raw_then_repeat")[:8192] + generate.hard(16384),
    "recode_then_repeat": recode_then_repeat,
    "recode_keeps_history": recode_keeps_history,
}


def data_of(name):
    return EXTRA[name]() if name in EXTRA else generate.case(name)


def check_recode_then_repeat():
    """The object must do what its name says in both modes, or the synced flag goes untested."""
    for mode in (True, False):
        _, trace = zmodel.compress_with_trace(recode_then_repeat(), repeat_tables=mode)
        raw, recoded, after = trace
        recode_changes = [entry for entry in after["sequences"] if entry["ov"] != entry["spec_ov"]]
        if not (raw["raw"] and raw["sequences"] and not recoded["raw"] and not after["raw"]
                and recoded["committed_history"] != recoded["spec_history"]
                and after["committed_history"] != after["spec_history"] and recode_changes):
            raise SystemExit(f"recode_then_repeat does not recode its third block (repeat_tables={mode})")
    _, _, after = zmodel.compress_with_trace(recode_keeps_history(), repeat_tables=True)[1]
    first = after["sequences"][0]
    if not (first["ov"] == 1 and first["distance"] == after["committed_history"][0] and after["sequences"][1:]
            and any(entry["ov"] != entry["spec_ov"] for entry in after["sequences"])):
        raise SystemExit("recode_keeps_history does not open its recoded third block with repeat code 1")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("set", choices=sorted(RUNS))
    parser.add_argument("out", type=Path)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected frame")
    args = parser.parse_args()

    check_recode_then_repeat()
    folder = args.out.parent / "objects"
    folder.mkdir(parents=True, exist_ok=True)
    written = {}
    lines = ["initial random"] if args.set == "random_init" else []
    corrupted = False
    for run, objects in RUNS[args.set]:
        lines.append(f"run {run}")
        if run.startswith("core_reset_"):
            lines.append(f"reset {CORE_RESET[0]} {CORE_RESET[1]}")
        for name, abort_after, input_percent, output_percent, mode, *flags in objects:
            key = f"{name}.{mode}"
            if key not in written:
                data = data_of(name)
                frame, trace = zmodel.compress_with_trace(data, repeat_tables=mode == ON)
                if name in SENSITIVE and frame == zmodel.compress(data, repeat_tables=mode != ON):
                    raise SystemExit(f"{name}: the same frame in both modes")
                (folder / f"{name}.bin").write_bytes(data)
                (folder / f"{key}.zst").write_bytes(frame)
                written[key] = (len(data), len(frame), len(trace))
            expected = folder / f"{key}.zst"
            if args.corrupt and not corrupted and abort_after is None:
                frame = bytearray(expected.read_bytes())
                frame[len(frame) // 2] ^= 0x10
                expected = folder / f"{key}.corrupt.zst"
                expected.write_bytes(frame)
                corrupted = True
            abort = "-" if abort_after is None else str(abort_after)
            behind = int("behind" in flags)
            if behind and not (lines[-1].startswith("object") and lines[-1].split()[4] == "-"):
                raise SystemExit(f"{run}/{name}: the object before must not be aborted")
            if behind and not last_block_repeats(data_of(lines[-1].split()[1])):
                raise SystemExit(f"{run}/{name}: the last block of the object before must repeat in mode on")
            blocks = written[key][2] if abort_after is None else 0
            lines.append(f"object {name} {folder / (name + '.bin')} {expected} {abort} {input_percent} "
                         f"{output_percent} {int(mode == ON)} {behind} {blocks}")
    args.out.write_text("\n".join(lines) + "\n")
    total = sum(entry[0] for entry in written.values())
    print(f"make_plan: {args.set}, {len(written)} distinct objects and modes, {total} bytes")


if __name__ == "__main__":
    main()
