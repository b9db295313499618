#!/usr/bin/env python3
"""Synthesis, place and route on several seeds side by side, and the timing check, for a unit or the whole design.

Each stage is redone only when the content of its inputs changes: a stage writes a stamp holding the hash of its
inputs and its command, and a stage whose stamp matches is skipped. Every seed must report an Fmax for every clock,
pass it, and show no hold violation, otherwise the run fails.
"""

import argparse
import hashlib
import json
import re
import struct
import subprocess
import sys
import zlib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]
# read_slang only keeps the ECP5 primitives' parameters when it reads their black boxes itself
CELLS_BLACKBOX = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip() \
    + "/ecp5/cells_bb.v"
CELLS_ECP5 = ROOT / "syn" / "cells_ecp5.v"


def digest(*parts):
    hasher = hashlib.sha256()
    for part in parts:
        hasher.update(part if isinstance(part, bytes) else str(part).encode())
        hasher.update(b"\0")
    return hasher.hexdigest()


def stamped(stamp, key):
    return stamp.exists() and stamp.read_text().strip() == key


def synthesize(arguments, out):
    sources = [CELLS_ECP5] + [ROOT / name for name in arguments.sources]
    netlist = out / f"{arguments.top}.json"
    script = (f"read_slang --top {arguments.top} {CELLS_BLACKBOX} "
              + " ".join(str(source) for source in sources)
              + f"; synth_ecp5 -nowidelut -top {arguments.top} -json {netlist}; tee -q -o {out / 'stat.txt'} stat")
    key = digest(script, *(source.read_bytes() for source in sources))
    stamp = out / "synth.stamp"
    if stamped(stamp, key) and netlist.exists():
        print(f"synth: unchanged, kept {netlist.relative_to(ROOT)}")
        return netlist
    result = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script])
    if result.returncode != 0:
        sys.exit(f"synth: yosys failed, see {out / 'yosys.log'}")
    stamp.write_text(key + "\n")
    return netlist


def place_and_route(arguments, out, netlist, seed):
    folder = out / f"seed{seed}"
    folder.mkdir(exist_ok=True)
    command = ["nextpnr-ecp5", *DEVICE, "--placer", arguments.placer, "--threads", "1", "--seed", str(seed),
               "--json", str(netlist), "--write", str(folder / "routed.json"),
               "--report", str(folder / "report.json"), "--log", str(folder / "nextpnr.log"), "--quiet"]
    if arguments.lpf:
        command += ["--lpf", str(ROOT / arguments.lpf)]
        if not arguments.pack_only:
            command += ["--textcfg", str(folder / "slice.config")]
    else:
        command += ["--out-of-context", "--freq", str(arguments.freq)]
    if arguments.pack_only:
        command += ["--pack-only"]
    extra = [(ROOT / arguments.lpf).read_bytes()] if arguments.lpf else []
    if arguments.floorplan:
        command += ["--pre-place", str(ROOT / arguments.floorplan)]
        extra.append((ROOT / arguments.floorplan).read_bytes())
    key = digest(" ".join(command), netlist.read_bytes(), *extra)
    stamp = folder / "pnr.stamp"
    if stamped(stamp, key) and (folder / "nextpnr.log").exists():
        return seed, "unchanged"
    for stale in ("routed.json", "report.json", "nextpnr.log", "exit", "slice.config", "slice.bit"):
        (folder / stale).unlink(missing_ok=True)
    result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode == 0 and arguments.lpf and not arguments.pack_only:
        packed = subprocess.run(["ecppack", "--compress", str(folder / "slice.config"), str(folder / "slice.bit")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        result = packed if packed.returncode else result
    (folder / "exit").write_text(f"{result.returncode}\n")
    stamp.write_text(key + "\n")
    return seed, f"exit {result.returncode}"


def check(folder, pack_only=False, absent_clocks=()):
    """Return (passed, lines) for one seed's log: every clock's Fmax and verdict, and hold violations."""
    log = folder / "nextpnr.log"
    if not log.exists():
        return False, ["no nextpnr log"]
    text = log.read_text(errors="replace")
    lines = []
    passed = True
    exit_code = (folder / "exit").read_text().strip() if (folder / "exit").exists() else "none"
    if exit_code != "0":
        passed = False
        lines.append(f"nextpnr exit {exit_code}")
    utilisation = re.findall(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):\s+(\d+)/\s*(\d+)",
                             text)
    used = ", ".join(f"{name} {count}/{total}" for name, count, total in utilisation)
    if pack_only:
        if not utilisation:
            passed = False
            lines.append("no utilisation in the log")
        lines.append(used)
        return passed, lines
    clocks = {}
    for name, value, verdict, target in re.findall(
            r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text):
        clocks[name] = (float(value), verdict, float(target))
    if not clocks:
        passed = False
        lines.append("no Fmax line in the log")
    for name, (value, verdict, target) in sorted(clocks.items()):
        lines.append(f"{name}: {value:.2f} MHz against {target:.2f}, {verdict}")
        if verdict != "PASS":
            passed = False
    # Hold is read from the report after routing only. nextpnr prints the count only when it is not zero, so an
    # earlier report must not stand in for a missing line.
    routed = text.rfind("Routing complete.")
    final = text[routed:] if routed >= 0 else text
    hold = re.findall(r"(\d+) Hold/min time violations", final)
    hold_paths = len(re.findall(r"(?:ERROR|Warning): Hold/min time violation for", final))
    if (hold and int(hold[-1])) or hold_paths:
        passed = False
        lines.append(f"{hold[-1] if hold else hold_paths} hold violations")
    else:
        lines.append("hold: no violation reported")
    # A clock made in logic is related to its source by the cell delays alone. nextpnr 0.11 adds that delay to
    # the data path as if it delayed the launch and leaves out the routing between the cells, so hold between
    # the two clocks is not really checked, and the run fails.
    for pair, delay in re.findall(r"Clock to clock delay (.+?)\s*: ([-0-9.]+) ns", final):
        passed = False
        lines.append(f"clock made in logic, hold not timed: {' '.join(pair.split())} ({delay} ns)")
    for warning in re.findall(r"Warning: (.*(?:unconstrained|not found|no clock).*)", text, re.IGNORECASE)[:5]:
        passed = False
        lines.append(f"warning taken as a failure: {warning}")
    # A constraint on a clock net that synthesis removed is only a warning to nextpnr
    for net in re.findall(r"Warning: net '([^']+)' does not exist in design", text):
        if net not in absent_clocks:
            passed = False
            lines.append(f"constrained clock missing from the design: {net}")
    if utilisation:
        lines.append(used)
    return passed, lines


def seeds_pass(results, others):
    """The first seed is the committed one: it must pass, and so must `others` of the rest."""
    return bool(results) and results[0] and results[1:].count(True) >= others


PALETTE = [(230, 80, 80), (80, 200, 90), (90, 140, 240), (240, 200, 60), (200, 110, 230), (60, 210, 210),
           (250, 150, 60), (160, 220, 120), (240, 120, 180), (120, 120, 240)]


def placement_png(routed, output, scale):
    """Placed cells of a routed design, one square per tile, coloured by top-level instance."""
    design = json.loads(routed.read_text())
    cells = next(iter(design["modules"].values()))["cells"]
    groups = {}
    placed = []
    for name, cell in cells.items():
        bel = cell["attributes"].get("NEXTPNR_BEL")
        if not bel:
            continue
        column, row = (int(part[1:]) for part in bel.split("/")[:2])
        group = name.split(".")[0] if "." in name else "top"
        colour = groups.setdefault(group, PALETTE[len(groups) % len(PALETTE)] if len(groups) < 40 else (150,) * 3)
        placed.append((column, row, colour, cell["type"] == "DP16KD"))
    left = max(0, min(column for column, _, _, _ in placed) - 4)
    top = max(0, min(row for _, row, _, _ in placed) - 4)
    placed = [(column - left, row - top, colour, block_ram) for column, row, colour, block_ram in placed]
    columns = max(column for column, _, _, _ in placed) + 4
    rows = max(row for _, row, _, _ in placed) + 4
    width, height = columns * scale, rows * scale
    pixels = [bytearray(b"\x18\x18\x1c" * width) for _ in range(height)]
    for column, row, colour, block_ram in placed:
        size = scale * 2 if block_ram else max(1, scale - 1)
        for y in range(row * scale, min(row * scale + size, height)):
            for x in range(column * scale, min(column * scale + size, width)):
                pixels[y][3 * x:3 * x + 3] = bytes(colour)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    note = b"Comment\x00Generated by syn/flow.py from a routed nextpnr-ecp5 design"
    output.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                       + chunk(b"tEXt", note) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    return {group: colour for group, colour in groups.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="output folder, relative to the repository")
    parser.add_argument("--lpf", help="pin file; without it the run is out of context")
    parser.add_argument("--freq", type=float, default=100.0, help="out-of-context clock target in MHz")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--placer", default="static")
    parser.add_argument("--png", help="write a placement picture of the first seed here")
    parser.add_argument("--png-scale", type=int, default=2)
    parser.add_argument("--post-synth", help="script run on the netlist after synthesis, which must exit 0")
    parser.add_argument("--pack-only", action="store_true", help="stop nextpnr after packing, no timing")
    parser.add_argument("--floorplan", help="nextpnr script run before placement that sets placement regions")
    parser.add_argument("--absent-clocks", nargs="*", default=[],
                        help="constrained clock nets that this top level does not have")
    parser.add_argument("--others-needed", type=int,
                        help="seeds after the first that must pass as well (all of them by default)")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    netlist = synthesize(arguments, out)
    if arguments.post_synth:
        result = subprocess.run([sys.executable, str(ROOT / arguments.post_synth), str(netlist)])
        if result.returncode != 0:
            sys.exit(f"synth: {arguments.post_synth} failed on the netlist")
    with ThreadPoolExecutor(max_workers=len(arguments.seeds)) as pool:
        for seed, outcome in pool.map(lambda seed: place_and_route(arguments, out, netlist, seed), arguments.seeds):
            print(f"seed {seed}: place and route {outcome}")

    results = []
    for seed in arguments.seeds:
        passed, lines = check(out / f"seed{seed}", arguments.pack_only, arguments.absent_clocks)
        print(f"seed {seed}: {'PASS' if passed else 'FAIL'}")
        for line in lines:
            print(f"  {line}")
        results.append(passed)
    failures = results.count(False)
    others = len(results) - 1 if arguments.others_needed is None else arguments.others_needed
    verdict = seeds_pass(results, others)
    if arguments.png:
        routed = out / f"seed{arguments.seeds[0]}" / "routed.json"
        if routed.exists():
            legend = placement_png(routed, ROOT / arguments.png, arguments.png_scale)
            print("placement: " + ", ".join(f"{group} #{r:02x}{g:02x}{b:02x}" for group, (r, g, b) in legend.items()))
        else:
            print("placement: no routed design to draw")
            verdict = False
    print(f"flow: {len(arguments.seeds) - failures} passed, {failures} failed; seed {arguments.seeds[0]} and "
          f"{others} of the others needed, {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
