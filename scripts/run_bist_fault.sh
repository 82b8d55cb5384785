#!/usr/bin/env bash
set -uo pipefail

netlist=
cases=tests/cases/bist_faults.txt
# A swap runs the RTL with a changed copy of one of its files.
declare -A swaps=()
while (($#)); do
  case $1 in
    --netlist)
      netlist=$(realpath -m "$2")
      shift 2
      ;;
    --cases)
      cases=$(realpath -m "$2")
      shift 2
      ;;
    --swap)
      swaps[${2%%=*}]=$(realpath -m "${2#*=}")
      shift 2
      ;;
    *)
      echo "usage: scripts/run_bist_fault.sh [--netlist NETLIST] [--cases FILE] [--swap RTL_FILE=COPY]..." >&2
      exit 2
      ;;
  esac
done

if [[ -n $netlist ]] && ((${#swaps[@]})); then
  echo "scripts/run_bist_fault.sh: --swap applies to the RTL alone" >&2
  exit 2
fi
cd "$(dirname "$0")/.."

if [[ -n $netlist ]]; then
  source=netlist
else
  source=rtl
fi
work=build/owntests/bist_$source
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
design=()
if [[ $source == rtl ]]; then
  rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/prs_partition.json) ||
    fail "cannot read designs/prs_partition.json"
  for file in $rtl; do
    design+=("${swaps[$file]:-$file}")
  done
  design+=("$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
else
  [[ -f $netlist ]] || fail "no netlist $netlist"
  rm -rf "$work/cells"
  mkdir -p "$work/cells"
  for model in "$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir"/empty.v; do
    for flavor in R L SL; do
      copy=$work/cells/${flavor}_$(basename "$model")
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" >"$copy"
      design+=("$copy")
    done
  done
  design=(rtl/prs_pkg.sv "$netlist" "${design[@]}")
fi

printf '%s\n' "${design[@]}" sim/fakeram_256x128.sv sim/fakeram_256x64.sv \
  tests/prs_bist_tb.sv >"$work/healthy.f"
printf '%s\n' "${design[@]}" tests/sram_fault_pkg.sv tests/fakeram_faulty_256x128.sv \
  tests/fakeram_faulty_256x64.sv tests/prs_bist_tb.sv >"$work/faulty.f"

# RUNS
# A run passes when the simulation ends cleanly and the bench prints its
# own PASS line for the case.
failed=()
run() {
  local list=$1 top=$2 name=$3
  shift 3
  tools/sim.sh "$list" "$top" "$work/$name.log" "+case=$name" "$@"
  local status=$?
  if ((status != 0)) || ! grep -q "^$top: PASS $name:" "$work/$name.log"; then
    failed+=("$name")
  fi
}

run "$work/healthy.f" prs_bist_tb healthy

[[ -s $cases ]] || fail "no cases in $cases"
count=0
while read -r -a words; do
  ((${#words[@]})) || continue
  [[ ${words[0]} == \#* ]] && continue
  run "$work/faulty.f" prs_bist_tb "${words[@]}"
  count=$((count + 1))
done <"$cases"

# CLUSTER RUNS
# On the RTL the six partitions also march together, reached through configuration
# packets, with a fault of its own in some of them. Each runs two marches, because a BIST
# start must clear what the last one recorded. The bench works out each partition's
# result from the same fault plusargs.
cluster_count=0
if [[ $source == rtl ]]; then
  cluster_rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/prs_cluster.json) ||
    fail "cannot read designs/prs_cluster.json"
  cluster=()
  for file in $cluster_rtl; do
    cluster+=("${swaps[$file]:-$file}")
  done
  printf '%s\n' "${cluster[@]}" "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/sram_fault_pkg.sv \
    tests/fakeram_faulty_256x128.sv tests/fakeram_faulty_256x64.sv tests/prs_cluster_bist_tb.sv >"$work/cluster.f"

  cluster_cases=tests/cases/bist_cluster_faults.txt
  [[ -s $cluster_cases ]] || fail "no cases in $cluster_cases"
  run "$work/cluster.f" prs_cluster_bist_tb cluster_healthy
  while read -r -a words; do
    ((${#words[@]})) || continue
    [[ ${words[0]} == \#* ]] && continue
    run "$work/cluster.f" prs_cluster_bist_tb "${words[@]}"
    cluster_count=$((cluster_count + 1))
  done <"$cluster_cases"
fi

runs=$((count + 1 + (cluster_count ? cluster_count + 1 : 0)))
if ((${#failed[@]})); then
  first=$(grep -m1 -E '^ERROR|FAIL' "$work/${failed[0]}.log" || echo 'no result line')
  fail "${#failed[@]} of $runs runs failed (${failed[*]}), logs in $work, first: $first"
fi
summary="healthy and $count fault cases"
if ((cluster_count)); then
  summary+=", and $((cluster_count + 1)) runs of the whole cluster"
fi
echo "PASS bist_fault $source${swaps[*]:+ with ${swaps[*]}}: $summary"
