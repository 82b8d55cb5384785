import glob
import os
import re
import sys

import pya

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
VT_FLAVORS = ("R", "L", "SL")
SRAMS = ("fakeram_256x128", "fakeram_256x64")
ROUTING_LAYERS = range(1, 10)  # M1 to M9 are GDS layers 19, 20, then 30 to 90
PIN_DATATYPE = 251


def routing_layer_number(index):
    return {1: 19, 2: 20}.get(index, index * 10)


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def read_design(def_file):
    technology = pya.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, which loses the vias
    # of a DEF written elsewhere, so every LEF is given by its full path.
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_FLAVORS]
    lefs += [os.path.join(PLATFORM, "lef", f"{sram}.lef") for sram in SRAMS]
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"missing LEF {lef}")
    config.lef_files = lefs
    layout = pya.Layout()
    layout.dbu = technology.dbu
    layout.read(def_file, options)

    # The reader draws each cell from its LEF. Those shapes are cleared, so the kit's
    # layouts read later stand alone, and an SRAM without a layout is left empty.
    macros = set()
    for lef in lefs:
        with open(lef) as stream:
            macros.update(re.findall(r"^MACRO\s+(\S+)", stream.read(), re.MULTILINE))
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    return layout


def merge_cells(layout):
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}
    gds_files = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VT_FLAVORS]
    gds_files += sorted(glob.glob(os.path.join(PLATFORM, "gds", "fakeram*.gds")))
    for gds in gds_files:
        if not os.path.isfile(gds):
            fail(f"missing cell layout {gds}")
        layout.read(gds)

    # The libraries bring every cell they hold, so those the design leaves unused go again.
    keep = {top.cell_index()} | set(top.called_cells())
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in keep:
            layout.delete_cell(index)

    empty = sorted(
        layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty()
    )
    black_boxes = [name for name in empty if name in SRAMS]
    missing = [name for name in empty if name not in SRAMS]
    if missing:
        fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    return len(used), black_boxes


def copy_pins_to_metal(layout):
    # A port's pin shape on the pin datatype alone leaves no metal where the parent's wire
    # lands, so the top cell's pins are drawn on the metal datatype too.
    top = layout.top_cell()
    copied = 0
    for index in ROUTING_LAYERS:
        number = routing_layer_number(index)
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        metal = layout.layer(number, 0)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(metal).insert(shape)
                copied += 1
    return copied


def main():
    def_file = globals().get("def_file")
    gds_file = globals().get("gds_file")
    if not def_file or not gds_file:
        fail("usage: klayout -zz -r scripts/merge_gds.py -rd def_file=DEF -rd gds_file=GDS")
    if not os.path.isfile(def_file):
        fail(f"missing DEF {def_file}")
    layout = read_design(def_file)
    cells, black_boxes = merge_cells(layout)
    pins = copy_pins_to_metal(layout)
    layout.write(gds_file)
    print(
        f"merge_gds: {gds_file}, top cell {layout.top_cell().name}, {cells} cell layouts, "
        f"{pins} pin shapes on metal, black boxes: {' '.join(black_boxes) or 'none'}"
    )


main()
