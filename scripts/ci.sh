#!/usr/bin/env bash
# Runs each check of the integration suite, logs it, and counts the results.
set -u -o pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# A sign-off run passes here when it ends PARTIAL or PASS with exit 0.
signoff_only() {
  local config=$1 only=$2 out=$3
  signoff run "$config" --only "$only" --out "$out" || return 1
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] not in ("PARTIAL", "PASS"))' "$out/report.json"
}

signoff_early() {
  local config=$1 input=$2 out=$3
  [[ -f $input ]] || { echo "missing $input"; return 1; }
  signoff run "$config" --early "$input" --out "$out"
}

# FUNCTION
step bench_partition signoff_only signoff/prs_partition.toml lock,design,bench,mutants "$logs/signoff_partition"
step bench_cluster signoff_only signoff/prs_cluster.toml lock,design,bench,mutants "$logs/signoff_cluster"
step sram_model scripts/run_sram_model.sh
step fourstate scripts/run_fourstate.sh
step bist_fault scripts/run_bist_fault.sh

# PARTITION FLOW THROUGH PLACEMENT
step partition_place make place LEVEL=prs_partition THREADS="${THREADS:-8}"
step partition_equiv make equiv-place LEVEL=prs_partition
step partition_floorplan make check-floorplan LEVEL=prs_partition
step partition_scan_shift make scan-shift LEVEL=prs_partition
step partition_targets make check-targets LEVEL=prs_partition
step partition_early signoff_early signoff/prs_partition.toml build/prs_partition/3_place.def "$logs/early_partition"

# TOP CONSTRAINTS
step cluster_synth make synth LEVEL=prs_cluster
step cluster_early signoff_early signoff/prs_cluster.toml build/prs_cluster/synth/netlist.v "$logs/early_cluster"

if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
