#!/usr/bin/env python3
"""Size of one lane's table builder and encoder, each synthesized as its own top with the lane's parameters."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UNITS = ("table_builder", "encoder")

# LUT sites of each packed cell: a CCU2C fills two LUTs, and a 16 x 4 distributed RAM takes the
# four LUTs of its two RAM slices and the two of the slice that holds its write port.
SITES = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
COUNTED = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D")
KNOWN = set(COUNTED) | {"PFUMX", "L6MUX21", "$scopeinfo"}


def unit_sources(root, unit):
    lane = root / "rtl/lane"
    prefix = "tab_" if unit == "table_builder" else "enc_"
    return [lane / f"{unit}.sv"] + sorted(lane.glob(prefix + "*.sv"))


# parameters as lane.sv sets them
PARAMETERS = {"table_builder": "HISTOGRAM_LATENCY=3", "encoder": "SEQUENCE_LATENCY=2"}


def synthesize(root, out, unit):
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    stat = out / f"{unit}.stat.json"
    script = (f"read_slang --top {unit} -G {PARAMETERS[unit]} {cells}/ecp5/cells_bb.v {root}/syn/cells_ecp5.v "
              + " ".join(str(p) for p in unit_sources(root, unit))
              + f"; synth_ecp5 -nowidelut -top {unit}; tee -q -o {stat} stat -json")
    result = subprocess.run(["yosys", "-q", "-l", str(out / f"{unit}.log"), "-p", script])
    if result.returncode != 0:
        sys.exit(f"backend_size: yosys failed, see {out / f'{unit}.log'}")
    text = stat.read_text()
    modules = json.loads(text[text.index("{"):])["modules"]
    tops = [name for name in modules if name.lstrip("\\") == unit]
    if len(tops) != 1:
        sys.exit(f"backend_size: no single top module {unit} in {sorted(modules)}")
    return modules[tops[0]]


def unit_figures(root, out):
    figures = {}
    for unit in UNITS:
        module = synthesize(root, out, unit)
        if module.get("num_submodules", 0):
            sys.exit(f"backend_size: {unit} still has submodules, so its count would be partial")
        cells = module["num_cells_by_type"]
        unknown = set(cells) - KNOWN
        if unknown:
            sys.exit(f"backend_size: {unit} has cells this script cannot count: {sorted(unknown)}")
        row = {kind: cells.get(kind, 0) for kind in COUNTED}
        row["lut_sites"] = sum(cells.get(kind, 0) * sites for kind, sites in SITES.items())
        figures[unit] = row
    total = {key: sum(figures[unit][key] for unit in UNITS) for key in figures[UNITS[0]]}
    figures["total"] = total
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=ROOT, help="checkout whose RTL is measured")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--baseline", type=Path, help="figures of the baseline; fail above a tenth more")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    figures = unit_figures(arguments.root.resolve(), arguments.out)
    (arguments.out / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")

    columns = ("lut_sites", "LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")
    print("| Unit | " + " | ".join(columns) + " |")
    print("|---" * (len(columns) + 1) + "|")
    for unit in (*UNITS, "total"):
        print(f"| {unit} | " + " | ".join(str(figures[unit][column]) for column in columns) + " |")

    if arguments.baseline:
        base = json.loads(arguments.baseline.read_text())["total"]
        now = figures["total"]
        failed = False
        for key in ("lut_sites", "TRELLIS_FF"):
            growth = now[key] - base[key]
            print(f"{key}: {base[key]} -> {now[key]}, {growth:+d} ({100 * growth / base[key]:+.1f}%, limit +10%)")
            failed |= now[key] > base[key] * 1.1
        print(f"LUT sites added against 520: {now['lut_sites'] - base['lut_sites']}")
        for key in ("DP16KD", "PDPW16KD", "MULT18X18D"):
            if now[key] > base[key]:
                print(f"{key}: {base[key]} -> {now[key]}, none may be added")
                failed = True
        if failed:
            sys.exit("backend_size: over the baseline's limits")


if __name__ == "__main__":
    main()
