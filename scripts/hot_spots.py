#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

from flat_ir import InputError, Report, cell_sizes, common_arguments, input_lines, load_design, map_picture, platform, where


# Area of [low, high) in each bin of the given size, for many intervals at once
def spread(low, high, size, count):
    first = np.floor(low / size).astype(int)
    last = np.floor((high - 1e-9) / size).astype(int)
    pieces = []
    for step in range(int((last - first).max()) + 1 if len(low) else 0):
        index = first + step
        overlap = np.minimum(high, (index + 1) * size) - np.maximum(low, index * size)
        keep = (index <= last) & (overlap > 0) & (index < count)
        pieces.append((index, np.where(keep, overlap, 0.0), keep))
    return pieces


def bin_sums(boxes, values, bin_size, shape):
    sums = np.zeros(shape)
    x1, y1, x2, y2 = boxes.T
    area = (x2 - x1) * (y2 - y1)
    for column, width, keep_x in spread(x1, x2, bin_size, shape[1]):
        for row, height, keep_y in spread(y1, y2, bin_size, shape[0]):
            keep = keep_x & keep_y
            share = np.where(keep, width * height / area, 0.0)
            np.add.at(sums, (row[keep], column[keep]), (values * share)[keep])
    return sums


def main():
    parser = argparse.ArgumentParser(description="Power density of standard cells in bins, both levels flat")
    common_arguments(parser)
    parser.add_argument("--bin-um", type=float, default=20.0)
    parser.add_argument("--limit-ratio", type=float, default=2.0)
    parser.add_argument("--least-rows", type=float, default=0.25,
                        help="share of a bin that rows must cover for the bin to be judged")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = Report(out / "hot_spots.rpt")
    say = report.say

    try:
        if not args.top_power and not args.top_stand_in:
            raise InputError("no top power: give --top-power, or --top-stand-in while the top has none")
        kit = platform()
        design = load_design(args, kit)
        sizes = cell_sizes(kit["cell_lefs"])
        units = design["units"]
        die = design["die"]
        shape = (int(np.ceil(die[3] / args.bin_um)), int(np.ceil(die[2] / args.bin_um)))

        # CELLS
        boxes = []
        powers = []
        for name, master, x, y, orient, _ in design["instances"]:
            if master in design["macro_mw"]:
                continue
            if master not in sizes:
                raise InputError(f"{name}: master {master} is in no cell LEF")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x / units, y / units, x / units + width, y / units + height))
            powers.append(design["powers"][name])
        boxes = np.array(boxes)
        powers = np.array(powers)

        # ROWS
        # Standard cells can stand only in rows, so a bin's cell area is the row area inside it,
        # fill and decap included whether or not the layout has them yet.
        row_boxes = []
        height = kit["row_height"]
        levels = [(design["top"], 0, 0)] + [(design["partition"], place[2], place[3]) for place in design["places"]]
        for level, dx, dy in levels:
            for x, y, _, count_x, count_y, step_x, _ in level["rows"]:
                if count_y != 1:
                    raise InputError(f"{level['path']}: row at ({x}, {y}) is not a single horizontal row")
                x1, y1 = (x + dx) / units, (y + dy) / units
                row_boxes.append((x1, y1, x1 + count_x * step_x / units, y1 + height))
        if not row_boxes:
            raise InputError("the layouts have no rows")
        row_boxes = np.array(row_boxes)
        row_area = bin_sums(row_boxes, (row_boxes[:, 2] - row_boxes[:, 0]) * height, args.bin_um, shape)
        cell_power = bin_sums(boxes, powers, args.bin_um, shape)

        # DENSITY
        average = powers.sum() / row_area.sum()
        judged = row_area >= args.least_rows * args.bin_um ** 2
        with np.errstate(divide="ignore", invalid="ignore"):
            ratio = np.where(row_area > 0, cell_power / row_area / average, np.nan)
        worst = np.unravel_index(np.nanargmax(np.where(judged, ratio, np.nan)), shape)
        worst_ratio = ratio[worst]
        over = judged & (ratio > args.limit_ratio)
        unjudged = (~judged) & (row_area > 0)

        with open(out / "hot_spots.tsv", "w") as table:
            table.write("x_um\ty_um\tpower_mw\trow_area_um2\tratio\tjudged\n")
            for row in range(shape[0]):
                for column in range(shape[1]):
                    if row_area[row, column] > 0:
                        table.write(f"{column * args.bin_um:.0f}\t{row * args.bin_um:.0f}\t{cell_power[row, column] * 1e3:.4f}\t"
                                    f"{row_area[row, column]:.1f}\t{ratio[row, column]:.3f}\t{int(judged[row, column])}\n")

        def box(row, column):
            return (column * args.bin_um, row * args.bin_um, (column + 1) * args.bin_um, (row + 1) * args.bin_um)

        zoom = int(args.bin_um * 2)
        flagged = [box(row, column) for row, column in zip(*np.nonzero(over))]
        map_picture(out / "hot_spots.png", ratio[::-1], 0.0, max(args.limit_ratio * 1.25, float(worst_ratio)), "x",
                    list(design["boxes"].values()), [], args.bin_um, zoom, flagged)

        # REPORT
        say("Hot spots of standard-cell power, both levels flat")
        for line in input_lines(args, design):
            say(line)
        say(f"  bins              {args.bin_um:g} x {args.bin_um:g} um from the die's origin, {shape[1]} x {shape[0]}")
        say(f"  density           cell power over row area; bins with rows over less than {args.least_rows:.0%} of their area are listed, not judged")
        say(f"  cells             {len(powers)} standard cells, {powers.sum() * 1e3:.1f} mW on {row_area.sum():.0f} um2 of rows")
        say(f"  average           {average * 1e6:.2f} W/mm2")
        say()
        def line(label, row, column):
            x1, y1, x2, y2 = box(row, column)
            return (f"{label:10} ({x1:.0f}, {y1:.0f}) to ({x2:.0f}, {y2:.0f}) um, ratio {ratio[row, column]:.2f}, "
                    f"{cell_power[row, column] * 1e3:.3f} mW on {row_area[row, column]:.0f} um2, "
                    f"{where((x1 + x2) / 2, (y1 + y2) / 2, design['boxes'])}")

        say(f"Worst bin against the limit of {args.limit_ratio:g}:")
        say(line("worst", *worst))
        for row, column in zip(*np.nonzero(over)):
            say(line("over", row, column))
        for row, column in zip(*np.nonzero(unjudged & (ratio > args.limit_ratio))):
            say(line("unjudged", row, column))
        if unjudged.any():
            say(f"{int(unjudged.sum())} bins with few rows not judged, highest ratio {np.nanmax(np.where(unjudged, ratio, np.nan)):.2f}")
        say(f"Map: {out / 'hot_spots.png'}, bins: {out / 'hot_spots.tsv'}")
        if over.any():
            say(f"FAIL {int(over.sum())} bins above {args.limit_ratio:g} times the average density")
            return report.close(1)
        say(f"PASS no bin above {args.limit_ratio:g} times the average density")
        return report.close(0)
    except InputError as error:
        say(f"ERROR {error}")
        say("FAIL hot spots not measured")
        return report.close(2)


if __name__ == "__main__":
    sys.exit(main())
