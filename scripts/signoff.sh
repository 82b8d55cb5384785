#!/usr/bin/env bash
# Builds both levels, runs the sign-off command at each, then the project's own checks.
set -u -o pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_logs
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

# LAYOUTS AND HAND-OFF VIEWS
# The top reads the partition's views, so a failed partition stops the run here.
step partition_handoff make handoff LEVEL=prs_partition
((failed)) && { echo "failed: ${failures[*]}"; exit 1; }
step cluster_handoff make handoff LEVEL=prs_cluster
((failed)) && { echo "failed: ${failures[*]}"; exit 1; }

# SIGN-OFF COMMAND
# The flat IR and hot-spot checks read the layout and power of these two runs.
step signoff_partition signoff run signoff/prs_partition.toml --out build/so_partition_full
step signoff_cluster signoff run signoff/prs_cluster.toml --out build/so_cluster_full

# OWN CHECKS ON THE FINAL LAYOUTS
step partition_floorplan make check-floorplan LEVEL=prs_partition CHECK_STAGE=6_final
step partition_targets make check-targets LEVEL=prs_partition CHECK_STAGE=6_final
step cluster_targets make check-targets LEVEL=prs_cluster CHECK_STAGE=6_final
step partition_scan_shift make scan-shift LEVEL=prs_partition CHECK_STAGE=6_final
step cluster_scan_shift make scan-shift LEVEL=prs_cluster CHECK_STAGE=6_final
step bist_netlist scripts/run_bist_fault.sh --netlist build/prs_partition/6_final.v
step bist_cluster_netlist scripts/run_bist_fault.sh --cluster-netlist build/prs_cluster/6_final.v \
  --partition-netlist build/prs_partition/6_final.v
step fourstate scripts/run_fourstate.sh
step flat_timing make flat-timing
step flat_skew make flat-skew
step flat_ir make flat-ir
step flat_ir_reconcile make flat-ir-reconcile
step hot_spots make hot-spots
step ir_maps make ir-maps
step virus make virus

if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
