#!/usr/bin/env python3
"""Copy a LEF with the shapes of one pin moved by a fixed distance along x and y."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, default=0.0, help="in um")
    parser.add_argument("--dy", type=float, default=0.0, help="in um")
    arguments = parser.parse_args()

    inside = False
    moved = 0
    lines = []
    for line in arguments.source.read_text().splitlines():
        words = line.split()
        if words[:2] == ["PIN", arguments.pin]:
            inside = True
        elif words[:2] == ["END", arguments.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            indent = re.match(r"\s*", line).group(0)
            line = (f"{indent}RECT  {x1 + arguments.dx:g} {y1 + arguments.dy:g} "
                    f"{x2 + arguments.dx:g} {y2 + arguments.dy:g} ;")
            moved += 1
        lines.append(line)
    if not moved:
        print(f"no shape of {arguments.pin} in {arguments.source}", file=sys.stderr)
        return 1
    arguments.target.write_text("\n".join(lines) + "\n")
    print(f"{arguments.target}: {moved} shapes of {arguments.pin} moved by ({arguments.dx:g}, {arguments.dy:g}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
