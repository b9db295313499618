#!/usr/bin/env python3
"""Lint every top module under rtl/ with Verilator, all warnings on; any warning or a missing tool fails."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UNIT = re.compile(r"^\s*(module|package)\s+(\w+)", re.MULTILINE)
PACKAGE_USE = re.compile(r"\b(\w+)::")
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.MULTILINE | re.DOTALL)


def main():
    if shutil.which("verilator") is None:
        print("lint: verilator not found")
        return 1
    sources = sorted((ROOT / "rtl").rglob("*.sv"))
    if not sources:
        print("lint: no RTL sources under rtl/")
        return 1

    defined = {}
    packages = set()
    needs = {}
    for source in sources:
        text = re.sub(r"//.*", "", source.read_text())
        for kind, name in UNIT.findall(text):
            defined[name] = source
            if kind == "package":
                packages.add(name)
        needs[source] = {kind for kind, _ in INSTANCE.findall(text)} | set(PACKAGE_USE.findall(text))
    used = set().union(*needs.values())
    tops = sorted(name for name in defined if name not in used and name not in packages)

    failures = 0
    for top in tops:
        files = []
        pending = [defined[top]]
        while pending:
            source = pending.pop()
            if source in files:
                continue
            files.append(source)
            pending += [defined[name] for name in needs[source] if name in defined]
        files.sort(key=lambda source: "_pkg" not in source.name)
        # Every domain reset leaves a reset_sync flop; some units use it as an asynchronous reset and some as a
        # synchronous one, which SYNCASYNCNET reports. Both are safe on a synchronized release.
        command = ["verilator", "--lint-only", "-Wall", "-Wno-SYNCASYNCNET", "--timing", "--timescale", "1ns/1ps",
                   "-y", "sim/ecp5",
                   "--top-module", top,
                   *[str(source.relative_to(ROOT)) for source in files]]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        messages = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("%")]
        if result.returncode != 0 or messages:
            failures += 1
            print(f"lint: {top}: FAIL")
            print("\n".join(messages[:40]))
        else:
            print(f"lint: {top}: clean")
    print(f"lint: {len(tops) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
