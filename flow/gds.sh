#!/bin/bash
# tsmon GDS from the final DEF
set -euo pipefail
build=${FLOW_BUILD:-build/flow}
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

macro_lefs=$(for macro in fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_64x64 fakeregfile_128x64; do echo $platform/lef/$macro.lef; done)

# Write the layer technology beside the DEF, since its LEF paths count from the DEF's folder.
mkdir -p $build/gds
cp $platform/lef/asap7_tech_1x_201209.lef $build/gds/tech.lef
$python $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build/gds/tsmon.lyt \
  --lef-files $build/gds/tech.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $macro_lefs \
  --reference-dir $build

# The SRAM macros have an abstract only, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY='fake.*'
klayout -zz \
  -rd design_name=tsmon \
  -rd in_def=$build/final.def \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" \
  -rd out_file=$build/final.gds \
  -rd tech_file=$build/gds/tsmon.lyt \
  -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py

# Draw back the short wire ends with no extension that the reader joins away (run r17: 26 paths on M2).
$python flow/gds_stubs.py $build/final.def $build/final.gds
ls -l $build/final.gds
