#!/usr/bin/env bash
set -uo pipefail

# Other models of the two macros can be given in place of the project's.
models=()
for model in "$@"; do
  models+=("$(realpath -m "$model")")
done
cd "$(dirname "$0")/.."
if ((${#models[@]} == 0)); then
  models=(sim/fakeram_256x128.sv sim/fakeram_256x64.sv)
fi

work=build/owntests/sram_model
mkdir -p "$work"
printf '%s\n' "${models[@]}" tests/prs_sram_model_tb.sv >"$work/files.f"

log=$work/sim.log
tools/sim.sh "$work/files.f" prs_sram_model_tb "$log"
status=$?

if ((status == 0)) && grep -q '^prs_sram_model_tb: PASS' "$log"; then
  echo "PASS sram_model (${models[*]})"
  exit 0
fi
echo "FAIL sram_model (${models[*]}), exit status $status, see $log"
exit 1
