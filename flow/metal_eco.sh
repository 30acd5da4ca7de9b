#!/usr/bin/env bash
# Metal-only ECO on release 2.1
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${1:-5}
patch=${ECO_PATCH:-flow/status_clear.tcl}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
start=${ECO_START_DIR:-build/release-2.1/build/flow/results/ihp-sg13g2/sanetsch/base}
work=$PWD/build/flow
results=$work/results/ihp-sg13g2/sanetsch/metal
eco=$PWD/build/metal_eco

# Start from release 2.1's database only; a trial may name another copy of it
if [ -z "${ECO_START_DIR:-}" ]; then
  bash scripts/start_db.sh
fi
if [ "$(sha1sum < "$start/6_final.odb" | cut -d' ' -f1)" != 0cf2eb0d3684184f57c4914d78b81d55bb793f1d ]; then
  echo "METAL ECO FAIL: $start/6_final.odb is not release 2.1's database"
  exit 1
fi

for kind in results logs reports objects; do
  rm -rf "$work/$kind/ihp-sg13g2/sanetsch/metal"
done
rm -rf "$eco"
mkdir -p "$results" "$eco"

# Patch the netlist on spares and free the changed nets' wires
echo "=== metal ECO: patch ($patch)"
ECO_START=$start/6_final.odb ECO_PATCH=$patch ECO_OUT=$eco \
  openroad -exit -no_splash -threads "$threads" flow/metal_eco_patch.tcl 2>&1 | tee "$eco/patch.log"
test -s "$eco/eco_patched.def"

# Route the changed nets with every other net held
echo "=== metal ECO: route $(wc -l < "$eco/changed_nets.txt") nets"
ECO_OUT=$eco ECO_THREADS=$threads FLOW_HOME=$flow_home PDK_ROOT=$pdk_root \
  openroad -python -exit flow/metal_eco_route.py 2>&1 | tee "$eco/route.log"
test -s "$eco/eco_routed.odb"

# Copy the new routes into the patched database
echo "=== metal ECO: splice"
ECO_OUT=$eco ECO_RESULT=$results/6_1_fill.odb openroad -python -exit flow/metal_eco_splice.py 2>&1 | tee "$eco/splice.log"
test -s "$results/6_1_fill.odb"

# Write the final database, netlist, DEF and extraction with the flow's final stage, then the merged GDS
echo "=== metal ECO: final database and GDS"
cp "$start/6_final.sdc" "$results/5_route.sdc"
cp "$start/6_final.sdc" "$results/6_1_fill.sdc"
make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$work" \
  NUM_CORES="$threads" FLOW_VARIANT=metal do-6_final.sdc do-6_report do-gds

# Add the seal ring and redo the fill with release 2.1's script
PDK=ihp-sg13g2 KLAYOUT_PATH=$pdk_root/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r flow/finish_gds.py \
  -rd input="$results/6_1_merged.gds" -rd output="$results/6_final.gds"
test -s "$results/6_final.gds"
cp "$eco/changed_nets.txt" "$eco/spares_used.txt" "$results/"
echo "=== metal ECO done: $results/6_final.odb, $results/6_final.gds"
