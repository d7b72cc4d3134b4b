#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


# {(kind, name): (setup, hold)} with None for a figure without a path
def figures(path):
    found = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[0] not in ("port", "group"):
            raise ValueError(f"{path}: can't read '{line}'")
        found[(words[0], words[1])] = tuple(None if word == "none" else float(word) for word in words[2:])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="ps")
    arguments = parser.parse_args()

    passed = failed = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            label = f"{mode} {CORNER_NAMES[corner]}"
            sides = {}
            for side in ("project", "delivered"):
                path = arguments.results / f"{side}_{mode}_{corner}" / "figures.txt"
                try:
                    sides[side] = figures(path)
                except (OSError, ValueError) as problem:
                    print(f"FAIL {label}: the session of the {side} constraints gave no figures ({problem})")
                    failed += 1
            if len(sides) != 2:
                continue

            largest = (0.0, "none")
            for key in sorted(set(sides["project"]) | set(sides["delivered"])):
                name = " ".join(key)
                if key not in sides["project"] or key not in sides["delivered"]:
                    missing = "project" if key not in sides["project"] else "delivered"
                    print(f"FAIL {label} {name}: missing from the {missing} constraints' figures")
                    failed += 1
                    continue
                for check, project, delivered in zip(("setup", "hold"), sides["project"][key], sides["delivered"][key]):
                    if project is None and delivered is None:
                        passed += 1
                    elif project is None or delivered is None:
                        having = "project's" if delivered is None else "delivered"
                        print(f"FAIL {label} {name} {check}: only the {having} constraints give it a path")
                        failed += 1
                    else:
                        difference = abs(project - delivered)
                        if difference > largest[0]:
                            largest = (difference, f"{name} {check}")
                        if difference > arguments.limit:
                            print(f"FAIL {label} {name} {check}: {project:.3f} ps with the project's constraints, "
                                  f"{delivered:.3f} ps with the delivered ones, {difference:.3f} ps apart")
                            failed += 1
                        else:
                            passed += 1
            print(f"{label}: {len(sides['project'])} rows, largest difference {largest[0]:.3f} ps ({largest[1]})")

    print(f"sdc: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
