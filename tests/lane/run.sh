#!/bin/bash
# Bit-exact check of tte_lane against the vectors of model/gen_lane_vectors.py,
# then the reset and rotator benches. RTL_DIR selects the RTL copy.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${LANE_BUILD:-$root/build/lane}
mkdir -p "$build"

lane_sources=(
  "$root/tests/lane/sg13g2_slgcp_1.v"
  "$rtl/tte_clock_gate.sv"
  "$rtl/tte_interp.sv"
  "$rtl/tte_ffe.sv"
  "$rtl/tte_dfe.sv"
  "$rtl/tte_ted.sv"
  "$rtl/tte_loop_filter.sv"
  "$rtl/tte_nco.sv"
  "$rtl/tte_lane.sv"
)
sources=("${lane_sources[@]}" "$root/tests/lane/tte_lane_check.sv")

compile() {
  local taps=$1
  if [ ! -x "$build/taps$taps/tte_lane_check" ]; then
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O2 \
      -GFFE_TAPS="$taps" --top-module tte_lane_check --Mdir "$build/taps$taps" \
      -o tte_lane_check "${sources[@]}" > "$build/taps$taps.log" 2>&1 \
      || { cat "$build/taps$taps.log"; exit 1; }
  fi
}

run_case() {
  local file=$1
  local taps
  taps=$(sed -n '1s/.*FFE_TAPS \([0-9]\).*/\1/p' "$file")
  [ -n "$taps" ] || { echo "FAIL $file: no FFE_TAPS in the header"; return 1; }
  compile "$taps"
  "$build/taps$taps/tte_lane_check" +vectors="$file" > "$build/$(basename "$file" .txt).log" 2>&1 || true
  grep -q "^LANE PASS" "$build/$(basename "$file" .txt).log"
}

rm -rf "$build"/taps*
status=0
cases=("$root"/tests/cases/lane_*.txt)
[ -e "${cases[0]}" ] || { echo "FAIL: no tests/cases/lane_*.txt"; exit 1; }
for file in "${cases[@]}"; do
  if run_case "$file"; then
    grep "^LANE PASS" "$build/$(basename "$file" .txt).log"
  else
    echo "FAIL $file"
    head -n 25 "$build/$(basename "$file" .txt).log"
    status=1
  fi
done

# the comparison must reject a copy with one expected out_value bit flipped
corrupt="$build/lane_corrupt.txt"
awk 'NR == 4003 { n = length($23); d = index("0123456789abcdef", substr($23, n, 1)) - 1
                  d = (d % 2 == 0) ? d + 1 : d - 1
                  $23 = substr($23, 1, n - 1) substr("0123456789abcdef", d + 1, 1) } { print }' \
  "$root/tests/cases/lane_link.txt" > "$corrupt"
if cmp -s "$corrupt" "$root/tests/cases/lane_link.txt"; then
  echo "FAIL: the corrupted copy is unchanged"
  status=1
elif run_case "$corrupt"; then
  echo "FAIL: a corrupted vector passed"
  status=1
else
  echo "corrupted copy rejected: $(grep -m1 'is ' "$build/lane_corrupt.log")"
fi

[ $status -eq 0 ] && echo "LANE VECTORS PASS" || echo "LANE VECTORS FAIL"

# short core resets and held rotator steps
bench_sources=(
  "$rtl/tte_sync.sv"
  "$rtl/tte_reset_sync.sv"
  "$rtl/tte_lane_capture.sv"
  "$rtl/tte_ebuf_read.sv"
  "${lane_sources[@]}"
)

build_bench() {
  local top=$1
  rm -rf "${build:?}/$top"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 \
    --top-module "$top" --Mdir "$build/$top" -o "$top" \
    "${bench_sources[@]}" "$root/tests/lane/$top.sv" > "$build/$top.build.log" 2>&1
}

run_bench() {
  local top=$1
  shift
  local log
  log="$build/$top.$(echo "$*" | tr -d '+' | tr ' =' '_.').log"
  timeout 600 "$build/$top/$top" "$@" > "$log" 2>&1 || true
  if grep -q '^TEST PASS$' "$log" && ! grep -q -E '^ERROR|Assertion failed|%Error' "$log"; then
    echo "pass  $top $*  $(grep -v '^test=' "$log" | grep -m1 -E 'compared|issued')"
  else
    echo "FAIL  $top $*  (see $log)"
    grep -m3 -E '^ERROR|Assertion failed|%Error' "$log" || true
    status=1
  fi
}

for top in tb_lane_reset tb_rotator_hold; do
  if ! build_bench $top; then
    echo "FAIL  build of $top (see $build/$top.build.log)"
    status=1
  fi
done
if [ -x "$build/tb_lane_reset/tb_lane_reset" ]; then
  run_bench tb_lane_reset +test=short
  run_bench tb_lane_reset +test=stopped
fi
if [ -x "$build/tb_rotator_hold/tb_rotator_hold" ]; then
  run_bench tb_rotator_hold +test=hold +integrator=3355
  run_bench tb_rotator_hold +test=hold +integrator=-3355
  run_bench tb_rotator_hold +test=hold +integrator=7000
  run_bench tb_rotator_hold +test=hold +integrator=-7000
  run_bench tb_rotator_hold +test=lane_reset +integrator=-3355
fi

[ $status -eq 0 ] && echo "LANE PASS" || echo "LANE FAIL"
exit $status
