import os
import re
import sys

import pya

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
VT_FLAVORS = ("R", "L", "SL")
SRAMS = ("fakeram_256x128", "fakeram_256x64")
PARTITION = "prs_partition"
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# UNITS AND COLOURS
# The first pattern that matches an instance name gives its unit.
UNITS = [
    ("merge", "vector merge (u_vector_merge)", re.compile(r"^u_vector_merge[./]"), 0xD95F02),
    ("config", "configuration unit (u_config_unit)", re.compile(r"^u_config_unit[./]"), 0x7B3294),
    ("pass", "passing pipe (u_pass_pipe)", re.compile(r"^u_pass_pipe[./]"), 0x1B9E77),
    ("other", "buffers, repeaters, clock tree", re.compile(r""), 0x8C8C8C),
]

# Each passing stage is three rows tall, under two pixels at 800 pixels a picture, so the
# units' cells are drawn grown by this much (um) on every side.
GROWTH = {"merge": 1.5, "config": 1.5, "pass": 2.5, "other": 0.3}
STRIP_COLOUR = 0xF2E6C9
PARTITION_COLOUR = 0xC6D4E8
PARTITION_FRAME = 0x4A6A99
TEXT_COLOUR = 0x202020


def fail(message):
    print(f"readme_picture: {message}", file=sys.stderr)
    sys.exit(1)


def master_sizes(lefs):
    sizes = {}
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"missing LEF {lef}")
        with open(lef) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_placement(def_file):
    with open(def_file) as stream:
        text = stream.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.MULTILINE).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"no COMPONENTS in {def_file}")
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.MULTILINE)
    components = [
        (name.replace("\\", ""), master, int(x) / units, int(y) / units, orient)
        for name, master, x, y, orient in pattern.findall(section.group(1))
    ]
    return die, components


def text_region(generator, text, height, dbu):
    # Capitals of the default font are 0.7 of its nominal size.
    return generator.text(text, dbu, height / 0.7)


def main():
    def_file = globals().get("def_file")
    image = globals().get("image")
    partition_lef = globals().get("partition_lef")
    if not def_file or not image or not partition_lef:
        fail("usage: klayout -zz -r scripts/readme_picture.py -rd def_file=DEF -rd partition_lef=LEF -rd image=PNG [-rd width=800]")
    if not os.path.isfile(def_file):
        fail(f"missing DEF {def_file}")
    width = int(globals().get("width") or 800)

    lefs = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_FLAVORS]
    lefs += [os.path.join(PLATFORM, "lef", f"{sram}.lef") for sram in SRAMS]
    lefs.append(partition_lef)
    sizes = master_sizes(lefs)
    die, components = read_placement(def_file)

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")

    def box(x, y, w, h):
        return pya.Box(round(x / layout.dbu), round(y / layout.dbu), round((x + w) / layout.dbu), round((y + h) / layout.dbu))

    # PLACEMENT BY UNIT
    regions = {key: pya.Region() for key, _, _, _ in UNITS}
    partitions = []
    unknown = set()
    for name, master, x, y, orient in components:
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master == PARTITION:
            partitions.append((name, box(x, y, w, h)))
            continue
        for key, _, pattern, _ in UNITS:
            if pattern.match(name):
                regions[key].insert(box(x, y, w, h))
                break
    if unknown:
        fail(f"no size for masters {' '.join(sorted(unknown))}")
    if len(partitions) != 6:
        fail(f"found {len(partitions)} partitions, expected 6")
    for key, _, _, _ in UNITS:
        if regions[key].is_empty():
            fail(f"no cells of unit {key}")

    die_box = box(die[0], die[1], die[2] - die[0], die[3] - die[1])
    partition_region = pya.Region([partition for _, partition in partitions])
    layers = {}

    def layer(name, colour, frame=None):
        index = layout.layer(len(layers) + 1, 0)
        layers[name] = (index, colour, frame if frame is not None else colour)
        return index

    top.shapes(layer("strips", STRIP_COLOUR)).insert(pya.Region(die_box) - partition_region)
    top.shapes(layer("partitions", PARTITION_COLOUR, PARTITION_FRAME)).insert(partition_region)
    for key, _, _, colour in reversed(UNITS):
        grown = round(GROWTH[key] / layout.dbu)
        top.shapes(layer(key, colour)).insert(regions[key].sized(grown).merged() & pya.Region(die_box))
    labels = layer("labels", TEXT_COLOUR)

    # LABELS
    # Text is drawn as glyph polygons, so that it scales with the picture.
    generator = pya.TextGenerator.default_generator()
    die_width = die[2] - die[0]
    label_height = die_width / 45
    for name, partition in partitions:
        text = text_region(generator, f"partition {name[-1]}", label_height * 1.2, layout.dbu)
        centre = partition.center()
        text.move(centre.x - text.bbox().center().x, centre.y - text.bbox().center().y)
        top.shapes(labels).insert(text)

    # Strip names stand outside the die, beside their strip.
    gap = label_height * 0.6 / layout.dbu
    strip_labels = [
        ("north strip", 0, pya.Point(die_box.center().x, die_box.top + gap), "above"),
        ("south strip", 0, pya.Point(die_box.center().x, die_box.bottom - gap), "below"),
        ("west strip", 90, pya.Point(die_box.left - gap, die_box.center().y), "left"),
        ("east strip", 90, pya.Point(die_box.right + gap, die_box.center().y), "right"),
    ]
    for text, angle, anchor, side in strip_labels:
        glyphs = text_region(generator, text, label_height, layout.dbu)
        if angle:
            glyphs.transform(pya.Trans(pya.Trans.R90))
        bounds = glyphs.bbox()
        dx = anchor.x - bounds.center().x
        dy = anchor.y - bounds.center().y
        if side == "above":
            dy = anchor.y - bounds.bottom
        elif side == "below":
            dy = anchor.y - bounds.top
        elif side == "left":
            dx = anchor.x - bounds.right
        else:
            dx = anchor.x - bounds.left
        glyphs.move(dx, dy)
        top.shapes(labels).insert(glyphs)

    # LEGEND
    # A swatch and a line for each unit under the die, in columns as wide as their texts.
    entries = [("partitions", "partition (prs_partition)", PARTITION_COLOUR), ("strips", "strips and channels", STRIP_COLOUR)]
    entries += [(key, text, colour) for key, text, _, colour in UNITS]
    columns = 3
    rows = (len(entries) + columns - 1) // columns
    swatch_size = label_height / layout.dbu
    line = 1.6 * swatch_size
    legend_top = die_box.bottom - 3 * gap - swatch_size
    x = die_box.left
    for column in range(columns):
        widest = 0
        for row, (key, text, colour) in enumerate(entries[column * rows:(column + 1) * rows]):
            y = legend_top - row * line
            top.shapes(layers[key][0]).insert(pya.Box(x, y - swatch_size, x + swatch_size, y))
            glyphs = text_region(generator, text, label_height * 0.8, layout.dbu)
            glyphs.move(x + 1.5 * swatch_size - glyphs.bbox().left, y - 0.9 * swatch_size - glyphs.bbox().bottom)
            top.shapes(labels).insert(glyphs)
            widest = max(widest, glyphs.bbox().width())
        x += 1.5 * swatch_size + widest + 2 * swatch_size

    # PICTURE
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, (index, colour, frame) in layers.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0"
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    bounds = top.bbox().enlarged(round(label_height / layout.dbu), round(label_height / layout.dbu))
    height = round(width * bounds.height() / bounds.width())
    view.zoom_box(pya.DBox.from_ibox(bounds) * layout.dbu)
    image = os.path.abspath(image)
    if os.path.exists(image):
        os.remove(image)
    view.save_image_with_options(image, width, height, 0, 1, 0, pya.DBox.from_ibox(bounds) * layout.dbu, False)
    if not os.path.isfile(image):
        fail(f"no image written to {image}")
    counts = ", ".join(f"{key} {regions[key].count()}" for key, _, _, _ in UNITS)
    print(f"readme_picture: {image}, {width} x {height} px, cells by unit: {counts}")


main()
