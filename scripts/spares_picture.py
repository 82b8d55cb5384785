import os
import re
import sys

import pya

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_g(\d+)_")
CELL_COLOUR = 0xBDBDBD
BLOCK_COLOUR = 0xC6D4E8
BLOCK_FRAME = 0x4A6A99
SPARE_COLOUR = 0xD7191C

# Each group is a few cells, under a pixel, so it is drawn as a disc of this radius (um).
MARK = 2.5


def fail(message):
    print(f"spares_picture: {message}", file=sys.stderr)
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


def main():
    def_file = globals().get("def_file")
    image = globals().get("image")
    if not def_file or not image or not os.path.isfile(def_file):
        fail("usage: klayout -zz -r scripts/spares_picture.py -rd def_file=DEF -rd image=PNG [-rd extra_lef=LEF] [-rd width=1000]")
    width = int(globals().get("width") or 1000)
    lefs = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", f"{sram}.lef") for sram in ("fakeram_256x128", "fakeram_256x64")]
    if globals().get("extra_lef"):
        lefs.append(globals()["extra_lef"])
    sizes = master_sizes(lefs)

    with open(def_file) as stream:
        text = stream.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.MULTILINE).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"no COMPONENTS in {def_file}")
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.MULTILINE)

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    cells, blocks, spares = pya.Region(), pya.Region(), pya.Region()
    groups = {}
    for name, master, x, y, orient in pattern.findall(section.group(1)):
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            fail(f"no size for master {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x) / units, int(y) / units
        shape = pya.Box(round(x / layout.dbu), round(y / layout.dbu), round((x + w) / layout.dbu), round((y + h) / layout.dbu))
        spare = SPARE.match(name.replace("\\", ""))
        if spare:
            groups.setdefault(spare.group(1), pya.Region()).insert(shape)
        elif master in ("fakeram_256x128", "fakeram_256x64", "prs_partition"):
            blocks.insert(shape)
        else:
            cells.insert(shape)
    if not groups:
        fail(f"no spare groups in {def_file}")
    for group in groups.values():
        centre = group.bbox().center()
        radius = round(MARK / layout.dbu)
        spares.insert(pya.Polygon.ellipse(pya.Box(centre.x - radius, centre.y - radius, centre.x + radius, centre.y + radius), 32))

    layers = []
    for region, colour, frame in ((cells, CELL_COLOUR, CELL_COLOUR), (blocks, BLOCK_COLOUR, BLOCK_FRAME), (spares, SPARE_COLOUR, SPARE_COLOUR)):
        index = layout.layer(len(layers) + 1, 0)
        top.shapes(index).insert(region.merged())
        layers.append((index, colour, frame))
    die_layer = layout.layer(10, 0)
    top.shapes(die_layer).insert(pya.Box(0, 0, round(die[2] / layout.dbu), round(die[3] / layout.dbu)))
    layers.append((die_layer, 0xFFFFFF, 0x202020))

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
        properties.dither_pattern = 0 if index != die_layer else 1
        view.insert_layer(view.end_layers(), properties)
    bounds = pya.DBox(-2, -2, die[2] + 2, die[3] + 2)
    height = round(width * bounds.height() / bounds.width())
    image = os.path.abspath(image)
    if os.path.exists(image):
        os.remove(image)
    view.save_image_with_options(image, width, height, 0, 1, 0, bounds, False)
    if not os.path.isfile(image):
        fail(f"no image written to {image}")
    print(f"spares_picture: {image}, {width} x {height} px, {len(groups)} spare groups")


main()
