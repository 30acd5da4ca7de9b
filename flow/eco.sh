#!/usr/bin/env bash
# One round of routed repair: sign-off's extraction of variant IN, flow/eco.tcl
# on it, then the flow's final report and GDS stages and the seal ring and
# fill, as variant OUT.
#
# Usage, from the project root: bash flow/eco.sh IN OUT [THREADS]
set -euo pipefail
cd "$(dirname "$0")/.."

in=$1
out=$2
threads=${3:-8}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
work=$PWD/build/flow
results=$work/results/ihp-sg13g2/sanetsch
reports=$work/reports/ihp-sg13g2/sanetsch

if [ ! -f "$results/$in/6_final.odb" ]; then
  echo "ECO FAIL: no database at $results/$in/6_final.odb"
  exit 1
fi

# Extract the input as sign-off does
signoff run signoff/sanetsch.toml --only parasitics -D variant="$in" --out "build/eco_parasitics_$out"
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  if [ ! -s "build/eco_parasitics_$out/parasitics/$corner.spef" ]; then
    echo "ECO FAIL: no $corner extraction of $in"
    exit 1
  fi
done

# Repair and reroute
for kind in results logs reports objects; do
  rm -rf "$work/$kind/ihp-sg13g2/sanetsch/$out"
done
mkdir -p "$results/$out" "$reports/$out"
ECO_IN=$results/$in ECO_OUT=$results/$out ECO_SPEF=build/eco_parasitics_$out/parasitics ECO_REPORTS=$reports/$out \
  openroad -exit -no_splash -threads "$threads" flow/eco.tcl 2>&1 | tee "build/eco_$out.log"
if [ ! -f "$results/$out/6_1_fill.odb" ]; then
  echo "ECO FAIL: the repair wrote no database"
  exit 1
fi

# Final report and GDS of the flow, then the seal ring and fill
cp "$results/$in/6_final.sdc" "$results/$out/5_route.sdc"
cp "$results/$in/6_final.sdc" "$results/$out/6_1_fill.sdc"
make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$work" \
  NUM_CORES="$threads" FLOW_VARIANT="$out" do-6_final.sdc do-6_report do-gds
PDK=ihp-sg13g2 KLAYOUT_PATH=$pdk_root/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r flow/finish_gds.py \
  -rd input="$results/$out/6_1_merged.gds" -rd output="$results/$out/6_final.gds"
test -s "$results/$out/6_final.gds"
echo "ECO round $in -> $out done"
