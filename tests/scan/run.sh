#!/bin/bash
# BUILD_DIR selects the stitched design, SCAN_NETLIST a netlist of it (the stitched one unless given)
# and SCAN_BUILD the build folder of this test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
design=${BUILD_DIR:-build/tte}
[[ $design = /* ]] || design=$root/$design
build=${SCAN_BUILD:-$design/../tests/scan}
netlist=${SCAN_NETLIST:-$design/5_3_scan.v}
[[ $netlist = /* ]] || netlist=$root/$netlist
chains=$design/reports/5_3_scan.chains.txt
order=$design/reports/5_3_scan.order.txt
liberty=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python=${PYTHON_EXE:-python3}

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

# tools and inputs
for tool in iverilog vvp timeout "$python"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$netlist" "$chains" "$order" "$liberty" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# expected lengths
# Every chain of the stitch report must be listed, and together they must hold every scan flop of
# the netlist.
lengths=()
arguments=()
total=0
for chain in $(seq 0 15); do
  length=$(awk -v chain=$chain '$1 == chain { print $3 }' "$chains")
  [[ $length =~ ^[0-9]+$ ]] || fail "no length for chain $chain in $chains"
  lengths+=("$length")
  arguments+=("+length$chain=$length")
  total=$((total + length))
done
flops=$(grep -cE '^ *sg13g2_sdf[a-z0-9_]+ ' "$netlist")
[ "$flops" -eq "$total" ] || fail "the chains hold $total flops and the netlist $flops scan flops"
plain=$(grep -cE '^ *sg13g2_df[a-z0-9_]+ ' "$netlist")
[ "$plain" -eq 0 ] || fail "$plain flops without scan in the netlist"
echo "$flops scan flops in 16 chains of ${lengths[*]} flops"

# cell models
"$python" "$root/tests/scan/cell_models.py" "$liberty" "$build/cell_models.v" || fail "no cell models"

# builds: the stitched netlist and three broken copies
"$python" "$root/tests/scan/break_chain.py" "$netlist" "$order" "$build/tie.v" tie 3 || fail "cannot break chain 3"
"$python" "$root/tests/scan/break_chain.py" "$netlist" "$order" "$build/bypass.v" bypass 12 || fail "cannot break chain 12"
"$python" "$root/tests/scan/break_chain.py" "$netlist" "$order" "$build/swap.v" swap 3 11 || fail "cannot swap chains 3 and 11"
cases=(stitched tie bypass swap)
sources=(
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$build/cell_models.v"
  "$root/tests/scan/scan_cells.v"
  "$root/tests/scan/scan_tb.sv"
)
iverilog -V 2>&1 | head -n 1
for case in "${cases[@]}"; do
  design_netlist=$build/$case.v
  [ $case = stitched ] && design_netlist=$netlist
  rm -f "$build/$case.vvp"
  if ! timeout 600 iverilog -g2012 -DFUNCTIONAL -s scan_tb -o "$build/$case.vvp" "${sources[@]}" "$design_netlist" \
      > "$build/$case.build.log" 2>&1 || [ ! -f "$build/$case.vvp" ]; then
    head -n 20 "$build/$case.build.log"
    fail "$case build failed, see $build/$case.build.log"
  fi
done

# shift at 25 MHz, the cases side by side
declare -A pids results
started=$(date +%s)
for case in "${cases[@]}"; do
  timeout 1200 vvp -n "$build/$case.vvp" "${arguments[@]}" > "$build/$case.log" 2>&1 &
  pids[$case]=$!
done
for case in "${cases[@]}"; do
  wait ${pids[$case]}
  results[$case]=$?
done
echo "shift runs took $(( $(date +%s) - started )) s"

status=0
if [ ${results[stitched]} -eq 0 ] && grep -q "^SCAN PASS" "$build/stitched.log"; then
  grep "^chain " "$build/stitched.log"
else
  grep -E "ERROR|FAIL" "$build/stitched.log" | head -n 20
  echo "stitched netlist failed, see $build/stitched.log"
  status=1
fi

# each broken copy must fail on its own chains and on no other
declare -A broken=([tie]="3" [bypass]="12" [swap]="3 11")
for case in tie bypass swap; do
  named=$(grep -oE "^ERROR: chain [0-9]+:" "$build/$case.log" | grep -oE "[0-9]+" | sort -nu | xargs)
  if [ ${results[$case]} -ne 0 ] && grep -q "^SCAN FAIL" "$build/$case.log" && [ "$named" = "${broken[$case]}" ]; then
    echo "$case copy rejected as expected:"
    grep "^ERROR" "$build/$case.log"
  else
    echo "$case copy was not rejected on chains ${broken[$case]} alone, see $build/$case.log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "SCAN PASS"
else
  echo "SCAN FAIL"
fi
exit $status
