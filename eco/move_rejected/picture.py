"""Draws the corner of the changed top that holds the change, from its final DEF, as an ImageMagick vector
file: the spare cells that the change uses in red, the free spares in orange, the revision cells in
green, other cells in grey, and the wiring of the touched nets in blue by layer (M1 to M4)."""

import argparse
import re

WIRE_COLOURS = {"M1": "#9ecae1", "M2": "#4292c6", "M3": "#2171b5", "M4": "#08306b"}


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


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.M):
        name, master, x, y = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        nets[match.group(1)] = match.group(2)
    return units, cells, nets


def segments(body, units):
    start = body.find("+ ROUTED")
    if start < 0:
        return
    for part in re.split(r"\+ ROUTED|\n\s*NEW", body[start:]):
        words = part.split()
        if not words or words[0] not in WIRE_COLOURS:
            continue
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part)
        if len(points) < 2:
            continue
        x, y = int(points[0][0]), int(points[0][1])
        for px, py in points[1:]:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            yield words[0], x / units, y / units, nx / units, ny / units
            x, y = nx, ny


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--change", required=True, help="the change's connections (change.tcl)")
    parser.add_argument("--touched", required=True, help="the touched nets, one a line (final step)")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=25.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    size_of = sizes(args.lef)
    units, cells, nets = read_def(args.def_file)
    change = open(args.change).read()
    used = set(re.findall(r"^\s*(u_spare_\w+\.u_\w+)\s+\w+\s+", change, re.M))
    touched = [line.split()[0] for line in open(args.touched) if line.strip()]
    x0, y0, x1, y1 = args.window
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)

    def box(x, y, w, h):
        left = (x - x0) * args.scale
        top = (y1 - y - h) * args.scale
        return f"rectangle {left:.1f} {top:.1f} {left + w * args.scale:.1f} {top + h * args.scale:.1f}"

    lines = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0 0 {width} {height}", "stroke-width 0"]
    counts = {"used": 0, "free": 0, "revision": 0}
    for name, master, x, y in cells:
        if master not in size_of or re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        w, h = size_of[master]
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        if name in used:
            colour = "#d7191c"
            counts["used"] += 1
        elif name.startswith("u_spare_"):
            colour = "#fdae61"
            counts["free"] += 1
        elif name.startswith("u_revision"):
            colour = "#1a9641"
            counts["revision"] += 1
        else:
            colour = "#d9d9d9"
        lines += [f"fill '{colour}'", box(x, y, w, h)]
    lines += ["fill none", "stroke-width 2"]
    drawn = 0
    for net in touched:
        for layer, ax, ay, bx, by in segments(nets.get(net, ""), units):
            lines += [f"stroke '{WIRE_COLOURS[layer]}'",
                      f"line {(ax - x0) * args.scale:.1f} {(y1 - ay) * args.scale:.1f} {(bx - x0) * args.scale:.1f} {(y1 - by) * args.scale:.1f}"]
            drawn += 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.output}: {counts['used']} used spares, {counts['free']} free spares, {counts['revision']} revision cells, "
          f"{drawn} wire segments of {len(touched)} touched nets")


if __name__ == "__main__":
    main()
