"""GDS of a routed block from its DEF and the kit's cell layouts, in KLayout."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first (repeat)")
    parser.add_argument("--gds", action="append", default=[], help="GDS of cells or macros (repeat)")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--output", required=True, help="GDS to write")
    return parser.parse_args()


def read_def(arguments):
    technology = db.Technology.create_technology("gds_merge")
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology names its LEF relative to the DEF's folder, so the
    # vias would go missing for a DEF read from anywhere else. Every LEF is
    # given here instead, with its full path.
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    layer_map = config.layer_map.to_string()
    options.lefdef_config = config

    # The layout keeps the cell layouts' grid of 4,000 units per micron, and
    # the DEF's 1,000 are scaled onto it (KLayout warns of the difference).
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(arguments.def_file, options)
    return layout, layer_map


def pin_layers(layer_map):
    """Pairs of (pin layer, drawing layer) for each metal, from the map."""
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


def lef_macros(files):
    names = set()
    for name in files:
        with open(name) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    arguments = parse_arguments()
    layout, layer_map = read_def(arguments)
    top = layout.top_cell()

    # Cell layouts
    # The cells that the LEF files define are emptied, and the kit's layouts
    # then fill the cells of the same names. Vias made from the DEF stay.
    macros = lef_macros(arguments.lef)
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    for gds in arguments.gds:
        layout.read(gds, options)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    used = set(top.called_cells())
    missing = []
    for index in sorted(used):
        cell = layout.cell(index)
        if cell.name not in macros or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds_merge: {cell.name} has no layout and stays an empty black box")
        else:
            missing.append(cell.name)
    if missing:
        print(f"gds_merge: {len(missing)} cells have no layout: {', '.join(missing[:10])}", file=sys.stderr)
        return 1

    # Block pins
    # The DEF's pins land on the pin datatype alone, while the DRC deck reads
    # metal from the drawing datatype, so the pin shapes are copied there.
    copied = 0
    for (pin_layer, pin_datatype), (layer, datatype) in pin_layers(layer_map):
        source = layout.find_layer(pin_layer, pin_datatype)
        if source is None:
            continue
        target = layout.layer(layer, datatype)
        for shape in top.shapes(source).each():
            if shape.is_text():
                continue
            top.shapes(target).insert(shape)
            copied += 1
    print(f"gds_merge: {copied} pin shapes copied to their drawing layers")

    # The library cells that the block does not use are dropped.
    unused = [cell.cell_index() for cell in layout.each_cell()
              if cell.cell_index() != top.cell_index() and cell.cell_index() not in used]
    layout.delete_cells(unused)

    # Time stamps are left out, which the writer otherwise puts on the library
    # and every cell. The same layout then gives the same file on every run.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(arguments.output, save)
    print(f"gds_merge: wrote {arguments.output} ({top.name}, {len(used)} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
