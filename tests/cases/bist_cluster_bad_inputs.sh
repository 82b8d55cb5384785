#!/usr/bin/env bash
set -uo pipefail

if (($# != 3)); then
  echo "usage: tests/cases/bist_cluster_bad_inputs.sh CLUSTER_NETLIST PARTITION_NETLIST OUT_DIR" >&2
  exit 2
fi
cluster_netlist=$(realpath -m "$1")
partition_netlist=$(realpath -m "$2")
out=$(realpath -m "$3")
cd "$(dirname "$0")/../.."
for file in "$cluster_netlist" "$partition_netlist"; do
  [[ -f $file ]] || {
    echo "bist_cluster_bad_inputs.sh: no $file"
    exit 2
  }
done
rm -rf "$out"
mkdir -p "$out"

failures=0
# The command must fail, and its output must hold the reason.
expect_fail() {
  local case=$1 pattern=$2
  shift 2
  "$@" >"$out/$case.out" 2>&1
  local status=$?
  if ((status == 0)); then
    echo "bist cluster case $case: passed on a bad input"
    failures=$((failures + 1))
  elif ! grep -q -E "$pattern" "$out/$case.out"; then
    echo "bist cluster case $case: failed (exit $status) without '$pattern', see $out/$case.out"
    failures=$((failures + 1))
  else
    echo "bist cluster case $case: failed as it must (exit $status): $(grep -m1 -E "$pattern" "$out/$case.out")"
  fi
}

# ADDRESS BIT CUT
# Bit 5 of the address of the bank 0 transition SRAM cut from its driver and tied low, so
# that a healthy march reads address 32 after it wrote address 0 through the same word.
python3 - "$partition_netlist" "$out/address_bit5.v" <<'PYTHON' || exit 2
import re
import sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(fakeram_256x128 \\g_bank\[0\]\.u_transition\.u_macro\s+\(.*?\.addr_in\(\{)([^}]*)(\}\))", re.S)
match = pattern.search(text)
if match is None:
    sys.exit("bist_cluster_bad_inputs.sh: no address pins of g_bank[0].u_transition.u_macro")
bits = [bit.strip() for bit in match.group(2).split(",")]
if len(bits) != 8:
    sys.exit(f"bist_cluster_bad_inputs.sh: {len(bits)} address bits, expected 8")
bits[7 - 5] = "1'b0"
text = text[:match.start(2)] + ",\n    ".join(bits) + text[match.end(2):]
open(sys.argv[2], "w").write(text)
PYTHON
expect_fail address_bit5 'partition 0: BIST register done 1 fail 1 busy 0 SRAM 0 address 32, expected done 1 fail 0' \
  scripts/run_bist_fault.sh --cluster-netlist "$cluster_netlist" --partition-netlist "$out/address_bit5.v" \
  --out "$out/address_bit5"

# FAULT NO SRAM TAKES
# A fault named by a flattened instance path that the netlist does not use. The bench then
# expects a pass and gets one, so only the check that each fault reached a model fails.
expect_fail unbound_fault 'no SRAM model took the fault at u_partition1.g_bank_0__u_transition' \
  scripts/run_bist_fault.sh --cluster-netlist "$cluster_netlist" --partition-netlist "$partition_netlist" \
  --cluster-cases tests/cases/bist_cluster_unbound_fault.txt --out "$out/unbound_fault"

if ((failures)); then
  echo "bist-cluster-cases: $failures bad inputs were not refused"
  exit 1
fi
echo "bist-cluster-cases: both bad inputs failed as they must"
