#!/usr/bin/env python3
"""Builds the lane testbench on copies of the RTL with one planted fault each and expects every run to fail."""

import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
OUT = ROOT / "build" / "lane" / "mutants"

# (name, file under the copied tree, [(text, replacement), ...], the message or messages that catch it)
MUTANTS = [
    ("abort flag never set", "rtl/lane/emit_funnel.sv",
     [("assign out_abort = ending_abort && out_last;", "assign out_abort = 1'b0;")], "aborted after"),
    ("five bytes in a full word", "rtl/lane/emit_funnel.sv",
     [("assign out_bytes = word_full ? 3'd4 : fill[2:0];", "assign out_bytes = word_full ? 3'd5 : fill[2:0];")],
     "word with 5 bytes"),
    ("output bytes counted by words", "rtl/lane/lane.sv",
     [("output_bytes <= output_bytes + 32'(out_bytes);", "output_bytes <= output_bytes + 32'd4;")], "counters"),
    ("ring never has room", "rtl/lane/ring_control.sv",
     [("assign raw_room      = !raw_used[14];", "assign raw_room      = 1'b0;")], "no progress"),
    ("ring history ignores repeat codes", "rtl/lane/ring_control.sv",
     [("next_history(history, taken_code,", "next_history(history, 2'd0,")], "ring: block history differs"),
    ("recode takes r1 for a zero literal length", "rtl/lane/backend_recode.sv",
     [("      if (equal[1])         code = 2'd1;", "      if (equal[0])         code = 2'd1;")], "FAIL: block"),
    ("recode after an r1 - 1 move compares r1 - 1 again", "rtl/lane/backend_recode.sv",
     [("        equal_first_less = equal_first_less_two;", "        equal_first_less = equal_less[0];")],
     "FAIL: block"),
    ("histogram counts never forwarded", "rtl/lane/ring_histograms.sv",
     [("    forward          <= write;", "    forward          <= 1'b0;")], "first difference"),
    ("match-length counts not swept", "rtl/lane/ring_histograms.sv",
     [("      ml_cells[{sweep_slot, sweep_entry}] <= '0;\n", "")], ("first difference", "Assertion failed")),
    ("match finder fault tied high", "rtl/lane/lane.sv",
     [(".fault(finder_fault)", ".fault()"),
      ("  // status the lane does not need", "  assign finder_fault = 1'b1;\n\n  // status the lane does not need")],
     "fault flag"),
]


def main():
    names = sys.argv[1:]
    failures = 0
    for index, (name, target, changes, expected) in enumerate(MUTANTS):
        if names and str(index) not in names:
            continue
        tree = OUT / f"m{index}"
        if tree.exists():
            shutil.rmtree(tree)
        shutil.copytree(ROOT / "rtl", tree / "rtl")
        shutil.copytree(HERE, tree / "tb" / "lane", ignore=shutil.ignore_patterns("__pycache__"))
        (tree / "sw").symlink_to(ROOT / "sw")
        (tree / "tests").symlink_to(ROOT / "tests")

        path = tree / target
        source = path.read_text()
        for text, replacement in changes:
            if source.count(text) != 1:
                print(f"mutant {index} ({name}): text not found once in {target}")
                return 1
            source = source.replace(text, replacement)
        path.write_text(source)

        result = subprocess.run(["bash", str(tree / "tb" / "lane" / "run.sh"), "ci"], cwd=tree,
                                capture_output=True, text=True)
        (tree / "run.log").write_text(result.stdout + result.stderr)
        # Only the CI set judges a mutant. The random-initialization runs after it print RTL check messages of
        # their own, which must not count as a catch.
        messages = (expected,) if isinstance(expected, str) else expected
        output = (result.stdout + result.stderr).split("make_plan: random_init")[0]
        caught = result.returncode != 0 and any(message in output for message in messages)
        print(f"mutant {index} ({name}): {'caught' if caught else 'NOT CAUGHT'} (exit {result.returncode})")
        failures += not caught
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
