#!/usr/bin/env python3
"""Check the rate runs and tabulate them: summarize.py [--min-rate R] [--fill F] [--rtl FILE] RUN_FOLDER ..."""

import argparse
import sys
from pathlib import Path

KEYS = ("object", "lane", "backend", "block", "summary")
FULL_BLOCK = 1024


def fields(line):
    values = {}
    for item in line.split()[1:]:
        if "=" in item:
            key, value = item.split("=", 1)
            values[key] = value
    return values


def read_run(folder, min_rate, fill):
    """Parse one run's result.txt and return (row, problems)."""
    problems = []
    result = folder / "result.txt"
    if not result.exists():
        return None, [f"{folder.name}: no result.txt"]
    status_file = folder / "status"
    status = status_file.read_text().strip() if status_file.exists() else "missing"
    if status != "0":
        problems.append(f"{folder.name}: exit status {status}")

    objects, lanes, backends, blocks, summary, verdict = [], [], {}, [], None, None
    for number, line in enumerate(result.read_text().splitlines(), 1):
        key = line.split(" ", 1)[0]
        if key == "object":
            objects.append(fields(line))
        elif key == "lane":
            lanes.append(fields(line))
        elif key == "backend":
            backends[line.split()[1]] = fields(line)
        elif key == "block":
            blocks.append(fields(line))
        elif key == "summary":
            summary = fields(line)
        elif line == "PASS":
            verdict = "PASS"
        elif key in ("FAIL", "ERROR"):
            problems.append(f"{folder.name}: {line}")
            verdict = verdict or key
        else:
            problems.append(f"{folder.name}: unparsed line {number}: {line[:80]}")

    if verdict != "PASS":
        problems.append(f"{folder.name}: no PASS line")
    if summary is None or len(lanes) != 3 or not objects or not blocks:
        problems.append(f"{folder.name}: incomplete result")
        return None, problems
    try:
        if int(summary["matched"]) != int(summary["objects"]) or int(summary["objects"]) != len(objects):
            problems.append(f"{folder.name}: {summary['matched']} of {summary['objects']} frames matched")
        object_rates = [float(item["rate"]) for item in objects]
        lane_rates = [float(item["rate"]) for item in lanes]
        for item in objects:
            if float(item["rate"]) < min_rate or item["match"] != "1":
                problems.append(f"{folder.name}: lane {item['lane']} object {item['index']} rate {item['rate']} "
                                f"match {item['match']}")
        for index, item in enumerate(lanes):
            if float(item["rate"]) < min_rate or item["finder_fault"] != "0":
                problems.append(f"{folder.name}: lane {index} rate {item['rate']} fault {item['finder_fault']}")
        per_lane = []
        for index, item in enumerate(lanes):
            own = [block for block in blocks if int(block["lane"]) == index]
            full = [block for block in own if int(block["sequences"]) == FULL_BLOCK]
            recoded = [block for block in full if int(block["recode"]) > 0]
            others = [block for block in full if int(block["recode"]) == 0]
            for block in full:
                if int(block["backend"]) > fill:
                    problems.append(f"{folder.name}: lane {index} object {block['object']} block {block['index']} "
                                    f"back end {block['backend']} cycles over the {fill}-cycle fill")
            per_lane.append({
                "lane": index,
                "first": int(item["first"]),
                "rate": float(item["rate"]),
                "lowest_object": min(float(entry["rate"]) for entry in objects if int(entry["lane"]) == index),
                "stall_input": int(item["stall_input"]),
                "stall_output": int(item["stall_output"]),
                "port_conflicts": int(item["port_conflicts"]),
                "full": len(full),
                "recoded": len(recoded),
                "recoded_max": max((int(block["backend"]) for block in recoded), default=None),
                "recode_max": max((int(block["recode"]) for block in recoded), default=None),
                "others_max": max((int(block["backend"]) for block in others), default=None),
                "through_emit_max": max((int(block["through_emit"]) for block in full), default=None),
                "encoded_max": max((int(block["wait"]) + int(block["backend"]) for block in full), default=None),
                "wait_max": max(int(block["wait"]) for block in own),
            })
        full_blocks = [block for block in blocks if int(block["sequences"]) == FULL_BLOCK]
        worst = max(full_blocks, key=lambda block: int(block["backend"]), default=None)
        total = {key: sum(int(item[key]) for item in lanes)
                 for key in ("stall_input", "stall_output", "gate_wait", "port_conflicts", "out_held", "no_byte",
                             "refused")}
        row = {
            "name": folder.name,
            "objects": len(objects) // 3,
            "sizes": sorted({int(item["bytes"]) for item in objects}),
            "lowest_object": min(object_rates),
            "lanes": lane_rates,
            "largest_gap": max(int(item["gap"]) for item in objects),
            "cycles": int(summary["cycles"]),
            "seconds": float(summary["seconds"]),
            "per_lane": per_lane,
            "worst": worst and {key: worst[key] for key in ("lane", "object", "index", "recode", "tables", "encode",
                                                             "backend", "fill")},
            **total,
        }
    except (KeyError, ValueError) as error:
        problems.append(f"{folder.name}: unparsed field {error}")
        return None, problems
    return row, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--min-rate", type=float, default=0.889)
    parser.add_argument("--fill", type=int, default=4096,
                        help="cycles within which a block of 1,024 sequences must be recoded, tabled and encoded")
    parser.add_argument("--rtl", type=Path)
    parser.add_argument("runs", nargs="+", type=Path)
    args = parser.parse_args()

    rows, problems = [], []
    for folder in args.runs:
        row, found = read_run(folder, args.min_rate, args.fill)
        problems += found
        if row:
            rows.append(row)

    if args.rtl:
        print(args.rtl.read_text().rstrip())
        print()
    print(f"Rates in input bytes per core cycle, bar {args.min_rate}. Stall counts are summed over the three")
    print("lanes, from each lane's first byte taken to its last.")
    print()
    print("| Run | Objects per lane | Lowest object | Whole run, lanes 0 / 1 / 2 | Largest gap | No byte offered "
          "| Lane refused | Stall input | Stall output | Gate wait | Port conflicts | Output held | Cycles | Wall, s |")
    print("|---|---|---|---|---|---|---|---|---|---|---|---|---|---|")
    for row in rows:
        lanes = " / ".join(f"{rate:.4f}" for rate in row["lanes"])
        print(f"| {row['name']} | {row['objects']} | {row['lowest_object']:.4f} | {lanes} | {row['largest_gap']} "
              f"| {row['no_byte']} | {row['refused']} | {row['stall_input']} | {row['stall_output']} "
              f"| {row['gate_wait']} | {row['port_conflicts']} | {row['out_held']} | {row['cycles']} "
              f"| {row['seconds']:.1f} |")
    print()
    print(f"Per lane, the largest figures over its blocks of {FULL_BLOCK} sequences: the back end (recode, tables")
    print(f"and encode, bar {args.fill} cycles) of recoded and other blocks, the recode pass alone, the time from")
    print("the start of a block to the end of its emission, and the time from the ring's close of a block to the")
    print("end of its encode. Wait is the longest time any closed block sat in the ring before its back end")
    print("began. First byte is the lane's first byte taken, in cycles from reset.")
    print()
    print("| Run | Lane | First byte | Whole run | Lowest object | Stall input | Stall output | Port conflicts "
          "| Full blocks | Recoded | Back end, recoded | Recode pass | Back end, others | Through emission "
          "| Close to encoded | Wait |")
    print("|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|")
    for row in rows:
        for lane in row["per_lane"]:
            cells = [lane[key] if lane[key] is not None else "none"
                     for key in ("recoded_max", "recode_max", "others_max", "through_emit_max", "encoded_max")]
            print(f"| {row['name']} | {lane['lane']} | {lane['first']} | {lane['rate']:.4f} "
                  f"| {lane['lowest_object']:.4f} | {lane['stall_input']} | {lane['stall_output']} "
                  f"| {lane['port_conflicts']} | {lane['full']} | {lane['recoded']} | "
                  + " | ".join(str(cell) for cell in cells) + f" | {lane['wait_max']} |")
    print()
    print(f"The longest back end of a block of {FULL_BLOCK} sequences in each run, with its steps, against the")
    print(f"{args.fill}-cycle fill of a hard block, and the block's own fill (cycles from the lane's previous close).")
    print()
    print("| Run | Lane | Object | Block | Recode | Tables | Encode | Back end | Margin to the bar | Own fill |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for row in rows:
        worst = row["worst"]
        if worst is None:
            print(f"| {row['name']} | none | | | | | | | | |")
            continue
        print(f"| {row['name']} | {worst['lane']} | {worst['object']} | {worst['index']} | {worst['recode']} "
              f"| {worst['tables']} | {worst['encode']} | {worst['backend']} | {args.fill - int(worst['backend'])} "
              f"| {worst['fill'] if worst['fill'] != '0' else 'first block'} |")
    print()
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1
    print(f"PASS {len(rows)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
