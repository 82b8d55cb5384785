#!/usr/bin/env bash
set -uo pipefail

netlist=
cluster_netlist=
partition_netlist=
cases=tests/cases/bist_faults.txt
cluster_cases=tests/cases/bist_cluster_faults.txt
work=
# A swap runs the RTL with a changed copy of one of its files.
declare -A swaps=()
while (($#)); do
  case $1 in
    --netlist)
      netlist=$(realpath -m "$2")
      shift 2
      ;;
    --cluster-netlist)
      cluster_netlist=$(realpath -m "$2")
      shift 2
      ;;
    --partition-netlist)
      partition_netlist=$(realpath -m "$2")
      shift 2
      ;;
    --cases)
      cases=$(realpath -m "$2")
      shift 2
      ;;
    --cluster-cases)
      cluster_cases=$(realpath -m "$2")
      shift 2
      ;;
    --out)
      work=$(realpath -m "$2")
      shift 2
      ;;
    --swap)
      swaps[${2%%=*}]=$(realpath -m "${2#*=}")
      shift 2
      ;;
    *)
      echo "usage: scripts/run_bist_fault.sh [--netlist NETLIST | --cluster-netlist TOP_NETLIST" \
        "--partition-netlist PARTITION_NETLIST] [--cases FILE] [--cluster-cases FILE] [--out DIR]" \
        "[--swap RTL_FILE=COPY]..." >&2
      exit 2
      ;;
  esac
done

if [[ -n $netlist$cluster_netlist$partition_netlist ]] && ((${#swaps[@]})); then
  echo "scripts/run_bist_fault.sh: --swap applies to the RTL alone" >&2
  exit 2
fi
if [[ -n $cluster_netlist$partition_netlist && (-z $cluster_netlist || -z $partition_netlist || -n $netlist) ]]; then
  echo "scripts/run_bist_fault.sh: --cluster-netlist and --partition-netlist go together, without --netlist" >&2
  exit 2
fi
cd "$(dirname "$0")/.."

if [[ -n $cluster_netlist ]]; then
  source=cluster_netlist
elif [[ -n $netlist ]]; then
  source=netlist
else
  source=rtl
fi
work=${work:-build/owntests/bist_$source}
mkdir -p "$work"
rm -f "$work"/*.log

fail() {
  echo "FAIL bist_fault $source: $*"
  exit 1
}

# DESIGN FILES
# The RTL needs the kit's clock gate model. A netlist needs every cell in
# each threshold flavor, and the kit has models of RVT alone, so the other
# flavors are renamed copies made here. Taps, fillers and decaps come from
# the kit's empty modules.
cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[[ -d $cell_dir ]] || fail "no cell models in $cell_dir"
cells=()
if [[ $source != rtl ]]; then
  rm -rf "$work/cells"
  mkdir -p "$work/cells"
  for model in "$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir"/empty.v; do
    for flavor in R L SL; do
      copy=$work/cells/${flavor}_$(basename "$model")
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" >"$copy"
      cells+=("$copy")
    done
  done
fi

design=()
if [[ $source == rtl ]]; then
  rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/prs_partition.json) ||
    fail "cannot read designs/prs_partition.json"
  for file in $rtl; do
    design+=("${swaps[$file]:-$file}")
  done
  design+=("$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
elif [[ $source == netlist ]]; then
  [[ -f $netlist ]] || fail "no netlist $netlist"
  design=(rtl/prs_pkg.sv "$netlist" "${cells[@]}")
fi

# RUNS
# A run passes when the simulation ends cleanly, the bench prints its own PASS
# line for the case, and every fault that the case names was taken by an SRAM
# model of the design. A model prints its own instance path, which begins with
# the bench's name, so the cluster bench's expected-result lines do not count.
failed=()
runs=0
run() {
  local list=$1 top=$2 name=$3
  shift 3
  local log=$work/$name.log begin=$SECONDS
  tools/sim.sh "$list" "$top" "$log" "+case=$name" "$@"
  local status=$?
  local verdict=PASS word at
  if ((status != 0)) || ! grep -q "^$top: PASS $name:" "$log"; then
    verdict=FAIL
  fi
  for word in "$@"; do
    [[ $word == +fault[0-9]_at=* ]] || continue
    at=${word#*=}
    if ! grep -E "^$top\.[^ ]+: [a-z0-9]+ fault at " "$log" | cut -d: -f1 | grep -q -F "$at"; then
      echo "ERROR: no SRAM model took the fault at $at" >>"$log"
      verdict=FAIL
    fi
  done
  [[ $verdict == PASS ]] || failed+=("$name")
  runs=$((runs + 1))
  echo "$name: $verdict in $((SECONDS - begin)) s"
}

count=0
if [[ $source != cluster_netlist ]]; then
  printf '%s\n' "${design[@]}" sim/fakeram_256x128.sv sim/fakeram_256x64.sv \
    tests/prs_bist_tb.sv >"$work/healthy.f"
  printf '%s\n' "${design[@]}" tests/sram_fault_pkg.sv tests/fakeram_faulty_256x128.sv \
    tests/fakeram_faulty_256x64.sv tests/prs_bist_tb.sv >"$work/faulty.f"

  run "$work/healthy.f" prs_bist_tb healthy

  [[ -s $cases ]] || fail "no cases in $cases"
  while read -r -a words; do
    ((${#words[@]})) || continue
    [[ ${words[0]} == \#* ]] && continue
    run "$work/faulty.f" prs_bist_tb "${words[@]}"
    count=$((count + 1))
  done <"$cases"
  ((count)) || fail "no cases in $cases"
fi

# CLUSTER RUNS
# The six partitions also march together, reached through configuration packets, with a
# fault of its own in some of them. Each runs two marches, because a BIST start must clear
# what the last one recorded. The bench works out each partition's result from the same
# fault plusargs. On netlists the top's netlist holds the six partition instances, and
# the partition's netlist keeps the SRAM macro instances under their RTL names, so the
# same fault paths reach the same SRAMs.
cluster_count=0
cluster=()
if [[ $source == rtl ]]; then
  cluster_rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/prs_cluster.json) ||
    fail "cannot read designs/prs_cluster.json"
  for file in $cluster_rtl; do
    cluster+=("${swaps[$file]:-$file}")
  done
  cluster+=("$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
elif [[ $source == cluster_netlist ]]; then
  [[ -f $cluster_netlist ]] || fail "no netlist $cluster_netlist"
  [[ -f $partition_netlist ]] || fail "no netlist $partition_netlist"
  cluster=(rtl/prs_pkg.sv "$cluster_netlist" "$partition_netlist" "${cells[@]}")
fi

if ((${#cluster[@]})); then
  printf '%s\n' "${cluster[@]}" tests/sram_fault_pkg.sv tests/fakeram_faulty_256x128.sv \
    tests/fakeram_faulty_256x64.sv tests/prs_cluster_bist_tb.sv >"$work/cluster.f"

  [[ -s $cluster_cases ]] || fail "no cases in $cluster_cases"
  run "$work/cluster.f" prs_cluster_bist_tb cluster_healthy
  while read -r -a words; do
    ((${#words[@]})) || continue
    [[ ${words[0]} == \#* ]] && continue
    run "$work/cluster.f" prs_cluster_bist_tb "${words[@]}"
    cluster_count=$((cluster_count + 1))
  done <"$cluster_cases"
  ((cluster_count)) || fail "no cases in $cluster_cases"
fi

if ((${#failed[@]})); then
  log=$work/${failed[0]}.log
  first=$(grep -m1 -E '^ERROR|FAIL|timed out' "$log" || tail -n 1 "$log")
  fail "${#failed[@]} of $runs runs failed (${failed[*]}), logs in $work, first: ${first:-no result line}"
fi
case $source in
  rtl) summary="healthy and $count fault cases, and $((cluster_count + 1)) runs of the whole cluster" ;;
  netlist) summary="healthy and $count fault cases" ;;
  cluster_netlist) summary="the whole cluster, healthy and $cluster_count faulty, on $cluster_netlist and $partition_netlist" ;;
esac
echo "PASS bist_fault $source${swaps[*]:+ with ${swaps[*]}}: $summary"
