#!/usr/bin/env bash
# Bad copies of a sign-off run's power report, on each of which scripts/power_classes.py must
# fail for the stated reason: an instance whose name fits no class, a line that does not
# parse, and power that does not add up to the run's figures.
set -u -o pipefail
if (($# != 2)); then
  echo "usage: tests/cases/power_classes_bad.sh RUN_DIR CASE_DIR" >&2
  exit 2
fi
run=$1
cases=$2
script=$(dirname "$0")/../../scripts/power_classes.py
[[ -f $run/power/instances.tsv && -f $run/layout/final.v && -f $run/report.json ]] ||
  { echo "no power report, netlist or report.json in $run"; exit 2; }

failures=0
expect() {
  local name=$1 pattern=$2 output status
  output=$("$script" --run "$cases/$name" 2>&1)
  status=$?
  if ((status == 1)) && grep -q -E "$pattern" <<<"$output"; then
    echo "case $name: failed as it must: $(grep -E "$pattern" <<<"$output" | head -n 1)"
  else
    echo "case $name: exit $status, not the expected failure: $output" | head -n 5
    failures=$((failures + 1))
  fi
}

copy() {
  local name=$1
  rm -rf "${cases:?}/$name"
  mkdir -p "$cases/$name/power" "$cases/$name/layout"
  ln -s "$(realpath "$run/layout/final.v")" "$cases/$name/layout/final.v"
  cp "$run/report.json" "$cases/$name/report.json"
}

# A logic cell renamed into no class
copy unknown_name
awk -F'\t' -v OFS='\t' '!done && $1 ~ /^_[0-9]+_$/ { $1 = "mystery" $1; done = 1 } { print }' \
  "$run/power/instances.tsv" > "$cases/unknown_name/power/instances.tsv"
expect unknown_name 'instances in no class, such as: mystery'

# A line cut short
copy short_line
awk -F'\t' -v OFS='\t' 'NR == 100 { NF = 4 } { print }' "$run/power/instances.tsv" > "$cases/short_line/power/instances.tsv"
expect short_line 'instances.tsv:100: 4 fields, not 6'

# The run's figures with 1 mW more power than its instances draw
copy sum_off
ln -s "$(realpath "$run/power/instances.tsv")" "$cases/sum_off/power/instances.tsv"
python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] += 1.0
json.dump(report, open(sys.argv[1], "w"))' "$cases/sum_off/report.json"
expect sum_off 'the classes add up to'

((failures == 0)) || { echo "$failures cases did not fail as they must"; exit 1; }
echo "all three bad copies failed as they must"
