#!/usr/bin/env bash
# Runs one step of an ECO unless its inputs and command are those of its last run.
set -euo pipefail

cd "$(dirname "$0")/.."

if (($# < 4)); then
  echo "usage: scripts/eco_stage.sh OUTPUT LOG INPUT... -- COMMAND" >&2
  exit 2
fi
output=$1
log=$2
shift 2
inputs=()
while (($#)) && [[ $1 != -- ]]; do
  inputs+=("$1")
  shift
done
if (($# < 2)); then
  echo "eco_stage.sh: no command after --" >&2
  exit 2
fi
shift
command="$*"

for file in "${inputs[@]}"; do
  if [[ ! -f $file ]]; then
    echo "eco_stage.sh: input $file of $output is missing" >&2
    exit 1
  fi
done

# CONTENT HASH
wanted=$({
  printf 'command %s\n' "$command"
  printf '%s\n' "${inputs[@]}" | sort -u | xargs -d '\n' sha256sum
} | sha256sum | cut -d' ' -f1)

stamp=$output.stamp
if [[ -f $stamp && -f $output ]]; then
  read -r recorded_inputs recorded_output < "$stamp" || true
  if [[ $recorded_inputs == "$wanted" && $recorded_output == "$(sha256sum "$output" | cut -d' ' -f1)" ]]; then
    echo "$output: unchanged, skipped"
    exit 0
  fi
fi

# RUN
mkdir -p "$(dirname "$output")" "$(dirname "$log")"
rm -f "$stamp"
echo "$output: $command"
start=$(date +%s)
if ! bash -c "$command" > "$log" 2>&1; then
  tail -n 40 "$log" >&2
  echo "$output: failed, see $log" >&2
  exit 1
fi
if [[ ! -f $output ]]; then
  tail -n 40 "$log" >&2
  echo "$output: finished without writing it, see $log" >&2
  exit 1
fi
echo "$wanted $(sha256sum "$output" | cut -d' ' -f1)" > "$stamp"
echo "$output: done in $(($(date +%s) - start)) s, log $log"
