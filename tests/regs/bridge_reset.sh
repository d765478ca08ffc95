#!/bin/sh
# usage: tests/regs/bridge_reset.sh
# exit 1 on a double write, 2 when the bench cannot build or run or fails otherwise
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/bridge_reset}
mkdir -p "$build" || exit 2

verilator --binary -j 4 --timing --assert -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
    --timescale 1ns/1ps --top-module bridge_reset_tb -Mdir "$build/obj" -o bridge_reset_tb \
    "$root/rtl/tte_sync.sv" "$root/rtl/tte_reset_sync.sv" \
    "$root/rtl/tte_regs.sv" "$root/rtl/tte_reg_bridge.sv" \
    "$root/tests/regs/bridge_reset_tb.sv" > "$build/build.log" 2>&1 || {
    echo "FAIL build, see $build/build.log"
    exit 2
}

log=$build/run.log
timeout 60 "$build/obj/bridge_reset_tb" +verilator+quiet > "$log" 2>&1
verdict=$(grep "^BENCH PASS\|^BENCH FAIL" "$log" | tail -n 1)

if grep -q "%Error\|Assertion failed" "$log"; then
    echo "FAIL bench error, see $log"
    exit 2
fi

case "$verdict" in
    "BENCH PASS")
        echo "pass: one write for every transfer at a short core reset"
        exit 0
        ;;
    "BENCH FAIL double write"*)
        echo "FAIL ${verdict#BENCH FAIL }"
        exit 1
        ;;
    "")
        echo "FAIL no verdict, see $log"
        exit 2
        ;;
    *)
        echo "FAIL ${verdict#BENCH FAIL }, see $log"
        exit 2
        ;;
esac
