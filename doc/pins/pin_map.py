#!/usr/bin/env python3
"""Write the pin map of a block from its LEF: edge, layer, offset along the edge and width of each signal pin."""

import argparse
import csv
import sys
from pathlib import Path

EDGES = ("west", "south", "east", "north")
OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}


def read_lef(path):
    """(width, height, {pin: (direction, use, [(layer, x1, y1, x2, y2)])}) in database units of 1 nm."""
    words = path.read_text().replace(";", " ; ").split()
    size = None
    pins = {}
    pin = None
    layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "SIZE":
            size = (round(float(words[index + 1]) * 1000), round(float(words[index + 3]) * 1000))
            index += 4
        elif word == "PIN" and pin is None:
            pin = words[index + 1]
            pins[pin] = ["", "SIGNAL", []]
            index += 2
        elif word == "END" and pin is not None and words[index + 1] == pin:
            pin = None
            index += 2
        elif pin is not None and word == "DIRECTION":
            pins[pin][0] = words[index + 1].lower()
            index += 2
        elif pin is not None and word == "USE":
            pins[pin][1] = words[index + 1]
            index += 2
        elif pin is not None and word == "LAYER":
            layer = words[index + 1]
            index += 2
        elif pin is not None and word == "RECT":
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[index + 1:index + 5])
            pins[pin][2].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 5
        else:
            index += 1
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN")
    return size[0], size[1], pins


def edge_of(rect, width, height):
    _, x1, y1, x2, y2 = rect
    touched = [edge for edge, at in (("west", x1 <= 0), ("south", y1 <= 0), ("east", x2 >= width),
                                     ("north", y2 >= height)) if at]
    return touched[0] if len(touched) == 1 else None


def micron(value):
    return f"{value / 1000:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--pair", action="append", default=[], metavar="IN:OUT",
                        help="name prefixes of pins that must face each other, such as chain_in_:chain_out_")
    arguments = parser.parse_args()

    width, height, pins = read_lef(arguments.lef)
    rows = {}
    errors = []
    for name, (direction, use, rects) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if len(rects) != 1:
            errors.append(f"{name} has {len(rects)} shapes")
            continue
        rect = rects[0]
        edge = edge_of(rect, width, height)
        if edge is None:
            errors.append(f"{name} does not sit on exactly one edge")
            continue
        layer, x1, y1, x2, y2 = rect
        if edge in ("west", "east"):
            offset, extent = (y1 + y2) / 2, y2 - y1
        else:
            offset, extent = (x1 + x2) / 2, x2 - x1
        rows[name] = {"pin": name, "direction": direction, "edge": edge, "layer": layer,
                      "offset_um": micron(offset), "width_um": micron(extent), "partner": ""}

    # facing pins
    for pair in arguments.pair:
        first, second = pair.split(":")
        members = [name for name in rows if name.startswith(first)]
        if not members:
            errors.append(f"no pin starts with {first}")
        for name in members:
            other = second + name[len(first):]
            if other not in rows:
                errors.append(f"{name} has no {other}")
                continue
            a, b = rows[name], rows[other]
            if b["edge"] != OPPOSITE[a["edge"]] or any(a[key] != b[key] for key in ("layer", "offset_um", "width_um")):
                errors.append(f"{name} ({a['edge']} {a['layer']} {a['offset_um']}) and {other} "
                              f"({b['edge']} {b['layer']} {b['offset_um']}) do not face each other")
                continue
            a["partner"], b["partner"] = other, name

    if errors:
        for error in errors:
            print(f"ERROR {error}")
        print(f"pin map of {arguments.lef}: {len(errors)} errors")
        return 1

    fields = ["pin", "direction", "edge", "layer", "offset_um", "width_um"] + (["partner"] if arguments.pair else [])
    ordered = sorted(rows.values(), key=lambda row: (EDGES.index(row["edge"]), float(row["offset_um"]), row["pin"]))
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with arguments.output.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(ordered)
    paired = sum(1 for row in ordered if row["partner"])
    print(f"pin map of {arguments.lef}: {len(ordered)} pins" + (f", {paired} facing their partners" if paired else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
