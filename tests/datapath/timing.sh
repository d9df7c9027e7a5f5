#!/usr/bin/env bash
# Trial synthesis and stage timing of the datapath

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
taps=${TAPS:-2}
period=${PERIOD_PS:-893}
work=$root/build/datapath/taps$taps
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

# Check the tools
for tool in yosys sta python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# Unpack the SS libraries
echo "timing: XTALK_TAPS=$taps, period $period ps, work area $work"
mkdir -p $work/lib
for threshold in LVT SLVT; do
  zcat $library/asap7sc7p5t_AO_${threshold}_SS_nldm_211120.lib.gz > $work/lib/AO_${threshold}_SS.lib
  zcat $library/asap7sc7p5t_INVBUF_${threshold}_SS_nldm_220122.lib.gz > $work/lib/INVBUF_${threshold}_SS.lib
  zcat $library/asap7sc7p5t_OA_${threshold}_SS_nldm_211120.lib.gz > $work/lib/OA_${threshold}_SS.lib
  zcat $library/asap7sc7p5t_SIMPLE_${threshold}_SS_nldm_211120.lib.gz > $work/lib/SIMPLE_${threshold}_SS.lib
  cp $library/asap7sc7p5t_SEQ_${threshold}_SS_nldm_220123.lib $work/lib/SEQ_${threshold}_SS.lib
done
zcat $library/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz > $work/lib/INVBUF_RVT_SS.lib

# Synthesize
echo "timing: synthesizing with yosys"
export DATAPATH_ROOT=$root DATAPATH_WORK=$work DATAPATH_TAPS=$taps DATAPATH_PERIOD_PS=$period
if ! timeout 3600 yosys -q -l $work/synth.log -c $root/tests/datapath/synth.tcl > /dev/null; then
  echo "FAIL: synthesis, see $work/synth.log"
  exit 1
fi
cells=$(awk '/cells$/ {print $1}' $work/cells.txt | tail -1)
slvt=$(awk '$NF ~ /_SL$/ {sum += $1} END {print sum + 0}' $work/cells.txt)
echo "timing: $cells cells, $slvt of them SLVT"

# Time every stage
echo "timing: running sta"
if ! timeout 1800 sta -no_splash -exit $root/tests/datapath/timing.tcl > $work/sta.log 2>&1; then
  echo "FAIL: sta, see $work/sta.log"
  exit 1
fi
if python3 $root/tests/datapath/stages.py $work/endpoints.txt $work/netlist.v; then
  echo "PASS: every stage meets $period ps"
else
  echo "FAIL: a stage misses $period ps, worst path in $work/worst_path.txt"
  exit 1
fi
