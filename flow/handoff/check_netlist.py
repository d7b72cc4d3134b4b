#!/usr/bin/env python3
"""Check that a routed netlist holds its one module, with the macros as instances of the expected count."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instances", nargs="*", default=[], metavar="MASTER=COUNT")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.MULTILINE)
    masters = Counter(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.MULTILINE))
    masters.pop("module", None)

    results = []

    def judge(passed, line):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {line}")

    judge(modules == [arguments.top], f"modules {' '.join(modules) or 'none'}, expected {arguments.top} alone")
    for item in arguments.instances:
        master, count = item.split("=")
        judge(masters.get(master, 0) == int(count), f"{masters.get(master, 0)} instances of {master}, expected {count}")
    judge(sum(masters.values()) > 0, f"{sum(masters.values())} instances in all")

    passed = sum(results)
    print(f"netlist: {passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
