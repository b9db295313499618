#!/bin/sh
# CDC library testbenches: six random clock pairs each, then wrong expectations and
# broken copies of the RTL that must fail. With the argument "plants", two more broken
# copies of the FIFO's block RAM read stage must fail too.
set -eu

mode=${1:-check}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/clocks_regs/common"
rtl="$root/rtl/common"
mkdir -p "$out"

flags="--binary --timing --timescale 1ns/1ps -O1 -j 2 -Wall -Wno-DECLFILENAME -Wno-BLKSEQ -Wno-PROCASSINIT
  -Wno-ZERODLY -Wno-SYNCASYNCNET"

# build NAME UNIT_SOURCE FOLDER
build() {
  verilator $flags --top-module "tb_$1" -Mdir "$out/$3" -y "$root/sim/ecp5" "$rtl/reset_sync.sv" \
    "$rtl/cdc_sync.sv" "$2" "$here/tb_$1.sv" > "$out/$3.log" 2>&1 || { cat "$out/$3.log"; exit 1; }
}

# must_fail TEXT COMMAND...: exit code nonzero with a FAIL line that contains TEXT is a caught error. A pass is not.
must_fail() {
  text=$1
  shift
  status=0
  "$@" > "$out/must_fail.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] || ! grep FAIL "$out/must_fail.log" | grep -q -e "$text"; then
    echo "FAIL: not caught (exit $status): $*"
    exit 1
  fi
  echo "caught as expected: $(grep FAIL "$out/must_fail.log" | grep -m 1 -e "$text")"
}

for unit in cdc_fifo cdc_pulse cdc_snapshot; do
  build "$unit" "$rtl/$unit.sv" "$unit"
  for seed in 1 2 3 4 5 6; do
    "$out/$unit/Vtb_$unit" +verilator+seed+$seed > "$out/${unit}_$seed.log" 2>&1 || { cat "$out/${unit}_$seed.log"; exit 1; }
    grep -v '^-' "$out/${unit}_$seed.log" | grep -v PASS
  done
  echo "PASS $unit, seeds 1 to 6"
  must_fail FAIL "$out/$unit/Vtb_$unit" +verilator+seed+1 +wrong_expectation
done
must_fail "under four cycles of the slower clock" "$out/cdc_fifo/Vtb_cdc_fifo" +verilator+seed+1 +short_reset
must_fail "under four cycles of the slower clock" "$out/cdc_pulse/Vtb_cdc_pulse" +verilator+seed+1 +short_reset
must_fail "under four cycles of the slower clock" "$out/cdc_snapshot/Vtb_cdc_snapshot" +verilator+seed+1 +short_reset

# Broken copies of the RTL: plant UNIT NAME OLD NEW [TEXT [SEED]], where TEXT is part of the failure expected
plant() {
  python3 "$root/scripts/plant_text.py" "$rtl/$1.sv" "$3" "$4" --out "$out/plant_$2.sv"
  build "$1" "$out/plant_$2.sv" "plant_$2"
  must_fail "${5:-FAIL}" "$out/plant_$2/Vtb_$1" +verilator+seed+${6:-1}
}

plant cdc_fifo fifo_one_sided_reset ".reset_in(joint_reset),\n    .reset_out(read_reset_caught)" \
  ".reset_in(read_reset),\n    .reset_out(read_reset_caught)" "read_valid still high three read_clk cycles"
# The registered ready comes a cycle after write_running, so a ready that skips the read side's running flag
# shows only where the read side leaves reset later than that. The pairs of seed 1 have none, those of seed 2 do.
plant cdc_fifo fifo_early_ready "write_running && read_running_at_write && !(" "write_running && !(" \
  "write_ready before both sides left reset" 2
plant cdc_fifo fifo_ready_after_full "((write_pointer + 1'b1) ^ read_pointer_at_write)" "(write_pointer ^ read_pointer_at_write)"
plant cdc_fifo fifo_output_moves_on ".OCER(advance)" ".OCER(1'b1)" "expected"
plant cdc_fifo fifo_ready_between_edges \
  "always_ff @(posedge write_clk) begin\n    if (write_side_reset) begin\n      write_ready <= 1'b0;" \
  "always_ff @(posedge write_clk or posedge write_reset_caught) begin\n    if (write_reset_caught) begin\n      write_ready <= 1'b0;" \
  "write_ready changed between write_clk edges"
plant cdc_pulse pulse_one_sided_reset ".reset_in(joint_reset),\n    .reset_out(target_reset_caught)" \
  ".reset_in(target_reset),\n    .reset_out(target_reset_caught)" "pulse out with none in flight"
plant cdc_pulse pulse_busy_between_edges \
  "always_ff @(posedge source_clk) begin\n    if (source_side_reset) begin\n      request_toggle <= 1'b0;" \
  "always_ff @(posedge source_clk or posedge source_reset_caught) begin\n    if (source_reset_caught) begin\n      request_toggle <= 1'b0;" \
  "busy changed between source_clk edges"
plant cdc_snapshot snapshot_open_hold "if (request_at_source != acknowledge_toggle) begin\n      hold <= value;" \
  "if (1'b1) begin\n      hold <= value;" "snapshot is not the value at the acknowledging edge"
plant cdc_snapshot snapshot_ready_between_edges \
  "always_ff @(posedge target_clk) begin\n    if (pending_reset_stages[1]) begin" \
  "always_ff @(posedge target_clk or posedge target_reset) begin\n    if (target_reset || pending_reset_stages[1]) begin" \
  "ready changed between target_clk edges"

if [ "$mode" = plants ]; then
  plant cdc_fifo fifo_stage_overrun "!empty && (!staged || advance)" "!empty" "expected"
  plant cdc_fifo fifo_stage_bubble "!empty && (!staged || advance)" "!empty && !staged" "empty read cycles while draining"
fi

echo "CDC library: all checks passed, wrong expectations and broken copies caught"
