#!/usr/bin/env bash
set -euo pipefail

if (($# < 3)) || [[ $3 != old_region && $3 != member_moved ]]; then
  echo "usage: tests/cases/floorplan_regions.sh INPUT.def OUTPUT.def old_region|member_moved" >&2
  exit 2
fi
input=$1
output=$2
case=$3
[[ -f $input ]] || {
  echo "floorplan_regions.sh: no $input" >&2
  exit 2
}
mkdir -p "$(dirname "$output")/scan"

# The floorplan check reads the scan record beside the layout.
cp "$(dirname "$input")/scan/chains.tsv" "$(dirname "$output")/scan/chains.tsv"

# old_region: both context fences shrink to the earlier 48 x 13.334 um (640 um2) about their
# own centres, from the same west edge, with the cells left where they were placed.
# member_moved: one register of context 0 moves 148 rows north into the context 1 fence.
python3 - "$input" "$output" "$case" <<'PYTHON'
import re
import sys

source, target, case = sys.argv[1:4]
text = open(source).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if units is None:
    sys.exit("floorplan_regions.sh: no UNITS DISTANCE MICRONS")
dbu = int(units.group(1))

region = re.compile(r"^(\s*- (context_[01]) )\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)( \+ TYPE FENCE ;)$", re.M)
boxes = {match.group(2): [int(match.group(n)) for n in range(3, 7)] for match in region.finditer(text)}
if sorted(boxes) != ["context_0", "context_1"]:
    sys.exit(f"floorplan_regions.sh: fences {sorted(boxes)} in the REGIONS section, expected context_0 and context_1")

if case == "old_region":
    width, height = round(48.0 * dbu), round(13.334 * dbu)

    def shrink(match):
        west, south, east, north = boxes[match.group(2)]
        low = (south + north) // 2 - height // 2
        return f"{match.group(1)}( {west} {low} ) ( {west + width} {low + height} ){match.group(7)}"

    text = region.sub(shrink, text)
    for name in sorted(boxes):
        west, south, east, north = boxes[name]
        print(f"floorplan_regions.sh: {name} {(east - west) / dbu:.3f} x {(north - south) / dbu:.3f} um "
              f"now {width / dbu:.3f} x {height / dbu:.3f} um")
else:
    # An even number of rows keeps the cell's orientation right for its new row.
    shift = 148 * round(0.27 * dbu)
    west, south, east, north = boxes["context_1"]
    register = re.compile(
        r"^(\s*- (u_window_buffer\.g_context\\\[0\\\]\.value\S*) \S+ \+ PLACED \( (-?\d+) )(-?\d+)( \) \S+ ;)$", re.M)
    moved = []

    def move(match):
        y = int(match.group(4)) + shift
        if moved or not (west < int(match.group(3)) < east - 4 * dbu and south <= y and y + round(0.27 * dbu) <= north):
            return match.group(0)
        moved.append(match.group(2))
        return f"{match.group(1)}{y}{match.group(5)}"

    text = register.sub(move, text)
    if not moved:
        sys.exit("floorplan_regions.sh: no register of context 0 that lands inside context_1 when moved")
    print(f"floorplan_regions.sh: {moved[0]} moved {shift / dbu:.2f} um north")

open(target, "w").write(text)
print(f"floorplan_regions.sh: {target}")
PYTHON
