#!/usr/bin/env bash
# Own checks on the final database
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
# the final database of the flow variant (base; eco after the routed repair;
# metal, release 2.2, after the metal-only ECO), or the one given
results=build/flow/results/ihp-sg13g2/sanetsch/${VARIANT:-base}
final=${1:-$results/6_final.odb}
passed=0
failed=0

# Record one check's result
check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
  fi
}

check "utilization" env FINAL_DB=$final SCAN_DB=${SCAN_DB:-build/flow/results/ihp-sg13g2/sanetsch/base/2_1_floorplan.odb} openroad -exit -no_splash scripts/utilization.tcl
# Judge the clock on sign-off's slow extraction where it belongs to this database
clock_env=(CTS_DB=$final)
spef=build/signoff/${SIGNOFF_NAME:-sanetsch}/parasitics/slow_1p08V_125C.spef
if [ $# -eq 0 ] && [ -s "$spef" ]; then
  clock_env+=(SPEF=$spef)
fi
check "core clock insertion and skew" env "${clock_env[@]}" openroad -exit -no_splash scripts/clock_report.tcl
check "spare groups" env FINAL_DB=$final openroad -exit -no_splash scripts/spare_report.tcl
check "decap cover" env FINAL_DB=$final openroad -exit -no_splash scripts/decap_report.tcl
check "scan shift simulation" scripts/scan_shift_sim $final
check "four-state reset simulation" scripts/xprop_sim $final
check "self-test on the netlist" scripts/mbist_sim $final

# The kit's recommended rule TM2.bR on the GDS beside the database
# (scripts/tm2_wide_space.drc), which sign-off's rule check does not report
tm2_wide_space() {
  local gds=${final%.odb}.gds
  if [ ! -s "$gds" ]; then
    echo "no GDS at $gds"
    return 1
  fi
  mkdir -p build/rules
  # KLayout takes a relative report path from the layout's folder
  local report
  report=$(realpath -m build/rules/tm2_wide_space.lyrdb)
  rm -f "$report"
  local out
  if ! out=$(klayout -b -r scripts/tm2_wide_space.drc -rd input="$(realpath -m "$gds")" -rd topcell=sanetsch \
      -rd report="$report" 2>&1); then
    echo "$out"
    return 1
  fi
  echo "$out" | grep '^TM2.bR'
  if [ ! -s "$report" ]; then
    echo "$out" | tail -5
    echo "no report written at $report"
    return 1
  fi
  local count
  count=$(echo "$out" | sed -n 's/^TM2.bR markers: \([0-9][0-9]*\)$/\1/p')
  [ -n "$count" ] && [ "$count" -eq 0 ]
}
check "TopMetal2 space beside wide lines" tm2_wide_space
# Antenna ratios on the GDS with each diode and driver counted from its own
# metal (scripts/antenna_strict.sh; over half an hour on the full chip)
check "antenna ratios from each diode's own metal" bash scripts/antenna_strict.sh ${final%.odb}.gds build/rules

echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
