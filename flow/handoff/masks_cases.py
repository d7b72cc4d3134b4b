"""Writes the bad and good cases of the mask list's self-test into a folder: a small block (base.gds)
with a cell placed twice, a routing via and boxes on M1, M3 and M5, and copies of it with a box added on
M5 (bad_m5.gds), with a box added on M3 (good_m3.gds), and with one placement moved (bad_placement.gds)."""

import argparse
import os

import klayout.db as db

LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "M3": (30, 0), "M5": (50, 0)}


def block(extra_box=None, moved=False):
    layout = db.Layout()
    layout.dbu = 0.00025
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}
    top = layout.create_cell("block")
    cell = layout.create_cell("CELL")
    cell.shapes(index["M1"]).insert(db.DBox(0, 0, 0.2, 1))
    via = layout.create_cell("VIA_VIA12")
    via.shapes(index["M1"]).insert(db.DBox(-0.02, -0.02, 0.02, 0.02))
    via.shapes(index["V1"]).insert(db.DBox(-0.01, -0.01, 0.01, 0.01))
    via.shapes(index["M2"]).insert(db.DBox(-0.02, -0.02, 0.02, 0.02))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(1.0, 0.0)))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(2.0 + (0.5 if moved else 0.0), 0.0)))
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(1.1, 0.5)))
    top.shapes(index["M3"]).insert(db.DBox(0, 2, 3, 2.1))
    top.shapes(index["M5"]).insert(db.DBox(0, 3, 3, 3.1))
    if extra_box:
        name, box = extra_box
        top.shapes(index[name]).insert(db.DBox(*box))
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    block().write(os.path.join(args.folder, "base.gds"))
    block(("M5", (0, 4, 1, 4.1))).write(os.path.join(args.folder, "bad_m5.gds"))
    block(("M3", (0, 4, 1, 4.1))).write(os.path.join(args.folder, "good_m3.gds"))
    block(moved=True).write(os.path.join(args.folder, "bad_placement.gds"))
    print(f"mask list cases in {args.folder}")


if __name__ == "__main__":
    main()
