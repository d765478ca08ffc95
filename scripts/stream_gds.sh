#!/bin/bash
# Streams build/tte/final.def to GDS with the kit's cell and SRAM layouts, through the flow's
# KLayout merge script. The layer map is the platform's.
set -eu
build=${BUILD_DIR:-build/tte}
build=$(cd "$build" && pwd)
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
python=${PYTHON_EXE:-python3}
work=$build/gds
mkdir -p "$work"

for file in "$build/final.def" "$platform/sg13g2.lyt" "$platform/sg13g2.map" "$platform/gds/sg13g2_stdcell.gds"; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done

# technology with the LEF files
# KLayout finds the LEF files of the technology relative to the DEF, so the generated .lyt is
# written for the DEF's own folder.
cp "$platform/lef/sg13g2_tech.lef" "$work/tech.lef"
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" --output "$work/tte.lyt" \
  --lef-files "$work/tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
    "$sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef" "$sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
  --reference-dir "$build" \
  --map-files "$platform/sg13g2.map"

# merge
# Empty cells other than the SRAMs' own unused bit-cell views stop the stream.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=tte -rd in_def="$build/final.def" \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds $sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
  -rd seal_file="" -rd out_file="$build/final.gds" -rd tech_file="$work/tte.lyt" \
  -rd layer_map="$platform/sg13g2.map" -r "$FLOW_HOME/util/def2stream.py"
[ -s "$build/final.gds" ] || { echo "no GDS written"; exit 1; }
