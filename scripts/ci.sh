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

# A check of the project's own passes here when it fails on its bad input for the stated
# reason, which the pattern finds in its output.
bad_input() {
  local pattern=$1
  shift
  local output
  if output=$("$@" 2>&1); then
    echo "$output"
    echo "passed on a bad input"
    return 1
  fi
  echo "$output"
  grep -q -E "$pattern" <<<"$output"
}

# The placed partition with its action column one row north
floorplan_action_north() {
  tests/cases/floorplan_action_north.sh build/prs_partition/3_place.def build/prs_partition/cases/action_north.def &&
    make check-floorplan LEVEL=prs_partition CHECK_STAGE=cases/action_north
}

# The placed partition with the earlier 640 um2 context regions, or with a window register
# moved into the other context's region
floorplan_regions() {
  local case=$1
  tests/cases/floorplan_regions.sh build/prs_partition/3_place.def build/prs_partition/cases/$case.def $case &&
    make check-floorplan LEVEL=prs_partition CHECK_STAGE=cases/$case
}

signoff_early() {
  local config=$1 input=$2 out=$3
  [[ -f $input ]] || { echo "missing $input"; return 1; }
  signoff run "$config" --early "$input" --out "$out"
}

# FUNCTION
step bench_partition signoff_only signoff/prs_partition.toml lock,design,bench,coverage,mutants "$logs/signoff_partition"
step bench_cluster signoff_only signoff/prs_cluster.toml lock,design,bench,coverage,mutants "$logs/signoff_cluster"

# ECO 1 on the patched copy of the sources
step eco_synth make eco-synth
step bench_partition_eco signoff_only signoff/prs_partition_state_limit.toml lock,design,bench,coverage,mutants \
  "$logs/signoff_partition_eco"
step bench_cluster_eco signoff_only signoff/prs_cluster_state_limit.toml lock,design,bench,coverage,mutants \
  "$logs/signoff_cluster_eco"
step partition_eco_early signoff_early signoff/prs_partition_state_limit.toml build/eco/state_limit/synth/netlist.v \
  "$logs/early_partition_eco"
step sram_model scripts/run_sram_model.sh
step fourstate scripts/run_fourstate.sh
step bist_fault scripts/run_bist_fault.sh
step table_reset scripts/run_table_reset.sh
step ready_drop scripts/run_bench.sh ready_drop

# OWN CHECKS ON THEIR BAD INPUTS
step fourstate_unreset_status bad_input 'control output unknown' \
  scripts/run_fourstate.sh --swap rtl/prs_vector_merge.sv=tests/cases/prs_vector_merge_unreset.sv
step fourstate_sampled_reset bad_input 'clocks stopped, at 0.3 ns' \
  scripts/run_fourstate.sh --swap rtl/prs_reset_sync.sv=tests/cases/prs_reset_sync_sampled.sv
step bist_fault_address_bit bad_input 'reported SRAM [0-9] address 01, expected SRAM 0 address 21' \
  scripts/run_bist_fault.sh --swap rtl/prs_mbist.sv=tests/cases/prs_mbist_address_bit5.sv
step bist_fault_sram_field bad_input 'reported SRAM 0 address [0-9a-f]+, expected SRAM [123]' \
  scripts/run_bist_fault.sh --swap rtl/prs_table_port.sv=tests/cases/prs_table_port_sram_field.sv
step table_reset_kept_words bad_input 'of an undefined entry is' \
  scripts/run_table_reset.sh --models sim/fakeram_256x128.sv sim/fakeram_256x64.sv
step ready_drop_late_ready bad_input 'vector changed while vec_ready was low|repeats the previous one|one vector was lost' \
  scripts/run_bench.sh ready_drop --swap rtl/prs_vector_merge.sv=tests/cases/prs_vector_merge_late_ready.sv

# PARTITION FLOW THROUGH PLACEMENT
step partition_place make place LEVEL=prs_partition THREADS="${THREADS:-8}"
step partition_equiv make equiv-place LEVEL=prs_partition
step partition_floorplan make check-floorplan LEVEL=prs_partition
step partition_floorplan_action_north bad_input 'FAIL gap north of the action column' floorplan_action_north
step partition_floorplan_old_region bad_input 'FAIL context_[01]: [0-9.]+ x [0-9.]+ um, 640 um2, planned' \
  floorplan_regions old_region
step partition_floorplan_member_moved bad_input 'FAIL context_0: [0-9]+ of [0-9]+ window cells inside the fence' \
  floorplan_regions member_moved
step partition_scan_shift make scan-shift LEVEL=prs_partition
step partition_targets make check-targets LEVEL=prs_partition
step partition_early signoff_early signoff/prs_partition.toml build/prs_partition/3_place.def "$logs/early_partition"

# RELEASE 1.2 PARTITION THROUGH PLACEMENT
# The power variant of the flow on release 1.1's sources, with its spare groups checked on the
# placed layout and the check's bad copies.
step power_place make place LEVEL=prs_partition VARIANT=power THREADS="${THREADS:-8}"
power_spares=(LEVEL=prs_partition VARIANT=power SPARES_DEF=build/power/prs_partition/3_place.def SPARES_ARGS=--before-tree)
step power_spares make check-spares "${power_spares[@]}"
step power_spares_case make check-spares-case "${power_spares[@]}"

# TOP CONSTRAINTS
step cluster_synth make synth LEVEL=prs_cluster
step cluster_early signoff_early signoff/prs_cluster.toml build/prs_cluster/synth/netlist.v "$logs/early_cluster"

if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
