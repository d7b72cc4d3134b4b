"""Cell estimate of the ECO: the cell and register counts and the cell area of the module synthesized
before and after the patches, from the synthesis reports, and their differences."""

import argparse
import os
import re

FIGURES = ("cells", "registers", "area")


def figures(folder):
    path = os.path.join(folder, "results.txt")
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(cells|registers|area) ([0-9.]+)$", line.strip())
            if match:
                values[match.group(1)] = float(match.group(2))
    missing = [name for name in FIGURES if name not in values]
    if missing:
        raise SystemExit(f"ERROR {path} has no {' or '.join(missing)} line")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    before = figures(args.before)
    after = figures(args.after)
    lines = [f"{'figure':<10} {'release 1.1':>12} {'patched':>12} {'added':>12}"]
    for name in FIGURES:
        form = "{:>12.3f}" if name == "area" else "{:>12.0f}"
        lines.append(f"{name:<10} " + " ".join(form.format(value) for value in
                                                (before[name], after[name], after[name] - before[name])))
    lines.append(f"estimate_cells {after['cells'] - before['cells']:.0f}")
    lines.append(f"estimate_registers {after['registers'] - before['registers']:.0f}")
    lines.append(f"estimate_area_um2 {after['area'] - before['area']:.3f}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
