#!/bin/bash
# Rate testbench: build, run the object sets of one form (ci or full) side by side, check every
# frame, rate and full-block back end, then bad inputs that must fail.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
form="${1:-ci}"
out="${RATE_OUT:-$root/build/rate}"
jobs="${RATE_JOBS:-4}"
export PYTHONPATH="$root/sw"
export PYTHONPYCACHEPREFIX="$out/pycache"

# set, data kind, objects per lane, the host's answer time in cycles, the lane offsets in cycles
# after lane 0's first byte, and repeat-table mode (on unless given)
case "$form" in
  ci)
    runs="4k hard 4
4k random 4
8193 hard 4
8193 random 4
recode hard 2
repeat hard 2" ;;
  full)
    runs="4k hard 12
4k random 12
8193 hard 12
8193 random 12
16385 hard 8
16385 random 8
4101 hard 12
4101 random 12
alternating hard 12
alternating random 12
1m hard 2
1m random 2
16385 hard 8 150
alternating random 12 150
recode hard 12 0 0,0,0
recode hard 12 0 0,1365,2731
recode hard 12 0 0,6827,13653
repeat hard 12 0 0,0,0
repeat hard 12 0 0,1365,2731
repeat hard 12 0 0,6827,13654
repeat_cost hard 12 0 0,0,0
recode hard 12 0 0,0,0 off
repeat hard 12 0 0,0,0 off" ;;
  *)
    echo "usage: run.sh ci|full" >&2
    exit 2 ;;
esac

rtl="$root/rtl"
sources="$rtl/common/tdp_ram.sv $rtl/common/sync_fifo.sv
  $rtl/core/core_frame_fifo.sv $rtl/core/core_dispatch.sv $rtl/core/core_merger.sv $rtl/core/core_counters.sv
  $rtl/core/core_link.sv
  $rtl/lane/ring_pkg.sv $rtl/lane/xxh64_pkg.sv $rtl/lane/mf_*.sv $rtl/lane/match_finder.sv $rtl/lane/xxh64.sv
  $rtl/lane/xxh64_multiplier.sv $rtl/lane/enc_*.sv $rtl/lane/encoder.sv $rtl/lane/tab_*.sv
  $rtl/lane/table_builder.sv $rtl/lane/ring_control.sv $rtl/lane/ring_histograms.sv $rtl/lane/ring_raw_ram.sv
  $rtl/lane/ring_sequence_ram.sv $rtl/lane/backend_*.sv $rtl/lane/emit_*.sv $rtl/lane/lane.sv
  $rtl/top/lane_input_slice.sv $rtl/common/skid_buffer.sv"

mkdir -p "$out/$form"
rm -rf "${out:?}/$form/runs"

# RTL identity for the run record
{
  echo "commit $(git -C "$root" rev-parse --short HEAD)"
  echo "rtl_status_begin"
  git -C "$root" status --short -- rtl
  echo "rtl_status_end"
  # shellcheck disable=SC2086
  echo "rtl_sha256 $(cat $sources | sha256sum | cut -d' ' -f1)"
  echo "date $(date -u +%Y-%m-%dT%H:%M:%SZ)"
} > "$out/$form/rtl.txt"

# shellcheck disable=SC2086
verilator --cc --exe --build -j "$jobs" -O2 --x-assign unique --x-initial unique -Wno-fatal \
  --top-module tb_rate_top -Mdir "$out/obj" $sources "$here/tb_rate_top.sv" "$here/tb_rate.cpp" \
  -CFLAGS "-std=c++17" > "$out/verilator.log" 2>&1 || { tail -40 "$out/verilator.log"; exit 1; }
bench="$out/obj/Vtb_rate_top"

folder_of() {
  local set="$1" kind="$2" reply="${4:-0}" offsets="${5:-0,0,0}" mode="${6:-on}"
  local folder="$out/$form/runs/$set-$kind"
  [ "$reply" = 0 ] || folder="$folder-reply$reply"
  [ "$offsets" = 0,0,0 ] || folder="$folder-offsets-${offsets//,/-}"
  [ "$mode" = on ] || folder="$folder-repeat-$mode"
  echo "$folder"
}

# One simulation per set and kind. Its exit status goes into its folder, so a crash shows up
# in the summary as a run without a PASS line.
run_one() {
  local set="$1" kind="$2" count="$3" reply="${4:-0}" offsets="${5:-0,0,0}" mode="${6:-on}"
  local folder
  folder=$(folder_of "$@")
  mkdir -p "$folder"
  python3 "$here/make_plan.py" "$set" "$kind" "$count" "$folder/plan.txt" --offsets "$offsets" \
    --repeat-tables "$mode" > "$folder/plan.log" 2>&1 ||
    { echo "ERROR plan for $set $kind failed" > "$folder/result.txt"; return; }
  local status=0
  "$bench" --plan "$folder/plan.txt" --reply-delay "$reply" --repeat-tables "$mode" > "$folder/result.txt" 2>&1 ||
    status=$?
  echo "$status" > "$folder/status"
  echo "$(basename "$folder"): exit $status, $(grep -c '^object' "$folder/result.txt") objects, $(grep -E '^(PASS|FAIL [0-9])' "$folder/result.txt" || echo 'no verdict')"
}
export -f run_one folder_of
export out form here bench

echo "$runs" | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _

folders=()
while read -r line; do
  # shellcheck disable=SC2086
  folders+=("$(folder_of $line)")
done <<< "$runs"
python3 "$here/summarize.py" --min-rate 0.889 --fill 4096 --rtl "$out/$form/rtl.txt" "${folders[@]}" \
  > "$out/$form/summary.md" || { cat "$out/$form/summary.md"; echo "FAIL: rate testbench ($form)"; exit 1; }
cat "$out/$form/summary.md"

# Bad inputs. A flipped byte in one model frame must fail the frame check, and a host that
# answers credits after 16 us (1,200 cycles) must fail the rate check. Each must give exit 1,
# its own FAIL line, and a failing summary.
must_fail() {
  local name="$1" pattern="$2"; shift 2
  local folder="$out/$form/must_fail/$name"
  mkdir -p "$folder"
  local status=0
  "$bench" "$@" > "$folder/result.txt" 2>&1 || status=$?
  echo "$status" > "$folder/status"
  if [ "$status" -ne 1 ] || ! grep -q "$pattern" "$folder/result.txt"; then
    echo "FAIL: $name was not caught (exit $status)"
    exit 1
  fi
  if python3 "$here/summarize.py" --min-rate 0.889 "$folder" > "$folder/summary.md" 2>&1; then
    echo "FAIL: the summary passed $name"
    exit 1
  fi
  echo "bad input caught, $name: $(grep -m 1 "$pattern" "$folder/result.txt")"
}

corrupt="$out/$form/must_fail/corrupt_frame"
mkdir -p "$corrupt"
python3 "$here/make_plan.py" 4k hard 2 "$corrupt/plan.txt" --corrupt > /dev/null
must_fail corrupt_frame "^FAIL frame byte" --plan "$corrupt/plan.txt"
must_fail slow_host "^FAIL rate of lane" --plan "$out/$form/runs/4k-random/plan.txt" --reply-delay 1200

# Frames expected with repeat-table mode off, while the lanes code with it on
wrong_mode="$out/$form/must_fail/wrong_mode"
mkdir -p "$wrong_mode"
python3 "$here/make_plan.py" recode hard 1 "$wrong_mode/plan.txt" --repeat-tables off > /dev/null
must_fail wrong_mode "^FAIL frame byte" --plan "$wrong_mode/plan.txt"

# The trace checks of the two repeat objects, each given the other object. With matches of length 5
# in block 0 the last block has no new symbol, and without them it rejects no code by cost.
trace_must_fail() {
  local name="$1" code="$2" pattern="$3"
  local status=0
  (cd "$here" && python3 -c "import make_plan, generate, zmodel
$code") > "$out/$form/must_fail/$name.txt" 2>&1 || status=$?
  if [ "$status" -ne 1 ] || ! grep -q "$pattern" "$out/$form/must_fail/$name.txt"; then
    echo "FAIL: $name was not caught (exit $status)"
    exit 1
  fi
  echo "bad input caught, $name: $(cat "$out/$form/must_fail/$name.txt")"
}

trace_must_fail repeat_trace "data = make_plan.repeat_worst(make_plan.REPEAT_SEED, generate.ML_USUAL)
make_plan.check_repeat_worst('planted', zmodel.compress_with_trace(data)[1])" "is not the worst repeat block"
trace_must_fail repeat_cost_trace "data = make_plan.repeat_worst(make_plan.REPEAT_SEED)
make_plan.check_repeat_worst('planted', zmodel.compress_with_trace(data)[1], by_cost=True)" \
  "is not the worst block rejected by cost"

# A back-end bar of 1,000 cycles, below what a full block takes, must fail the summary.
status=0
python3 "$here/summarize.py" --fill 1000 "$out/$form/runs/8193-hard" > "$out/$form/must_fail/short_fill.md" 2>&1 ||
  status=$?
if [ "$status" -ne 1 ] || ! grep -q "^FAIL .* back end [0-9]* cycles over the 1000-cycle fill" \
    "$out/$form/must_fail/short_fill.md"; then
  echo "FAIL: a back end over the fill was not caught (exit $status)"
  exit 1
fi
echo "bad input caught, short_fill: $(grep -m 1 "^FAIL" "$out/$form/must_fail/short_fill.md")"

echo "rate testbench ($form): passed"
