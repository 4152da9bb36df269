#!/usr/bin/env bash
# Stream a level's final DEF to GDS
# Usage: flow/common/gds.sh LEVEL [extra LEF] [extra GDS]
set -euo pipefail

level=$1
extra_lef=${2:-}
extra_gds=${3:-}
platform=$FLOW_HOME/platforms/ihp-sg13g2
dir=build/$level

# Write the layer technology with LEF paths from the DEF's folder
# KLayout reads the LEF paths relative to the DEF, and a wrong one loses every via with only a warning.
echo "gds: technology for $level"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" \
  --output "$dir/klayout.lyt" \
  --lef-files "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
    "$platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef" $extra_lef \
  --reference-dir "$dir" \
  --map-files "$platform/sg13g2.map"

# Merge the cells' and macros' layouts
# The SRAM's LEF also holds its bit-cell kit, which has no layout and no instance here.
echo "gds: streaming $dir/final.def"
GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name="$level" \
  -rd in_def="$dir/final.def" \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds $platform/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $extra_gds" \
  -rd seal_file="" \
  -rd out_file="$dir/final.gds" \
  -rd tech_file="$dir/klayout.lyt" \
  -rd layer_map="$platform/sg13g2.map" \
  -r "$FLOW_HOME/util/def2stream.py" > "$dir/gds.log" 2>&1

# Fail on a lost via or cell
if grep -E -i "warning|error" "$dir/gds.log" | grep -v -i "^.*0 errors" \
  | grep -v "LEF Cell 'RM_IHPSG13_1P_BITKIT_[^']*' ignored. Matches GDS_ALLOW_EMPTY" | head -20; then
  echo "gds: FAIL, the stream log has warnings or errors (see $dir/gds.log)"
  exit 1
fi
echo "gds: wrote $dir/final.gds"
