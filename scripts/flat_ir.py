#!/usr/bin/env python3
import argparse
import csv
import gzip
import hashlib
import json
import os
import re
import shlex
import struct
import subprocess
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_TCL = ROOT / "flow" / "common" / "platform.tcl"
BUMPS_TCL = ROOT / "scripts" / "bumps.tcl"
PARTITION_MASTER = "prs_partition"
PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
NETS = ("VDD", "VSS")


class InputError(Exception):
    pass


# PLATFORM
def platform():
    script = (
        f"source {{{PLATFORM_TCL}}}\nsource {{{BUMPS_TCL}}}\n"
        "puts [list [dict get $liberty_files $setup_corner] [file join $platform_dir rcx_patterns.rules] "
        "$cell_lefs $setup_corner $feed_step $row_height]\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"platform settings: {result.stderr.strip()}")
    words = tcl_list(result.stdout.strip())
    return {
        "liberty": tcl_list(words[0]),
        "rules": words[1],
        "cell_lefs": tcl_list(words[2]),
        "corner": words[3],
        "feed_step": float(words[4]),
        "row_height": float(words[5]),
    }


def tcl_list(text):
    items = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def supply_voltage(liberty_files):
    with open_text(liberty_files[0]) as library:
        for line in library:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                return float(match.group(1))
    raise InputError(f"no nom_voltage in {liberty_files[0]}")


# Resistance of a layer's first RESOVER entry in the extraction rules, kohm per um
def rule_resistance(rules_file, layer):
    number = int(layer[1:])
    with open_text(rules_file) as rules:
        lines = iter(rules)
        for line in lines:
            words = line.split()
            if words[:3] == ["Metal", str(number), "RESOVER"] and len(words) == 4:
                next(lines)
                return float(next(lines).split()[3])
    raise InputError(f"no resistance for {layer} in {rules_file}")


def cell_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        with open_text(lef) as text:
            macro = None
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# DEF
def def_sections(path):
    with open_text(path) as definition:
        text = definition.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design = re.search(r"^DESIGN (\S+)", text, re.M)
    if not (units and die and design):
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        sections[name] = match.group(1) if match else ""
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    return {
        "path": str(path),
        "design": design.group(1),
        "units": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "header": text[: text.index("\nROW") if "\nROW" in text else units.end()],
        "rows": [tuple(int(value) if value.lstrip("-").isdigit() else value for value in row) for row in rows],
        **sections,
    }


def statements(section):
    for statement in re.split(r";\s*\n", section):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


def components(section, path):
    placed = []
    for statement in statements(section):
        words = statement.split()
        name, master = words[1], words[2]
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise InputError(f"{path}: component {name} is not placed")
        placed.append((name, master, int(match.group(2)), int(match.group(3)), match.group(4), statement))
    return placed


def net_statements(section):
    nets = {}
    for statement in statements(section):
        nets[statement.split()[1]] = statement
    return nets


def routing(statement):
    match = re.search(r"\+ (ROUTED|FIXED|COVER)\b", statement)
    return statement[match.start():] if match else ""


def shift_points(text, dx, dy):
    def shift(match):
        x, y = match.group(1), match.group(2)
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}"

    return re.sub(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", shift, text)


# Flat layout: the top's cells and grid with each partition's cells and grid in its place
def write_flat_def(design, flat_def):
    top, partition = design["top"], design["partition"]
    via_names = re.findall(r"^\s*- (\S+)", partition["VIAS"], re.M)
    partition_vias = partition["VIAS"]
    partition_nets = net_statements(partition["SPECIALNETS"])
    top_nets = net_statements(top["SPECIALNETS"])
    if via_names:
        pattern = re.compile(r"(?<![\w$])(" + "|".join(re.escape(name) for name in via_names) + r")(?![\w$])")
        partition_vias = pattern.sub(lambda match: f"partition_{match.group(1)}", partition_vias)
        partition_nets = {net: pattern.sub(lambda match: f"partition_{match.group(1)}", text)
                          for net, text in partition_nets.items()}

    top_statements = {cell[0]: cell[5] for cell in components(top["COMPONENTS"], top["path"])}
    with open(flat_def, "w") as out:
        out.write(top["header"].replace(f"DESIGN {top['design']} ;", f"DESIGN {top['design']}_flat ;"))
        vias = top["VIAS"] + partition_vias
        count = len(re.findall(r"^\s*- ", vias, re.M))
        out.write(f"\nVIAS {count} ;\n{vias}END VIAS\n")

        out.write(f"COMPONENTS {len(design['instances'])} ;\n")
        for name, master, x, y, orient, index in design["instances"]:
            if index is None:
                out.write(f"    {top_statements[name]} ;\n")
            else:
                out.write(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;\n")
        out.write("END COMPONENTS\n")

        out.write(f"SPECIALNETS {len(NETS)} ;\n")
        for net in NETS:
            if net not in top_nets or net not in partition_nets:
                raise InputError(f"no special net {net} in the top's or the partition's DEF")
            use = "POWER" if net == "VDD" else "GROUND"
            out.write(f"    - {net} ( * {net} ) + USE {use}\n      {routing(top_nets[net])}\n")
            for _, _, px, py, _, _ in design["places"]:
                wires = re.sub(r"^\+ (ROUTED|FIXED|COVER)", "NEW", routing(partition_nets[net]))
                out.write(f"      {shift_points(wires, px, py)}\n")
            out.write("    ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")


# POWER
# Instance power in watts, and the cell where the table names one
def read_power(path):
    powers = {}
    cells = {}
    with open_text(path) as table:
        rows = csv.reader(table, delimiter="\t")
        header = [column.strip().lower() for column in next(rows, [])]
        columns = {name: index for index, name in enumerate(header)}
        if "instance" not in columns or "total_w" not in columns:
            raise InputError(f"{path}: no instance and total_w columns in the header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                name = row[columns["instance"]]
                powers[name] = float(row[columns["total_w"]])
                if "cell" in columns:
                    cells[name] = row[columns["cell"]]
            except (IndexError, ValueError):
                text = "\t".join(row)
                raise InputError(f"{path}:{number}: cannot read '{text}'")
    if not powers:
        raise InputError(f"{path}: no instances")
    return powers, cells


# A sign-off run keeps a copy of the layout it read in its layout folder, and the hashes of its
# inputs in report.json, both beside its power folder. The layout given must be one of those.
def check_run(power_path, def_path):
    run = Path(power_path).resolve().parent.parent
    report = run / "report.json"
    if not report.is_file():
        return
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError):
        raise InputError(f"{report}: no inputs")
    layouts = {digest for name, digest in inputs.items() if name.endswith(".def")}
    if not layouts:
        return
    copy = run / "layout" / "final.def"
    if copy.is_file():
        layouts.add(hashlib.sha256(copy.read_bytes()).hexdigest())
    if hashlib.sha256(Path(def_path).read_bytes()).hexdigest() not in layouts:
        raise InputError(f"{def_path} is not the layout of the run that wrote {power_path}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def check_power(path, powers, cells, layout_cells):
    masters = {plain(name): master for name, master, *_ in layout_cells}
    unknown = sorted(set(powers) - set(masters))
    if unknown:
        raise InputError(f"{path}: {len(unknown)} instances not in the layout, first {unknown[0]}")
    changed = sorted(name for name, cell in cells.items() if masters[name] != cell)
    if changed:
        raise InputError(f"{path}: {len(changed)} instances are other cells in the layout, first {changed[0]}")


# PICTURE
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "x": "000000101010101", "V": "101101101101010",
    "m": "0000011110101011010110101",
}


def draw_text(image, text, x, y, scale, colour):
    for char in text:
        pattern = FONT.get(char, FONT[" "])
        width = len(pattern) // 5
        for index, bit in enumerate(pattern):
            if bit == "1":
                row, column = divmod(index, width)
                top = y + row * scale
                left = x + column * scale
                image[top:top + scale, left:left + scale] = colour
        x += (width + 1) * scale


def colours(values):
    stops = np.array([[48, 18, 59], [40, 120, 220], [30, 200, 160], [160, 230, 50], [250, 180, 30], [200, 30, 20]], float)
    position = np.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


# Map of a grid whose first row is the north edge, each cell pixel_um wide, drawn zoom pixels a
# cell, with the partitions outlined in white, flagged boxes in black, marks, and a scale
# labelled at both ends
def map_picture(path, grid, low, high, unit, outlines, marks, pixel_um, zoom, flagged=()):
    grid = np.kron(grid, np.ones((zoom, zoom)))
    pixel_um /= zoom
    height, width = grid.shape
    image = np.full((height + 40, width, 3), 255, np.uint8)
    known = ~np.isnan(grid)
    span = high - low if high > low else 1.0
    image[:height][known] = colours((grid[known] - low) / span)
    image[:height][~known] = (90, 90, 90)
    boxes = [(box, (255, 255, 255)) for box in outlines] + [(box, (0, 0, 0)) for box in flagged]
    for (x1, y1, x2, y2), colour in boxes:
        left, right = int(x1 / pixel_um), min(int(x2 / pixel_um), width - 1)
        bottom, top = min(height - 1 - int(y1 / pixel_um), height - 1), max(height - 1 - int(y2 / pixel_um), 0)
        for offset in range(2):
            image[top:bottom + 1, left + offset] = image[top:bottom + 1, right - offset] = colour
            image[top + offset, left:right + 1] = image[bottom - offset, left:right + 1] = colour
    for x, y in marks:
        column, row = int(x / pixel_um), height - 1 - int(y / pixel_um)
        image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = (0, 0, 0)
    bar = np.linspace(0.0, 1.0, width // 2)
    image[height + 8:height + 20, width // 4:width // 4 + len(bar)] = colours(bar)[None, :, :]
    draw_text(image, f"{low:.2f} {unit}", 4, height + 8, 3, (0, 0, 0))
    draw_text(image, f"{high:.2f} {unit}", width // 4 + len(bar) + 8, height + 8, 3, (0, 0, 0))
    write_png(path, image)


# ANALYSIS RESULTS
def read_voltages(path):
    points = []
    with open_text(path) as table:
        rows = csv.DictReader(table)
        for row in rows:
            try:
                points.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, ValueError):
                raise InputError(f"{path}: cannot read row {row}")
    if not points:
        raise InputError(f"{path}: no pins")
    return points


def where(x, y, partition_boxes):
    for name, (x1, y1, x2, y2) in partition_boxes.items():
        if x1 <= x <= x2 and y1 <= y <= y2:
            return f"{name}, ({x - x1:.1f}, {y - y1:.1f}) um in the partition"
    return "top's own area"


# DESIGN AND LOAD
# The six partitions share the partition's own layout and power. A top cell without a power of
# its own takes, as a stand-in, the partition's mean power for its master, or for a master
# that the partition lacks, the partition's mean power per area of logic cells.
def load_design(args, kit):
    top = def_sections(args.top_def)
    partition = def_sections(args.partition_def)
    top_cells = components(top["COMPONENTS"], top["path"])
    partition_cells = components(partition["COMPONENTS"], partition["path"])
    units = top["units"]
    if partition["units"] != units:
        raise InputError("the top's and the partition's DEF units differ")
    places = [cell for cell in top_cells if cell[1] == PARTITION_MASTER]
    if not places:
        raise InputError(f"{top['path']}: no {PARTITION_MASTER} instance")
    for name, _, _, _, orient, _ in places:
        if orient != "N":
            raise InputError(f"{top['path']}: {name} is placed {orient}; only unmirrored partitions are flattened")

    instances = [(name, master, x, y, orient, None) for name, master, x, y, orient, _ in top_cells if master != PARTITION_MASTER]
    for index, (place, _, px, py, _, _) in enumerate(places):
        for name, master, x, y, orient, _ in partition_cells:
            instances.append((f"{place}/{name}", master, x + px, y + py, orient, index))
    width, height = partition["die"][2] / units, partition["die"][3] / units
    boxes = {name: (x / units, y / units, x / units + width, y / units + height) for name, _, x, y, _, _ in places}
    sizes = cell_sizes(kit["cell_lefs"])
    check_outline(boxes, instances, sizes, units, [value / units for value in top["die"]])

    macro_mw = {}
    for item in args.macro_mw:
        master, _, value = item.partition("=")
        macro_mw[master] = float(value)

    partition_power, cells = read_power(args.partition_power)
    check_run(args.partition_power, args.partition_def)
    check_power(args.partition_power, partition_power, cells, partition_cells)
    top_power = {}
    if args.top_power:
        top_power, cells = read_power(args.top_power)
        check_run(args.top_power, args.top_def)
        check_power(args.top_power, top_power, cells, top_cells)
    master_mean = {}
    density = 0.0
    if not args.top_power:
        totals = {}
        for name, master, *_ in partition_cells:
            name = plain(name)
            if name in partition_power and master not in macro_mw:
                total, count = totals.get(master, (0.0, 0))
                totals[master] = (total + partition_power[name], count + 1)
        master_mean = {master: total / count for master, (total, count) in totals.items()}
        logic = [(power, master) for (power, count), master in zip(totals.values(), totals)
                 if not PHYSICAL_MASTERS.match(master)]
        area = sum(totals[master][1] * sizes[master][0] * sizes[master][1] for _, master in logic)
        density = sum(power for power, _ in logic) / area

    powers = {}
    missing = []
    no_mean = set()
    for name, master, _, _, _, index in instances:
        if index is not None:
            power = partition_power.get(plain(name.split("/", 1)[1]))
            if master in macro_mw:
                power = (power or 0.0) + macro_mw[master] * 1e-3
        elif args.top_power:
            power = top_power.get(plain(name))
        else:
            power = master_mean.get(master)
            if power is None and not PHYSICAL_MASTERS.match(master):
                no_mean.add(master)
                width, height = sizes[master]
                power = density * width * height
        if power is None:
            if not PHYSICAL_MASTERS.match(master):
                missing.append(name)
                continue
            power = 0.0
        powers[name] = power * args.scale
    if missing:
        raise InputError(f"{len(missing)} cells have no power, first {missing[0]}")

    return {
        "top": top, "partition": partition, "places": places, "instances": instances, "boxes": boxes,
        "units": units, "powers": powers, "macro_mw": macro_mw, "no_mean": no_mean,
        "die": [value / units for value in top["die"]],
    }


# The top's layout must have been made for this partition's outline: the partitions stay
# inside the die and apart, and no top cell stands on one.
def check_outline(boxes, instances, sizes, units, die):
    places = np.array(list(boxes.values()))
    if (places[:, 0] < 0).any() or (places[:, 1] < 0).any() or (places[:, 2] > die[2]).any() or (places[:, 3] > die[3]).any():
        raise InputError("a partition of this outline sticks out of the top's die")
    for number, first in enumerate(places):
        for second in places[number + 1:]:
            if first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]:
                raise InputError("partitions of this outline overlap in the top's layout")
    cells = np.array([(x / units, y / units, x / units + sizes[master][0], y / units + sizes[master][1])
                      for _, master, x, y, _, index in instances if index is None and master in sizes])
    for name, (x1, y1, x2, y2) in boxes.items():
        inside = (cells[:, 0] < x2) & (cells[:, 2] > x1) & (cells[:, 1] < y2) & (cells[:, 3] > y1)
        if inside.any():
            raise InputError(f"{int(inside.sum())} top cells stand on {name}: the top was laid out for another partition outline")


def input_lines(args, design):
    lines = [
        f"  top layout        {args.top_def}",
        f"  partition layout  {args.partition_def}, placed as {', '.join(place[0] for place in design['places'])}",
        f"  partition power   {args.partition_power}",
    ]
    if args.top_power:
        lines.append(f"  top power         {args.top_power}")
    else:
        lines.append("  top power         STAND-IN: each top cell takes the partition's mean power of its master")
        if design["no_mean"]:
            lines.append("                    masters that the partition lacks take its mean power per area of logic cells: "
                         + " ".join(sorted(design["no_mean"])))
    lines.append(f"  load              {args.scale} times the workload's power, with "
                 + " and ".join(f"{value:g} mW a {master}" for master, value in design["macro_mw"].items())
                 + " added to the table's figure, as the sign-off power check does")
    return lines


def common_arguments(parser):
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-power", required=True, help="instances.tsv of the partition's sign-off power check")
    parser.add_argument("--top-power", help="instances.tsv of the top's sign-off power check")
    parser.add_argument("--top-stand-in", action="store_true",
                        help="without the top's power, give each top cell the partition's mean power of its master")
    parser.add_argument("--out", default="build/ir")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--macro-mw", action="append", default=["fakeram_256x128=5.0", "fakeram_256x64=3.0"])


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def say(self, line=""):
        print(line)
        self.lines.append(line)

    def close(self, code):
        self.path.write_text("\n".join(self.lines) + "\n")
        return code


def main():
    parser = argparse.ArgumentParser(description="Flat static IR drop of the cluster through its partitions")
    common_arguments(parser)
    parser.add_argument("--feed-points", required=True, help="[power.sources] file of bumps.tcl")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = Report(out / "flat_ir.rpt")
    say = report.say

    try:
        if not args.top_power and not args.top_stand_in:
            raise InputError("no top power: give --top-power, or --top-stand-in while the top has none")
        kit = platform()
        supply = supply_voltage(kit["liberty"])
        design = load_design(args, kit)
        flat_def = out / "flat.def"
        write_flat_def(design, flat_def)
        powers = design["powers"]
        with open(out / "power.txt", "w") as table:
            for name, power in powers.items():
                table.write(f"{{{name}}} {power:.6e}\n")
        instances = design["instances"]
        partition_total = sum(powers[name] for name, *_, index in instances if index is not None)
        top_total = sum(powers[name] for name, *_, index in instances if index is None)
        sram_total = sum(powers[name] for name, master, *_ in instances if master in design["macro_mw"])

        # SOURCES
        with open_text(args.feed_points) as feed:
            try:
                sources = tomllib.loads(feed.read())["power"]["sources"]
            except (tomllib.TOMLDecodeError, KeyError) as error:
                raise InputError(f"{args.feed_points}: no [power.sources] ({error})")
        feed_lines = []
        for net in NETS:
            points = sources.get(net, [])
            if not points:
                raise InputError(f"{args.feed_points}: no feed points for {net}")
            volts = supply if net == "VDD" else 0.0
            with open(out / f"{net}.vsrc", "w") as vsrc:
                for layer, x, y in points:
                    vsrc.write(f"{x:.3f}, {y:.3f}, {kit['feed_step']}, {volts}\n")
                    feed_lines.append(f"{net} {layer} {x:.3f} {y:.3f}")
        (out / "feed_points.txt").write_text("\n".join(feed_lines) + "\n")

        # The platform gives M8 and M9 no resistance. Its values for the layers below read the
        # partition's drop above sign-off's, where those of the extraction rules read it below.
        resistances = {layer: rule_resistance(kit["rules"], layer) for layer in ("M8", "M9")}
        (out / "layers.txt").write_text("".join(f"layer {layer} {value}\n" for layer, value in resistances.items()))

        # RUN
        pnr = os.environ.get("PNR")
        if not pnr:
            raise InputError("PNR is not set: run through make flat-ir")
        for net in NETS:
            (out / f"{net}.voltage.csv").unlink(missing_ok=True)
        environment = dict(os.environ, FLAT_DEF=str(flat_def), POWER_FILE=str(out / "power.txt"),
                           LAYER_FILE=str(out / "layers.txt"), FEED_FILE=str(out / "feed_points.txt"),
                           OUT_DIR=str(out), SUPPLY=str(supply), THREADS=str(args.threads))
        log = out / "flat_ir.log"
        with open(log, "w") as log_file:
            result = subprocess.run(shlex.split(pnr) + [str(ROOT / "scripts" / "flat_ir.tcl")],
                                    env=environment, stdout=log_file, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            tail = log.read_text().splitlines()[-6:]
            raise InputError(f"analysis failed with exit {result.returncode}, see {log}:\n  " + "\n  ".join(tail))

        # REPORT
        say("Flat static IR drop of the cluster")
        for line in input_lines(args, design):
            say(line)
        say(f"  feed points       {args.feed_points}, {len(feed_lines)} points, each {kit['feed_step']} um square")
        say(f"  supply            {supply:.3f} V at corner {kit['corner']}")
        say("  resistance        the platform's up to M7 and for the vias, "
            + " and ".join(f"{layer} {value * 1e3:.2f} ohm/um" for layer, value in resistances.items()) + " from the extraction rules")
        say(f"  total load        {(partition_total + top_total) * 1e3:.1f} mW: partitions {partition_total * 1e3:.1f}"
            f" (SRAMs {sram_total * 1e3:.1f}), top {top_total * 1e3:.1f}")
        say()
        say(f"{'net':5} {'worst mV':>9} {'worst %':>8} {'limit %':>8}  where (top coordinates, um)")
        misses = 0
        regions = []
        pixel = 1.0
        die = design["die"]
        shape = (int(np.ceil(die[3] / pixel)), int(np.ceil(die[2] / pixel)))
        for net in NETS:
            points = read_voltages(out / f"{net}.voltage.csv")
            drops = np.array([supply - volts if net == "VDD" else volts for *_, volts in points])
            worst = int(np.argmax(drops))
            name, x, y, _ = points[worst]
            drop_mv = drops[worst] * 1e3
            percent = drops[worst] / supply * 100
            over = percent > args.limit_pct
            misses += over
            say(f"{net:5} {drop_mv:9.2f} {percent:8.3f} {args.limit_pct:8.2f}  ({x:.1f}, {y:.1f}), "
                f"{where(x, y, design['boxes'])}, pin of {name}{'  OVER' if over else ''}")
            inside = np.array(["/" in point[0] for point in points])
            for label, chosen in (("inside the partitions", inside), ("in the top's own area", ~inside)):
                if chosen.any():
                    regions.append(f"  {net} {label}: {drops[chosen].max() * 1e3:.2f} mV")

            columns = np.clip((np.array([point[1] for point in points]) / pixel).astype(int), 0, shape[1] - 1)
            rows = np.clip(shape[0] - 1 - (np.array([point[2] for point in points]) / pixel).astype(int), 0, shape[0] - 1)
            largest = np.full(shape[0] * shape[1], -np.inf)
            np.maximum.at(largest, rows * shape[1] + columns, drops * 1e3)
            grid = np.where(np.isinf(largest), np.nan, largest).reshape(shape)
            marks = [(x, y) for _, x, y in sources[net]]
            map_picture(out / f"{net}_ir.png", grid, 0.0, drop_mv, "mV", list(design["boxes"].values()), marks, pixel, 2)
        say()
        say("Worst drop by region:")
        for line in regions:
            say(line)
        say()
        say(f"Maps: {out / 'VDD_ir.png'}, {out / 'VSS_ir.png'} (drop in mV, feed points in black, partitions outlined)")
        if misses:
            say(f"FAIL flat IR drop over {args.limit_pct}% on {misses} of {len(NETS)} rails")
            return report.close(1)
        say(f"PASS flat IR drop within {args.limit_pct}% on both rails")
        return report.close(0)
    except InputError as error:
        say(f"ERROR {error}")
        say("FAIL flat IR drop not measured")
        return report.close(2)


if __name__ == "__main__":
    sys.exit(main())
