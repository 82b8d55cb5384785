#!/usr/bin/env bash
set -uo pipefail

# A swap runs the RTL with a changed copy of one of its files.
declare -A swaps=()
while (($#)); do
  case $1 in
    --swap)
      swaps[${2%%=*}]=$(realpath -m "${2#*=}")
      shift 2
      ;;
    *)
      echo "usage: scripts/run_fourstate.sh [--swap RTL_FILE=COPY]..." >&2
      exit 2
      ;;
  esac
done

cd "$(dirname "$0")/.."

work=build/owntests/fourstate
log=$work/sim.log
mkdir -p "$work"
rm -f "$log"

fail() {
  echo "FAIL fourstate: $*"
  exit 1
}

# FILE LIST
# The RTL instantiates the kit's clock gate and synchronizer flop, whose
# models come from the platform.
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[[ -f $cells ]] || fail "no cell models at $cells"
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/prs_cluster.json) ||
  fail "cannot read designs/prs_cluster.json"
{
  for file in $rtl; do
    echo "${swaps[$file]:-$file}"
  done
  echo sim/fakeram_256x128.sv
  echo sim/fakeram_256x64.sv
  echo "$cells"
  echo tests/prs_reset_tb.sv
} >"$work/files.f"

# RUN
tools/sim.sh "$work/files.f" prs_reset_tb "$log"
status=$?
if ((status == 0)) && grep -q '^prs_reset_tb: PASS' "$log"; then
  echo "PASS fourstate${swaps[*]:+ with ${swaps[*]}}"
  exit 0
fi
fail "exit status $status, $(grep -m1 '^prs_reset_tb: FAIL' "$log" || echo 'no result line'), first: $(grep -m1 '^ERROR' "$log" || echo 'no error line'), see $log"
