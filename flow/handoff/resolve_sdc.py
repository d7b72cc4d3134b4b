#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class Unresolved(Exception):
    pass


def rows(path, width):
    if not path.is_file():
        raise Unresolved(f"{path} is missing")
    found = []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != width:
            raise Unresolved(f"{path}: can't read '{line}'")
        found.append(words)
    return found


# The pin of the clock tree whose early and late arrivals at every corner lie nearest those of the
# register that the project's constraints take at that corner.
def reference(clock, sessions):
    targets = {}
    arrivals = {}
    for corner, folder in sessions.items():
        taken = {name: pin for name, pin in rows(folder / "references.txt", 2)}
        if clock not in taken:
            raise Unresolved(f"no reference register of {clock} in {folder}")
        tree = {pin: (float(early), float(late)) for name, pin, early, late in rows(folder / "tree.txt", 4)
                if name == clock}
        if taken[clock] not in tree:
            raise Unresolved(f"{taken[clock]} is not in the clock tree of {clock} in {folder}")
        targets[corner] = (taken[clock], tree[taken[clock]])
        for pin, times in tree.items():
            arrivals.setdefault(pin, {})[corner] = times

    ranked = []
    for pin, times in arrivals.items():
        if len(times) != len(sessions):
            continue
        gap = max(abs(time - target) for corner in sessions
                  for time, target in zip(times[corner], targets[corner][1]))
        ranked.append((gap, pin))
    gap, pin = min(ranked)
    if re.search(r"[{}\\\s]", pin):
        raise Unresolved(f"the reference pin {pin} can't be written in braces")
    taken = ", ".join(f"{targets[corner][0]} at {CORNER_NAMES[corner]}" for corner in sessions)
    print(f"reference of {clock}: {pin}, within {gap:.3f} ps of {taken}")
    return pin, gap


def resolve(text, sessions):
    values = {}
    gaps = []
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
            pin, gap = reference(match[2], sessions)
            values[match[1]] = f"-clock {match[2]} -reference_pin [get_pins {{{pin}}}]"
            gaps.append(f"{match[2]} within {gap:.2f} ps")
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
        corners = " and ".join(CORNER_NAMES[corner] for corner in sessions)
        written[note_at:note_at] = [
            "# Each budget counts from the mean clock arrival at the block's registers. The block's own",
            "# constraints take it at each corner from the register nearest the mean, which can differ between",
            "# corners, so each clock's reference pin below is the pin of this layout's clock tree whose early",
            f"# and late arrivals at {corners} come nearest to that register's ({', '.join(gaps)}).",
        ]
    return "\n".join(written) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("constraints", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--session", action="append", required=True, metavar="CORNER=FOLDER",
                        help="a timing session of the constraints at one corner")
    arguments = parser.parse_args()

    sessions = {}
    for item in arguments.session:
        corner, _, folder = item.partition("=")
        if corner not in CORNER_NAMES or not folder:
            parser.error(f"--session takes CORNER=FOLDER with a corner of {', '.join(CORNER_NAMES)}")
        sessions[corner] = Path(folder)

    try:
        text = resolve(arguments.constraints.read_text(), sessions)
    except Unresolved as problem:
        print(f"ERROR {arguments.constraints}: {problem}")
        return 1
    arguments.output.write_text(text)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
