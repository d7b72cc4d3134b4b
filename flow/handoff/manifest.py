#!/usr/bin/env python3
"""Write the manifest of the hand-off folder: every view with its SHA-256, the commit, the databases
read and the closing line of every check."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

KINDS = [
    ("_pins.csv", "pin map"), ("_masks.txt", "masks changed against release 1.3"), ("_slow.lib", "Liberty SS"),
    ("_typical.lib", "Liberty TT"), ("_fast.lib", "Liberty FF"), ("_func_slow.sdc", "SDC func SS"), ("_func_fast.sdc", "SDC func FF"),
    ("_shift_slow.sdc", "SDC shift SS"), ("_shift_fast.sdc", "SDC shift FF"), (".gds", "GDS"),
    (".lef", "LEF abstract"), (".v", "Verilog netlist"), (".spef", "SPEF"),
]

NOTES = """\
Notes
-----
SPEF: the flow extracts one parasitic corner (the kit's RC rules, rcx_patterns.rules), and
sign-off reads that one file at SS and FF. There is no corner-specific SPEF.
SRAMs: fakeregfile_128x64 and fakeram_256x64 have the kit's Liberty at one (typical) corner. It is
used at SS, TT and FF alike, with twice the on-chip variation derate in the constraints, so top
figures on paths through the SRAMs are estimates. The SRAMs have no layout: their LEF outlines
stand in the top's GDS (the merge allows empty fake.* cells).
rls_top Liberty: written from the routed top with each tile as its own Liberty view and the SRAMs
as above, one corner per session. The minimum period on clk covers the top's own register paths;
the tiles' own minimum period is in rls_tile's Liberty and stays in force.
rls_top LEF: M1 to M7 are blocked over the die, and the VDD and VSS straps on M8 and M9 are the
supply pins.
SDC: one file for each level, mode and corner (_slow for SS, _fast for FF), which sources nothing
and can be read on its own. Each port budget is written out with its clock, its reference pin and
its value. The project's constraints take the reference at each corner from the register nearest
the mean clock arrival, through the sign-off command's procedures (/opt/signoff/sdc.tcl), and that
register can differ between SS and FF. Each delivered file names the register taken at its own
corner on this layout and holds at that corner only. The sdc check times each file at its corner
beside the project's constraints and compares the slack of every port and path group within 1 ps.
Netlists: rls_tile.v and rls_top.v are the routed netlists with fillers and taps; the top holds the
tiles and SRAMs as instances.
"""


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def kind_of(name):
    for suffix, kind in KINDS:
        if name.endswith(suffix):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--sources", type=Path, required=True, help="sha256sum list of the databases read")
    parser.add_argument("--checks", nargs="*", default=[], type=Path, help="check logs, each with a closing count")
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = ["Jatropha-RLS hand-off views", "", f"commit {commit}"]
    if changed:
        lines.append(f"working tree dirty: {len(changed)} paths differ from the commit")
        lines.extend(f"  {line}" for line in changed)
    else:
        lines.append("working tree clean")

    lines += ["", "Views", "-----", f"{'level':<9} {'view':<16} {'file':<34} sha256"]
    missing = []
    for level in arguments.levels:
        folder = arguments.out / level
        files = sorted(folder.iterdir()) if folder.is_dir() else []
        if not files:
            missing.append(level)
        for path in files:
            kind = kind_of(path.name)
            if kind is None:
                missing.append(str(path))
                continue
            lines.append(f"{level:<9} {kind:<16} {str(path.relative_to(arguments.out)):<34} {sha256(path)}")

    lines += ["", "Databases read", "--------------"]
    lines += arguments.sources.read_text().splitlines()

    lines += ["", "Checks", "------"]
    failed = 0
    for log in arguments.checks:
        closing = [line for line in log.read_text().splitlines() if ": " in line and " passed, " in line] \
            if log.is_file() else []
        if not closing or not closing[-1].rstrip().endswith(" 0 failed"):
            failed += 1
        lines.append(f"{str(log.relative_to(arguments.out)):<44} {closing[-1] if closing else 'no result'}")

    lines += ["", NOTES]
    (arguments.out / "MANIFEST").write_text("\n".join(lines))
    for item in missing:
        print(f"ERROR no view in {item}" if "/" not in item else f"ERROR unknown file {item}")
    print(f"manifest {arguments.out / 'MANIFEST'}: {len(arguments.checks) - failed} checks passed, {failed} failed")
    return 0 if not failed and not missing else 1


if __name__ == "__main__":
    sys.exit(main())
