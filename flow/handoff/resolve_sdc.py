#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class Unresolved(Exception):
    pass


# {clock: register clock pin} that the project's constraints took in the session
def references(folder):
    path = folder / "references.txt"
    if not path.is_file():
        raise Unresolved(f"{path} is missing")
    taken = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise Unresolved(f"{path}: can't read '{line}'")
        taken[words[0]] = words[1]
    return taken


def resolve(text, corner, folder):
    taken = references(folder)
    values = {}
    written = []
    note_at = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            written.append(line)
            continue
        if re.match(r"source\s", stripped):
            note_at = len(written)
            continue

        match = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", stripped)
        if match:
            clock = match[2]
            if clock not in taken:
                raise Unresolved(f"no reference register of {clock} in {folder}")
            pin = taken[clock]
            if re.search(r"[{}\\\s]", pin):
                raise Unresolved(f"the reference pin {pin} can't be written in braces")
            values[match[1]] = f"-clock {clock} -reference_pin [get_pins {{{pin}}}]"
            print(f"reference of {clock} at {CORNER_NAMES[corner]}: {pin}")
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\[.*\])", stripped)
        if match:
            values[match[1]] = match[2]
            continue

        for name in re.findall(r"\$(\w+)", line.replace("{*}", "")):
            if name not in values:
                raise Unresolved(f"line {number}: ${name} is not set in the file")
        if re.search(r"\{\*\}(?!\$)|mean_arrival|mean_clock", line):
            raise Unresolved(f"line {number}: can't resolve '{stripped}'")
        written.append(re.sub(r"(\{\*\})?\$(\w+)\b", lambda use: values[use[2]], line))

    if note_at is not None:
        written[note_at:note_at] = [
            "# Each budget counts from the mean clock arrival at the block's registers. The block's own",
            "# constraints take at each corner the register nearest the mean, which can differ between corners,",
            f"# so this file holds at {CORNER_NAMES[corner]} only and names for each clock the register taken there",
            "# on this layout.",
        ]
    return "\n".join(written) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("constraints", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--session", required=True, metavar="CORNER=FOLDER",
                        help="the timing session of the constraints at the corner of the output")
    arguments = parser.parse_args()

    corner, _, folder = arguments.session.partition("=")
    if corner not in CORNER_NAMES or not folder:
        parser.error(f"--session takes CORNER=FOLDER with a corner of {', '.join(CORNER_NAMES)}")

    try:
        text = resolve(arguments.constraints.read_text(), corner, Path(folder))
    except Unresolved as problem:
        print(f"ERROR {arguments.constraints}: {problem}")
        return 1
    arguments.output.write_text(text)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
