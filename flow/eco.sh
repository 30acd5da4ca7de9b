#!/usr/bin/env bash
# Routed repair stage: variant IN's final database, repaired on sign-off's
# view and extraction, as variant OUT.
#
#  1. sign-off's extraction, slack and electrical checks of IN (signoff run
#     --only, in build/eco_OUT/signoff_in);
#  2. the stage's view of IN before repair in each mode (flow/eco_view.tcl:
#     the repair mode, ECO_REPAIR_MODE, func by default, in the repair
#     session, the other two modes in sessions beside it),
#     and its agreement with sign-off's (scripts/eco_agreement.py), which
#     stops the stage where they differ;
#  3. repair (flow/eco.tcl); where it changes nothing, IN's final files are
#     passed on as OUT unchanged;
#  4. the changed nets routed with every other net's wires held, as the
#     metal-only ECO routes (flow/metal_eco_route.py), and spliced into the
#     repaired database (flow/metal_eco_splice.py), so that the clock tree
#     and every other wire stay as they were, but for signal nets that the
#     router finds in the way (released and routed again) and antenna
#     diodes where a routed net needs them; then the rows are filled again
#     (flow/eco_fill.tcl);
#  5. the flow's final report and GDS stages, then the seal ring and fill;
#  6. a check that every wire but the changed and released nets' is as it
#     was (flow/eco_wire_check.py).
#
# Usage, from the project root: [ECO_REPAIR_MODE=MODE] bash flow/eco.sh IN OUT [THREADS]
set -euo pipefail
cd "$(dirname "$0")/.."

in=$1
out=$2
threads=${3:-8}
repair_mode=${ECO_REPAIR_MODE:-func}
case $repair_mode in
  func) view_modes="mbist shift" ;;
  mbist) view_modes="func shift" ;;
  shift) view_modes="func mbist" ;;
  *) echo "ECO FAIL: no mode $repair_mode"; exit 1 ;;
esac
flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=$flow_home PDK_ROOT=$pdk_root
work=$PWD/build/flow
results=$work/results/ihp-sg13g2/sanetsch
reports=$work/reports/ihp-sg13g2/sanetsch
eco=$PWD/build/eco_$out

fail() {
  echo "ECO FAIL: $*"
  exit 1
}

[ -f "$results/$in/6_final.odb" ] || fail "no database at $results/$in/6_final.odb"
for kind in results logs reports objects; do
  rm -rf "$work/$kind/ihp-sg13g2/sanetsch/$out"
done
rm -rf "$eco"
mkdir -p "$results/$out" "$reports/$out" "$eco"

# 1. Sign-off on the input
echo "=== ECO: sign-off's extraction, slack and electrical checks of $in"
signoff run signoff/sanetsch.toml --only parasitics,slack,electrical -D variant="$in" --out "$eco/signoff_in" -j 4 \
  > "$eco/signoff_in.log" 2>&1 || true
tail -3 "$eco/signoff_in.log"
[ -s "$eco/signoff_in/report.json" ] || fail "sign-off wrote no report of $in"
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  [ -s "$eco/signoff_in/parasitics/$corner.spef" ] || fail "no $corner extraction of $in"
done

# The pins that sign-off holds to other limits ([[timing.macro_pin]])
macro_pins=$(python3 -c '
import tomllib
config = tomllib.load(open("signoff/sanetsch.toml", "rb"))
print(" ".join(name for entry in config["timing"]["macro_pin"] for name in entry["name"]))')
[ -n "$macro_pins" ] || fail "no macro pins read from signoff/sanetsch.toml"

# 2. and 3. The view of the other modes beside the repair session
run_eco() {
  env ECO_IN="$results/$in" ECO_WORK="$eco" ECO_SPEF="$eco/signoff_in/parasitics" ECO_MACRO_PINS="$macro_pins" "$@"
}
for mode in $view_modes; do
  run_eco ECO_MODE=$mode ECO_VIEW_ONLY=1 openroad -exit -no_splash -threads 1 flow/eco.tcl \
    < /dev/null > "$eco/view_$mode.log" 2>&1 &
done
# The repair session times on one thread, as sign-off does: on release
# 3.1's database, with eight threads, the functional view at the fast corner
# did not find the worst setup path that sign-off and a one-thread session
# find (scan_in[0] into a payload FIFO flip-flop, 3.559 ns; eight threads
# gave 4.046 ns). The routing session below uses THREADS.
echo "=== ECO: repair session ($repair_mode)"
status=0
run_eco ECO_MODE=$repair_mode openroad -exit -no_splash -threads 1 flow/eco.tcl < /dev/null > "$eco/repair.log" 2>&1 || status=$?
for job in $(jobs -p); do
  wait "$job" || fail "a view session stopped (see $eco/view_*.log)"
done
grep '^ECO' "$eco/repair.log" || true
[ $status -eq 0 ] || fail "the repair session stopped with status $status (see $eco/repair.log)"
for mode in func mbist shift; do
  [ -s "$eco/view_before_$mode.tsv" ] || fail "no view of $mode before repair"
done

echo "=== ECO: agreement of the stage's view with sign-off's"
python3 scripts/eco_agreement.py "$eco/signoff_in/report.json" "$eco"/view_before_{func,mbist,shift}.tsv \
  -o "$eco/agreement.rst" || fail "the stage's view differs from sign-off's (see $eco/agreement.rst)"

if [ -f "$eco/unchanged" ]; then
  echo "=== ECO: nothing to repair; $in's final files are passed on unchanged as $out"
  for file in 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.def 6_final.spef 6_1_fill.odb 6_1_fill.sdc; do
    [ -e "$results/$in/$file" ] && cp -p "$results/$in/$file" "$results/$out/$file"
  done
  echo "ECO round $in -> $out done (unchanged)"
  exit 0
fi
[ -s "$eco/eco_patched.odb" ] && [ -s "$eco/eco_patched.def" ] && [ -s "$eco/changed_nets.txt" ] \
  || fail "the repair wrote no database"

# 4. Route the changed nets with every other net held, and splice them in
# A session that finds held signal nets in the way releases them and stops
# with status 3; the next session routes them too (at most four sessions)
echo "=== ECO: route $(wc -l < "$eco/changed_nets.txt") changed nets"
for session in 1 2 3 4; do
  status=0
  ECO_OUT=$eco ECO_THREADS=$threads ECO_RELEASE=$([ $session -lt 4 ] && echo 1 || echo 0) ECO_ANTENNA_DIODES=1 \
    ECO_DROUTE_END_ITER=20 openroad -python -exit flow/metal_eco_route.py > "$eco/route_$session.log" 2>&1 || status=$?
  grep '^ECO route' "$eco/route_$session.log"
  [ $status -eq 3 ] || break
done
[ $status -eq 0 ] || { tail -5 "$eco/route_$session.log"; fail "routing the changed nets stopped"; }
ECO_OUT=$eco ECO_RESULT=$results/$out/6_1_fill.odb openroad -python -exit flow/metal_eco_splice.py > "$eco/splice.log" 2>&1 \
  || { tail -5 "$eco/splice.log"; fail "splicing the routes stopped"; }
grep '^ECO splice' "$eco/splice.log"
[ -s "$results/$out/6_1_fill.odb" ] || fail "no spliced database"
ECO_DB=$results/$out/6_1_fill.odb openroad -exit -no_splash -threads 1 flow/eco_fill.tcl > "$eco/fill.log" 2>&1 \
  || { tail -5 "$eco/fill.log"; fail "filling the rows stopped"; }
grep '^ECO fill' "$eco/fill.log"

# 5. Final report and GDS of the flow, then the seal ring and fill
cp "$results/$in/6_final.sdc" "$results/$out/5_route.sdc"
cp "$results/$in/6_final.sdc" "$results/$out/6_1_fill.sdc"
make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$work" \
  NUM_CORES="$threads" FLOW_VARIANT="$out" do-6_final.sdc do-6_report do-gds > "$eco/final.log" 2>&1 \
  || { tail -5 "$eco/final.log"; fail "the final stage stopped"; }
PDK=ihp-sg13g2 KLAYOUT_PATH=$pdk_root/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r flow/finish_gds.py \
  -rd input="$results/$out/6_1_merged.gds" -rd output="$results/$out/6_final.gds"
[ -s "$results/$out/6_final.gds" ] || fail "no merged GDS"

# Every wire but the changed and released nets' is as it was
ECO_BEFORE=$results/$in/6_final.odb ECO_AFTER=$results/$out/6_final.odb ECO_OUT=$eco \
  openroad -python -exit flow/eco_wire_check.py > "$eco/wire_check.log" 2>&1 || true
grep '^ECO wire check' "$eco/wire_check.log" || true
grep -q '^ECO wire check: PASS' "$eco/wire_check.log" || fail "wires changed outside the routed nets (see $eco/wire_check.log)"
echo "ECO round $in -> $out done"
