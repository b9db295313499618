#!/usr/bin/env python3
"""Table of the release parts from their result files: release_summary.py FOLDER PART..."""

import argparse
import sys
from pathlib import Path


def result(folder, part):
    """(verdict, time) of one part. A missing or unreadable result file is a failure."""
    path = folder / f"{part}.result"
    try:
        status, seconds = (int(field) for field in path.read_text().split())
    except (OSError, ValueError):
        return "FAIL (no result)", "-"
    verdict = "pass" if status == 0 else f"FAIL (exit {status})"
    return verdict, f"{seconds // 60}:{seconds % 60:02d}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("parts", nargs="+")
    arguments = parser.parse_args()

    rows = [(part, *result(arguments.folder, part), str(arguments.folder / f"{part}.log")) for part in arguments.parts]
    failed = [row[0] for row in rows if row[1] != "pass"]
    header = ("Part", "Result", "Time", "Log")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(4)]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    lines.append("")
    lines.append(f"release: {len(rows) - len(failed)} passed, {len(failed)} failed"
                 + (f" ({', '.join(failed)})" if failed else ""))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    (arguments.folder / "summary.txt").write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
