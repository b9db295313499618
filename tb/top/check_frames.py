#!/usr/bin/env python3
"""Checks the frames a scenario received against zmodel.compress of each object and through zdec.

check_frames.py FRAMES_LIST [--flip] reads the list the testbench writes (one frame file and object name a line)
and exits 1 on any mismatch. --flip changes one byte of the first frame first, to show that the checks catch it."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "sw"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import generate  # noqa: E402
import zdec  # noqa: E402
import zmodel  # noqa: E402


def check(frames_list, flip=False, repeat_tables=True):
    entries = [line.split() for line in Path(frames_list).read_text().splitlines() if line.strip()]
    problems = []
    for index, entry in enumerate(entries):
        if len(entry) != 2:
            problems.append(f"unparsed line {' '.join(entry)}")
            continue
        path, name = entry
        frame = bytearray(Path(path).read_bytes())
        if flip and index == 0:
            frame[len(frame) // 2] ^= 0x01
        data = generate.case(name)
        if bytes(frame) != zmodel.compress(data, repeat_tables=repeat_tables):
            mode = "on" if repeat_tables else "off"
            problems.append(f"{Path(path).name} differs from zmodel.compress of {name} with repeat-table mode {mode}")
        try:
            if zdec.decompress(bytes(frame)) != data:
                problems.append(f"{Path(path).name}: zdec gives other bytes than {name}")
        except Exception as error:  # the decoder's format errors, and anything else a bad frame provokes
            problems.append(f"{Path(path).name}: zdec rejects it ({error})")
    if flip and not entries:
        problems.append("no frame to flip")
    return {"frames": len(entries), "problems": problems}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("frames_list", type=Path)
    parser.add_argument("--flip", action="store_true")
    args = parser.parse_args()
    result = check(args.frames_list, args.flip)
    for problem in result["problems"]:
        print(f"FAIL {problem}")
    if result["problems"]:
        sys.exit(1)
    print(f"PASS {result['frames']} frames equal to the model and decoded by zdec")


if __name__ == "__main__":
    main()
