"""Layers of two GDS files of one block that differ, and whether any lies below Metal1, in KLayout."""

import argparse
import csv
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent import futures

import klayout.db as db

# Layers of the metal stack, by their name in the kit's layer files. Every
# other layer, named or not, is a base layer that a metal-only change keeps.
METAL_STACK = re.compile(r"(M[1-9]|V[1-9]|PAD)", re.IGNORECASE)

# Property key that carries a text's string onto its marker box
TEXT_KEY = 1


class MaskError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the later release")
    parser.add_argument("--lyp", required=True, help="KLayout layer properties of the kit, for the names")
    parser.add_argument("--lyt", help="KLayout technology of the kit, whose layer map names the rest")
    parser.add_argument("--label", default="", help="name of the block in the verdict")
    parser.add_argument("--output", required=True, help="CSV table to write, one row a layer")
    parser.add_argument("--threads", type=int, default=1, help="layers compared side by side")
    return parser.parse_args()


# Layer names
def lyp_names(path):
    """Name and purpose by (layer, datatype), from entries such as '19 / 0 M1 drawing'"""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", source)
        name = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*?)\s*", entry.findtext("name") or "")
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), " ".join(name.groups()).strip())
    if not names:
        raise MaskError(f"{path} names no layer")
    return names


def lyt_names(path):
    """Names of the layer map of the LEF and DEF reader, such as 'M1.PIN : 19/251'"""
    names = {}
    text = ElementTree.parse(path).getroot().findtext(".//lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text):
        base, _, purpose = name.partition(".")
        names.setdefault((int(layer), int(datatype)), f"{base} {purpose.lower()}".strip())
    return names


def in_metal_stack(name):
    return bool(name) and METAL_STACK.fullmatch(name.split()[0]) is not None


# Layout
def read_layout(path):
    if not os.path.isfile(path):
        raise MaskError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"{path} could not be read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f"{path} has {len(tops)} top cells, where one was expected")
    return layout, tops[0]


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def polygons(top, index, store):
    return db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()


def text_marks(top, index, store):
    """Texts as small boxes that carry their string, so that a moved or renamed text differs"""
    if index is None:
        return db.Region()
    texts = db.Texts(top.begin_shapes_rec(index), store)
    return texts.polygons(1, TEXT_KEY) if not texts.is_empty() else db.Region()


# Both layouts, read once before the workers are forked, which then share
# them. Each worker keeps one store, because the store copies the hierarchy
# of each layout once, and that takes longer than most layers.
LAYOUTS = {}
STORES = []


def compare_layer(key):
    """Flat counts of both sides and of their difference, polygons and texts apart"""
    begin = time.time()
    old_layout, old_top, old_layers = LAYOUTS["old"]
    new_layout, new_top, new_layers = LAYOUTS["new"]
    old_index, new_index = old_layers.get(key), new_layers.get(key)
    if not STORES:
        STORES.append(db.DeepShapeStore())
    store = STORES[0]

    old_shapes = polygons(old_top, old_index, store)
    new_shapes = polygons(new_top, new_index, store)
    xor = old_shapes ^ new_shapes

    # Texts are compared only where their string is the same.
    same = db.PropertyConstraint.SamePropertiesConstraint
    old_texts = text_marks(old_top, old_index, store)
    new_texts = text_marks(new_top, new_index, store)
    text_changes = old_texts.not_(new_texts, same).count() + new_texts.not_(old_texts, same).count()

    return key, {"old": old_shapes.count() + old_texts.count(), "new": new_shapes.count() + new_texts.count(),
                 "xor": xor.count(), "texts": text_changes}, time.time() - begin


def status_of(row):
    if row["old"] == 0 and row["new"] > 0:
        return "new only"
    if row["new"] == 0 and row["old"] > 0:
        return "old only"
    return "differs" if row["xor"] or row["texts"] else "same"


def main():
    arguments = parse_arguments()
    label = arguments.label or os.path.splitext(os.path.basename(arguments.new))[0]
    start = time.time()
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    try:
        names = {}
        for path, reader in ((arguments.lyp, lyp_names), (arguments.lyt, lyt_names)):
            if path:
                if not os.path.isfile(path):
                    raise MaskError(f"{path} does not exist")
                for key, name in reader(path).items():
                    names.setdefault(key, name)

        old_layout, old_top = read_layout(arguments.old)
        new_layout, new_top = read_layout(arguments.new)
        if old_top.name != new_top.name:
            raise MaskError(f"the top cells differ ({old_top.name} and {new_top.name})")
        if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
            raise MaskError(f"the database units differ ({old_layout.dbu:g} and {new_layout.dbu:g} um)")

        LAYOUTS["old"] = (old_layout, old_top, layer_map(old_layout))
        LAYOUTS["new"] = (new_layout, new_top, layer_map(new_layout))
        keys = sorted(set(LAYOUTS["old"][2]) | set(LAYOUTS["new"][2]))
        print(f"mask_layers: {label}, both files read in {time.time() - start:.0f} s", flush=True)

        # Layers
        # Each layer is compared in a process of its own, because the deep
        # boolean kept to one core on these layouts whatever its thread count.
        print(f"{'layer':>9}  {'name':<16} {'stack':<6} {'old':>10} {'new':>10} {'xor':>8} {'texts':>6}  "
              f"{'status':<8}  seconds", flush=True)
        rows = []
        context = multiprocessing.get_context("fork")
        with futures.ProcessPoolExecutor(max(1, arguments.threads), mp_context=context) as pool:
            for done in futures.as_completed([pool.submit(compare_layer, key) for key in keys]):
                key, counts, seconds = done.result()
                row = {"layer": key[0], "datatype": key[1], "name": names.get(key, "")}
                row["stack"] = "metal" if in_metal_stack(row["name"]) else "base"
                row.update(counts)
                row["status"] = status_of(row)
                rows.append(row)
                print(f"{row['layer']:>5}/{row['datatype']:<3}  {row['name'] or '-':<16} {row['stack']:<6} "
                      f"{row['old']:>10} {row['new']:>10} {row['xor']:>8} {row['texts']:>6}  {row['status']:<8}  "
                      f"{seconds:7.1f}", flush=True)
        rows.sort(key=lambda row: (row["layer"], row["datatype"]))
    except (MaskError, RuntimeError, OSError, ElementTree.ParseError) as error:
        print(f"mask_layers: FAIL, {label}: {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    columns = ["layer", "datatype", "name", "stack", "old", "new", "xor", "texts", "status"]
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    print(f"mask_layers: {label}, {len(rows)} layers compared in {time.time() - start:.0f} s")
    changed = [row for row in rows if row["status"] != "same"]
    base = [row for row in changed if row["stack"] == "base"]
    listed = ", ".join(f"{row['layer']}/{row['datatype']} {row['name'] or 'unnamed'}" for row in base or changed)
    if base:
        print(f"mask_layers: FAIL, {label}: {len(base)} layers below Metal1 differ ({listed}), "
              f"table in {arguments.output}")
        return 1
    print(f"mask_layers: PASS, {label}: {len(changed)} of {len(rows)} layers differ, all in the metal stack"
          f"{f' ({listed})' if changed else ''}, table in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
