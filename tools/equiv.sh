#!/usr/bin/env bash
set -euo pipefail

if (($# != 3)); then
  echo "usage: tools/equiv.sh LEVEL NETLIST WORK_DIR" >&2
  exit 2
fi
level=$1
netlist=$(realpath "$2")
cd "$(dirname "$0")/.."
root=$PWD

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs one level down.
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# LIBRARIES
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for flavor in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*)")
  done
done
libraries+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram_256x64.lib")

# REFERENCE
# The scan outputs exist only once the chains are stitched, so they are left
# out of both designs. scan_en is held low below, so the chains' scan inputs
# have no effect.
sources=(rtl/prs_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/prs_pkg.sv ]] || sources+=("$file")
done
reference_options=(--top "$level" --remove-port scan_out)
clocks="['core_clk']"
control_rule=""
if [[ $level == prs_cluster ]]; then
  reference_options+=(--blackbox prs_partition)
  clocks="['core_clk', 'bus_clk']"
  # With two clocks the pulse and crossing guards do not apply.
  control_rule="control_rule: off"
fi
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$library")
done
gatesyn ref "${reference_options[@]}" -o "$work/in/reference.v" \
  --findings "$work/in/reference.findings" "${sources[@]}"

# An x in the RTL is a don't-care, as the simulator's x is.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
  golden_x=dont_care
fi

# NETLIST
python3 - "$netlist" "$work/in/netlist.v" "$level" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equiv.sh: module {top} not found in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit(f"equiv.sh: no single scan_out declaration in {source}")
open(target, "w").write(text)
EOF

hints=$root/build/$level/synth/stages
if [[ -d $hints ]]; then
  cp -r "$hints" "$work/in/stages"
fi

# JOB
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
$control_rule
$( [[ -d $work/in/stages ]] && echo "hints: ['in/stages']" )
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
EOF

# Only exit 0 is a proof. A time-out or any other code fails.
cd "$work"
status=0
timeout 4000 eqcheck --config job.yaml || status=$?
if ((status == 0)); then
  echo "equivalence: $level netlist $2 equals the RTL"
else
  echo "equivalence: FAILED ($status) for $level netlist $2, see $work/eqcheck.log" >&2
  exit 1
fi
