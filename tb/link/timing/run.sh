#!/bin/bash
# Host link on the frozen pins at a third over its clocks: yosys, then nextpnr on each seed
set -euo pipefail
export TMPDIR=/tmp

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${LINK_TIMING_OUT:-$root/build/link/timing}
seeds=${LINK_TIMING_SEEDS:-1 2 3}
mkdir -p "$out"

# Pin file with the fabric clocks raised by a third: rx and tx 170 MHz, core 100 MHz, ctrl 67 MHz
sed -e 's/FREQUENCY NET "clk_rx" 125 MHz/FREQUENCY NET "clk_rx" 170 MHz/' \
    -e 's/FREQUENCY NET "clk_tx" 125 MHz/FREQUENCY NET "clk_tx" 170 MHz/' \
    -e 's/FREQUENCY NET "clk_core" 75 MHz/FREQUENCY NET "clk_core" 100 MHz/' \
    -e 's/FREQUENCY NET "clk_ctrl" 50 MHz/FREQUENCY NET "clk_ctrl" 67 MHz/' \
    "$root/constraints/slice.lpf" > "$out/link.lpf"
for clock in clk_rx clk_tx clk_core clk_ctrl; do
  grep -q "FREQUENCY NET \"$clock\" \(170\|100\|67\) MHz" "$out/link.lpf" || { echo "pin file: $clock not raised"; exit 1; }
done

rtl="$root/rtl"
yosys -q -l "$out/yosys.log" -p "read_slang --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v \
  $root/syn/cells_ecp5.v $rtl/link/link_pkg.sv $rtl/common/reset_sync.sv $rtl/common/reset_sync_copies.sv $rtl/common/cdc_sync.sv $rtl/common/cdc_pulse.sv \
  $rtl/common/cdc_fifo.sv $rtl/top/clock_reset.sv $rtl/top/supervisor.sv $rtl/link/rx_training.sv \
  $rtl/link/rx_deframer.sv $rtl/link/tx_framer.sv $rtl/link/host_link.sv $here/link_timing_top.sv --top link_timing_top; \
  synth_ecp5 -nowidelut -top link_timing_top -json $out/link.json; tee -q -o $out/stat.txt stat"

# Three seeds at a time, each nextpnr on one core
status=0
logs=()
set -- $seeds
while [ "$#" -gt 0 ]; do
  pids=()
  for seed in "$@"; do
    [ "${#pids[@]}" -lt 3 ] || break
    rm -f "$out/nextpnr_$seed.log"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/link.json" --lpf "$out/link.lpf" \
      --seed "$seed" --timing-allow-fail --report "$out/report_$seed.json" --log "$out/nextpnr_$seed.log" --quiet &
    pids+=("$!")
    logs+=("$out/nextpnr_$seed.log")
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  shift "${#pids[@]}"
done
[ "$status" -eq 0 ] || { echo "nextpnr failed, see $out/nextpnr_*.log"; exit 1; }

python3 "$here/summary.py" "${logs[@]}"
