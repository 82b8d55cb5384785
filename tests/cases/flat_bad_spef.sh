#!/usr/bin/env bash
set -euo pipefail

if (($# < 4)); then
  echo "usage: tests/cases/flat_bad_spef.sh missing|resistive NET INPUT.spef OUTPUT.spef [FACTOR]" >&2
  exit 2
fi
damage=$1
net=$2
input=$3
output=$4
factor=${5:-40}

case $damage in
  missing | resistive) ;;
  *)
    echo "flat_bad_spef.sh: unknown damage $damage" >&2
    exit 2
    ;;
esac
mkdir -p "$(dirname "$output")"

# The net is named directly or through the name map (*N name).
awk -v damage="$damage" -v net="$net" -v factor="$factor" '
  /^\*NAME_MAP/ { in_map = 1 }
  in_map && $2 == net { key = $1 }
  /^\*PORTS/ || /^\*D_NET/ { in_map = 0 }
  /^\*D_NET/ {
    section = ($2 == net || $2 == key)
    if (section) found = 1
    in_res = 0
  }
  section && damage == "missing" { next }
  section && /^\*RES/ { in_res = 1; print; next }
  section && /^\*END/ { in_res = 0 }
  section && in_res && NF == 4 { $4 = $4 * factor; changed++ }
  { print }
  END {
    if (!found) { print "flat_bad_spef.sh: no net " net > "/dev/stderr"; exit 1 }
    if (damage == "resistive" && !changed) { print "flat_bad_spef.sh: net " net " has no resistance" > "/dev/stderr"; exit 1 }
  }
' "$input" > "$output"
echo "flat_bad_spef.sh: $output, net $net $damage"
