#!/usr/bin/env bash
# Release 1.1 (the default): release 1.0's layouts, then ECO 1. Release 1.0: both levels of
# release 1.0. Release 1.2: both levels laid out again by the power variant of the flow, from
# release 1.1's sources. Each runs the sign-off command at both levels of its release, then the
# project's own checks on its layouts; releases 1.0 and 1.1 also hold their layout files to
# the checksums on record.
set -u -o pipefail
cd "$(dirname "$0")/.."

release=${1:-1.1}
case $release in
  1.0 | 1.1 | 1.2) ;;
  *)
    echo "usage: scripts/signoff.sh [1.0|1.1|1.2]" >&2
    exit 2
    ;;
esac

logs=build/signoff_logs
mkdir -p "$logs"
passed=0
failed=0
failures=()

finish() {
  if ((failed)); then
    echo "failed: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  ((failed == 0))
}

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

# RELEASE 1.2
# The power variant's layouts (flow/power, build/power), synthesized from release 1.1's sources,
# the patched copy in build/eco/state_limit/src, whose scripts run the simulations so that they
# read release 1.1's RTL, model and bench.
release_12() {
  local variant=(VARIANT=power)
  local src=build/eco/state_limit/src
  local partition=$PWD/build/power/prs_partition
  local cluster=$PWD/build/power/prs_cluster
  step sources make eco-sources
  step partition_handoff make handoff LEVEL=prs_partition "${variant[@]}"
  ((failed)) && { finish; return; }
  step cluster_handoff make handoff LEVEL=prs_cluster "${variant[@]}"
  ((failed)) && { finish; return; }

  # SIGN-OFF COMMAND
  step signoff_partition signoff run signoff/prs_partition_power.toml --out build/so_partition_power
  step signoff_cluster signoff run signoff/prs_cluster_power.toml --out build/so_cluster_power

  # OWN CHECKS ON THE RELEASE 1.2 LAYOUTS
  step partition_power_classes scripts/power_classes.py --run build/so_partition_power \
    --baseline runs/power-classes-1.1.tsv --title "release 1.2 partition" --tsv build/so_partition_power/classes.tsv
  step power_classes_case tests/cases/power_classes_bad.sh build/so_partition_power build/cases/power_classes
  step partition_floorplan make check-floorplan LEVEL=prs_partition CHECK_STAGE=6_final "${variant[@]}"
  step partition_targets make check-targets LEVEL=prs_partition CHECK_STAGE=6_final "${variant[@]}"
  step cluster_targets make check-targets LEVEL=prs_cluster CHECK_STAGE=6_final "${variant[@]}"
  step partition_spares make check-spares LEVEL=prs_partition "${variant[@]}"
  step cluster_spares make check-spares LEVEL=prs_cluster "${variant[@]}"
  step spares_case make check-spares-case LEVEL=prs_partition "${variant[@]}"
  step partition_scan_shift $src/scripts/run_scan_shift.sh --level prs_partition --netlist "$partition/6_final.v"
  step cluster_scan_shift $src/scripts/run_scan_shift.sh --level prs_cluster --netlist "$cluster/6_final.v" \
    --extra "$partition/6_final.v" --partition-chains "$partition/scan/chains.tsv"
  step bist_netlist $src/scripts/run_bist_fault.sh --netlist "$partition/6_final.v"
  step bist_cluster_netlist $src/scripts/run_bist_fault.sh --cluster-netlist "$cluster/6_final.v" \
    --partition-netlist "$partition/6_final.v"
  step fourstate $src/scripts/run_fourstate.sh
  local flat=("${variant[@]}" IR_PARTITION_RUN=build/so_partition_power IR_TOP_RUN=build/so_cluster_power)
  step flat_timing make flat-timing "${flat[@]}"
  step flat_skew make flat-skew "${flat[@]}"
  step flat_ir make flat-ir "${flat[@]}"
  step flat_ir_reconcile make flat-ir-reconcile "${flat[@]}"
  step hot_spots make hot-spots "${flat[@]}"
  step ir_maps make ir-maps
  step virus $src/scripts/run_virus.sh --out "$PWD/build/virus" --partition-netlist "$partition/6_final.v" \
    --cluster-netlist "$cluster/6_final.v"
  step partition_view_corners make check-view-corners LEVEL=prs_partition "${variant[@]}"
  step cluster_view_corners make check-view-corners LEVEL=prs_cluster "${variant[@]}"
  step view_corners_case make check-view-corners-case LEVEL=prs_partition "${variant[@]}"
  finish
}

if [[ $release == 1.2 ]]; then
  release_12
  exit $?
fi

# LAYOUTS AND HAND-OFF VIEWS
# The top reads the partition's views, so a failed partition stops the run here.
step partition_handoff make handoff LEVEL=prs_partition
((failed)) && { echo "failed: ${failures[*]}"; exit 1; }
step cluster_handoff make handoff LEVEL=prs_cluster
((failed)) && { echo "failed: ${failures[*]}"; exit 1; }

if [[ $release == 1.0 ]]; then
  # RELEASE FILES
  step release_files make release-files RELEASE=1.0
  step release_files_case make release-files-case RELEASE=1.0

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
  step partition_view_corners make check-view-corners LEVEL=prs_partition
  step cluster_view_corners make check-view-corners LEVEL=prs_cluster
  step view_corners_case make check-view-corners-case LEVEL=prs_partition
else
  # ECO 1 ON THE RELEASE LAYOUTS
  step eco make eco-handoff
  ((failed)) && { echo "failed: ${failures[*]}"; exit 1; }

  # RELEASE FILES
  step release_files make release-files RELEASE=1.1
  step release_files_case make release-files-case RELEASE=1.1

  # SIGN-OFF COMMAND
  step signoff_partition signoff run signoff/prs_partition_state_limit.toml --out build/so_partition_state_limit
  step signoff_cluster signoff run signoff/prs_cluster_state_limit.toml --out build/so_cluster_state_limit

  # OWN CHECKS ON THE ECO LAYOUTS
  # The top keeps its release layout, so its configuration has no [frozen] table: its files
  # are held to the release files here, and a moved cell must fail.
  step cluster_unchanged make eco-top-unchanged
  step cluster_unchanged_case make eco-top-unchanged-case

  # The checks that simulate run from the patched copy of the sources, so that they read the
  # ECO's RTL, model and bench.
  eco=build/eco/state_limit
  partition=$PWD/$eco/prs_partition
  cluster=$PWD/$eco/prs_cluster
  eco_make=(make LEVEL=prs_partition CHECK_STAGE=6_final)
  step partition_floorplan "${eco_make[@]}" check-floorplan CHECK_DEF=$partition/6_final.def
  step partition_targets "${eco_make[@]}" check-targets CHECK_DEF=$partition/6_final.def
  step cluster_targets make check-targets LEVEL=prs_cluster CHECK_STAGE=6_final CHECK_DEF=$cluster/6_final.def
  step partition_scan_shift $eco/src/scripts/run_scan_shift.sh --level prs_partition --netlist "$partition/6_final.v"
  step cluster_scan_shift $eco/src/scripts/run_scan_shift.sh --level prs_cluster --netlist "$cluster/6_final.v" \
    --extra "$partition/6_final.v" --partition-chains "$partition/scan/chains.tsv"
  step bist_netlist $eco/src/scripts/run_bist_fault.sh --netlist "$partition/6_final.v"
  step bist_cluster_netlist $eco/src/scripts/run_bist_fault.sh --cluster-netlist "$cluster/6_final.v" \
    --partition-netlist "$partition/6_final.v"
  step fourstate $eco/src/scripts/run_fourstate.sh
  flat=(FLAT_PARTITION=$eco/prs_partition FLAT_TOP=$eco/prs_cluster IR_PARTITION_RUN=build/so_partition_state_limit
    IR_TOP_RUN=build/so_cluster_state_limit IR_PARTITION_LEF=$eco/prs_partition/abstract/prs_partition.lef)
  step flat_timing make flat-timing "${flat[@]}"
  step flat_skew make flat-skew "${flat[@]}"
  step flat_ir make flat-ir "${flat[@]}"
  step flat_ir_reconcile make flat-ir-reconcile "${flat[@]}"
  step hot_spots make hot-spots "${flat[@]}"
  step ir_maps make ir-maps
  step virus $eco/src/scripts/run_virus.sh --out "$PWD/build/virus" --partition-netlist "$partition/6_final.v" \
    --cluster-netlist "$cluster/6_final.v"
  step partition_view_corners make check-view-corners LEVEL=prs_partition VIEW_CORNERS_DIR=$eco/prs_partition/abstract
  step cluster_view_corners make check-view-corners LEVEL=prs_cluster VIEW_CORNERS_DIR=$eco/prs_cluster/abstract
  step view_corners_case make check-view-corners-case LEVEL=prs_partition VIEW_CORNERS_DIR=$eco/prs_partition/abstract
fi

finish
