#!/bin/bash
# ECO_COPY names the root of the patched copy (default build/eco1) and BUILD_DIR a scratch folder
set -u

root=$(pwd)
copy=${ECO_COPY:-build/eco1}
build=${BUILD_DIR:?BUILD_DIR must name a scratch folder}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FROZEN CASES FAIL: $1"
  exit 1
}

# inputs
case $copy in
  /*) ;;
  *) copy=$root/$copy ;;
esac
for tool in verilator make c++ timeout sed; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in rtl/tte.sv rtl/tte_tap_transfer.sv rtl/tte_window.sv tests/lane/sg13g2_slgcp_1.v \
            "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
            "$copy/tb/tte_tb.sv" "$copy/tests/tap_transfer/tap_transfer_tb.sv" "$copy/tests/buffers/tb_window.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
grep -q 'check_disable' "$copy/tests/tap_transfer/tap_transfer_tb.sv" || fail "$copy holds no ECO 1 bench"
rm -rf "$build/rtl" "$build/top" "$build/tap_transfer" "$build/window"
mkdir -p "$build/rtl" || fail "cannot create $build"

# frozen modules with the ports that the ECO adds, unconnected inside
# MSG_CHECK does not exist in release 1.1, so its count reads 0 there.
cp rtl/tte_tap_transfer.sv rtl/tte_window.sv "$build/rtl/" || fail "cannot copy the frozen modules"
if ! grep -q 'check_failures' rtl/tte_tap_transfer.sv; then
  sed -e 's/^  input  logic \[3:0\]  max_retry,$/&\n  input  logic        check_disable,/' \
      -e 's/^  output logic \[31:0\] msg_status,$/&\n  output logic [7:0]  check_failures,/' \
      -e 's/^endmodule$/  assign check_failures = 8'"'"'d0;\n\nendmodule/' \
      rtl/tte_tap_transfer.sv > "$build/rtl/tte_tap_transfer.sv"
fi
if ! grep -q 'capture_cancel' rtl/tte_window.sv; then
  sed -e 's/^  input  logic        capture_arm,$/&\n  input  logic        capture_cancel,/' \
      rtl/tte_window.sv > "$build/rtl/tte_window.sv"
fi
grep -q 'input  logic        check_disable,' "$build/rtl/tte_tap_transfer.sv" \
  && grep -q 'output logic \[7:0\]  check_failures,' "$build/rtl/tte_tap_transfer.sv" \
  || fail "no ports check_disable and check_failures in the copy of tte_tap_transfer.sv"
grep -q 'input  logic        capture_cancel,' "$build/rtl/tte_window.sv" \
  || fail "no port capture_cancel in the copy of tte_window.sv"

# top-level bench
top_rtl=""
for module in tte_sync tte_reset_sync tte_clock_gate tte_sram_2p512x32 tte_sram_1p256x32 tte_lane_capture \
              tte_ebuf_read tte_interp tte_ffe tte_dfe tte_ted tte_loop_filter tte_nco tte_lane tte_window \
              tte_deskew tte_correlator tte_sequencer tte_crc16 tte_tap_transfer tte_snapshot tte_regs \
              tte_reg_bridge tte; do
  top_rtl="$top_rtl rtl/$module.sv"
done
top_bench=""
for module in tte_tb_pkg tte_tb_afe tte_tb_far_end tte_tb_host tte_tb_east_monitor tte_tb; do
  top_bench="$top_bench $copy/tb/$module.sv"
done
verilator --cc --exe --main --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --output-split 20000 --top-module tte_tb --prefix Vtb -Mdir "$build/top" -o tte_tb \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/lane/sg13g2_slgcp_1.v $top_rtl $top_bench > "$build/top.build.log" 2>&1 \
  || fail "top-level bench does not verilate, see $build/top.build.log"

# The bench's own processes land in one generated file that takes about ten minutes at -O1, so that file
# is compiled at -O0 and without the precompiled header. The design's files keep -O1.
make -n -C "$build/top" -f Vtb.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/top.plan" 2> /dev/null \
  || fail "no build plan for the top-level bench"
largest=$(cd "$build/top" && ls -S Vtb___024root__*.cpp | head -n 1)
command_line=$(grep -- "-o ${largest%.cpp}.o " "$build/top.plan" | head -n 1 \
  | sed -e 's/ -O1 / -O0 /' -e 's/-include Vtb__pch\.h\.[a-z]*//')
[ -n "$command_line" ] || fail "no compile line for $largest"
(cd "$build/top" && eval "$command_line") >> "$build/top.build.log" 2>&1 || fail "top-level bench does not compile"
make -C "$build/top" -f Vtb.mk -j 4 -o "${largest%.cpp}.o" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/top.build.log" 2>&1 \
  || fail "top-level bench does not compile, see $build/top.build.log"

# unit benches
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module tap_transfer_tb \
  -Mdir "$build/tap_transfer" -o tap_transfer_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  rtl/tte_sram_1p256x32.sv rtl/tte_crc16.sv "$build/rtl/tte_tap_transfer.sv" \
  "$copy/tests/tap_transfer/tap_transfer_tb.sv" > "$build/tap_transfer.build.log" 2>&1 \
  || fail "tap_transfer bench does not build, see $build/tap_transfer.build.log"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 +define+FUNCTIONAL \
  --top-module tb_window -Mdir "$build/window" -o tb_window \
  "$copy/tests/buffers/sg13g2_slgcp_1.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" rtl/tte_sram_2p512x32.sv "$build/rtl/tte_window.sv" \
  "$copy/tests/buffers/tb_window.sv" > "$build/window.build.log" 2>&1 \
  || fail "window bench does not build, see $build/window.build.log"

# run NAME EXPECTED PASS_LINE FAIL_PATTERN COMMAND... prints one line per case
status=0
run() {
  local name=$1 expected=$2 pass_line=$3 fail_pattern=$4
  shift 4
  local log="$build/$(echo "$name" | tr '/ ' '._').log"
  local outcome first
  timeout 300 "$@" > "$log" 2>&1
  if grep -q "^$pass_line\$" "$log" && ! grep -q "$fail_pattern" "$log"; then
    outcome=pass
  elif grep -q "$fail_pattern" "$log"; then
    outcome=fail
  else
    echo "$name: did not run to its end, see $log"
    status=1
    return
  fi
  first=$(grep -m 1 "^ERROR\|BENCH ERROR\|BENCH FAIL" "$log")
  if [ "$outcome" = "$expected" ]; then
    echo "$name: $outcome on the frozen RTL, as required${first:+ ($first)}"
  else
    echo "$name: $outcome on the frozen RTL, but must $expected${first:+ ($first)}"
    status=1
  fi
}

protocol="+ppm=50,-50,20,0 +skew=0.3,1.2,2.7,0.9 +period_ns=8"
resets="+ppm=100,-100,50,-50 +skew=1.5,0.2,3.3,2.4 +period_ns=8"
lanes="+ppm=200,-200,0,100 +skew=2.1,5.7,0.4,9.9 +period_ns=8"
registers="+ppm=30,-150,200,-200 +skew=0.8,3.9,12.2,6.1 +period_ns=8"
# each case fails on the frozen RTL, except those that hold release 1.1 behaviour with the check off
bench=$build/top/tte_tb
run top/nack_bit28 fail "BENCH PASS" "^BENCH FAIL" $bench +test=nack_bit28 $protocol
run top/old_format fail "BENCH PASS" "^BENCH FAIL" $bench +test=old_format $protocol
run top/check_disabled pass "BENCH PASS" "^BENCH FAIL" $bench +test=check_disabled $protocol
run top/check_layout fail "BENCH PASS" "^BENCH FAIL" $bench +test=check_layout $registers
run top/check_reset fail "BENCH PASS" "^BENCH FAIL" $bench +test=check_reset $resets
run top/capture_cut fail "BENCH PASS" "^BENCH FAIL" $bench +test=capture_cut $lanes
run top/arm_reset fail "BENCH PASS" "^BENCH FAIL" $bench +test=arm_reset $lanes

unit=$build/tap_transfer/tap_transfer_tb
for test in check_single check_multi check_old_format check_saturation check_reset; do
  run tap_transfer/$test fail "BENCH PASS $test" "^BENCH FAIL" $unit +test=$test
done
run tap_transfer/check_disable pass "BENCH PASS check_disable" "^BENCH FAIL" $unit +test=check_disable
run window/cancel fail "TEST PASS" "^TEST FAIL" $build/window/tb_window +seed=1

if [ $status -ne 0 ]; then
  fail "a case did not behave as required on the frozen RTL"
fi
echo "FROZEN CASES PASS"
