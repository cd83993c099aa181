#!/bin/bash
# Usage: flow/scripts/gds.sh LEVEL
set -euo pipefail
level=$1
out=build/$level
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

lefs="$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
gds="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
if [ "$level" = bcd_slice ]; then
  lefs="$lefs $platform/lef/fakeram7_128x64.lef $platform/lef/fakeram7_64x28.lef"
else
  lefs="$lefs $(realpath build/bcd_slice/bcd_slice.lef)"
  gds="$gds $(realpath build/bcd_slice/final.gds)"
fi

# The technology file names its LEFs relative to the DEF's folder, so it is written beside the DEF.
# Written anywhere else, the stream loses its vias with only a warning.
cp $platform/lef/asap7_tech_1x_201209.lef $out/klayout_tech.lef
$python $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $out/klayout.lyt --lef-files $out/klayout_tech.lef $lefs --reference-dir $out

# The fakeram macros have no layout in the kit, only their abstract.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$level -rd in_def=$out/final.def \
  -rd in_files="$gds" -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt \
  -rd layer_map= -r $FLOW_HOME/util/def2stream.py

# The stream carries the time it was written in its library and cell headers. Written again without
# them, the same database gives the same bytes, so a rebuilt slice GDS stays the one signed off.
$python - "$out/final.gds" <<'PYTHON'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[1] + ".tmp", options)
PYTHON
mv $out/final.gds.tmp $out/final.gds

# The hand-off checks that the GDS holds the slice layout and abstract it was written with.
if [ "$level" = anatase_bcd ]; then
  sha256sum build/anatase_bcd/final.odb build/bcd_slice/final.gds build/bcd_slice/bcd_slice.lef > $out/final.gds.sum
fi
