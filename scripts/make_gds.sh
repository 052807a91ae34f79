#!/bin/bash
# Streams a routed DEF to GDS with the cells' GDS merged in, by KLayout. A level with hardened
# blocks names their LEFs in GDS_BLOCK_LEFS and their GDS in GDS_BLOCK_FILES.
set -euo pipefail
platform="${1:?usage: make_gds.sh PLATFORM_DIR DESIGN DEF OUT.gds}"
design="${2:?}"
def="$(realpath "${3:?}")"
out="$(realpath -m "${4:?}")"
work="$(dirname "$out")/gds"
mkdir -p "$work"

# The technology file names its LEFs relative to the DEF's folder, else the vias are lost.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$work/asap7.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$platform/lef/fakeram7_128x64.lef" ${GDS_BLOCK_LEFS:-} \
  --reference-dir "$(dirname "$def")"

# The DEF's soft placement blockages are no layout, and the kit's layer map has no number for them.
sed -i 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' "$work/asap7.lyt"

# The state macro ships no layout, so its cell stays empty. A hardened block's cell stays empty
# too and is filled from the block's GDS afterwards: read beside the cells' GDS, the cells that
# the block shares with this level got every shape twice.
blocks=""
for lef in ${GDS_BLOCK_LEFS:-}; do
  for macro in $(awk '$1 == "MACRO" {print $2}' "$lef"); do
    blocks="$blocks|$macro"
  done
done
GDS_ALLOW_EMPTY="fakeram7_128x64$blocks" klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds" \
  -rd seal_file="" \
  -rd out_file="$out" \
  -rd tech_file="$work/asap7.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

if [ -n "${GDS_BLOCK_FILES:-}" ]; then
  python3 "$(dirname "$0")/merge_block_gds.py" "$out" $GDS_BLOCK_FILES
fi
