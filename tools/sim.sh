#!/usr/bin/env bash
set -uo pipefail

if (($# < 3)); then
  echo "usage: [SEED=1] [SIM_THREADS=1] [SIM_TIMEOUT=300] [ACTIVITY=SAIF [ACTIVITY_SCOPE=TB.INSTANCE]" \
    "[ACTIVITY_FROM_PS=T]] tools/sim.sh FILE_LIST TOP LOG [+PLUSARG...]" >&2
  exit 2
fi
file_list=$1
top=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
: >"$log"

if ! command -v poppy >/dev/null; then
  echo "tools/sim.sh: poppy is not installed" | tee -a "$log" >&2
  exit 127
fi

# Poppy runs in four states. Specify blocks and timing checks are off, so
# the kit's cell models run at zero delay. It exits 1 on $error, $fatal or a
# failed assertion.
threads=${SIM_THREADS:-1}

# ACTIVITY
# Poppy writes SAIF with each net's toggles under its module's scope, from
# ACTIVITY_FROM_PS (its ticks, which are 1 ps with the timescale below) to the end.
activity=()
if [[ -n ${ACTIVITY:-} ]]; then
  mkdir -p "$(dirname "$ACTIVITY")"
  rm -f "$ACTIVITY"
  activity=(--activity "$ACTIVITY")
  [[ -z ${ACTIVITY_SCOPE:-} ]] || activity+=(--activity-scope "$ACTIVITY_SCOPE")
  [[ -z ${ACTIVITY_FROM_PS:-} ]] || activity+=(--activity-from "$ACTIVITY_FROM_PS")
fi

timeout "${SIM_TIMEOUT:-300}" \
  poppy sim -f "$file_list" --top "$top" --seed "${SEED:-1}" \
    --timescale 1ns/1ps -nospecify \
    --threads "$threads" --build-threads "$threads" \
    "${activity[@]}" "$@" >>"$log" 2>&1
status=$?
if ((status == 124)); then
  echo "tools/sim.sh: timed out after ${SIM_TIMEOUT:-300} s" >>"$log"
fi
exit "$status"
