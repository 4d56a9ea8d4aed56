"""GDS of the top from its routed DEF, the kit's cell layouts and the GDS of each hardened block."""

import argparse
import os
import re
import sys

import klayout.db as db



def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first (repeat)")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the kit's cells (repeat)")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="hardened block and its GDS, whose top cell has the block's name (repeat)")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--output", required=True, help="GDS to write")
    return parser.parse_args()


def read_def(arguments):
    technology = db.Technology.create_technology("gds_merge_top")
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology names its LEF files relative to the DEF's folder, and a
    # DEF read from anywhere else would lose its vias. Every LEF is given
    # here with its full path instead.
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Blockages and regions guide placement and routing only. Left in, the
    # keep-out would come out as a rectangle on a layer of the reader's choice.
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layer_map = config.layer_map.to_string()
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(arguments.def_file, options)
    return layout, layer_map


def pin_layers(layer_map):
    """Pairs of (pin layer, drawing layer) of each metal, from the layer map."""
    drawn = {}
    pins = {}
    for line in layer_map.splitlines():
        match = re.match(r"\s*'?(\w+?)(\.PIN)?\s*:\s*(\d+)/(\d+)", line)
        if not match:
            continue
        name, pin, layer, datatype = match.groups()
        if pin:
            pins[name] = (int(layer), int(datatype))
        elif "." not in name:
            drawn[name] = (int(layer), int(datatype))
    return [(pins[name], drawn[name]) for name in sorted(pins) if name in drawn]


def main():
    arguments = parse_arguments()
    layout, layer_map = read_def(arguments)
    top = layout.top_cell()

    # Cell layouts
    # Every cell but the top and the vias holds only its LEF view. It is
    # emptied, and the kit's layouts then fill the cells of the same names.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    # Hardened blocks
    # A block's GDS carries its own copies of the kit's cells. Read with
    # overwrite, every cell of the same name is replaced by that copy instead
    # of getting its shapes twice, and the block's abstract by its layout.
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for item in arguments.block:
        name, _, gds = item.partition("=")
        if not os.path.isfile(gds):
            print(f"gds_merge_top: no GDS for block {name} at {gds}", file=sys.stderr)
            return 1
        if not layout.has_cell(name):
            print(f"gds_merge_top: the DEF places no block {name}", file=sys.stderr)
            return 1
        layout.read(gds, overwrite)
        block = layout.cell(name)
        if block.is_empty() or block.bbox().empty():
            print(f"gds_merge_top: {gds} has no cell {name} with a layout", file=sys.stderr)
            return 1
        print(f"gds_merge_top: block {name} from {gds}, {block.bbox().width() * layout.dbu:.3f} x "
              f"{block.bbox().height() * layout.dbu:.3f} um")

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    used = set(top.called_cells())
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() not in used or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds_merge_top: {cell.name} has no layout and stays an empty black box")
        else:
            empty.append(cell.name)
    if empty:
        print(f"gds_merge_top: {len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}", file=sys.stderr)
        return 1

    # Top pins
    # The DEF's pins land on the pin datatype alone, while the DRC deck reads
    # metal from the drawing datatype, so the pin shapes are copied there.
    copied = 0
    for (pin_layer, pin_datatype), (layer, datatype) in pin_layers(layer_map):
        source = layout.find_layer(pin_layer, pin_datatype)
        if source is None:
            continue
        target = layout.layer(layer, datatype)
        for shape in top.shapes(source).each():
            if not shape.is_text():
                top.shapes(target).insert(shape)
                copied += 1
    print(f"gds_merge_top: {copied} pin shapes copied to their drawing layers")

    # Cells that the top does not use, such as unplaced LEF macros, are dropped.
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.cell_index() not in used:
            cell.delete()

    # Time stamps are left out, which the writer otherwise puts on the library
    # and every cell. The same layout then gives the same file on every run.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(arguments.output, save)
    print(f"gds_merge_top: wrote {arguments.output} ({top.name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
