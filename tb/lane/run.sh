#!/bin/bash
# Lane testbench: build, run the chosen object set (ci by default) and a run on a wrong expectation that
# must fail, then the first objects with random initial values (ci, full and random_init).
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
set_name="${1:-ci}"
out="${LANE_TB_OUT:-$root/build/lane/tb}"
mkdir -p "$out/$set_name"
export PYTHONPYCACHEPREFIX="$out/pycache"

rtl="$root/rtl/lane"
sources="$rtl/ring_pkg.sv $rtl/xxh64_pkg.sv $root/rtl/common/sync_fifo.sv $root/rtl/common/tdp_ram.sv
  $rtl/mf_*.sv $rtl/match_finder.sv $rtl/xxh64.sv $rtl/xxh64_multiplier.sv $rtl/enc_*.sv $rtl/encoder.sv
  $rtl/tab_*.sv $rtl/table_builder.sv $rtl/ring_control.sv $rtl/ring_histograms.sv $rtl/ring_raw_ram.sv
  $rtl/ring_sequence_ram.sv $rtl/backend_*.sv $rtl/emit_*.sv $rtl/lane.sv"

# shellcheck disable=SC2086
verilator --cc --exe --build -j 3 -O2 --x-assign unique --x-initial unique -Wno-fatal \
  --top-module tb_lane_top -Mdir "$out/obj" $sources "$here/tb_lane_top.sv" "$here/tb_lane.cpp" \
  > "$out/verilator.log" 2>&1 || { tail -40 "$out/verilator.log"; exit 1; }

# First objects after power-up and after a core reset, each run and seed in a process of its own. Takes the
# number of seeds and then the options of random_init.py.
random_init() {
  mkdir -p "$out/random_init"
  python3 "$here/make_plan.py" random_init "$out/random_init/plan.txt"
  python3 "$here/random_init.py" "$out/obj/Vtb_lane_top" "$out/random_init/plan.txt" \
    "$out/random_init/$set_name" --seeds "$@"
}

if [ "$set_name" = random_init ]; then
  random_init 64 --every-object --jobs 3
  exit 0
fi

# recode pass alone, against the model's offset rules, and once on a wrong expectation
verilator --cc --exe --build -j 3 -O2 -Wno-fatal --top-module tb_recode_top -Mdir "$out/recode" \
  "$rtl/ring_pkg.sv" "$rtl/backend_recode.sv" "$here/recode/tb_recode_top.sv" "$here/recode/tb_recode.cpp" \
  > "$out/recode.log" 2>&1 || { tail -40 "$out/recode.log"; exit 1; }
python3 "$here/recode/make_recode.py" "$out/recode.txt"
python3 "$here/recode/make_recode.py" "$out/recode_corrupt.txt" --corrupt
"$out/recode/Vtb_recode_top" "$out/recode.txt"
status=0
"$out/recode/Vtb_recode_top" "$out/recode_corrupt.txt" > "$out/recode_must_fail.txt" || status=$?
if [ "$status" -ne 1 ] || ! grep -q "^FAIL" "$out/recode_must_fail.txt"; then
  echo "FAIL: wrong recode expectation not caught (exit $status)"
  exit 1
fi
echo "wrong recode expectation caught: $(grep -m 1 '^FAIL' "$out/recode_must_fail.txt")"

python3 "$here/make_plan.py" "$set_name" "$out/$set_name/plan.txt"
python3 "$here/make_plan.py" "$set_name" "$out/$set_name/corrupt.txt" --corrupt > /dev/null

"$out/obj/Vtb_lane_top" "$out/$set_name/plan.txt" 1 | tee "$out/$set_name/result.txt"

# Exit code 1 with a FAIL line is a caught mismatch. A pass, a parse error or a crash is not.
status=0
"$out/obj/Vtb_lane_top" "$out/$set_name/corrupt.txt" 2 > "$out/$set_name/must_fail.txt" || status=$?
if [ "$status" -ne 1 ] || ! grep -q "^FAIL" "$out/$set_name/must_fail.txt"; then
  echo "FAIL: wrong expectation not caught (exit $status)"
  exit 1
fi
echo "wrong expectation caught: $(grep -m 1 '^FAIL' "$out/$set_name/must_fail.txt")"

case "$set_name" in
  ci) random_init 12 ;;
  full) random_init 64 --every-object --jobs 3 ;;
esac
