#!/bin/bash
# Unit tests of the clock-domain crossings, elastic buffers, deskew, window and
# memory wrappers. Run from the repository root. RTL_DIR selects the RTL copy.
set -u

rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/tests/buffers}
here=tests/buffers

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog" ]; then
  echo "FAIL: PDK_ROOT does not hold the IHP SG13G2 SRAM models"
  exit 1
fi
if ! command -v verilator >/dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
             $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rtl_files="$rtl/tte_sync.sv $rtl/tte_reset_sync.sv $rtl/tte_clock_gate.sv $rtl/tte_sram_2p512x32.sv
           $rtl/tte_sram_1p256x32.sv $rtl/tte_lane_capture.sv $rtl/tte_ebuf_read.sv $rtl/tte_deskew.sv
           $rtl/tte_window.sv"

mkdir -p "$build"
failed=0
passed=0

build_bench() {
  local top=$1
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    +define+FUNCTIONAL --top-module "$top" -Mdir "$build/$top" -o "$top" \
    $here/sg13g2_slgcp_1.v $sram_models $rtl_files $here/$top.sv > "$build/$top.build.log" 2>&1
}

run_case() {
  local top=$1
  shift
  local name="$top $*"
  local log="$build/$top.$(echo "$*" | tr ' +=' '_..').log"
  timeout 600 "$build/$top/$top" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^TEST PASS$' "$log" && ! grep -q -E '^TEST FAIL|^ERROR|Assertion failed|%Error' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  $(grep '^test=' "$log" | head -n 1)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  (see $log)"
  fi
}

for top in tb_ebuf tb_deskew tb_window tb_wrappers; do
  if ! build_bench $top; then
    echo "FAIL  build of $top (see $build/$top.build.log)"
    failed=$((failed + 1))
  fi
done

if [ -x "$build/tb_ebuf/tb_ebuf" ]; then
  run_case tb_ebuf +test=traffic +ppm=200 +seed=1
  run_case tb_ebuf +test=traffic +ppm=-200 +seed=2
  run_case tb_ebuf +test=traffic +ppm=200 +pop=85 +seed=3
  run_case tb_ebuf +test=traffic +ppm=-200 +pop=90 +seed=4
  run_case tb_ebuf +test=lane_reset +ppm=150 +seed=5
  run_case tb_ebuf +test=core_reset +ppm=-150 +seed=6
  run_case tb_ebuf +test=reset_edges +ppm=120 +seed=12
  run_case tb_ebuf +test=reset_edges +ppm=-200 +pop=90 +seed=13
  run_case tb_ebuf +test=flush +ppm=200 +seed=7
  run_case tb_ebuf +test=recenter +ppm=-200 +pop=95 +seed=8
  run_case tb_ebuf +test=rotator +ppm=200 +seed=9
  run_case tb_ebuf +test=rotator +ppm=-200 +pop=90 +seed=10
  run_case tb_ebuf +test=stop +ppm=100 +seed=11
fi
if [ -x "$build/tb_deskew/tb_deskew" ]; then
  run_case tb_deskew +seed=1
  run_case tb_deskew +seed=2
fi
if [ -x "$build/tb_window/tb_window" ]; then
  run_case tb_window +seed=1
fi
if [ -x "$build/tb_wrappers/tb_wrappers" ]; then
  run_case tb_wrappers +seed=1
fi

echo "buffers: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
