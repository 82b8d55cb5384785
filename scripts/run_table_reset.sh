#!/usr/bin/env bash
set -uo pipefail

# Other models of the two macros can be given in place of those that lose their words.
models=()
while (($#)); do
  case $1 in
    --models)
      (($# >= 3)) || {
        echo "scripts/run_table_reset.sh: --models takes the 256x128 and the 256x64 model" >&2
        exit 2
      }
      models=("$(realpath -m "$2")" "$(realpath -m "$3")")
      shift 3
      ;;
    *)
      echo "usage: scripts/run_table_reset.sh [--models MODEL_256X128 MODEL_256X64]" >&2
      exit 2
      ;;
  esac
done
cd "$(dirname "$0")/.."
if ((${#models[@]} == 0)); then
  models=(tests/fakeram_reset_256x128.sv tests/fakeram_reset_256x64.sv)
fi

work=build/owntests/table_reset
log=$work/sim.log
mkdir -p "$work"
rm -f "$log"

fail() {
  echo "FAIL table_reset: $*"
  exit 1
}

# FILE LIST
# The bench's own run of core resets, in four states, with SRAM models whose words all
# turn to X at each fall of core_rst_n.
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[[ -f $cells ]] || fail "no cell models at $cells"
for model in "${models[@]}"; do
  [[ -f $model ]] || fail "no model $model"
done
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/prs_cluster.json) ||
  fail "cannot read designs/prs_cluster.json"
printf '%s\n' $rtl "${models[@]}" "$cells" model/prs_model_pkg.sv tb/prs_tb_pkg.sv tb/prs_tb.sv >"$work/files.f"

# RUN
# The bench reads entries between each reset and the reload, and wants X in every bit of
# them. Traffic after the reload must then match the model with no X in any vector.
tools/sim.sh "$work/files.f" prs_tb "$log" +test=core_reset +unknown_tables
status=$?
if ((status == 0)) && [[ $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1) == "BENCH PASS" ]] &&
  ! grep -q -E '^(ERROR|BENCH FAIL)' "$log"; then
  echo "PASS table_reset (${models[*]})"
  exit 0
fi
fail "exit status $status, $(grep -m1 -E '^(ERROR|BENCH FAIL)' "$log" || echo 'no result line'), see $log"
