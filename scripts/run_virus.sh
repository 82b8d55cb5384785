#!/usr/bin/env bash
set -uo pipefail

out=build/virus
partition_netlist=build/prs_partition/6_final.v
cluster_netlist=build/prs_cluster/6_final.v
selected="rtl partition cluster"
while (($#)); do
  case $1 in
    --out)
      out=$2
      shift 2
      ;;
    --runs)
      selected=$2
      shift 2
      ;;
    --partition-netlist)
      partition_netlist=$2
      shift 2
      ;;
    --cluster-netlist)
      cluster_netlist=$2
      shift 2
      ;;
    *)
      echo "usage: scripts/run_virus.sh [--out DIR] [--runs 'rtl partition cluster'] [--partition-netlist V] [--cluster-netlist V]" >&2
      exit 2
      ;;
  esac
done
cd "$(dirname "$0")/.."
mkdir -p "$out/nets"
rm -f "$out"/*.log "$out"/*.saif "$out"/*.f "$out"/nets/*.saif "$out"/summary.txt

fail() {
  echo "FAIL virus: $*"
  exit 1
}

[[ -n $selected && -z ${selected//[a-z ]/} ]] || fail "unknown runs '$selected'"
for name in $selected; do
  case $name in
    rtl) ;;
    partition) [[ -f $partition_netlist ]] || fail "no netlist $partition_netlist" ;;
    cluster) [[ -f $cluster_netlist && -f $partition_netlist ]] || fail "no netlist $cluster_netlist or $partition_netlist" ;;
    *) fail "unknown run $name" ;;
  esac
done

# CELL MODELS
# The kit has models of RVT alone, so the other flavors are renamed copies made here.
# Taps, fillers and decaps come from the kit's empty modules.
cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[[ -d $cell_dir ]] || fail "no cell models in $cell_dir"
cells=()
rm -rf "$out/cells"
mkdir -p "$out/cells"
for model in "$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir"/empty.v; do
  for flavor in R L SL; do
    copy=$out/cells/${flavor}_$(basename "$model")
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" >"$copy"
    cells+=("$copy")
  done
done

# FILE LISTS
# The top's own RTL is what the cluster's file list holds beyond the partition's.
json_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
cluster_rtl=$(json_files designs/prs_cluster.json) || fail "cannot read designs/prs_cluster.json"
partition_rtl=$(json_files designs/prs_partition.json) || fail "cannot read designs/prs_partition.json"
top_rtl=$(comm -23 <(sort <<<"$cluster_rtl") <(sort <<<"$partition_rtl")) || fail "cannot sort the file lists"
bench=(model/prs_model_pkg.sv tb/prs_tb_pkg.sv tb/prs_tb.sv)
rams=(sim/fakeram_256x128.sv sim/fakeram_256x64.sv)

cp tb/prs_tb.f "$out/rtl.f"
printf '%s\n' rtl/prs_pkg.sv rtl/prs_clock_gate.sv $top_rtl "$partition_netlist" "${cells[@]}" "${rams[@]}" \
  "${bench[@]}" >"$out/partition.f"
printf '%s\n' rtl/prs_pkg.sv "$cluster_netlist" "$partition_netlist" "${cells[@]}" "${rams[@]}" \
  "${bench[@]}" >"$out/cluster.f"

# RUNS
# The activity covers the workload, from the start that the RTL run prints to the end of
# the run, so that the configuration before it does not thin the toggle rates. Each run
# must print the same start, which a netlist that lost a cycle would not.
passed() {
  local log=$1
  [[ $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1) == "BENCH PASS" ]] &&
    ! grep -q -E '^(ERROR|BENCH FAIL)' "$log"
}

start_of() {
  sed -n 's/^FIGURE workload_start_ns \([0-9.]*\)$/\1/p' "$1" | tail -n 1
}

tools/sim.sh "$out/rtl.f" prs_tb "$out/window.log" +test=virus
status=$?
((status == 0)) && passed "$out/window.log" || fail "RTL run without activity, exit status $status, see $out/window.log"
start_ns=$(start_of "$out/window.log")
[[ -n $start_ns ]] || fail "no workload start in $out/window.log"
start_ps=$(python3 -c 'import sys; print(round(float(sys.argv[1]) * 1000))' "$start_ns")

# The simulator gives each net's toggles under its module's scope. Power analysis wants them
# by cell pin, so the netlists' activity is copied onto their pins and read back onto the
# netlists. The RTL's stays by net.
# name, file list, scope, top module, netlists
runs=(
  "rtl $out/rtl.f prs_tb/dut - -"
  "partition $out/partition.f prs_tb/dut/u_partition0 prs_partition $partition_netlist"
  "cluster $out/cluster.f prs_tb/dut prs_cluster $cluster_netlist,$partition_netlist"
)
summary=()
failed=()
for run in "${runs[@]}"; do
  read -r name list scope top netlists <<<"$run"
  [[ " $selected " == *" $name "* ]] || continue
  log=$out/$name.log
  nets=$out/nets/$name.saif
  saif=$out/$name.saif
  [[ $name == rtl ]] && nets=$saif
  begin=$SECONDS
  SIM_TIMEOUT=${VIRUS_TIMEOUT:-3600} ACTIVITY=$nets ACTIVITY_SCOPE=${scope//\//.} ACTIVITY_FROM_PS=$start_ps \
    tools/sim.sh "$list" prs_tb "$log" +test=virus
  status=$?
  seconds=$((SECONDS - begin))
  verdict=PASS
  if ((status != 0)) || ! passed "$log"; then
    verdict="FAIL (exit status $status, $(grep -m1 -E '^(ERROR|BENCH FAIL)' "$log" || echo 'no result line'))"
  elif [[ $(start_of "$log") != "$start_ns" ]]; then
    verdict="FAIL (workload start $(start_of "$log") ns against $start_ns ns on the RTL)"
  elif [[ ! -s $nets ]] || ! grep -q -m1 '^(SAIFILE' "$nets"; then
    verdict="FAIL (no activity in $nets)"
  elif [[ $top != - ]]; then
    netlist_args=()
    for netlist in ${netlists//,/ }; do
      netlist_args+=(--netlist "$netlist")
    done
    if ! scripts/saif_pins.py --saif "$nets" "${netlist_args[@]}" --top "$top" --scope "$scope" \
      --out "$saif" >"$out/$name.pins.log" 2>&1; then
      verdict="FAIL (activity not copied to pins: $(tail -n 1 "$out/$name.pins.log"))"
    elif ! scripts/check_activity.sh "$saif" "$scope" "$top" "${netlists//,/ }" "$out/$name.read.log" \
      >"$out/$name.check.log"; then
      verdict="FAIL ($(tail -n 1 "$out/$name.check.log"))"
    fi
  fi
  [[ $verdict == PASS ]] || failed+=("$name")
  summary+=("$(printf '%-10s %-7s %8d s %8d s  %s, scope %s' "$name" "${verdict%% *}" "$seconds" \
    $((SECONDS - begin)) "$saif" "$scope")")
  echo "virus $name: $verdict, $seconds s simulation, $((SECONDS - begin)) s in all"
done

{
  echo "workload from $start_ns ns to the end of each run"
  printf '%-10s %-7s %10s %10s  %s\n' run verdict simulation "in all" activity
  printf '%s\n' "${summary[@]}"
} | tee "$out/summary.txt"
((${#failed[@]} == 0)) || fail "${failed[*]} failed, logs in $out"
echo "PASS virus: $selected, activity in $out"
