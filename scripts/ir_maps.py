#!/usr/bin/env python3
import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

from flat_ir import BUMPS_TCL, NETS, InputError, colours, open_text, tcl_list, write_png

PIXELS_PER_UM = 2
MARGIN = 24
GAP = 90
TITLE_HEIGHT = 124
LEGEND_HEIGHT = 92
GREY = (90, 90, 90)


# TEXT
# KLayout's stroke font has capitals only, so every label is drawn in capitals.
def text_alpha(text, height):
    region = db.TextGenerator.default_generator().text(text.upper(), 0.001)
    box = region.bbox()
    pixel = max(1, round(box.height() / height))
    columns = box.width() // pixel + 2
    rows = box.height() // pixel + 2
    cover = region.rasterize(db.Point(box.left - pixel, box.bottom - pixel), db.Vector(pixel, pixel), columns, rows)
    return np.clip(np.array(cover, float) / pixel ** 2, 0.0, 1.0)[::-1]


# Text that would run past the image's right edge is drawn smaller.
def put_text(image, text, x, y, height, colour=(0, 0, 0)):
    alpha = text_alpha(text, height)
    room = image.shape[1] - x - MARGIN
    if alpha.shape[1] > room:
        alpha = text_alpha(text, max(8, int(height * room / alpha.shape[1])))
    rows = min(alpha.shape[0], image.shape[0] - y)
    columns = min(alpha.shape[1], image.shape[1] - x)
    if rows <= 0 or columns <= 0:
        return 0
    alpha = alpha[:rows, :columns, None]
    area = image[y:y + rows, x:x + columns]
    area[:] = (area * (1 - alpha) + np.array(colour) * alpha).astype(np.uint8)
    return alpha.shape[1]


# DRAWING
def outline(image, box, colour, width=2):
    x1, y1, x2, y2 = box
    height, length = image.shape[:2]
    x1, x2 = max(int(x1), 0), min(int(x2), length - 1)
    y1, y2 = max(int(y1), 0), min(int(y2), height - 1)
    image[y1:y2 + 1, x1:x1 + width] = image[y1:y2 + 1, x2 - width + 1:x2 + 1] = colour
    image[y1:y1 + width, x1:x2 + 1] = image[y2 - width + 1:y2 + 1, x1:x2 + 1] = colour


# Panel pixels of a box in um, north up
def panel_box(box, panel_height):
    x1, y1, x2, y2 = box
    scale = PIXELS_PER_UM
    return (x1 * scale, panel_height - 1 - y2 * scale, x2 * scale, panel_height - 1 - y1 * scale)


def panel(values, low, high, partitions, bumps=(), net=None, flagged=(), mark=None):
    height, width = values.shape
    image = np.empty((height, width, 3), np.uint8)
    known = ~np.isnan(values)
    image[known] = colours((values[known] - low) / (high - low if high > low else 1.0))
    image[~known] = GREY
    for name, box in partitions.items():
        left, top, right, bottom = panel_box(box, height)
        outline(image, (left, top, right, bottom), (255, 255, 255))
        put_text(image, name, int(left) + 6, int(top) + 6, 14, (255, 255, 255))
    for box in flagged:
        outline(image, panel_box(box, height), (0, 0, 0), 3)
    if mark:
        left, top, right, bottom = (int(value) for value in panel_box((mark[0] - 3, mark[1] - 3, mark[0] + 3, mark[1] + 3), height))
        outline(image, (left - 2, top - 2, right + 2, bottom + 2), (255, 255, 255), 2)
        outline(image, (left, top, right, bottom), (0, 0, 0), 2)
    pad = 8.0
    for bump_net, x, y in bumps:
        box = panel_box((x - pad, y - pad, x + pad, y + pad), height)
        outline(image, box, (0, 0, 0) if bump_net == net else (255, 255, 255), 2 if bump_net == net else 1)
    return image


def legend(image, x, y, width, labels, notes):
    bar = colours(np.linspace(0.0, 1.0, width))
    image[y:y + 14, x:x + width] = bar[None, :, :]
    put_text(image, labels[0], x, y + 22, 14)
    put_text(image, labels[1], x + width - text_alpha(labels[1], 14).shape[1], y + 22, 14)
    for number, note in enumerate(notes):
        put_text(image, note, x, y + 46 + 20 * number, 13)


# INPUTS
def bump_sites(die):
    script = f"source {{{BUMPS_TCL}}}\nputs [bump_sites {die[2]} {die[3]}]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"bump sites: {result.stderr.strip()}")
    return [(net, float(x), float(y)) for net, x, y in (tcl_list(site) for site in tcl_list(result.stdout.strip()))]


# Largest drop among the pins in each pixel, in mV
def drop_grid(path, net, supply, shape):
    drops = []
    with open_text(path) as table:
        for row in csv.DictReader(table):
            try:
                volts = float(row["Voltage"])
                drops.append((float(row["X location"]), float(row["Y location"]), supply - volts if net == "VDD" else volts))
            except (KeyError, ValueError):
                raise InputError(f"{path}: cannot read row {row}")
    if not drops:
        raise InputError(f"{path}: no pins")
    points = np.array(drops)
    columns = np.clip((points[:, 0] * PIXELS_PER_UM).astype(int), 0, shape[1] - 1)
    rows = np.clip(shape[0] - 1 - (points[:, 1] * PIXELS_PER_UM).astype(int), 0, shape[0] - 1)
    largest = np.full(shape[0] * shape[1], -np.inf)
    np.maximum.at(largest, rows * shape[1] + columns, points[:, 2] * 1e3)
    return np.where(np.isinf(largest), np.nan, largest).reshape(shape)


def hot_grid(directory, shape):
    report = open_text(directory / "hot_spots.rpt").read()
    limit = re.search(r"^Worst bin against the limit of ([0-9.]+):", report, re.M)
    if not limit:
        raise InputError(f"{directory / 'hot_spots.rpt'}: no limit line")
    bins = []
    with open_text(directory / "hot_spots.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                bins.append((float(row["x_um"]), float(row["y_um"]), float(row["ratio"]), int(row["judged"])))
            except (KeyError, ValueError):
                raise InputError(f"{directory / 'hot_spots.tsv'}: cannot read row {row}")
    if not bins:
        raise InputError(f"{directory / 'hot_spots.tsv'}: no bins")
    corners = np.unique([x for x, *_ in bins])
    size = float(np.diff(corners).min()) if len(corners) > 1 else float(corners[0]) or 20.0
    grid = np.full(shape, np.nan)
    flagged = []
    for x, y, ratio, judged in bins:
        left, top, right, bottom = (int(value) for value in panel_box((x, y, x + size, y + size), shape[0]))
        grid[max(top, 0):bottom + 1, max(left, 0):right + 1] = ratio
        if judged and ratio > float(limit.group(1)):
            flagged.append((x, y, x + size, y + size))
    return grid, float(limit.group(1)), size, flagged, max(ratio for *_, ratio, _ in bins)


def main():
    parser = argparse.ArgumentParser(description="Pictures of the flat static drop beside the hot-spot map")
    parser.add_argument("--ir-dir", default="build/ir", help="folder of flat_ir.py and hot_spots.py")
    parser.add_argument("--out", default="build/ir/maps")
    args = parser.parse_args()
    directory = Path(args.ir_dir)
    out = Path(args.out)

    try:
        summary = json.loads(open_text(directory / "flat_ir.json").read())
        supply, scale, die = summary["supply_v"], summary["scale"], summary["die_um"]
        partitions = summary["partitions"]
        shape = (int(np.ceil(die[3] * PIXELS_PER_UM)), int(np.ceil(die[2] * PIXELS_PER_UM)))
        bumps = bump_sites(die)
        hot, limit, bin_um, flagged, worst_ratio = hot_grid(directory, shape)
        hot_high = max(limit * 1.25, worst_ratio)
        srams = " and ".join(f"{value:g} milliwatts a {master}" for master, value in summary["macro_mw"].items())
        out.mkdir(parents=True, exist_ok=True)

        for net in NETS:
            drops = drop_grid(directory / f"{net}.voltage.csv", net, supply, shape)
            worst = summary["worst"][net]
            high = float(np.nanmax(drops))
            width = 2 * shape[1] + 2 * MARGIN + GAP
            image = np.full((TITLE_HEIGHT + shape[0] + LEGEND_HEIGHT, width, 3), 255, np.uint8)
            put_text(image, f"{net}: flat static drop at {scale:g} x the power virus's power, both levels", MARGIN, 12, 22)
            put_text(image, f"Estimate: stated SRAM power (the table's figure plus {srams}), typical-only SRAM views",
                     MARGIN, 44, 14, (170, 20, 20))
            put_text(image, f"Worst {worst['mv']:.2f} millivolts ({worst['pct']:.2f}% of {supply:g} V) at ({worst['x_um']:.1f}, "
                     f"{worst['y_um']:.1f}) um, boxed; top layout {summary['inputs'].get('top_def', '')}", MARGIN, 66, 13)
            put_text(image, f"Drop of {net}", MARGIN, TITLE_HEIGHT - 26, 16)
            put_text(image, "Hot spots: cell power over the mean", MARGIN + shape[1] + GAP, TITLE_HEIGHT - 26, 16)

            left = MARGIN
            right = MARGIN + shape[1] + GAP
            top = TITLE_HEIGHT
            image[top:top + shape[0], left:left + shape[1]] = panel(drops, 0.0, high, partitions, bumps, net,
                                                                    mark=(worst["x_um"], worst["y_um"]))
            image[top:top + shape[0], right:right + shape[1]] = panel(hot, 0.0, hot_high, partitions, flagged=flagged)
            legend(image, left, top + shape[0] + 12, shape[1] * 2 // 3, ["0", f"{high:.1f} millivolts ({high / supply / 10:.2f}%)"],
                   ["largest drop of the cell and SRAM pins in each pixel, grey where there are none",
                    f"bumps of {net} black, of the other rail white, partitions outlined in white"])
            legend(image, right, top + shape[0] + 12, shape[1] * 2 // 3, ["0", f"{hot_high:.2f} x the mean"],
                   [f"cell power per row area in {bin_um:g} um bins, grey without rows",
                    f"bins over the check's limit of {limit:g} x outlined in black"])
            write_png(out / f"{net}.png", image)
            print(f"{out / f'{net}.png'}: {net} drop up to {high:.2f} mV beside the hot-spot bins")
        return 0
    except (InputError, KeyError, ValueError) as error:
        print(f"ERROR {error}")
        print("FAIL IR maps not drawn (run make flat-ir and make hot-spots first)")
        return 2


if __name__ == "__main__":
    sys.exit(main())
