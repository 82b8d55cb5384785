#!/usr/bin/env bash
set -euo pipefail

if (($# < 2)); then
  echo "usage: tests/cases/floorplan_action_north.sh INPUT.def OUTPUT.def [SHIFT_UM]" >&2
  exit 2
fi
input=$1
output=$2
shift_um=${3:-0.27}
[[ -f $input ]] || {
  echo "floorplan_action_north.sh: no $input" >&2
  exit 2
}
mkdir -p "$(dirname "$output")/scan"

# The floorplan check reads the scan record beside the layout.
cp "$(dirname "$input")/scan/chains.tsv" "$(dirname "$output")/scan/chains.tsv"

# Both action SRAMs and the hold-buffer strips along their pin edges move north together,
# one row by default, so that only the gaps above and below the column change.
python3 - "$input" "$output" "$shift_um" <<'PYTHON'
import re
import sys

source, target, shift_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if units is None:
    sys.exit("floorplan_action_north.sh: no UNITS DISTANCE MICRONS")
shift = round(shift_um * int(units.group(1)))

srams = re.compile(r"^(\s*- \S+ fakeram_256x64 \+ (?:FIXED|PLACED) \( (-?\d+) )(-?\d+)( \) N ;)$", re.M)
found = {}
def move_sram(match):
    found[int(match.group(3))] = int(match.group(2))
    return f"{match.group(1)}{int(match.group(3)) + shift}{match.group(4)}"
text = srams.sub(move_sram, text)
if len(found) != 2:
    sys.exit(f"floorplan_action_north.sh: {len(found)} fakeram_256x64 instances placed with orientation N, expected 2")

strips = re.compile(r"^(\s*- PLACEMENT .*?RECT \( (-?\d+) )(-?\d+)( \) \( (-?\d+) )(-?\d+)( \) ;)$", re.M)
moved = 0
def move_strip(match):
    global moved
    low, east = int(match.group(3)), int(match.group(5))
    if low not in found or east > found[low]:
        return match.group(0)
    moved += 1
    return f"{match.group(1)}{low + shift}{match.group(4)}{int(match.group(6)) + shift}{match.group(7)}"
text = strips.sub(move_strip, text)
if moved != 2:
    sys.exit(f"floorplan_action_north.sh: {moved} blockages along the action SRAMs, expected 2")

open(target, "w").write(text)
print(f"floorplan_action_north.sh: {target}, action column {shift_um} um north")
PYTHON
