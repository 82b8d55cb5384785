#!/usr/bin/env bash
# A copy of a DEF with its first placed cell moved one site east, which a check that
# holds placement must refuse.
set -euo pipefail
if (($# != 2)); then
  echo "usage: tests/cases/def_moved_component.sh INPUT.def OUTPUT.def" >&2
  exit 2
fi
mkdir -p "$(dirname "$2")"
awk '
  !moved && /^ *- .* \+ PLACED \( -?[0-9]+ -?[0-9]+ \)/ {
    match($0, /PLACED \( -?[0-9]+/)
    x = substr($0, RSTART + 9, RLENGTH - 9) + 54
    $0 = substr($0, 1, RSTART + 8) x substr($0, RSTART + RLENGTH)
    moved = 1
  }
  { print }
  END { if (!moved) exit 1 }
' "$1" > "$2"
