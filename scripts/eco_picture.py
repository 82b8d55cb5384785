import os
import re
import sys

import pya

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
VT_FLAVORS = ("R", "L", "SL")
SRAMS = ("fakeram_256x128", "fakeram_256x64")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# COLOURS
CELL_COLOUR = 0xC8C8C8
SRAM_COLOUR = 0xC6D4E8
SRAM_FRAME = 0x4A6A99
ADDED_COLOUR = 0xD7191C
# The added cells are a few sites wide, so they are drawn grown by this much (um).
ADDED_GROWTH = 0.8


def fail(message):
    print(f"eco_picture: {message}", file=sys.stderr)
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
    if not os.path.isfile(def_file):
        fail(f"missing DEF {def_file}")
    with open(def_file) as stream:
        text = stream.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.MULTILINE).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"no COMPONENTS in {def_file}")
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.MULTILINE)
    components = {
        name.replace("\\", ""): (master, int(x) / units, int(y) / units, orient)
        for name, master, x, y, orient in pattern.findall(section.group(1))
    }
    return die, components


def main():
    def_file = globals().get("def_file")
    release_def = globals().get("release_def")
    image = globals().get("image")
    if not def_file or not release_def or not image:
        fail("usage: klayout -zz -r scripts/eco_picture.py -rd def_file=DEF -rd release_def=DEF -rd image=PNG [-rd width=1000]")
    width = int(globals().get("width") or 1000)

    lefs = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_FLAVORS]
    lefs += [os.path.join(PLATFORM, "lef", f"{sram}.lef") for sram in SRAMS]
    sizes = master_sizes(lefs)
    die, components = read_placement(def_file)
    _, released = read_placement(release_def)

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")

    def box(x, y, w, h):
        return pya.Box(round(x / layout.dbu), round(y / layout.dbu), round((x + w) / layout.dbu), round((y + h) / layout.dbu))

    # CELLS, SRAMS AND THE ECO'S CELLS
    cells = pya.Region()
    srams = pya.Region()
    added = pya.Region()
    count = 0
    for name, (master, x, y, orient) in components.items():
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            fail(f"no size for master {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        shape = box(x, y, w, h)
        if master in SRAMS:
            srams.insert(shape)
        elif name not in released:
            added.insert(shape)
            count += 1
        else:
            cells.insert(shape)
    if not count:
        fail("no cell of the layout is missing from the release layout")

    layers = []
    for region, colour, frame in ((cells, CELL_COLOUR, CELL_COLOUR), (srams, SRAM_COLOUR, SRAM_FRAME),
                                  (added.sized(round(ADDED_GROWTH / layout.dbu)), ADDED_COLOUR, ADDED_COLOUR)):
        index = layout.layer(len(layers) + 1, 0)
        top.shapes(index).insert(region.merged())
        layers.append((index, colour, frame))
    outline = layout.layer(len(layers) + 1, 0)
    die_box = box(die[0], die[1], die[2] - die[0], die[3] - die[1])
    top.shapes(outline).insert(pya.Region(die_box) - pya.Region(die_box).sized(-50))
    layers.append((outline, 0x202020, 0x202020))

    # PICTURE
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, colour, frame in layers:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0"
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    bounds = die_box.enlarged(1000, 1000)
    height = round(width * bounds.height() / bounds.width())
    image = os.path.abspath(image)
    if os.path.exists(image):
        os.remove(image)
    view.save_image_with_options(image, width, height, 0, 1, 0, pya.DBox.from_ibox(bounds) * layout.dbu, False)
    if not os.path.isfile(image):
        fail(f"no image written to {image}")
    print(f"eco_picture: {image}, {width} x {height} px, {count} cells added by the ECO")


main()
