#!/bin/bash
# ============================================================================
# stream_gds.sh
# Stream a level's final DEF to GDS with KLayout
# ============================================================================
# Usage: stream_gds.sh BUILD_DIR LEVEL [EXTRA_LEF EXTRA_GDS]
# The .lyt names its LEFs relative to the DEF's folder, so the technology
# file is written beside the DEF; streamed from elsewhere the GDS would lose
# its vias with warnings only.
set -euo pipefail
build_dir=$(cd "$1" && pwd)
level=$2
extra_lef=${3:-}
extra_gds=${4:-}
platform=$FLOW_HOME/platforms/asap7

lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
$platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef $extra_lef"

python3 $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output "$build_dir/klayout.lyt" \
    --reference-dir "$build_dir" \
    --lef-files $lefs

cells_gds="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds \
$platform/gds/asap7sc7p5t_28_SL_220121a.gds $extra_gds"

cd "$build_dir"
export GDS_ALLOW_EMPTY='fakeram.*'
klayout -zz -rd design_name=$level \
    -rd in_def=final.def \
    -rd in_files="$cells_gds" \
    -rd seal_file="" \
    -rd out_file=final.gds \
    -rd tech_file=klayout.lyt \
    -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
