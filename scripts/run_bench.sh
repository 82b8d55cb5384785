#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: scripts/run_bench.sh TEST [--swap RTL_FILE=COPY]..." >&2
  exit 2
}

# A swap runs the RTL with a changed copy of one of its files.
(($#)) && [[ $1 != -* ]] || usage
test_name=$1
shift
declare -A swaps=()
while (($#)); do
  case $1 in
    --swap)
      (($# >= 2)) || usage
      swaps[${2%%=*}]=$(realpath -m "${2#*=}")
      shift 2
      ;;
    *)
      usage
      ;;
  esac
done

cd "$(dirname "$0")/.."

work=build/owntests/bench_$test_name${swaps[*]:+_swapped}
log=$work/sim.log
mkdir -p "$work"
rm -f "$log"

fail() {
  echo "FAIL bench $test_name: $*"
  exit 1
}

# FILE LIST
# The bench's own list, with the swapped files in place of theirs.
[[ -f tb/prs_tb.f ]] || fail "no file list tb/prs_tb.f"
for file in "${!swaps[@]}"; do
  grep -q -x -F "$file" tb/prs_tb.f || fail "$file is not in tb/prs_tb.f"
  [[ -f ${swaps[$file]} ]] || fail "no file ${swaps[$file]}"
done
while read -r file; do
  echo "${swaps[$file]:-$file}"
done <tb/prs_tb.f >"$work/files.f"

# RUN
tools/sim.sh "$work/files.f" prs_tb "$log" "+test=$test_name"
status=$?
if ((status == 0)) && [[ $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1) == "BENCH PASS" ]] &&
  ! grep -q -E '^(ERROR|BENCH FAIL)' "$log"; then
  grep -E "^$test_name:" "$log"
  echo "PASS bench $test_name${swaps[*]:+ with ${swaps[*]}}"
  exit 0
fi
grep -m3 -E '^ERROR' "$log"
fail "exit status $status, $(grep -m1 -E '^BENCH (PASS|FAIL)' "$log" || echo 'no result line'), see $log"
