"""Three small layouts of one block for the mask-layer check, and a cut-off copy of one."""

import sys

import klayout.db as db

ACTIVE, GATE, NSELECT, V0, M1, M2, V1, M4_LABEL = (11, 0), (7, 0), (12, 0), (18, 0), (19, 0), (20, 0), (21, 0), (40, 2)


def write(path, wire_x, via, label, cell_x, nselect):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case")

    # A cell with its base layers, placed twice
    cell = layout.create_cell("inverter")
    for layer, box in ((ACTIVE, (0, 0, 400, 800)), (GATE, (180, -40, 220, 840)), (V0, (80, 80, 120, 120)),
                       (M1, (60, 60, 140, 700))):
        cell.shapes(layout.layer(*layer)).insert(db.Box(*box))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(cell_x, 0)))

    # Routing and a pin label
    top.shapes(layout.layer(*M2)).insert(db.Box(wire_x, 600, wire_x + 2000, 680))
    for x in via:
        top.shapes(layout.layer(*V1)).insert(db.Box(x, 610, x + 60, 670))
    top.shapes(layout.layer(*M4_LABEL)).insert(db.Text(label, db.Trans(1000, 1000)))
    if nselect:
        top.shapes(layout.layer(*NSELECT)).insert(db.Box(0, 0, 4000, 800))

    layout.write(path)


def main():
    folder = sys.argv[1]
    write(f"{folder}/old.gds", 0, [100], "clk", 2000, False)

    # The same block with a wire moved, a via added and a label renamed
    write(f"{folder}/metal.gds", 40, [100, 1500], "clk_in", 2000, False)

    # The metal change, the second cell moved by 54 nm and an implant added
    write(f"{folder}/base.gds", 40, [100, 1500], "clk_in", 2216, True)

    with open(f"{folder}/base.gds", "rb") as whole, open(f"{folder}/cut.gds", "wb") as cut:
        cut.write(whole.read()[:300])
    return 0


if __name__ == "__main__":
    sys.exit(main())
