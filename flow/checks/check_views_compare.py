#!/usr/bin/env python3
"""Compare the port slacks of a routed level with those of its Liberty views, corner by corner."""

import argparse
import re
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
FIGURES = {"input": ("setup", "hold"), "output": ("setup", "hold"), "clock": ("period", "pulse width")}


def read_figures(path):
    """{port: (direction, {figure: value or None})} from one side's file; raises on any odd line."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[1] not in FIGURES:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        port, direction, first, second = words
        values = []
        for word in (first, second):
            if word == "none":
                values.append(None)
            else:
                try:
                    values.append(float(word))
                except ValueError:
                    raise ValueError(f"{path}:{number}: unparsed figure {word!r}") from None
        if port in ports:
            raise ValueError(f"{path}:{number}: {port} given twice")
        ports[port] = (direction, dict(zip(FIGURES[direction], values)))
    if not ports:
        raise ValueError(f"{path} holds no port")
    return ports


def group_of(port):
    return re.sub(r"\[[0-9]+\]$", "", port)


def text(value):
    return "none" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference that passes, in ps")
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--design", default="tile", help="name of the routed level in the messages")
    arguments = parser.parse_args()

    rows = []
    errors = []
    for corner in arguments.corners:
        try:
            routed = read_figures(arguments.results / f"routed_{corner}" / "figures.txt")
            view = read_figures(arguments.results / f"view_{corner}" / "figures.txt")
        except ValueError as error:
            errors.append(str(error))
            continue
        for port in sorted(set(routed) | set(view)):
            if port not in view or port not in routed:
                errors.append(f"{CORNER_NAMES.get(corner, corner)}: {port} only on the "
                              f"{'routed ' + arguments.design if port in routed else 'view'}")
                continue
            direction, figures = routed[port]
            if view[port][0] != direction:
                errors.append(f"{CORNER_NAMES.get(corner, corner)}: {port} is {direction} on the routed "
                              f"{arguments.design} and {view[port][0]} in the view")
                continue
            for figure, a in figures.items():
                b = view[port][1][figure]
                if a is None and b is None:
                    difference, passed = None, True
                elif a is None or b is None:
                    difference, passed = None, False
                else:
                    difference = b - a
                    passed = abs(difference) <= arguments.limit
                rows.append((port, CORNER_NAMES.get(corner, corner), figure, a, b, difference, passed))

    # every port, to the table file
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    header = f"{'port':<22} {'corner':<6} {'figure':<11} {'routed':>9} {'view':>9} {'diff':>8}  result"
    with arguments.table.open("w") as table:
        table.write(f"slack in ps, routed {arguments.design} on its extracted parasitics (A) against its view (B), "
                    f"limit {arguments.limit:g} ps\n")
        table.write(header + "\n")
        for port, corner, figure, a, b, difference, passed in rows:
            table.write(f"{port:<22} {corner:<6} {figure:<11} {text(a):>9} {text(b):>9} {text(difference):>8}  "
                        f"{'PASS' if passed else 'FAIL'}\n")
        for error in errors:
            table.write(f"ERROR {error}\n")

    # the port groups, each with its largest difference
    groups = {}
    for row in rows:
        key = (group_of(row[0]), row[1], row[2])
        worst = groups.get(key)
        size = float("inf") if row[5] is None and not row[6] else abs(row[5] or 0.0)
        if worst is None or size > worst[0]:
            groups[key] = (size, row)
    print(f"{'port group (worst port)':<34} {'corner':<6} {'figure':<11} {'routed':>9} {'view':>9} {'diff':>8}  result")
    for (group, corner, figure), (size, row) in groups.items():
        port, _, _, a, b, difference, _ = row
        count = [r for r in rows if group_of(r[0]) == group and r[1] == corner and r[2] == figure]
        failed = sum(1 for r in count if not r[6])
        label = f"{group} ({port})" if port != group else group
        result = "PASS" if not failed else f"FAIL ({failed} of {len(count)})"
        print(f"{label:<34} {corner:<6} {figure:<11} {text(a):>9} {text(b):>9} {text(difference):>8}  {result}")
    for error in errors:
        print(f"ERROR {error}")
    print(f"table of every port in {arguments.table}")

    passed = sum(1 for row in rows if row[6])
    failed = len(rows) - passed + len(errors)
    print(f"views: {passed} passed, {failed} failed")
    return 0 if failed == 0 and rows else 1


if __name__ == "__main__":
    sys.exit(main())
