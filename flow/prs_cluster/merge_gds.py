import glob
import os
import re
import sys

import pya

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
VT_FLAVORS = ("R", "L", "SL")
SRAMS = ("fakeram_256x128", "fakeram_256x64")
PARTITION = "prs_partition"
PIN_DATATYPE = 251


def routing_layer_number(index):
    return {1: 19, 2: 20}.get(index, index * 10)


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def read_design(def_file, partition_lef):
    technology = pya.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # Every LEF is given by its full path, because the technology file names them relative
    # to the DEF's folder, which loses the vias of a DEF written elsewhere.
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_FLAVORS]
    lefs += [os.path.join(PLATFORM, "lef", f"{sram}.lef") for sram in SRAMS]
    lefs.append(partition_lef)
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"missing LEF {lef}")
    config.lef_files = lefs
    layout = pya.Layout()
    layout.dbu = technology.dbu
    layout.read(def_file, options)

    # The reader draws each macro from its LEF. Those shapes are cleared, so that the
    # layouts read later stand alone.
    macros = set()
    for lef in lefs:
        with open(lef) as stream:
            macros.update(re.findall(r"^MACRO\s+(\S+)", stream.read(), re.MULTILINE))
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    return layout


def merge_cells(layout, partition_gds):
    top = layout.top_cell()
    gds_files = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VT_FLAVORS]
    gds_files += sorted(glob.glob(os.path.join(PLATFORM, "gds", "fakeram*.gds")))
    gds_files.append(partition_gds)
    # A cell read again replaces the one of the same name, so the partition's own copies of
    # the library cells change nothing, and its layout replaces the empty outline.
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in gds_files:
        if not os.path.isfile(gds):
            fail(f"missing layout {gds}")
        layout.read(gds, options)

    keep = {top.cell_index()} | set(top.called_cells())
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in keep:
            layout.delete_cell(index)

    partition = layout.cell(PARTITION)
    if partition is None or partition.bbox().empty():
        fail(f"no layout for {PARTITION} in {partition_gds}")
    empty = sorted(
        layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty()
    )
    missing = [name for name in empty if name not in SRAMS]
    if missing:
        fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    return len(keep) - 1, [name for name in empty if name in SRAMS]


def copy_pins_to_metal(layout):
    # The top cell's pin shapes go onto the metal datatype too, so that metal lies where a
    # wire from outside lands.
    top = layout.top_cell()
    copied = 0
    for index in range(1, 10):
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
    names = ("def_file", "gds_file", "partition_lef", "partition_gds")
    values = [globals().get(name) for name in names]
    if not all(values):
        fail("usage: klayout -zz -r flow/prs_cluster/merge_gds.py " + " ".join(f"-rd {name}=..." for name in names))
    def_file, gds_file, partition_lef, partition_gds = values
    if not os.path.isfile(def_file):
        fail(f"missing DEF {def_file}")
    layout = read_design(def_file, partition_lef)
    cells, black_boxes = merge_cells(layout, partition_gds)
    pins = copy_pins_to_metal(layout)
    layout.write(gds_file)
    print(
        f"merge_gds: {gds_file}, top cell {layout.top_cell().name}, {cells} cells, "
        f"{pins} pin shapes on metal, black boxes: {' '.join(black_boxes) or 'none'}"
    )


main()
