#!/bin/sh
# Host link testbench from the pins on the ECP5 models, and a wrong expectation that must fail.
# With the argument "plants", broken copies of the RTL must fail too (about eighteen minutes).
set -eu

mode=${1:-check}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="${LINK_TB_OUT:-$root/build/link/tb}"
mkdir -p "$out"

# build FOLDER RTL_FOLDER: the testbench against the RTL in RTL_FOLDER
build() {
  verilator --binary --timing --timescale 1ns/1ps -O2 -j 3 -Wall -Wno-DECLFILENAME -Wno-BLKSEQ -Wno-INITIALDLY \
    -Wno-PROCASSINIT -Wno-ZERODLY -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET --top-module tb_link -Mdir "$out/$1" \
    -y "$root/sim/ecp5" "$2"/link/link_pkg.sv "$2"/common/reset_sync.sv "$2"/common/reset_sync_copies.sv "$2"/common/cdc_sync.sv \
    "$2"/common/cdc_pulse.sv "$2"/common/cdc_fifo.sv "$2"/top/clock_reset.sv "$2"/top/supervisor.sv \
    "$2"/link/rx_training.sv "$2"/link/rx_deframer.sv "$2"/link/tx_framer.sv "$2"/link/host_link.sv \
    "$here/tb_link.sv" > "$out/$1.build.log" 2>&1 || { cat "$out/$1.build.log"; exit 1; }
}

build link "$root/rtl"
"$out/link/Vtb_link" > "$out/link.log" 2>&1 || { grep -v '^-' "$out/link.log"; exit 1; }
grep -v '^-' "$out/link.log"

# The first training again with sb_board_reset_n high from the start
"$out/link/Vtb_link" +no_board_reset +first_training_only > "$out/no_board_reset.log" 2>&1 \
  || { grep -v '^-' "$out/no_board_reset.log"; exit 1; }
grep -v '^-' "$out/no_board_reset.log" | sed 's/^/no board reset: /'

# Exit code nonzero with a FAIL line, containing the text given as third argument if there is one, is a
# caught error. A pass is not.
must_fail() {
  status=0
  "$out/$1/Vtb_link" $2 > "$out/must_fail.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] || ! grep "FAIL" "$out/must_fail.log" | grep -q -e "${3:-FAIL}"; then
    echo "FAIL: not caught (exit $status): $1 $2"
    exit 1
  fi
  echo "caught as expected: $1: $(grep FAIL "$out/must_fail.log" | grep -m 1 -e "${3:-FAIL}")"
}

must_fail link +wrong_expectation
must_fail link "+first_training_only +rx_latency=7" "receive latency"
must_fail link +tx_gearing_words=1 "during a tx link reset"

if [ "$mode" != plants ]; then
  echo "host link: all checks passed, wrong expectations caught"
  exit 0
fi

# plant NAME FILE OLD NEW: a broken copy of one RTL file must fail the testbench
plant() {
  rm -rf "$out/$1.rtl"
  mkdir -p "$out/$1.rtl"
  cp -r "$root/rtl/common" "$root/rtl/top" "$root/rtl/link" "$out/$1.rtl/"
  python3 "$root/scripts/plant_text.py" "$out/$1.rtl/$2" "$3" "$4"
  build "$1" "$out/$1.rtl"
  must_fail "$1" ""
}

plant no_crc_check link/rx_deframer.sv "crc_bad <= word_q != crc;" "crc_bad <= 1'b0;"
plant no_sequence_check link/rx_deframer.sv "sequence_bad    <= sequence_number != expected;" \
  "sequence_bad    <= 1'b0;"
plant forward_unchecked link/rx_deframer.sv "if (release_packet) checked_pointer <= packet_end;" \
  "checked_pointer <= write_pointer;"
plant slip_as_framing link/rx_deframer.sv "else if (failures[FAIL_ALIGNMENT]) failed_cause = CAUSE_ALIGNMENT;" \
  "else if (failures[FAIL_ALIGNMENT]) failed_cause = CAUSE_ALIGNMENT ^ 4'd1;"
plant slip_behind_ignored link/rx_deframer.sv "assign slipped_idle = start_q && rotated_q;" "assign slipped_idle = 1'b0;"
plant slip_on_idle_word link/rx_deframer.sv "assign slipped_idle = start_q && rotated_q;" "assign slipped_idle = rotated_q;"
plant slip_on_type_c link/rx_deframer.sv "assign slipped_idle = start_q && rotated_q;" \
  "assign slipped_idle = start_q && idle_like_q;"
plant train_at_crc_unchecked link/rx_deframer.sv \
  "fail[FAIL_TRAIN]    = verdict && !crc_bad && verdict_train && numbered;" "fail[FAIL_TRAIN]    = 1'b0;"
plant no_keepalive link/tx_framer.sv "end else if (keepalive_due) begin" "end else if (1'b0) begin"
plant no_sequence_stamp link/tx_framer.sv "assign header         = {fifo_word[31:28], sequence_number, fifo_word[19:0]};" \
  "assign header         = fifo_word[31:0];"
plant train_ends_early link/tx_framer.sv "if (granted || grant) begin" "if (1'b1) begin"
plant no_purge link/host_link.sv ".read_reset(tx_link_reset)," ".read_reset(reset_tx),"
plant core_error_level link/host_link.sv "assign core_error_rise = core_error && !core_error_before;" \
  "assign core_error_rise = core_error;"
plant no_watchdog top/supervisor.sv "assign watchdog_event = link_watch &&" "assign watchdog_event = 1'b0 &&"
plant epoch_kept top/supervisor.sv "epoch      <= epoch + 1'b1;" "epoch      <= epoch;"
plant clock_back_at_once top/supervisor.sv "return_count <= return_count + 1'b1;" \
  "return_count <= RETURN_BITS'(RX_RETURN_EDGES);"
plant short_link_reset_filter top/supervisor.sv "parameter int LINK_RESET_ASSERT      = 6," \
  "parameter int LINK_RESET_ASSERT      = 2,"
plant train_counted link/tx_framer.sv "            end else begin
              since_start <= '0;
            end" "            end else begin
              since_start <= '0;
              sent        <= 1'b1;
            end"
plant counters_cleared_by_loss link/host_link.sv "always_ff @(posedge clk_rx or posedge rx_count_reset) begin
    if (rx_count_reset) begin" "always_ff @(posedge clk_rx or posedge rx_link_reset) begin
    if (rx_link_reset) begin"
plant tx_clock_stopped_in_reset top/clock_reset.sv "if (pll_locked && step_done) begin" \
  "if (pll_locked && step_done && !tx_hold) begin"
plant receive_stage_added link/host_link.sv "    always_ff @(posedge clk_rx) begin
      raw_word[4 * pair +: 4] <= gear_out[pair];
    end" "    logic [3:0] gear_extra;

    always_ff @(posedge clk_rx) begin
      gear_extra              <= gear_out[pair];
      raw_word[4 * pair +: 4] <= gear_extra;
    end"
echo "host link: all checks passed, wrong expectations and broken copies caught"
