#!/usr/bin/env bash
set -uo pipefail

if (($# != 3)); then
  echo "usage: tests/cases/virus_bad_inputs.sh PARTITION_NETLIST PARTITION_NET_ACTIVITY OUT_DIR" >&2
  exit 2
fi
netlist=$1
nets=$2
out=$3
cd "$(dirname "$0")/../.."
for file in "$netlist" "$nets"; do
  [[ -f $file ]] || {
    echo "virus_bad_inputs.sh: no $file"
    exit 2
  }
done
rm -rf "$out"
mkdir -p "$out"

failures=0
# The command must fail, and its output or the named log must hold the reason.
expect_fail() {
  local case=$1 pattern=$2 log=$3
  shift 3
  "$@" >"$out/$case.out" 2>&1
  local status=$?
  if ((status == 0)); then
    echo "virus case $case: passed on a bad input"
    failures=$((failures + 1))
  elif ! grep -q -E "$pattern" "$out/$case.out" $log; then
    echo "virus case $case: failed (exit $status) without '$pattern', see $out/$case.out"
    failures=$((failures + 1))
  else
    echo "virus case $case: failed as it must (exit $status): $(grep -h -m1 -E "$pattern" "$out/$case.out" $log | head -n 1)"
  fi
}

# BAD NETLIST
# The output buffer of vec_data[0] made an inverter, so that bit 0 of slot 0 reads inverted.
python3 - "$netlist" "$out/inverted.v" <<'EOF' || exit 2
import re
import sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"\bBUFx\w+_ASAP7_75t_(R|L|SL)(\s+\S+\s*\(\s*\.A\([^)]*\),\s*\.Y\(vec_data\[0\]\)\);)")
changed, count = pattern.subn(r"INVx1_ASAP7_75t_\1\2", text)
if count != 1:
    sys.exit(f"virus_bad_inputs.sh: {count} buffers drive vec_data[0], expected one")
open(sys.argv[2], "w").write(changed)
EOF
expect_fail netlist 'does not match the model' "$out/netlist/partition.log" \
  scripts/run_virus.sh --runs partition --partition-netlist "$out/inverted.v" --out "$out/netlist"

# ACTIVITY BY NET
# The simulator's own file, read as it is, leaves every cell pin without activity.
expect_fail nets 'pins without activity' "" \
  scripts/check_activity.sh "$nets" prs_tb/dut/u_partition0 prs_partition "$netlist" "$out/nets.read.log"

# A NET LEFT OUT
# A net of the partition taken out of the activity, so that the pins on it have none.
net=$(grep -m1 -o -E '^\(_[0-9]+_ ' "$nets" | tr -d '( ')
[[ -n $net ]] || {
  echo "virus_bad_inputs.sh: no net to take out of $nets"
  exit 2
}
grep -v -F "($net " "$nets" >"$out/net_left_out.saif"
expect_fail net_left_out "[1-9][0-9]* on nets without activity" "" \
  scripts/saif_pins.py --saif "$out/net_left_out.saif" --netlist "$netlist" --top prs_partition \
  --scope prs_tb/dut/u_partition0 --out "$out/net_left_out.pins.saif"

if ((failures)); then
  echo "virus-cases: $failures bad inputs were not refused"
  exit 1
fi
echo "virus-cases: all three bad inputs failed as they must"
