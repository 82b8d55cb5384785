#!/opt/eda/bin/python3
"""Windows that the sign-off's DRC runs covered, from the window GDS files of each run."""
import glob
import os
import sys

import klayout.db as kdb


def windows(run):
    boxes = set()
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {run}/drc")
    for name in files:
        layout = kdb.Layout()
        layout.read(name)
        top = layout.top_cell()
        # Shapes that cross the window's edge come whole, and the outline layer spans the die,
        # so a window is told by the centre that most drawn layers share, to 2 um.
        centres = {}
        for index in layout.layer_indexes():
            region = kdb.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if abs(box.width() - top.dbbox().width()) < 1e-3 and abs(box.height() - top.dbbox().height()) < 1e-3:
                continue
            centre = (2 * round(box.center().x / 2), 2 * round(box.center().y / 2))
            centres[centre] = centres.get(centre, 0) + 1
        if not centres:
            sys.exit(f"drc_windows: no drawn shapes in {name}")
        boxes.add(max(centres, key=centres.get))
    return boxes


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: scripts/drc_windows.py RUN_FOLDER...")
    seen = set()
    for run in sys.argv[1:]:
        boxes = windows(run)
        new = boxes - seen
        seen |= boxes
        print(f"{run}: {len(boxes)} windows, {len(new)} not in the runs before")
    print(f"all runs: {len(seen)} distinct windows")


main()
