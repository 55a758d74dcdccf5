#!/usr/bin/env bash
# usage: flow/gds.sh BUILD DESIGN [GDS ...]
set -euo pipefail
build=$1
design=$2
shift 2

# technology file with the LEFs that the DEF was written against. its LEF
# paths count from the DEF's folder, so it is written there
lefs="$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do
  lefs="$lefs $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
lefs="$lefs ${MACRO_LEFS:-}"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files $lefs \
  --reference-dir "$build"

# stream
# the SRAM macros have an abstract only, so their cells stay empty
cells=""
for vt in L R SL; do
  cells="$cells $PLATFORM_DIR/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$build/final.def" \
  -rd in_files="$cells $*" \
  -rd seal_file="" \
  -rd out_file="$build/final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

# the stream's header and every cell carry the time of writing, so the dates
# are cleared to make identical databases give identical files
python3 flow/gds_dates.py "$build/final.gds"
