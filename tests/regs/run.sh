#!/bin/sh
# usage: tests/regs/run.sh [seed ...]
# exit 1 when a case fails, 2 when a bench cannot build or run
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/regs}
mkdir -p "$build" || exit 2

rtl="$root/rtl/tte_sync.sv $root/rtl/tte_reset_sync.sv $root/rtl/tte_regs.sv $root/rtl/tte_reg_bridge.sv"
flags="--binary -j 4 --timing --assert -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --timescale 1ns/1ps"

# shellcheck disable=SC2086
verilator $flags --top-module tte_regs_tb -Mdir "$build/obj" -o tte_regs_tb \
    $rtl "$root/tests/regs/tte_regs_tb.sv" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    echo "FAIL build of tte_regs_tb"
    exit 2
}

# shellcheck disable=SC2086
verilator $flags --top-module bridge_reset_tb -Mdir "$build/bridge_obj" -o bridge_reset_tb \
    $rtl "$root/tests/regs/bridge_reset_tb.sv" > "$build/bridge_build.log" 2>&1 || {
    cat "$build/bridge_build.log"
    echo "FAIL build of bridge_reset_tb"
    exit 2
}

# A verdict line or a design assertion decides a run. Anything else is a bench that did not run to its end.
failed=0
broken=0
judge() {
    name=$1
    log=$2
    verdict=$(grep "^BENCH PASS\|^BENCH FAIL" "$log" | tail -n 1)
    if grep -q "Assertion failed" "$log"; then
        grep -m 5 "Assertion failed" "$log"
        echo "FAIL $name, design assertion, see $log"
        failed=1
    elif grep -q "%Error" "$log"; then
        grep -m 5 "%Error" "$log"
        echo "FAIL $name, bench error, see $log"
        broken=1
    elif [ "$verdict" = "BENCH PASS" ]; then
        echo "pass $name"
    elif [ -n "$verdict" ]; then
        grep "^FAIL\|^BENCH FAIL" "$log" | head -n 20
        echo "FAIL $name, ${verdict#BENCH FAIL }"
        failed=1
    else
        tail -n 5 "$log"
        echo "FAIL $name, no verdict, see $log"
        broken=1
    fi
}

if [ "$#" -eq 0 ]; then
    set -- 1 2 3 51 61 75
fi

for seed in "$@"; do
    log="$build/seed$seed.log"
    timeout 600 "$build/obj/tte_regs_tb" +verilator+quiet "+seed=$seed" > "$log" 2>&1
    judge "seed $seed" "$log"
done

log="$build/bridge_reset.log"
timeout 120 "$build/bridge_obj/bridge_reset_tb" +verilator+quiet > "$log" 2>&1
judge "bridge resets" "$log"

if [ "$broken" -ne 0 ]; then
    exit 2
fi
exit $failed
