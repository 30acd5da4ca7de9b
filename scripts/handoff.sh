#!/usr/bin/env bash
# Hand-off views
#
# Usage, from the project root: bash scripts/handoff.sh [VARIANT]
# VARIANT is the flow variant whose final database is handed off (base).
# HANDOFF_DB, HANDOFF_GDS, HANDOFF_SPEF_DIR and HANDOFF_OUT override the
# database, the GDS, sign-off's extraction folder and the output folder.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
variant=${1:-base}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
results=build/flow/results/ihp-sg13g2/sanetsch/$variant
database=$(realpath -m "${HANDOFF_DB:-$results/6_final.odb}")
gds=$(realpath -m "${HANDOFF_GDS:-$results/6_final.gds}")
spef_dir=$(realpath -m "${HANDOFF_SPEF_DIR:-build/signoff/sanetsch/parasitics}")
out=$(realpath -m "${HANDOFF_OUT:-build/handoff}")
logs=$out/logs
failed=0

fail() {
  echo "HANDOFF FAIL: $*"
  exit 1
}

[ -s "$database" ] || fail "no database at $database"
[ -s "$gds" ] || fail "no GDS at $gds"

# Run one openroad session of handoff_views.tcl
views() {
  local log=$1
  shift
  echo "handoff: $log"
  if ! env "$@" HANDOFF_DB="$database" openroad -exit -no_splash -threads 1 scripts/handoff_views.tcl \
      < /dev/null > "$logs/$log.log" 2>&1; then
    tail -5 "$logs/$log.log"
    echo "handoff: $log failed, see $logs/$log.log"
    failed=$((failed + 1))
  fi
}

# Read the modes and corners of sign-off
modes=$(python3 -c '
import tomllib
config = tomllib.load(open("signoff/sanetsch.toml", "rb"))
for mode in config["mode"]:
    print(mode["name"], *mode["sdc"])
') || fail "signoff/sanetsch.toml could not be read"
corners=$(python3 -c '
import tomllib
config = tomllib.load(open("signoff/sanetsch.toml", "rb"))
for corner in config["corner"]:
    print(corner["name"], *corner.get("extra_lib", []))
') || fail "signoff/sanetsch.toml could not be read"

# Check that sign-off extracted every corner
while read -r corner pads; do
  [ -s "$spef_dir/$corner.spef" ] || fail "no $corner extraction at $spef_dir/$corner.spef"
done <<< "$corners"

# Start the output folder afresh
rm -rf "$out"
mkdir -p "$logs"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Give each corner the flow's standard-cell Liberty, the kit's SRAM Liberty and sign-off's
# pad-cell Liberty
corner_libs() {
  local corner=$1
  local pads=$2
  local kind
  kind=$(echo "${corner%%_*}" | tr a-z A-Z)
  local srams
  srams=$(make -s --no-print-directory -f flow/config.mk -f - FLOW_HOME="$flow_home" PDK_ROOT="$pdk_root" \
    print-SANETSCH_SRAM_${kind}_LIBS <<'MAKE'
print-%:
	@echo $($*)
MAKE
  )
  local libs="$flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib ${pads//\$PDK_ROOT/$pdk_root} $srams"
  for lib in $libs; do
    if [ ! -s "$lib" ]; then
      echo "HANDOFF FAIL: no Liberty $lib for $corner" >&2
      return 1
    fi
  done
  echo $libs
}

# Copy the merged GDS with seal ring and fill
echo "handoff: GDS of $database"
cp "$gds" "$out/sanetsch.gds"

# Write the abstract and the netlists
views physical HANDOFF_VIEW=physical HANDOFF_OUT="$out"

# Write the constraints of each mode as the timer reads them, with the slow
# corner's Liberty for the driving cells
unset SANETSCH_FLOW_SCAN
read -r slow_corner slow_pads <<< "$(echo "$corners" | head -1)"
slow_libs=$(corner_libs "$slow_corner" "$slow_pads") || exit 1
while read -r mode files; do
  views "sdc_$mode" HANDOFF_VIEW=sdc HANDOFF_LIBS="$slow_libs" HANDOFF_SDC="$(realpath $files | xargs)" \
    HANDOFF_OUT="$out/sanetsch_$mode.sdc"
done <<< "$modes"

# Write the timing model's constraints
# write_timing_model counts set_driving_cell into every arc, so the model is
# written from a copy of the functional constraints without it. The model
# also relates arcs only to clocks defined on ports, so in the copy rx_clk
# itself clocks the link domain through the test clock mux, in place of
# link_clk, and the forwarded pix_clk becomes an output arc from rx_clk.
model_sdc=$work/sanetsch_model.sdc
sed -e '/^set_driving_cell/d' \
    -e '/create_generated_clock -name link_clk/d' -e '/\[get_clocks link_clk\]$/d' \
    -e '/create_generated_clock -name pix_clk/d' -e '/\[get_clocks pix_clk\]$/d' -e '/-clock pix_clk/d' \
    -e 's/get_clocks link_clk/get_clocks rx_clk/g' \
    constraints/sanetsch_func.sdc > "$model_sdc"
if grep -v '^ *#' "$model_sdc" | grep -q 'set_driving_cell\|link_clk\|pix_clk'; then
  fail "the model's constraints still name link_clk, pix_clk or a driving cell"
fi
cp "$model_sdc" "$logs/sanetsch_model.sdc"

# Write the timing model and copy the extraction of each corner, one session
# per corner, because with several corners loaded the fast model takes the
# slow clock-to-output delays
while read -r corner pads; do
  spef=$spef_dir/$corner.spef
  cp "$spef" "$out/sanetsch_$corner.spef"
  libs=$(corner_libs "$corner" "$pads") || exit 1
  views "liberty_$corner" HANDOFF_VIEW=liberty HANDOFF_LIBS="$libs" HANDOFF_SDC="$model_sdc" \
    HANDOFF_SPEF="$spef" HANDOFF_CORNER="$corner" HANDOFF_OUT="$out/sanetsch_$corner.lib"
done <<< "$corners"

# List the views
expected="sanetsch.gds sanetsch.lef sanetsch.v sanetsch_physical.v"
while read -r mode files; do
  expected="$expected sanetsch_$mode.sdc"
done <<< "$modes"
while read -r corner pads; do
  expected="$expected sanetsch_$corner.lib sanetsch_$corner.spef"
done <<< "$corners"
for view in $expected; do
  if [ -s "$out/$view" ]; then
    printf "handoff: %-36s %12d bytes\n" "$view" "$(stat -c %s "$out/$view")"
  else
    echo "handoff: $view missing or empty"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "HANDOFF FAIL: $failed views missing, empty or failed, in $out"
  exit 1
fi
echo "HANDOFF PASS: views in $out"
