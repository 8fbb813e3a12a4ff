#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# gds.sh
# Tile GDS from the final DEF and the kit cells
# ----------------------------------------------------------------------------
set -eu -o pipefail

kit=$FLOW_HOME/platforms/asap7
lef=$kit/lef
gds=$kit/gds

# Technology file
# KLayout finds the LEF files relative to the DEF's folder, so the technology
# file is generated for that folder. Streamed from anywhere else, the GDS
# would lose its vias with only a warning.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$kit/KLayout/asap7.lyt" \
    --output "$BUILD_DIR/klayout.lyt" \
    --reference-dir "$BUILD_DIR" \
    --lef-files "$lef/asap7_tech_1x_201209.lef" \
        "$lef/asap7sc7p5t_28_L_1x_220121a.lef" \
        "$lef/asap7sc7p5t_28_R_1x_220121a.lef" \
        "$lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    --map-files $(ls "$kit"/*.map 2>/dev/null || true)

# Merge
klayout -zz \
    -rd design_name=rast_tile \
    -rd in_def="$BUILD_DIR/6_final.def" \
    -rd in_files="$gds/asap7sc7p5t_28_L_220121a.gds $gds/asap7sc7p5t_28_R_220121a.gds $gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file="" \
    -rd out_file="$BUILD_DIR/6_final.gds" \
    -rd tech_file="$BUILD_DIR/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"

echo "6_gds: $(du -h "$BUILD_DIR/6_final.gds" | cut -f1) written"
