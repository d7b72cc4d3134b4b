"""Draws the cells around those that an ECO added, from a DEF, as an ImageMagick vector file: the added
cells in red, the other cells in grey, fillers, taps and decaps left out. The added cells are those listed in the ECO's
added.txt. The layout tool draws pictures only of whole layers, where the ECO's few cells are lost
among the wires."""

import argparse
import re


def sizes(lef_files):
    found = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    found[macro] = (float(words[1]), float(words[3]))
    return found


def components(def_file):
    units = 1000.0
    cells = []
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--added", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=8.0, help="microns drawn around the added cells")
    parser.add_argument("--scale", type=float, default=25.0, help="pixels per micron")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.added) as handle:
        added = {line.split()[0].replace("\\", "") for line in handle if line.strip()}
    size_of = sizes(args.lef)
    cells = components(args.def_file)
    places = [(x, y) for name, master, x, y, orient in cells if name in added]
    if len(places) != len(added):
        raise SystemExit(f"ERROR {len(added) - len(places)} added cells are not placed in {args.def_file}")
    x0 = max(0.0, min(x for x, y in places) - args.margin)
    y0 = max(0.0, min(y for x, y in places) - args.margin)
    x1 = max(x for x, y in places) + args.margin
    y1 = max(y for x, y in places) + args.margin
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    drawn = {"added": 0, "other": 0}
    lines = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0 0 {width} {height}", "stroke black",
             "stroke-width 1"]
    for name, master, x, y, orient in cells:
        if master not in size_of:
            raise SystemExit(f"ERROR no size for {master} in the LEFs")
        if re.search(r"FILLER|TAPCELL|DECAP", master):
            continue
        cell_width, cell_height = size_of[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if x + cell_width < x0 or x > x1 or y + cell_height < y0 or y > y1:
            continue
        kind = "added" if name in added else "other"
        drawn[kind] += 1
        colour = "#d62728" if kind == "added" else "#c8c8c8"
        left = (x - x0) * args.scale
        right = (x + cell_width - x0) * args.scale
        top = height - (y + cell_height - y0) * args.scale
        bottom = height - (y - y0) * args.scale
        lines.append(f"fill {colour} rectangle {left:.1f} {top:.1f} {right:.1f} {bottom:.1f}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.output}: {drawn['added']} added and {drawn['other']} other cells in x {x0:.1f} to {x1:.1f} um, "
          f"y {y0:.1f} to {y1:.1f} um")


if __name__ == "__main__":
    main()
