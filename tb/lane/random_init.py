#!/usr/bin/env python3
"""Runs every run of a plan in a process of its own for each seed, with random initial values."""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RANDOM = ["+verilator+rand+reset+2"]
# A failed RTL check then goes on to the end of the frame, and the testbench counts every one.
KEEP_GOING = ["+verilator+error+limit+1000000"]
TIMEOUT = 300
LISTED = 24

RTL_ERROR = re.compile(r"%Error: (\S+?):(\d+): Assertion failed in \S+: (.*)")
TB_CHECK = re.compile(r"FAIL: RTL check failed at cycle (\d+) \((in reset|[\d.]+ us after the reset release)"
                      r"(?:, (\d+) cycles after the last object start)?\)")
TB_SUMMARY = re.compile(r"FAIL: \d+ failed checks in \d+ frames")


def run_names(plan):
    return [line.split()[1] for line in plan.read_text().splitlines() if line.startswith("run ")]


def simulate(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
        text, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        text = (output.decode(errors="replace") if isinstance(output, bytes) else output) + \
            f"\ntimed out after {TIMEOUT} s\n"
        status = None
    log.write_text(text)
    return status, text


def judge(status, text):
    """The failed checks of one run, in the order seen. A pass needs exit 0, the PASS line and random values."""
    checks = []
    pending = []
    for line in text.splitlines():
        error = RTL_ERROR.search(line)
        if error:
            name, number, message = error.groups()
            pending.append(f"{name}:{number} {re.sub(r'[-0-9]+', 'N', message).strip()}")
            continue
        check = TB_CHECK.search(line)
        if check:
            since_start = check.group(3)
            where = "in reset" if check.group(2) == "in reset" else int(since_start) if since_start else "before"
            for key in pending or ["RTL check without its message"]:
                checks.append((key, where))
            pending = []
        elif line.startswith("FAIL:") and not TB_SUMMARY.match(line):
            checks.append((line[len("FAIL: "):].split(",")[0], None))
    for key in pending:
        checks.append((key, None))
    passed = status == 0 and not checks and "\nPASS: " in "\n" + text and "initial values: " in text
    if not passed and not checks:
        checks.append((f"exit {status} without a FAIL line", None))
    return passed, checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("simulator", type=Path)
    parser.add_argument("plan", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--seeds", type=int, default=12, help="seeds 1 to this, for every run")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--every-object", action="store_true",
                        help="every run for every seed, instead of one object of each group per seed")
    args = parser.parse_args()

    runs = run_names(args.plan)
    if not runs:
        print(f"FAIL: no runs in {args.plan}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    began = time.monotonic()

    # without random initial values the testbench must refuse the plan
    status, text = simulate([str(args.simulator), str(args.plan), "1", runs[0]], args.out / "zero_initial.log")
    if status != 1 or "FAIL: the plan needs random initial values" not in text:
        print(f"FAIL: a run with zero initial values was not refused (exit {status})")
        return 1
    print("run with zero initial values refused: FAIL: the plan needs random initial values from a fixed seed")

    # A group is a run name without its last field (power_up_text_4k is in power_up_text), and without
    # --every-object each seed takes the next object of every group.
    groups = {}
    for run in runs:
        groups.setdefault(run.rsplit("_", 1)[0], []).append(run)
    seeds = range(1, args.seeds + 1)
    if args.every_object:
        jobs = [(run, seed) for run in runs for seed in seeds]
    else:
        jobs = [(members[seed % len(members)], seed) for members in groups.values() for seed in seeds]

    def one(job):
        run, seed = job
        command = [str(args.simulator), str(args.plan), str(seed), run, *RANDOM, f"+verilator+seed+{seed}",
                   *KEEP_GOING]
        return judge(*simulate(command, args.out / f"{run}.seed{seed}.log"))

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(zip(jobs, pool.map(one, jobs)))

    # failed runs and, for each failed check, its seeds and when it failed
    forms = {}
    listed = 0
    for (run, seed), (passed, checks) in results.items():
        form = "core_reset" if run.startswith("core_reset_") else "power_up" if run.startswith("power_up_") else run
        entry = forms.setdefault(form, {"runs": 0, "failed": [], "checks": {}})
        entry["runs"] += 1
        if passed:
            continue
        entry["failed"].append((run, seed))
        listed += 1
        if listed <= LISTED:
            print(f"FAIL: {run} seed {seed}: {checks[0][0]} (log {args.out / f'{run}.seed{seed}.log'})")
        for key, where in checks:
            check = entry["checks"].setdefault(key, {"runs": set(), "when": set()})
            check["runs"].add((run, seed))
            check["when"].add(where)

    if listed > LISTED:
        print(f"and {listed - LISTED} more failed runs, with their logs in {args.out}")
    for form, entry in forms.items():
        seeds = sorted({seed for _, seed in entry["failed"]})
        print(f"{form}: {len(entry['failed'])} of {entry['runs']} runs failed, seeds {seeds or 'none'}")
        for key, check in sorted(entry["checks"].items()):
            cycles = sorted(where for where in check["when"] if isinstance(where, int))
            when = [where for where in ("in reset", "before") if where in check["when"]]
            when = ["before the object start" if where == "before" else where for where in when]
            if cycles:
                when.append(f"{cycles[0]} to {cycles[-1]} cycles after the object start")
            print(f"  {key}: {len(check['runs'])} runs, seeds {sorted({seed for _, seed in check['runs']})}"
                  f"{', ' + ', '.join(when) if when else ''}")

    failed = sum(len(entry["failed"]) for entry in forms.values())
    shape = f"{len(runs)} runs" if args.every_object else f"{len(groups)} groups of {len(runs)} runs"
    print(f"{'FAIL' if failed else 'PASS'}: random initial values, {len(jobs)} runs ({shape} x {args.seeds} seeds), "
          f"{failed} failed, {time.monotonic() - began:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
