#!/bin/sh
# GDS of the final database: the platform's cell layouts merged with the DEF by KLayout.
# fakeram has no layout, so its cells stay empty.
set -e
flow_dir=${FLOW_DIR:-build/flow}
platform=$FLOW_HOME/platforms/asap7
work=$flow_dir/stream
mkdir -p $work
cp $platform/lef/asap7_tech_1x_201209.lef $work/tech.lef
# the layer map's LEF paths count from the DEF's folder
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $work/klayout.lyt \
  --lef-files $work/tech.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeram7_64x256.lef \
  --reference-dir $flow_dir
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dsc_top -rd in_def=$flow_dir/6_final.def \
  -rd in_files="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" -rd out_file=$flow_dir/6_final.gds -rd tech_file=$work/klayout.lyt -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
test -s $flow_dir/6_final.gds
