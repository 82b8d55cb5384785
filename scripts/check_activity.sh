#!/usr/bin/env bash
set -uo pipefail

if (($# != 5)); then
  echo "usage: scripts/check_activity.sh SAIF SCOPE TOP 'NETLIST...' LOG" >&2
  exit 2
fi
saif=$1
scope=$2
top=$3
netlists=$4
log=$5
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL activity $saif: $*"
  exit 1
}

[[ -s $saif ]] || fail "no activity file"
for netlist in $netlists; do
  [[ -f $netlist ]] || fail "no netlist $netlist"
done
command -v openroad >/dev/null || fail "openroad is not installed"

# Power analysis reads the file onto the netlist, and every cell pin must take its
# activity from it.
mkdir -p "$(dirname "$log")"
SAIF=$saif SCOPE=$scope TOP=$top NETLISTS=$netlists \
  openroad -no_splash -no_init -threads 1 -exit scripts/read_activity.tcl >"$log" 2>&1
status=$?
annotated=$(sed -n 's/^saif  *\([0-9][0-9]*\)$/\1/p' "$log")
missing=$(sed -n 's/^unannotated  *\([0-9][0-9]*\)$/\1/p' "$log")
((status == 0)) || fail "exit status $status, see $log"
[[ -n $annotated && -n $missing ]] || fail "no annotation counts in $log"
((annotated > 0 && missing == 0)) ||
  fail "$missing pins without activity, $annotated with it, first: $(grep -m1 -A1 '^Unannotated pins' "$log" | tail -n 1)"
echo "activity $saif: $annotated pins of $top read at $scope"
