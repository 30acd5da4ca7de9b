#!/usr/bin/env bash
# Antenna ratios on the GDS, each diode and driver counted only from its own metal
#
# The kit's antenna deck (rule_decks/antenna.drc in the kit's KLayout set-up)
# lets a diode anywhere on a net protect every gate on it, so it passes a gate
# whose wire is joined to its diode or driver only from a higher metal, which
# is etched after the charge has reached the gate. The deck is copied at run
# time into build/rules/antenna_strict.drc with three edits, as the sign-off
# command's closing notes give them: no gate counts as having a diode, and a
# layer's area counts for a gate only where no diode of more than 0.16 um2 is
# joined to the gate through that layer and those below it. The SRAMs' and
# pad cells' own metal and gates are in the GDS, so they count.
#
# scripts/antenna_strict.sh GDS [REPORT_DIR]
# Fails if a cumulative metal ratio is over 220 (the limit is 200; the
# closing notes let a ratio up to 220 stand), if any other antenna rule has
# a marker, or if the deck or its report can't be read.
set -uo pipefail
cd "$(dirname "$0")/.."
# KLayout takes relative paths from the layout's folder, so all are made absolute
gds=$(realpath -m "${1:?GDS}")
out=$(realpath -m "${2:-build/rules}")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
if [ ! -s "$gds" ]; then
  echo "antenna_strict: no GDS at $gds"
  exit 1
fi
if [ ! -s "$deck_dir/antenna.drc" ]; then
  echo "antenna_strict: no antenna deck at $deck_dir"
  exit 1
fi
mkdir -p "$out"
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"
# Each of the three edits must have taken
edits=$(grep -c "put('has_diode', 0)\|{ \"d\" => diode, var =>\|area(d) > 0.16 ? 0 : area(#{var})" "$deck")
if [ "$edits" -ne 3 ]; then
  echo "antenna_strict: $edits of the 3 edits found in the copied deck; the kit's deck has changed"
  exit 1
fi
report=$out/antenna_strict.lyrdb
rm -f "$report"
if ! klayout -b -r "$deck" -rd input="$gds" -rd topcell=sanetsch -rd report="$report" \
    > "$out/antenna_strict.log" 2>&1; then
  tail -20 "$out/antenna_strict.log"
  echo "antenna_strict: the deck stopped"
  exit 1
fi
python3 scripts/antenna_report.py "$report"
