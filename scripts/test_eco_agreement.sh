#!/usr/bin/env bash
# Self-test of scripts/eco_agreement.py on small made-up inputs: it must pass
# where the stage's view equals sign-off's, and fail on an extra fanout
# miss, on a slack 5 ps apart, on a check that sign-off does not report and
# on a sign-off line that it can't read.
set -uo pipefail
cd "$(dirname "$0")/.."

dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
failed=0

cat > "$dir/report.json" <<'JSON'
{"checks": {
 "slack": {"items": [
  {"name": "setup/func/slow_1p08V_125C", "text": "0.026078 ns (at least 0), a/Q to b/D"},
  {"name": "hold/func/slow_1p08V_125C", "text": "0.1752 ns (at least 0), c/Q to d/D"},
  {"name": "output_setup/func/slow_1p08V_125C", "text": "1.5168 ns (at least 0), p/Q to pix_data[23]"},
  {"name": "pulse_width/func/slow_1p08V_125C", "text": "3.27 ns (at least 0), r/CLK"},
  {"name": "setup/func/typ_1p20V_25C", "text": "3.2589 ns (at least 0), a/Q to b/D"}]},
 "electrical": {"items": [
  {"name": "slew/func/slow_1p08V_125C", "text": "0 pins over; worst "},
  {"name": "capacitance/func/slow_1p08V_125C", "text": "0 pins over; worst pad/pad 5000 fF (at most 1.5e+04)"},
  {"name": "fanout/func/slow_1p08V_125C", "text": "0 pins over; worst x/X 8 (at most 8)"}]}}}
JSON
printf 'view\tmode\tcorner\tkind\tvalue\titem\n' > "$dir/good.tsv"
printf 'before\tfunc\tslow_1p08V_125C\tsetup\t0.026078\ta/Q to b/D\n' >> "$dir/good.tsv"
printf 'before\tfunc\tslow_1p08V_125C\thold\t0.175196\tc/Q to d/D\n' >> "$dir/good.tsv"
printf 'before\tfunc\tslow_1p08V_125C\tmax_capacitance_macro_pin\t5000\tpad/pad (limit 2095)\n' >> "$dir/good.tsv"

expect() {
  local want=$1 name=$2
  shift 2
  python3 scripts/eco_agreement.py "$@" > "$dir/out.txt" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    echo "eco_agreement self-test: $name: exit $got as expected"
  else
    echo "eco_agreement self-test: $name: exit $got, expected $want"
    cat "$dir/out.txt"
    failed=1
  fi
}

expect 0 "equal views" "$dir/report.json" "$dir/good.tsv"
{ cat "$dir/good.tsv"; printf 'before\tfunc\tslow_1p08V_125C\tmax_fanout\t11\tplace1/X (limit 8)\n'; } > "$dir/fanout.tsv"
expect 1 "extra fanout miss" "$dir/report.json" "$dir/fanout.tsv"
sed 's/\tsetup\t0.026078/\tsetup\t0.031078/' "$dir/good.tsv" > "$dir/slack.tsv"
expect 1 "slack 5 ps apart" "$dir/report.json" "$dir/slack.tsv"
{ cat "$dir/good.tsv"; printf 'before\tfunc\tslow_1p08V_125C\tremoval\t1.0\te/Q to f/RESET_B\n'; } > "$dir/extra.tsv"
expect 1 "check that sign-off does not report" "$dir/report.json" "$dir/extra.tsv"
sed 's/0 pins over; worst x/none over; worst x/' "$dir/report.json" > "$dir/unread.json"
expect 1 "unread sign-off line" "$dir/unread.json" "$dir/good.tsv"
[ "$failed" -eq 0 ] && echo "eco_agreement self-test: passed"
exit $failed
