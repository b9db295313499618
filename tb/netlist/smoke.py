#!/usr/bin/env python3
"""Smoke scenario of the top-level testbench on the synthesized netlist of slice_top: smoke.py [--no-plant]"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
OUT = ROOT / "build" / "netlist"
TOP = ROOT / "tb" / "top"
CELLS_ECP5 = ROOT / "syn" / "cells_ecp5.v"

sys.path.insert(0, str(TOP))
import prepare  # noqa: E402
import run as top_run  # noqa: E402

DATDIR = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip())
CELLS = [DATDIR / "ecp5" / "common_sim.vh", DATDIR / "ecp5" / "ccu2c_sim.vh"] + sorted((HERE / "cells").glob("*.v"))

# The planted cell: the flip-flop that holds bit 3 of lane 0's content checksum
PLANT_NET = r".Q(\lanes[0].compress.sequencer.checksum [3])"
LIMIT_US = 600


def digest(*parts):
    hasher = hashlib.sha256()
    for part in parts:
        hasher.update(part if isinstance(part, bytes) else str(part).encode())
    return hasher.hexdigest()


def synthesize():
    """Netlist of slice_top from the same yosys commands as syn/flow.py, redone only when a source changes."""
    packages = sorted((ROOT / "rtl").glob("*/*_pkg.sv"))
    sources = [path for path in sorted((ROOT / "rtl").glob("*/*.sv")) if not path.name.endswith("_pkg.sv")]
    netlist = OUT / "slice_top.v"
    script = (f"read_slang --top slice_top {DATDIR / 'ecp5' / 'cells_bb.v'} {CELLS_ECP5} "
              + " ".join(str(path) for path in packages + sources)
              + f"; synth_ecp5 -nowidelut -top slice_top; tee -q -o {OUT / 'stat.txt'} stat"
              + f"; write_verilog -noattr {netlist}")
    key = digest(script, *(path.read_bytes() for path in [CELLS_ECP5] + packages + sources))
    stamp = OUT / "synth.stamp"
    if stamp.exists() and stamp.read_text().strip() == key and netlist.exists():
        print("synth: unchanged")
        return netlist
    started = time.time()
    result = subprocess.run(["yosys", "-q", "-l", str(OUT / "yosys.log"), "-p", script],
                            env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0 or not netlist.exists():
        print(f"FAIL synth: yosys exit {result.returncode} (see {OUT / 'yosys.log'})")
        return None
    stamp.write_text(key + "\n")
    print(f"synth: {time.time() - started:.0f} s")
    return netlist


def plant(netlist):
    """A copy of the netlist in which the planted flip-flop uses TRELLIS_FF_PLANTED, which is a TRELLIS_FF unless
    the run has +netlist_plant."""
    text = netlist.read_text()
    at = text.find(PLANT_NET)
    start = text.rfind("TRELLIS_FF #(", 0, at)
    if at < 0 or start < 0 or text.count(PLANT_NET) != 1:
        print(f"FAIL plant: no single flip-flop drives {PLANT_NET}")
        return None
    copy = OUT / "slice_top_planted.v"
    copy.write_text(text[:start] + "TRELLIS_FF_PLANTED #(" + text[start + len("TRELLIS_FF #("):])
    return copy


def build(netlist):
    folder = OUT / "dut"
    folder.mkdir(parents=True, exist_ok=True)
    files = [TOP / "tb_pkg.sv", *CELLS, netlist, TOP / "link_serdes.sv", TOP / "tb_top.sv"]
    # Small output files and functions keep the C++ compiler's time and memory in bounds on 80,000 cells, and the
    # code that runs once is compiled without optimization.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O2", "-j", "3", "--output-split",
               "5000", "--output-split-cfuncs", "5000", "--output-groups", "0", "-MAKEFLAGS",
               "OPT_FAST=-O1 OPT_SLOW=-O0", *top_run.WARNINGS,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DNO_INCLUDES", f"+incdir+{TOP}", f"+incdir+{DATDIR / 'ecp5'}",
               "-y", str(ROOT / "sim" / "ecp5"), "--top-module", "tb_top", "-Mdir", str(folder / "obj"),
               *[str(path) for path in files]]
    models = sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    includes = [TOP / name for name in top_run.TB_INCLUDES]
    key = digest(" ".join(command), *(path.read_bytes() for path in files + models + includes))
    stamp = folder / "build.stamp"
    binary = folder / "obj" / "Vtb_top"
    if stamp.exists() and stamp.read_text().strip() == key and binary.exists():
        print("build netlist: unchanged")
        return binary
    started = time.time()
    with (folder / "build.log").open("w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print((folder / "build.log").read_text()[-3000:])
        print(f"FAIL build netlist: verilator exit {result.returncode}")
        return None
    stamp.write_text(key + "\n")
    print(f"build netlist: {time.time() - started:.0f} s")
    return binary


def simulate(binary, name, plusargs, cases, timeout):
    folder = OUT / name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.zst"):
        stale.unlink()
    (folder / "frames.txt").unlink(missing_ok=True)
    command = [str(binary), "+scenario=smoke", f"+cases={cases}", f"+frames={folder}", f"+limit_us={LIMIT_US}",
               *plusargs]
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        output, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\nwall-clock time-out of {timeout} s\n"
        status = -1
    (folder / "run.log").write_text(output)
    run = {"name": "smoke", "status": status, "output": output, "wall": time.time() - started}
    problems, checked = top_run.verdict(run, folder)
    return run, problems, checked, folder


def frames(folder):
    listing = folder / "frames.txt"
    if not listing.exists():
        return {}
    result = {}
    for line in listing.read_text().splitlines():
        path, name = line.split()
        result[name] = Path(path).read_bytes()
    return result


def compare(reference, other):
    """Differences between two runs' frames, object by object."""
    problems = []
    if not reference:
        problems.append("the RTL run has no frames")
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            problems.append(f"no netlist frame of {name}")
        elif name not in reference:
            problems.append(f"netlist frame of {name} that the RTL run does not have")
        elif reference[name] != other[name]:
            first = next((index for index, (a, b) in enumerate(zip(reference[name], other[name])) if a != b),
                         min(len(reference[name]), len(other[name])))
            problems.append(f"frame of {name} differs from the RTL's at byte {first} of {len(reference[name])}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--no-plant", action="store_true", help="skip the planted run")
    parser.add_argument("--timeout", type=int, default=7200, help="wall-clock limit of one netlist run in seconds")
    args = parser.parse_args()
    started = time.time()
    OUT.mkdir(parents=True, exist_ok=True)
    results = []

    cases = OUT / "cases"
    prepare.write_cases(cases)

    # RTL
    rtl_binary = top_run.build("dut")
    if rtl_binary is None:
        print("FAIL smoke on the RTL: no build")
        sys.exit(1)
    run, problems, checked, rtl_folder = simulate(rtl_binary, "rtl", [], cases, 900)
    print(f"{'FAIL' if problems else 'PASS'} smoke on the RTL: {run['wall']:.0f} s, {checked} frames"
          + (f" ({'; '.join(problems[:3])})" if problems else ""))
    results.append(not problems)
    reference = frames(rtl_folder)

    # netlist
    netlist = synthesize()
    planted = plant(netlist) if netlist else None
    binary = build(planted) if planted else None
    if binary is None:
        print(f"{sum(results)} passed, {len(results) - sum(results) + 1} failed")
        sys.exit(1)
    print(" ".join((OUT / "stat.txt").read_text().split()[-30:]) if (OUT / "stat.txt").exists() else "no stat.txt")

    # The block RAMs' cross-port collisions give the old word, the new word and garbage in turn, and the frames must
    # not change.
    for mode in ("old", "new", "invert"):
        run, problems, checked, folder = simulate(binary, f"netlist_{mode}", [f"+dp16kd_collision={mode}"], cases,
                                                  args.timeout)
        problems += compare(reference, frames(folder))
        simulated = re.search(r"\$finish at ([0-9.]+\w+)", run["output"])
        print(f"{'FAIL' if problems else 'PASS'} smoke on the netlist, collisions {mode}: {run['wall']:.0f} s for "
              f"{simulated.group(1) if simulated else 'unknown time'}, {checked} frames checked"
              + (f" ({'; '.join(problems[:3])})" if problems else ", equal to the RTL's and the model's"))
        results.append(not problems)

    # the planted netlist must fail, in the testbench and in the frame comparison
    if not args.no_plant:
        run, problems, _, folder = simulate(binary, "netlist_planted", ["+dp16kd_collision=old", "+netlist_plant"],
                                            cases, args.timeout)
        differences = compare(reference, frames(folder))
        caught = bool(problems) and bool(differences)
        print(f"{'caught as expected' if caught else 'FAIL not caught'}: a netlist with bit 3 of lane 0's checksum "
              f"inverted: {(differences or ['frames equal'])[0]}; testbench: {(problems or ['passed'])[0][:120]}")
        results.append(caught)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed ({time.time() - started:.0f} s)")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
