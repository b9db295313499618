#!/usr/bin/env python3
"""Top-level testbench runs: run.py ci|full|model [--jobs N] [--only NAME ...]"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
OUT = Path(os.environ.get("TOP_OUT", ROOT / "build" / "top"))
CELLS_ECP5 = ROOT / "syn" / "cells_ecp5.v"

sys.path.insert(0, str(HERE))
import check_frames  # noqa: E402
import prepare  # noqa: E402

# Random start values in every variable of the design without a declared one, from the seed. An $error no longer
# stops the run, so that one run shows every check that fires, and each of them still fails it.
RANDOM_START = ["+verilator+rand+reset+2", "+verilator+error+limit+100"]


def seeded(name, plusargs, limit_us, seeds):
    """Runs of one scenario with random start values, each named after its seed."""
    return [(name, [*plusargs, *RANDOM_START, f"+verilator+seed+{seed}", f"+seed={seed}"], limit_us,
             f"{name}_seed{seed}") for seed in seeds]


# Scenario name, plusargs, time limit in simulated microseconds, and a run name where one scenario runs more than once
CI = [
    ("smoke", [], 600),
    ("stalls", ["+short"], 1500),
    ("errors", [], 1000),
    ("loss", ["+short"], 1500),
    ("reset_rx", [], 1500),
    ("reset_tx", [], 1500),
    ("reset_core", [], 1500),
    ("reset_ctrl", [], 1500),
    ("reset_link", [], 1500),
    ("repeat_switch", [], 1500),
    ("watchdog_clock_stop", ["+short"], 1000),
    ("clock_stops_no_fault", ["+short"], 1000),
    *seeded("power_up_start", [], 300, range(1, 9)),
    *seeded("power_up_link_reset", [], 300, range(1, 9)),
    *seeded("power_up_late_host", [], 300, range(1, 9)),
    *seeded("first_objects", ["+short"], 600, range(1, 9)),
    *seeded("core_reset_objects", ["+short"], 600, range(1, 9)),
]

FULL = [
    ("smoke", [], 600),
    ("stalls", [], 2500),
    ("errors", [], 1000),
    ("errors_more", [], 1500),
    ("loss", [], 3000),
    ("reset_rx", [], 1500),
    ("reset_tx", [], 1500),
    ("reset_core", [], 1500),
    ("reset_ctrl", [], 1500),
    ("reset_link", [], 1500),
    ("reset_board", [], 1500),
    ("pll_lock_loss", [], 1500),
    ("dropout", [], 1500),
    ("registers", ["+ehxplll_lock_ns=50000"], 3000),
    ("host_reset_status", [], 1500),
    ("dropouts_no_packet", [], 1500),
    ("loss_end_queued", [], 1500),
    ("loss_credit_queued", [], 1500),
    ("dropped_open", [], 1500),
    ("dropped_data", [], 1500),
    ("dropped_end", [], 1500),
    ("open_crossing_status", [], 1500),
    ("loss_at_training_end", [], 5000),
    ("third_object", [], 1500),
    ("loss_counters", [], 1500),
    ("two_losses", [], 1500),
    ("w1c_recur", [], 2500),
    ("snapshot_twice", [], 1000),
    ("spi_in_reset", [], 1000),
    ("power_up", [], 1000),
    ("slip", [], 1500),
    ("overrun", [], 1000),
    ("train_after_numbered", [], 1000),
    ("data_before_grant", [], 1000),
    ("lock_loss_in_start", [], 2000),
    ("slip_in_training", [], 1500),
    ("repeat_modes", [], 1500),
    ("repeat_switch", [], 1500),
    ("repeat_abort", [], 1500),
    ("watchdog_clock_stop", [], 1500),
    ("clock_stops_no_fault", [], 1500),
    *seeded("power_up_start", [], 300, range(1, 33)),
    *seeded("power_up_link_reset", [], 300, range(1, 33)),
    *seeded("power_up_late_host", [], 300, range(1, 33)),
    *seeded("first_objects", [], 800, range(1, 17)),
    *seeded("core_reset_objects", [], 800, range(1, 17)),
]

# Faults planted in the card model, each with the scenario that must catch it
CARD_FAULTS = [
    ("flip_frame", "smoke"),
    ("wrong_length", "smoke"),
    ("end_twice", "smoke"),
    ("extra_credit", "smoke"),
    ("drop_keepalive", "smoke"),
    ("seq_skip", "stalls"),
    ("good_end_after_loss", "reset_link"),
    ("no_end_abort", "reset_link"),
    ("status_same_epoch", "reset_link"),
    ("late_retrain", "reset_link"),
    ("compression_kept", "repeat_modes"),
    ("slow_link_reset", "reset_link"),
    ("slow_soft_reset", "reset_rx"),
    ("early_link_up", "smoke"),
    ("clock_lost_when_trained", "watchdog_clock_stop"),
    ("clock_stopped_in_start", "clock_stops_no_fault"),
    ("phantom_rx_packet", "power_up_late_host"),
    ("phantom_tx_packet", "power_up_start"),
]

TB_SOURCES = ["tb_pkg.sv", "link_serdes.sv", "tb_top.sv"]
TB_INCLUDES = ["slice_pins.svh", "host_model.svh", "host_bridge.svh", "board_controller.svh", "scenarios.svh"]
WARNINGS = ["-Wall", "-Wno-DECLFILENAME", "-Wno-BLKSEQ", "-Wno-ZERODLY", "-Wno-UNUSEDSIGNAL", "-Wno-SYNCASYNCNET"]


def rtl_sources():
    sources = sorted((ROOT / "rtl").rglob("*.sv"))
    return [source for source in sources if source.name.endswith("_pkg.sv")] + \
        [source for source in sources if not source.name.endswith("_pkg.sv")]


def digest(command, files):
    hasher = hashlib.sha256(" ".join(command).encode())
    for path in files:
        hasher.update(path.read_bytes())
    return hasher.hexdigest()


def build(target):
    """Verilator build of the testbench around slice_top (target dut) or the card model (target model)."""
    folder = OUT / target
    folder.mkdir(parents=True, exist_ok=True)
    if target == "dut":
        if not (ROOT / "rtl" / "top" / "slice_top.sv").exists():
            print("FAIL build: rtl/top/slice_top.sv does not exist")
            return None
        design = rtl_sources()
        # The RTL has its own lint stage, so its warnings do not stop the testbench build. Every variable
        # without a declared value and every X assignment takes a value of its own, zero unless a run asks for
        # random start values (RANDOM_START).
        flags = ["-Wno-fatal", "-DLANE_PROBE", "--x-initial", "unique", "--x-assign", "unique"]
    else:
        design = [HERE / "card_model.sv"]
        flags = ["-DCARD_MODEL"]
    files = [HERE / "tb_pkg.sv"] + design + [HERE / name for name in TB_SOURCES if name != "tb_pkg.sv"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O2", "-j", "3", *WARNINGS, *flags,
               f"+incdir+{HERE}", "-y", str(ROOT / "sim" / "ecp5"), "--top-module", "tb_top",
               "-Mdir", str(folder / "obj"), *[str(path) for path in files]]
    return verilate(command, files, TB_INCLUDES, folder, "Vtb_top", f"build {target}")


def verilate(command, files, includes, folder, binary_name, label):
    """Run a Verilator build unless its stamp holds the same command and inputs; the binary, or None."""
    models = sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    # verilator's wrapper appends VERILATOR_TEST_FLAGS (the coverage hook of the Makefile) to the command
    key = digest(command + [os.environ.get("VERILATOR_TEST_FLAGS", "")],
                 files + models + [HERE / name for name in includes])
    stamp = folder / "build.stamp"
    binary = folder / "obj" / binary_name
    if stamp.exists() and stamp.read_text().strip() == key and binary.exists():
        print(f"{label}: unchanged")
        return binary
    started = time.time()
    log = folder / "build.log"
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-4000:])
        print(f"FAIL {label}: verilator exit {result.returncode} (log {log})")
        return None
    stamp.write_text(key + "\n")
    print(f"{label}: {time.time() - started:.0f} s")
    return binary


def run_name(entry):
    return entry[3] if len(entry) > 3 else entry[0]


def simulate(binary, name, plusargs, limit_us, folder, cases, label=None):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.zst"):
        stale.unlink()
    (folder / "frames.txt").unlink(missing_ok=True)
    command = [str(binary), f"+scenario={name}", f"+cases={cases}", f"+frames={folder}", f"+limit_us={limit_us}",
               f"+verilator+coverage+file+{folder / 'coverage.dat'}", *plusargs]
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\nwall-clock time-out of 900 s\n"
        status = -1
    (folder / "run.log").write_text(output)
    simulated = re.search(r"\$finish at ([0-9.]+)(\w+)", output)
    return {"name": name, "label": label or name, "status": status, "output": output, "wall": time.time() - started,
            "simulated": f"{simulated.group(1)} {simulated.group(2)}" if simulated else "unknown time"}


def verdict(run, folder, expect_frames=True):
    """PASS needs exit 0, a PASS line for the scenario, no FAIL line and, where frames came back, the decoder."""
    lines = run["output"].splitlines()
    problems = [line for line in lines if " FAIL " in line or line.startswith("FAIL") or "%Error" in line][:3]
    if run["status"] != 0:
        problems.append(f"exit status {run['status']}")
    if f"PASS {run['name']}" not in lines:
        problems.append("no PASS line")
    checked = 0
    if not problems and expect_frames:
        for name, check in (("frames.txt", check_frames.check), ("frames_off.txt", check_frames_off)):
            if not (folder / name).exists():
                problems.append(f"no {name}")
                continue
            result = check(folder / name)
            checked += result["frames"]
            problems += result["problems"]
    return problems, checked


def check_frames_off(frames_list):
    return check_frames.check(frames_list, repeat_tables=False)


def run_set(binary, scenarios, jobs, cases, target):
    results = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(simulate, binary, entry[0], entry[1], entry[2], OUT / target / run_name(entry), cases,
                               run_name(entry))
                   for entry in scenarios]
        for future in futures:
            run = future.result()
            problems, checked = verdict(run, OUT / target / run["label"])
            if problems:
                print(f"FAIL {run['label']}: {'; '.join(problems)} (log {OUT / target / run['label'] / 'run.log'})")
            else:
                print(f"PASS {run['label']}: {run['simulated']} simulated in {run['wall']:.1f} s, {checked} frames "
                      "equal to the model and decoded by zdec")
            results.append(not problems)
    return results


def must_fail(binary, name, plusargs, label, folder, cases, expected):
    """A run on a wrong expectation or a broken card: a FAIL line matching `expected` and a nonzero verdict."""
    run = simulate(binary, name, plusargs, 1500, folder, cases)
    problems, _ = verdict(run, folder, expect_frames=False)
    caught = [line for line in run["output"].splitlines() if re.search(expected, line)]
    if problems and caught:
        print(f"caught as expected: {label}: {caught[0].strip()[:160]}")
        return True
    print(f"FAIL {label}: not caught (log {folder / 'run.log'})")
    return False


def decoder_must_fail(frames):
    result = check_frames.check(frames, flip=True)
    if result["problems"]:
        print(f"caught as expected: a flipped byte in a received frame: {result['problems'][0][:160]}")
        return True
    print("FAIL the frame checker passed a frame with a flipped byte")
    return False


def mode_check_must_fail(frames):
    """Frames coded with the mode on, given to the check for frames coded with it off."""
    if not frames.exists():
        print(f"FAIL no {frames} to check in the other mode")
        return False
    result = check_frames_off(frames)
    if result["frames"] and len(result["problems"]) == result["frames"]:
        print(f"caught as expected: frames coded with repeat-table mode on, checked as off: {result['problems'][0]}")
        return True
    print(f"FAIL the check of frames coded with the mode off passed {result['frames'] - len(result['problems'])} of "
          f"{result['frames']} frames coded with it on")
    return False


REG_DECLARATION = re.compile(r"^\s*reg (?:\[(\d+):(\d+)\] )?(\\\S+ |[A-Za-z_][\w$]*)(?: = ([^;]+))?;$")
FLOP_TARGET = re.compile(r"^\s+(?:if \(.*\) |else )?(\\\S+ |[A-Za-z_][\w$]*) <= ")


def start_checks(text):
    """The elaborated netlist with a check in every module that reads each of its flip-flops 1 ns into a run with
    +start_values, before any clock edge. One with a declared value must hold exactly that value, and one without
    must be unknown in every bit. Returns the text and the number of flip-flops read."""
    lines = []
    registers = {}
    flops = []
    clocked = False
    total = 0
    for line in text.splitlines():
        if line.startswith("module "):
            registers, flops = {}, []
        declaration = REG_DECLARATION.match(line)
        if declaration:
            high, low, name, value = declaration.groups()
            registers[name] = (abs(int(high) - int(low)) + 1 if high else 1, value)
        # write_verilog gives each flip-flop an always block of its own, and memories a begin block
        if line.startswith(("  always @(posedge", "  always @(negedge")):
            clocked = not line.rstrip().endswith("begin")
        elif not line.startswith("    "):
            clocked = False
        elif clocked:
            target = FLOP_TARGET.match(line)
            if target and target.group(1) in registers and target.group(1) not in flops:
                flops.append(target.group(1))
        if line.startswith("endmodule") and flops:
            lines += ['  initial if ($test$plusargs("start_values")) begin', "    #1.0;",
                      f"    tb_xcheck.start_checks = tb_xcheck.start_checks + {len(flops)};"]
            for name in flops:
                width, value = registers[name]
                label = name.strip().lstrip("\\")
                lines += [f"    if ({name} !== {value or f'{{{width}{{1{chr(39)}bx}}}}'}) begin",
                          "      tb_xcheck.start_failures = tb_xcheck.start_failures + 1;",
                          f'      if (tb_xcheck.start_failures <= 20) $display("FAIL xcheck: start value of '
                          f'%m.{label} is %b, declared {value or "none"}", {name});',
                          "    end"]
            lines.append("  end")
            total += len(flops)
        lines.append(line)
    return "\n".join(lines) + "\n", total


def four_state():
    """The first 45 us of the smoke test on Icarus, on the RTL as yosys elaborates it, with and without the board
    reset, and the start value of every flip-flop in the run without it. That run must then fail on a copy of the
    netlist whose power-up values are removed, and the start values on a copy that resets the rx domain at time 0."""
    folder = OUT / "icarus"
    folder.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "yosys-config", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL xcheck: {tool} not found")
            return [False]
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    design = rtl_sources()
    netlist = folder / "slice_top_elab.v"
    # Icarus cannot read the RTL itself, so yosys elaborates it and writes it back as plain Verilog. Keeping the
    # hierarchy keeps Icarus's compile time down to seconds.
    script = (f"read_slang --keep-hierarchy --top slice_top {datdir}/ecp5/cells_bb.v {CELLS_ECP5} "
              + " ".join(str(path) for path in design)
              + f"; hierarchy -top slice_top; proc; opt_clean; write_verilog -noattr {netlist}")
    key = digest([script], [CELLS_ECP5] + design)
    stamp = folder / "elab.stamp"
    if not (stamp.exists() and stamp.read_text().strip() == key and netlist.exists()):
        result = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-p", script], cwd=ROOT,
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(f"FAIL xcheck: yosys could not elaborate slice_top (see {folder / 'yosys.log'})")
            return [False]
        stamp.write_text(key + "\n")
    # The bad input: every register's declared power-up value taken out of a copy of the netlist, and the
    # flop cells' own (REGSET) value taken out of their model
    stripped = folder / "slice_top_no_init.v"
    text, count = re.subn(r"^(\s*reg\b[^=;]*?)\s*=\s*[^;]+;", r"\1;", netlist.read_text(), flags=re.MULTILINE)
    stripped.write_text(text)

    # The start value of every flip-flop, and for its bad input a start value that the RTL does not declare, given
    # to the transmit framer's state in a copy of the checked netlist
    probed = folder / "slice_top_start.v"
    text, flops = start_checks(netlist.read_text())
    probed.write_text(text)
    added = folder / "slice_top_added_start.v"
    module = text.find("module \\tx_framer$slice_top.link.framer ")
    declaration = text.find("  reg [1:0] state;\n", module)
    if module < 0 or declaration < 0 or flops == 0:
        print("FAIL xcheck: no framer state or no flip-flop found in the netlist for the start values")
        return [False]
    added.write_text(text[:declaration] + "  reg [1:0] state = 2'h0;\n"
                     + text[declaration + len("  reg [1:0] state;\n"):])
    compiled = {}
    for name, source in (("xcheck", probed), ("no_init", stripped), ("added_start", added)):
        compiled[name] = folder / f"{name}.vvp"
        undefined = ["-DNO_POWER_UP_VALUES"] if name == "no_init" else []
        result = subprocess.run(["iverilog", "-g2012", *undefined, "-o", str(compiled[name]), "-I", str(HERE),
                                 "-y", str(ROOT / "sim" / "ecp5"), "-s", "tb_xcheck", str(HERE / "link_serdes.sv"),
                                 str(HERE / "tb_xcheck.sv"), str(source), f"{datdir}/simlib.v"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stderr[-3000:])
            print(f"FAIL xcheck: iverilog could not compile the testbench on {source.name}")
            return [False]
    outcomes = []
    start_failures = {}
    runs = (("xcheck", "xcheck", [], True),
            ("xcheck with no board reset", "xcheck", ["+no_board_reset", "+start_values"], True),
            ("no board reset and no power-up values", "no_init", ["+no_board_reset"], False),
            ("a start value the RTL does not declare (the framer's state)", "added_start",
             ["+no_board_reset", "+start_values", "+start_only"], False))
    for label, name, plusargs, want_pass in runs:
        started = time.time()
        result = subprocess.run(["vvp", "-n", str(compiled[name]), *plusargs], capture_output=True, text=True,
                                timeout=900)
        log_name = name + ("_no_board_reset" if plusargs and name == "xcheck" else "")
        (folder / f"{log_name}.log").write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        passed = "PASS xcheck" in lines and not any(line.startswith("FAIL") or " FAIL " in line for line in lines)
        for line in lines:
            read = re.match(r"xcheck: (\d+) flip-flops read at 1 ns, (\d+) of them", line)
            if read:
                start_failures[name] = int(read.group(2))
        if want_pass:
            summary = "; ".join(line[8:] for line in lines if line.startswith("xcheck:")) or "no summary line"
            problem = next((line.strip() for line in lines if line.startswith("FAIL") or " FAIL " in line), "")
            print(f"{'PASS' if passed else 'FAIL'} {label}: {summary} ({time.time() - started:.0f} s)"
                  + (f", first failure: {problem[:160]}" if problem and not passed else ""))
            outcomes.append(passed)
        elif name == "added_start":
            # Caught when more flip-flops start away from their declared values than in the run on the netlist
            more = start_failures.get("added_start", 0) - start_failures.get("xcheck", flops)
            print(f"caught as expected: {label}: {more} more flip-flops at a start value other than their declared one"
                  if more > 0 and not passed else f"FAIL {label}: not caught")
            outcomes.append(more > 0 and not passed)
        else:
            caught = next((line for line in lines if "FAIL xcheck: unknown output" in line), None)
            if count == 0:
                print(f"FAIL {label}: the netlist declares no power-up value to take out")
                outcomes.append(False)
                continue
            print(f"caught as expected: {label} ({count} values taken out): {caught.strip()[:120]}"
                  if caught and not passed else f"FAIL {label}: not caught")
            outcomes.append(bool(caught) and not passed)
    return outcomes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("set", choices=["ci", "full", "model"])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*", help="run these scenarios only, with no other checks")
    args = parser.parse_args()

    started = time.time()
    cases = OUT / "cases"
    prepare.write_cases(cases)
    target = "model" if args.set == "model" else "dut"
    binary = build(target)
    if binary is None:
        print("0 passed, 1 failed")
        sys.exit(1)
    scenarios = CI if args.set == "ci" else FULL
    if args.only:
        scenarios = [entry for entry in FULL if entry[0] in args.only or run_name(entry) in args.only]
    if target == "model":
        # The card model's own variables expect to start at zero, so its runs keep only the testbench's seed
        scenarios = [(entry[0], [arg for arg in entry[1] if arg not in RANDOM_START], *entry[2:]) for entry in scenarios]

    results = run_set(binary, scenarios, args.jobs, cases, target)
    if not args.only:
        # Wrong expectations and broken cards, each of which must fail with its own message
        bad = [("smoke", ["+flip=text_4k"], "a flipped byte in an expected frame", "wrong_expectation",
                r"FAIL smoke: .*frame byte"),
               ("repeat_switch", ["+swap_modes"], "frames expected in the other repeat-table mode", "wrong_mode",
                r"FAIL repeat_switch: .*frame byte .* repeat-table mode")]
        if args.set != "ci":
            bad.append(("repeat_switch", ["+no_switch"], "the bit never changed in the mode switch case",
                        "no_switch", r"FAIL repeat_switch: no block of an object in mode on"))
            bad.append(("power_up_start", ["+idle_at_snapshot"], "a host keepalive at every snapshot",
                        "idle_at_snapshot", r"FAIL power_up_start: after power-up: no moment"))
            bad.append(("power_up_start", ["+watch_skip"], "a packet of the card left out by the watch receiver",
                        "watch_skip", r"FAIL power_up_start: after power-up: packet 4 of the card"))
        if target == "model":
            bad += [(name, [f"+card_fault={fault}"], f"card model fault {fault}", f"fault_{fault}", rf"FAIL {name}")
                    for fault, name in CARD_FAULTS]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(must_fail, binary, name, plusargs, label, OUT / target / folder, cases, expected)
                       for name, plusargs, label, folder, expected in bad]
            results += [future.result() for future in futures]
        results.append(decoder_must_fail(OUT / target / "smoke" / "frames.txt"))
        results.append(mode_check_must_fail(OUT / target / "repeat_switch" / "frames.txt"))
        if target == "dut":
            results += four_state()

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed ({time.time() - started:.0f} s)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
