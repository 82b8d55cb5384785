#!/usr/bin/env bash
set -uo pipefail

level=prs_partition
netlist=
chains=
partition_chains=
extra=()
while (($#)); do
  case $1 in
    --level)
      level=$2
      shift 2
      ;;
    --netlist)
      netlist=$(realpath -m "$2")
      shift 2
      ;;
    --chains)
      chains=$(realpath -m "$2")
      shift 2
      ;;
    --partition-chains)
      partition_chains=$(realpath -m "$2")
      shift 2
      ;;
    --extra)
      # A netlist of a hardened block that the level instantiates
      extra+=("$(realpath -m "$2")")
      shift 2
      ;;
    *)
      echo "usage: scripts/run_scan_shift.sh [--level LEVEL] [--netlist NETLIST] [--chains CHAINS_TSV]" \
        "[--partition-chains CHAINS_TSV] [--extra NETLIST]..." >&2
      exit 2
      ;;
  esac
done
cd "$(dirname "$0")/.."

netlist=${netlist:-$PWD/build/$level/3_place.v}
chains=${chains:-$(dirname "$netlist")/scan/chains.tsv}
work=build/owntests/scan_$level
mkdir -p "$work"
rm -f "$work/sim.log"

fail() {
  echo "FAIL scan_shift $level: $*"
  exit 1
}

case $level in
  prs_partition) defines=() ;;
  prs_cluster) defines=(+define+SCAN_CLUSTER) ;;
  *) fail "unknown level" ;;
esac
[[ -s $netlist ]] || fail "no netlist $netlist"
[[ -s $chains ]] || fail "no chain list $chains"
grep -q "^module $level\b" "$netlist" || fail "$netlist holds no module $level"
for file in "${extra[@]}"; do
  [[ -s $file ]] || fail "no netlist $file"
done

# CHAIN LIST
# The top records its own chains alone. Each partition's chains pass through the top on the
# scan ports of its place in the package order, so they are added here from the partition's
# record.
table=$work/chains.tsv
if [[ $level == prs_cluster ]]; then
  partition_chains=${partition_chains:-$PWD/build/prs_partition/scan/chains.tsv}
  [[ -s $partition_chains ]] || fail "no partition chain list $partition_chains"
  partitions=$(sed -nE 's/.*\bPARTITIONS\s*=\s*([0-9]+).*/\1/p' rtl/prs_pkg.sv)
  ports=$(sed -nE 's/.*\bPARTITION_SCAN_CHAINS\s*=\s*([0-9]+).*/\1/p' rtl/prs_pkg.sv)
  [[ -n $partitions && -n $ports ]] || fail "cannot read the partition and chain counts from rtl/prs_pkg.sv"
  {
    head -n 1 "$chains"
    for ((partition = 0; partition < partitions; partition++)); do
      awk -F '\t' -v OFS='\t' -v base=$((partition * ports)) 'NR > 1 && NF >= 6 {
        split($2, input, /[][]/)
        split($3, output, /[][]/)
        print base + input[2], "scan_in[" base + input[2] "]", "scan_out[" base + output[2] "]", $4, $5, $6
      }' "$partition_chains"
    done
    tail -n +2 "$chains"
  } >"$table"
else
  cp "$chains" "$table"
fi

# CELL MODELS
# The kit has models of RVT alone, so the LVT and SLVT ones are renamed copies. Taps, fillers
# and decaps come from its empty modules.
cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[[ -d $cell_dir ]] || fail "no cell models in $cell_dir"
rm -rf "$work/cells"
mkdir -p "$work/cells"
cells=()
for model in "$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir"/empty.v; do
  for flavor in R L SL; do
    copy=$work/cells/${flavor}_$(basename "$model")
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" >"$copy"
    cells+=("$copy")
  done
done

printf '%s\n' "${defines[@]}" rtl/prs_pkg.sv "$netlist" "${extra[@]}" "${cells[@]}" \
  sim/fakeram_256x128.sv sim/fakeram_256x64.sv tests/prs_scan_tb.sv >"$work/files.f"

# RUN
start=$SECONDS
tools/sim.sh "$work/files.f" prs_scan_tb "$work/sim.log" "+chains=$table"
status=$?
grep -E '^prs_scan_tb: (PASS|FAIL) chain' "$work/sim.log"
summary=$(grep -E '^prs_scan_tb: (PASS|FAIL) [0-9]+ of [0-9]+ chains' "$work/sim.log" | tail -n 1)
if ((status == 0)) && [[ $summary == "prs_scan_tb: PASS "* ]]; then
  echo "PASS scan_shift $level: ${summary#prs_scan_tb: PASS }, $((SECONDS - start)) s, $netlist"
  exit 0
fi
fail "exit status $status, ${summary:-$(grep -m1 '^prs_scan_tb: FAIL' "$work/sim.log" || echo 'no result line')}, see $work/sim.log"
