"""Draws a level's cells from a DEF as an ImageMagick vector file: the spare and revision cells in red,
the macros outlined, the other cells in grey, and fillers, taps and decaps left out. The layout tool
draws pictures only of whole layers, where the spare cells are lost among the wires."""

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
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=10.0, help="pixels per micron")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    size_of = sizes(args.lef)
    cells = components(args.def_file)
    spare = re.compile(r"^(u_spare_|u_revision[./])")
    x1 = max(x + size_of[master][0] for name, master, x, y, orient in cells if master in size_of)
    y1 = max(y + size_of[master][1] for name, master, x, y, orient in cells if master in size_of)
    width = int(x1 * args.scale)
    height = int(y1 * args.scale)
    drawn = {"spare": 0, "other": 0, "macro": 0}
    lines = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0 0 {width} {height}", "stroke-width 1"]
    spares = []
    for name, master, x, y, orient in cells:
        if master not in size_of:
            raise SystemExit(f"ERROR no size for {master} in the LEFs")
        if re.search(r"FILLER|TAPCELL|DECAP", master):
            continue
        cell_width, cell_height = size_of[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = x * args.scale
        right = (x + cell_width) * args.scale
        top = height - (y + cell_height) * args.scale
        bottom = height - y * args.scale
        if cell_height > 1.0:
            drawn["macro"] += 1
            lines.append(f"fill none stroke #404040 rectangle {left:.1f} {top:.1f} {right:.1f} {bottom:.1f}")
        elif spare.match(name):
            drawn["spare"] += 1
            spares.append(f"fill #d62728 stroke #d62728 rectangle {left:.1f} {top:.1f} {right:.1f} {bottom:.1f}")
        else:
            drawn["other"] += 1
            lines.append(f"fill #d0d0d0 stroke none rectangle {left:.1f} {top:.1f} {right:.1f} {bottom:.1f}")
    lines.extend(spares)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.output}: {drawn['spare']} spare and revision cells, {drawn['other']} other cells, "
          f"{drawn['macro']} macros, {x1:.1f} x {y1:.1f} um")


if __name__ == "__main__":
    main()
