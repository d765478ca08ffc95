#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build/tap_transfer}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tests="ack vectors nack crc_error timeout retry_exhaustion stale unexpected backpressure host reset wrap
       check_single check_multi check_disable check_old_format check_saturation check_reset"
mkdir -p "$build_dir" || exit 1
cd "$root" || exit 1

# build NAME RTL_FOLDER
build() {
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module tap_transfer_tb --Mdir "$build_dir/$1" -o tap_transfer_tb \
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$2/tte_sram_1p256x32.sv" "$2/tte_crc16.sv" "$2/tte_tap_transfer.sv" \
        tests/tap_transfer/tap_transfer_tb.sv > "$build_dir/$1.build.log" 2>&1
}

# run NAME TEST, prints the last line
run() {
    timeout 60 "$build_dir/$1/tap_transfer_tb" "+test=$2" > "$build_dir/$1.$2.log" 2>&1
    grep "^BENCH PASS\|^BENCH FAIL" "$build_dir/$1.$2.log" | tail -n 1
}

status=0
if ! build clean rtl; then
    echo "BENCH FAIL build, see $build_dir/clean.build.log"
    exit 1
fi
for test in $tests; do
    result=$(run clean "$test")
    echo "$result"
    case "$result" in
        "BENCH PASS $test") ;;
        *) status=1 ;;
    esac
done

# the bench must catch a design that ignores the sequence number of a response
broken=$build_dir/broken_rtl
mkdir -p "$broken"
cp rtl/tte_sram_1p256x32.sv rtl/tte_crc16.sv "$broken/"
sed 's/(rx_data\[23:16\] == sequence_number)/1'"'"'b1/' rtl/tte_tap_transfer.sv > "$broken/tte_tap_transfer.sv"
if cmp -s rtl/tte_tap_transfer.sv "$broken/tte_tap_transfer.sv"; then
    echo "BENCH FAIL broken copy: edit matched nothing"
    status=1
elif ! build broken "$broken"; then
    echo "BENCH FAIL broken copy does not build, see $build_dir/broken.build.log"
    status=1
else
    caught=""
    for test in stale wrap; do
        result=$(run broken "$test")
        case "$result" in
            "BENCH PASS $test") ;;
            *) caught="$caught $test" ;;
        esac
    done
    if [ -n "$caught" ]; then
        echo "broken copy caught by:$caught"
    else
        echo "BENCH FAIL broken copy passed"
        status=1
    fi
fi

# the bench must catch a host port that issues a read again while one is in flight
broken_host=$build_dir/broken_host_rtl
mkdir -p "$broken_host"
cp rtl/tte_sram_1p256x32.sv rtl/tte_crc16.sv "$broken_host/"
sed 's/!function_access \& (host_pipe == 2'"'"'b00)/!function_access/' rtl/tte_tap_transfer.sv > "$broken_host/tte_tap_transfer.sv"
if cmp -s rtl/tte_tap_transfer.sv "$broken_host/tte_tap_transfer.sv"; then
    echo "BENCH FAIL broken host copy: edit matched nothing"
    status=1
elif ! build broken_host "$broken_host"; then
    echo "BENCH FAIL broken host copy does not build, see $build_dir/broken_host.build.log"
    status=1
else
    result=$(run broken_host host)
    case "$result" in
        "BENCH PASS host") echo "BENCH FAIL broken host copy passed"; status=1 ;;
        *) echo "broken host copy caught by: host" ;;
    esac
fi
exit $status
