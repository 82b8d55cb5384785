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
        "puts [list [dict get $liberty_files $setup_corner] $tech_lef $wire_rc_tcl "
        "$cell_lefs $setup_corner [lindex $bump_straps 0] $row_height]\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"platform settings: {result.stderr.strip()}")
    words = tcl_list(result.stdout.strip())
    return {
        "liberty": tcl_list(words[0]),
        "tech_lef": words[1],
        "wire_rc": words[2],
        "cell_lefs": tcl_list(words[3]),
        "corner": words[4],
        "strap_width": float(words[5]),
        "row_height": float(words[6]),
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


# LAYER RESISTANCES
# Ohm per square of each metal and ohm per cut of each via layer, as the sign-off's drop check
# takes them: the platform's wire values (kohm per um) at the layer's minimum width, rounded
# to the milliohm. M8 and M9, which the platform leaves without a value, take M7's.
def layer_resistances(kit):
    widths = {}
    with open_text(kit["tech_lef"]) as lef:
        layer = None
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
            elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = float(words[1])
    metals, vias = {}, {}
    with open_text(kit["wire_rc"]) as settings:
        for line in settings:
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                kind, name, value = match.groups()
                (metals if kind == "layer" else vias)[name] = float(value) * 1e3
    if not metals or not vias:
        raise InputError(f"{kit['wire_rc']}: no set_layer_rc resistances")
    sheets = {}
    for name, per_um in metals.items():
        if name not in widths:
            raise InputError(f"{kit['tech_lef']}: no width for {name}")
        sheets[name] = round(per_um * widths[name], 3)
    highest = max(sheets, key=lambda name: int(name[1:]))
    for number in range(int(highest[1:]) + 1, 10):
        sheets[f"M{number}"] = sheets[highest]
    return sheets, {name: round(value, 3) for name, value in vias.items()}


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
    if not args.partition_def:
        raise InputError("no partition layout: give --partition-def")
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


# The top alone, as its sign-off loads it: each partition is one instance that draws its own
# run's power, the table's figure with the stated SRAM power added.
def load_top(args, kit):
    top = def_sections(args.top_def)
    top_cells = components(top["COMPONENTS"], top["path"])
    units = top["units"]
    places = [cell for cell in top_cells if cell[1] == PARTITION_MASTER]
    if not places:
        raise InputError(f"{top['path']}: no {PARTITION_MASTER} instance")
    sizes = cell_sizes(kit["cell_lefs"])
    partition_size = cell_sizes([args.partition_lef]).get(PARTITION_MASTER)
    if not partition_size:
        raise InputError(f"{args.partition_lef}: no macro {PARTITION_MASTER}")
    boxes = {name: (x / units, y / units, x / units + partition_size[0], y / units + partition_size[1])
             for name, _, x, y, _, _ in places}
    instances = [(name, master, x, y, orient, None) for name, master, x, y, orient, _ in top_cells]
    check_outline(boxes, instances, sizes, units, [value / units for value in top["die"]])

    macro_mw = {}
    for item in args.macro_mw:
        master, _, value = item.partition("=")
        macro_mw[master] = float(value)
    partition_power, cells = read_power(args.partition_power)
    if set(cells.values()) & set(macro_mw) != set(macro_mw):
        raise InputError(f"{args.partition_power}: no cell column naming every SRAM master")
    partition_total = sum(partition_power.values()) + sum(macro_mw.get(cell, 0.0) * 1e-3 for cell in cells.values())
    top_power, cells = read_power(args.top_power)
    check_run(args.top_power, args.top_def)
    check_power(args.top_power, top_power, cells, top_cells)

    powers = {}
    missing = []
    for name, master, *_ in top_cells:
        power = partition_total if master == PARTITION_MASTER else top_power.get(plain(name))
        if power is None:
            if not PHYSICAL_MASTERS.match(master):
                missing.append(name)
                continue
            power = 0.0
        powers[name] = power * args.scale
    if missing:
        raise InputError(f"{len(missing)} cells have no power, first {missing[0]}")
    return {
        "top": top, "places": places, "instances": instances, "boxes": boxes, "units": units,
        "powers": powers, "macro_mw": macro_mw, "no_mean": set(), "partition_total": partition_total,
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
    if getattr(args, "reconcile", False):
        lines = [
            f"  top layout        {args.top_def}",
            f"  partitions        {', '.join(place[0] for place in design['places'])}, each one instance of "
            f"{args.partition_lef} drawing {design['partition_total'] * 1e3:.2f} mW",
            f"  partition power   {args.partition_power}",
        ]
    else:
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
    parser.add_argument("--partition-def")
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


# GRID BY LAYER
# The solver writes each net's network as a SPICE deck, and ngspice solves it again, so that
# every node's voltage is known, not only the pins'.
def read_raw(path):
    data = Path(path).read_bytes()
    start = data.find(b"Binary:\n")
    if start < 0:
        raise InputError(f"{path}: no binary section")
    head = data[:start].decode()
    count = int(re.search(r"No. Variables: (\d+)", head).group(1))
    names = [line.split()[1] for line in head.split("Variables:\n", 1)[1].splitlines()[:count]]
    values = np.frombuffer(data[start + 8:start + 8 + 8 * count], dtype="<f8")
    if len(values) != count:
        raise InputError(f"{path}: {len(values)} values for {count} variables")
    return names, values


def solve_grid(spice, net, out):
    body = out / f"{net}.network.sp"
    with open_text(spice) as deck, open(body, "w") as network:
        for line in deck:
            if not line.startswith("."):
                network.write(line)
    deck = out / f"{net}.solve.sp"
    deck.write_text(f"* {net} grid\n.include {body.name}\n.options klu\n.control\nset filetype=binary\nop\n"
                    f"write {net}.raw\n.endc\n.end\n")
    result = subprocess.run(["ngspice", "-b", deck.name], cwd=out, capture_output=True, text=True)
    if result.returncode != 0 or not (out / f"{net}.raw").is_file():
        raise InputError(f"ngspice failed on {deck} with exit {result.returncode}")
    names, values = read_raw(out / f"{net}.raw")
    index = {}
    nodes = []
    for name, value in zip(names, values):
        match = re.match(r"v\((\w*?)node_(m\d+)_(-?\d+)_(-?\d+)\)$", name)
        if match:
            index[name[2:-1]] = len(nodes)
            nodes.append((match.group(1) or "node", match.group(2).upper(), int(match.group(3)), int(match.group(4)), value))
    ends, ohms, sinks = [], [], {}
    sink = None
    with open_text(body) as network:
        for line in network:
            words = line.split()
            if line.startswith("R"):
                ends.append((index[words[1].lower()], index[words[2].lower()]))
                ohms.append(float(words[3].split("=")[-1]))
            elif line.startswith("* Sink for "):
                sink = words[3].split("/")[0]
            elif line.startswith("I") and sink:
                sinks[sink] = index[words[1].lower()]
                sink = None
    kinds, layers, xs, ys, volts = (np.array(column) for column in zip(*nodes))
    ends = np.array(ends)
    return {"kind": kinds, "layer": layers, "x": xs, "y": ys, "volts": volts, "a": ends[:, 0], "b": ends[:, 1],
            "ohms": np.array(ohms), "sinks": sinks}


def layer_report(grid, net, supply, units, design, worst_pin, worst_drop, say):
    drop = ((supply if net == "VDD" else 0.0) - grid["volts"]) * 1e3
    kind, layer, a, b = grid["kind"], grid["layer"], grid["a"], grid["b"]
    x, y = grid["x"] / units, grid["y"] / units
    current = np.abs(grid["volts"][a] - grid["volts"][b]) / grid["ohms"]
    sink = grid["sinks"].get(worst_pin)
    if sink is None or abs(drop[sink] - worst_drop * 1e3) > 1e-3 * worst_drop * 1e3 + 1e-3:
        raise InputError(f"ngspice does not reproduce the solver's {net} drop at {worst_pin}")
    x1, y1, x2, y2 = design["boxes"][worst_pin]
    inside = (x >= x1) & (x <= x2) & (y >= y1) & (y <= y2)
    metals = sorted(set(layer[kind == "node"]), key=lambda name: int(name[1:]))
    say(f"{net} grid nodes by layer (mV):")
    say(f"  {'layer':6} {'nodes':>7} {'worst':>7} {'mean':>6}   over {worst_pin}: {'worst':>6} {'mean':>6}")
    for name in metals:
        chosen = (kind == "node") & (layer == name)
        over = chosen & inside
        line = f"  {name:6} {int(chosen.sum()):7d} {drop[chosen].max():7.2f} {drop[chosen].mean():6.2f}"
        if over.any():
            line += f"   {'':>{len(worst_pin) + 6}}{drop[over].max():6.2f} {drop[over].mean():6.2f}"
        say(line)
    cells = kind == "iterm"
    cells[[grid["sinks"][name] for name in design["boxes"] if name in grid["sinks"]]] = False
    say(f"  top cell pins: worst {drop[cells].max():.2f} mV")

    # Where the sink's current enters: its ties, and the cuts that feed the pin straps
    ties = (a == sink) | (b == sink)
    tied = np.where(a[ties] == sink, b[ties], a[ties])
    pin_layer = layer[tied][0]
    rows = np.unique(y[tied])
    say(f"{worst_pin} on {net}: {current[ties].sum() * 1e3:.2f} mA drawn at one node, tied to {int(ties.sum())} {pin_layer} nodes "
        f"on {len(rows)} row(s) at y = {', '.join(f'{row:.3f}' for row in rows)} um, "
        f"{current[ties].min() * 1e3:.3f} to {current[ties].max() * 1e3:.3f} mA each")

    # Current-weighted drop at both ends of each via layer's cuts over the partition, from the
    # pins' layer up; the differences add up to the drop at the sink.
    split = []
    below = drop[sink]
    label = f"{pin_layer} pins to the sink"
    number = int(pin_layer[1:])
    while True:
        lower, upper = f"M{number}", f"M{number + 1}"
        cuts = ((kind[a] == "node") & (kind[b] == "node") & inside[a]
                & (((layer[a] == lower) & (layer[b] == upper)) | ((layer[a] == upper) & (layer[b] == lower))))
        if not cuts.any():
            break
        low_end = np.where(layer[a[cuts]] == lower, a[cuts], b[cuts])
        high_end = np.where(layer[a[cuts]] == upper, a[cuts], b[cuts])
        weights = current[cuts]
        low_drop = np.average(drop[low_end], weights=weights)
        high_drop = np.average(drop[high_end], weights=weights)
        split.append((label, below - low_drop))
        split.append((f"V{number} ({int(cuts.sum())} cuts, {weights.sum() * 1e3:.1f} mA)", low_drop - high_drop))
        below = high_drop
        label = f"M{number + 1}"
        number += 1
    split.append((f"{label} to the bumps", below))
    say(f"  drop at the sink, {drop[sink]:.2f} mV, by layer (current-weighted over the partition):")
    for name, value in reversed(split):
        say(f"    {name:34} {value:6.2f} mV {value / drop[sink] * 100:5.1f}%")
    feeding = (kind[a] == "node") & inside[a] & (layer[a] == pin_layer) & (layer[b] == f"M{int(pin_layer[1:]) + 1}")
    cut_rows = np.unique(y[a[feeding]])
    if len(cut_rows):
        say(f"  the cuts onto the {pin_layer} pins lie on {len(cut_rows)} rows, the nearest "
            f"{np.abs(cut_rows - rows[0]).min():.3f} um from the sink's row")


# SIGN-OFF RUN
# What the top's sign-off run reported of its drop check: the worst drop of each net in
# percent, the number of feed points of each net, its total power and its inputs' hashes
def signoff_figures(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file {path}")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["ir"]
        power_mw = float(report["figures"]["power_mw"])
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no ir check, power figure or inputs ({error})")
    drops = {}
    for item in check.get("items", []):
        name = re.match(r"drop/(\S+)$", item.get("name", ""))
        if name:
            value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if not value:
                raise InputError(f"{path}: cannot read the ir item '{item.get('name')}: {item.get('text')}'")
            drops[name.group(1)] = float(value.group(1))
    points = {}
    for note in check.get("notes", []):
        points.update({net: int(count) for net, count in re.findall(r"(\w+) at the (\d+) points", note)})
    for net in NETS:
        if net not in drops:
            raise InputError(f"{path}: the ir check gives no drop for {net}")
        if net not in points:
            raise InputError(f"{path}: the ir check does not say how many points feed {net}")
    return {"drops": drops, "points": points, "power_mw": power_mw, "inputs": inputs}


def check_abstract(figures, lef_path, report_path):
    digests = [digest for name, digest in figures["inputs"].items() if name.endswith(f"/{PARTITION_MASTER}.lef")]
    if not digests:
        raise InputError(f"{report_path}: the sign-off run read no {PARTITION_MASTER}.lef")
    if hashlib.sha256(Path(lef_path).read_bytes()).hexdigest() not in digests:
        raise InputError(f"{lef_path} is not the partition abstract that the run of {report_path} read")


def main():
    parser = argparse.ArgumentParser(description="Flat static IR drop of the cluster through its partitions")
    common_arguments(parser)
    parser.add_argument("--feed-points", required=True, help="[power.sources] file of bumps.tcl")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reconcile", action="store_true",
                        help="the top alone, each partition one instance, against the top's sign-off run")
    parser.add_argument("--partition-lef", help="the partition abstract that the top's sign-off run read")
    parser.add_argument("--signoff-report", help="report.json of the top's sign-off run; default: the run of --top-power")
    parser.add_argument("--tolerance-pct", type=float, default=10.0,
                        help="largest difference from the sign-off's drop, in percent of that drop")
    parser.add_argument("--layers", action="store_true",
                        help="with --reconcile, solve the grid again in ngspice and give the drop by layer")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = Report(out / ("reconcile.rpt" if args.reconcile else "flat_ir.rpt"))
    say = report.say

    try:
        kit = platform()
        supply = supply_voltage(kit["liberty"])
        extra_lefs = []
        if args.layers and not args.reconcile:
            raise InputError("the drop by layer is given for the top alone only (--reconcile)")
        if args.reconcile:
            if not args.top_power or not args.partition_lef:
                raise InputError("the top alone needs --top-power and --partition-lef")
            if args.scale != 1.0:
                raise InputError(f"the sign-off's drop is taken at the workload's own power, not {args.scale} times it")
            report_path = Path(args.signoff_report or Path(args.top_power).resolve().parent.parent / "report.json")
            figures = signoff_figures(report_path)
            check_abstract(figures, args.partition_lef, report_path)
            design = load_top(args, kit)
            layout = Path(args.top_def)
            extra_lefs = [args.partition_lef]
        else:
            if not args.top_power and not args.top_stand_in:
                raise InputError("no top power: give --top-power, or --top-stand-in while the top has none")
            design = load_design(args, kit)
            layout = out / "flat.def"
            write_flat_def(design, layout)
        powers = design["powers"]
        with open(out / "power.txt", "w") as table:
            for name, power in powers.items():
                table.write(f"{{{name}}} {power:.6e}\n")
        instances = design["instances"]
        if args.reconcile:
            partition_total = sum(powers[name] for name, master, *_ in instances if master == PARTITION_MASTER)
            top_total = sum(powers.values()) - partition_total
            sram_total = None
        else:
            partition_total = sum(powers[name] for name, *_, index in instances if index is not None)
            top_total = sum(powers[name] for name, *_, index in instances if index is None)
            sram_total = sum(powers[name] for name, master, *_ in instances if master in design["macro_mw"])
        if args.reconcile:
            total_mw = (partition_total + top_total) * 1e3
            if abs(total_mw - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
                raise InputError(f"the load is {total_mw:.2f} mW where the sign-off run drew {figures['power_mw']:.2f} mW")

        # SOURCES
        # Each feed point is a square of the M9 strap's width, as the sign-off takes it.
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
            if args.reconcile and len(points) != figures["points"][net]:
                raise InputError(f"{args.feed_points}: {len(points)} feed points for {net}, "
                                 f"where the sign-off run had {figures['points'][net]}")
            for layer, x, y in points:
                feed_lines.append(f"{net} {layer} {x:.3f} {y:.3f}")
        (out / "feed_points.txt").write_text("\n".join(feed_lines) + "\n")

        sheets, cuts = layer_resistances(kit)
        (out / "layers.txt").write_text("".join(f"layer {name} {value}\n" for name, value in sheets.items())
                                        + "".join(f"via {name} {value}\n" for name, value in cuts.items()))

        # RUN
        tool = os.environ.get("IR_TOOL")
        if not tool:
            raise InputError("IR_TOOL is not set: run through make flat-ir")
        for net in NETS:
            (out / f"{net}.voltage.csv").unlink(missing_ok=True)
        spice_dir = out / "spice"
        if args.layers:
            spice_dir.mkdir(exist_ok=True)
        environment = dict(os.environ, FLAT_DEF=str(layout), EXTRA_LEFS=" ".join(extra_lefs),
                           SPICE_DIR=str(spice_dir) if args.layers else "",
                           POWER_FILE=str(out / "power.txt"), LAYER_FILE=str(out / "layers.txt"),
                           FEED_FILE=str(out / "feed_points.txt"), SOURCE_SIZE=str(kit["strap_width"]),
                           OUT_DIR=str(out), SUPPLY=str(supply),
                           THREADS=str(args.threads))
        log = out / ("reconcile.log" if args.reconcile else "flat_ir.log")
        with open(log, "w") as log_file:
            result = subprocess.run(shlex.split(tool) + [str(ROOT / "scripts" / "flat_ir.tcl")],
                                    env=environment, stdout=log_file, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            tail = log.read_text().splitlines()[-6:]
            raise InputError(f"analysis failed with exit {result.returncode}, see {log}:\n  " + "\n  ".join(tail))

        # REPORT
        say("Static IR drop of the top alone, loaded as its sign-off loads it" if args.reconcile
            else "Flat static IR drop of the cluster")
        for line in input_lines(args, design):
            say(line)
        say(f"  feed points       {args.feed_points}, {len(feed_lines)} points, each {kit['strap_width']} um square")
        say(f"  supply            {supply:.3f} V at corner {kit['corner']}")
        say("  resistance        ohm per square " + " ".join(f"{name} {value:g}" for name, value in sheets.items()))
        say("                    ohm per cut " + " ".join(f"{name} {value:g}" for name, value in cuts.items()))
        say(f"  solver            {tool}")
        load_line = f"  total load        {(partition_total + top_total) * 1e3:.1f} mW: partitions {partition_total * 1e3:.1f}"
        if sram_total is not None:
            load_line += f" (SRAMs {sram_total * 1e3:.1f})"
        say(load_line + f", top {top_total * 1e3:.1f}")
        say()
        if args.reconcile:
            return reconcile_report(args, design, figures, report_path, supply, out, report)

        say(f"{'net':5} {'worst mV':>9} {'worst %':>8} {'limit %':>8}  where (top coordinates, um)")
        misses = 0
        regions = []
        summary = {"supply_v": supply, "scale": args.scale, "die_um": design["die"], "partitions": design["boxes"],
                   "feed_points": str(args.feed_points), "macro_mw": design["macro_mw"], "worst": {},
                   "inputs": {key: str(value) for key, value in vars(args).items()
                              if key in ("top_def", "partition_def", "top_power", "partition_power") and value}}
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
            summary["worst"][net] = {"mv": drop_mv, "pct": percent, "x_um": x, "y_um": y, "pin": name}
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
        (out / "flat_ir.json").write_text(json.dumps(summary, indent=1) + "\n")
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
        say("FAIL static IR drop of the top alone not compared" if args.reconcile else "FAIL flat IR drop not measured")
        return report.close(2)


# Each net's worst drop against the sign-off's, and the drop at each partition's single sink
def reconcile_report(args, design, figures, report_path, supply, out, report):
    say = report.say
    say(f"{'net':5} {'worst mV':>9} {'worst %':>8} {'sign-off %':>11} {'difference':>11}  where (top coordinates, um)")
    misses = 0
    sinks = []
    worst_pins = {}
    for net in NETS:
        points = read_voltages(out / f"{net}.voltage.csv")
        drops = np.array([supply - volts if net == "VDD" else volts for *_, volts in points])
        worst = int(np.argmax(drops))
        name, x, y, _ = points[worst]
        percent = drops[worst] / supply * 100
        reference = figures["drops"][net]
        difference = (percent - reference) / reference * 100
        over = abs(difference) > args.tolerance_pct
        misses += over
        say(f"{net:5} {drops[worst] * 1e3:9.2f} {percent:8.3f} {reference:11.4f} {difference:+10.2f}%  ({x:.1f}, {y:.1f}), "
            f"{where(x, y, design['boxes'])}, pin of {name}{'  APART' if over else ''}")
        worst_pins[net] = (name, drops[worst])
        for number, (pin, px, py, _) in enumerate(points):
            if pin in design["boxes"]:
                sinks.append(f"  {net} {pin:13} ({px:.3f}, {py:.3f}) {drops[number] * 1e3:6.2f} mV")
    say()
    say("Partition sinks (each partition's whole current is drawn at one node, tied to the middle of each of its pin straps):")
    for line in sinks:
        say(line)
    say()
    if args.layers:
        for net in NETS:
            name, worst_drop = worst_pins[net]
            if name not in design["boxes"]:
                say(f"{net}: the worst pin {name} is no partition's sink; no split by layer")
                continue
            grid = solve_grid(out / "spice" / f"{net}.sp", net, out / "spice")
            layer_report(grid, net, supply, design["units"], design, name, worst_drop, say)
            say()
    say(f"Sign-off run: {report_path}")
    if misses:
        say(f"FAIL the top alone differs from the sign-off's drop by more than {args.tolerance_pct:g}% on {misses} of {len(NETS)} rails")
        return report.close(1)
    say(f"PASS the top alone is within {args.tolerance_pct:g}% of the sign-off's drop on both rails")
    return report.close(0)


if __name__ == "__main__":
    sys.exit(main())
