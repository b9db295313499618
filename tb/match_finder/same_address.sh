#!/bin/bash
# Same-address cases of the hash heads and window banks, on the RTL and on their ECP5 netlists
set -eu
export TMPDIR=/tmp

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/match_finder/same_address"
datdir=$(yosys-config --datdir)
mkdir -p "$out/netlist"

rtl="$root/rtl/common/tdp_ram.sv $root/rtl/lane/mf_hash_heads.sv $root/rtl/lane/mf_compare.sv $root/rtl/lane/mf_window.sv"
cells="$datdir/ecp5/common_sim.vh $datdir/ecp5/ccu2c_sim.vh $root/tb/netlist/cells/DP16KD.v $root/sim/ecp5/ecp5_sim_ram_array.v
  $root/tb/netlist/cells/MULT18X18D.v"
flags="--binary --timing --timescale 1ns/1ps -O1 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_same_address"

# build NAME [verilator arguments]: quiet build into $out/NAME
build() {
  name=$1
  shift
  if ! verilator $flags -Mdir "$out/$name" "$@" > "$out/$name.build.log" 2>&1; then
    grep -m 5 "%Error" "$out/$name.build.log" || tail -5 "$out/$name.build.log"
    echo "FAIL same_address: build $name"
    exit 1
  fi
}

# run NAME LOG [plusargs]: PASS line and no FAIL line
run() {
  name=$1
  log=$2
  shift 2
  "$out/$name/Vtb_same_address" "$@" > "$log" 2>&1 || true
  grep "^same_address:" "$log" || true
  grep -q "^PASS same_address" "$log" && ! grep -q "FAIL" "$log"
}

# RTL
build rtl -DRTL $rtl "$here/tb_same_address.sv"
if ! run rtl "$out/rtl.log" +trace="$out/rtl.trace"; then
  grep -m 5 FAIL "$out/rtl.log"
  echo "FAIL same_address: RTL"
  exit 1
fi
echo "PASS same_address: RTL"

# netlists, redone only when the RTL changes
key=$(cat $rtl "$root/syn/cells_ecp5.v" "$0" | sha256sum | cut -d' ' -f1)
if [ "$(cat "$out/netlist/stamp" 2>/dev/null)" != "$key" ]; then
  for top in mf_hash_heads mf_window; do
    yosys -q -l "$out/netlist/$top.log" -p "read_slang --top $top $datdir/ecp5/cells_bb.v $root/syn/cells_ecp5.v $rtl;
      synth_ecp5 -nowidelut -top $top; tee -q -o $out/netlist/$top.stat stat;
      write_verilog -noattr $out/netlist/$top.v" > /dev/null || { echo "FAIL same_address: yosys $top"; exit 1; }
  done
  echo "$key" > "$out/netlist/stamp"
fi
grep -h "WRITEMODE" "$out/netlist/mf_hash_heads.v" "$out/netlist/mf_window.v" | sort | uniq -c |
  sed 's/^ */netlist block RAM ports: /'

build netlist_obj -DNO_INCLUDES +incdir+"$datdir/ecp5" $cells "$out/netlist/mf_hash_heads.v" \
  "$out/netlist/mf_window.v" "$here/tb_same_address.sv"
for mode in old new invert; do
  log="$out/netlist_$mode.log"
  if ! run netlist_obj "$log" +trace="$out/netlist_$mode.trace" +dp16kd_collision=$mode +dp16kd_report; then
    grep -m 5 FAIL "$log"
    echo "FAIL same_address: netlist, collision mode $mode"
    exit 1
  fi
  if ! cmp -s "$out/rtl.trace" "$out/netlist_$mode.trace"; then
    diff "$out/rtl.trace" "$out/netlist_$mode.trace" | head -5
    echo "FAIL same_address: netlist outputs differ from the RTL's, collision mode $mode"
    exit 1
  fi
  heads_read=$(grep -c "port A writes and port B reads, word [0-9]* in tb_same_address.heads" "$log" || true)
  heads_write=$(grep -c "port B writes and port A reads, word [0-9]* in tb_same_address.heads" "$log" || true)
  window=$(grep -c "port A writes and port B reads, word [0-9]* in tb_same_address.window" "$log" || true)
  if [ "$heads_read" -eq 0 ] || [ "$heads_write" -eq 0 ] || [ "$window" -eq 0 ]; then
    echo "FAIL same_address: netlist, collision mode $mode: a collision did not occur" \
      "(heads $heads_read and $heads_write, window $window)"
    exit 1
  fi
  echo "PASS same_address: netlist, collision mode $mode, outputs equal to the RTL's, collisions: heads" \
    "$heads_read insert-scrub read and $heads_write scrub write-insert read, window $window"
done

# must_fail NAME EXPECTED: a broken copy, built and run, must fail with a matching line
must_fail() {
  name=$1
  expected=$2
  shift 2
  build "$name" "$@" "$here/tb_same_address.sv"
  if run "$name" "$out/$name.log" +trace="$out/$name.trace"; then
    echo "FAIL same_address: broken copy $name was not caught"
    exit 1
  fi
  if ! grep -m 1 "$expected" "$out/$name.log"; then
    echo "FAIL same_address: broken copy $name failed without the expected line"
    exit 1
  fi
  echo "caught as expected: $name"
}

# RTL copies: the scrubber no longer yields to an insert, and the line being written is not forwarded
mkdir -p "$out/broken"
sed 's/ && !insert_hit\[k\] &&/ \&\&/' "$root/rtl/lane/mf_hash_heads.sv" > "$out/broken/mf_hash_heads_scrub.sv"
sed 's/ || (pending && bank_row\[i\] == pending_row)//' "$root/rtl/lane/mf_compare.sv" > "$out/broken/mf_compare_forward.sv"
cmp -s "$root/rtl/lane/mf_hash_heads.sv" "$out/broken/mf_hash_heads_scrub.sv" && { echo "FAIL same_address: scrubber plant did not apply"; exit 1; }
cmp -s "$root/rtl/lane/mf_compare.sv" "$out/broken/mf_compare_forward.sv" && { echo "FAIL same_address: forwarding plant did not apply"; exit 1; }
must_fail broken_scrub "FAIL same_address: candidate after the insert" "$root/rtl/common/tdp_ram.sv" \
  "$out/broken/mf_hash_heads_scrub.sv" "$root/rtl/lane/mf_compare.sv" "$root/rtl/lane/mf_window.sv"
must_fail broken_forward "FAIL same_address: window.*port B bits" "$root/rtl/common/tdp_ram.sv" \
  "$root/rtl/lane/mf_hash_heads.sv" "$out/broken/mf_compare_forward.sv" "$root/rtl/lane/mf_window.sv"

# netlist copy, with the argument netlist-plant: the head RAMs' port A in write-through instead of
# read-before-write
if [ "${1:-}" = "netlist-plant" ]; then
  sed 's/\.WRITEMODE_A("READBEFOREWRITE")/.WRITEMODE_A("WRITETHROUGH")/' "$out/netlist/mf_hash_heads.v" \
    > "$out/broken/mf_hash_heads_writethrough.v"
  cmp -s "$out/netlist/mf_hash_heads.v" "$out/broken/mf_hash_heads_writethrough.v" &&
    { echo "FAIL same_address: write mode plant did not apply"; exit 1; }
  must_fail broken_writemode "candidate ok 0, expected 1" -DNO_INCLUDES +incdir+"$datdir/ecp5" $cells \
    "$out/broken/mf_hash_heads_writethrough.v" "$out/netlist/mf_window.v"
fi
echo "PASS same_address: all"
