#!/usr/bin/env python3
"""Compare a block's LEF abstract with its routed DEF: size, pins, pin layers and shapes, supply straps
and obstructions."""

import argparse
import re
import sys
from pathlib import Path

# DEF orientation as a map of a pin's shape offsets
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def box(layer, x1, y1, x2, y2):
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_lef(path):
    """(size, {pin: (direction, use, {shapes})}, {layer: [obstructions]}) in database units."""
    words = path.read_text().replace(";", " ; ").split()
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "SIZE":
            size = (round(float(words[index + 1]) * 1000), round(float(words[index + 3]) * 1000))
            index += 4
        elif word == "PIN" and pin is None and not in_obs:
            pin = words[index + 1]
            pins[pin] = ["", "SIGNAL", set()]
            index += 2
        elif word == "OBS":
            in_obs = True
            index += 1
        elif word == "END" and pin is not None and words[index + 1] == pin:
            pin = None
            index += 2
        elif word == "END" and in_obs and words[index + 1] == ";":
            in_obs = False
            index += 1
        elif word == "DIRECTION" and pin is not None:
            pins[pin][0] = words[index + 1].lower()
            index += 2
        elif word == "USE" and pin is not None:
            pins[pin][1] = words[index + 1]
            index += 2
        elif word == "LAYER" and (pin is not None or in_obs):
            layer = words[index + 1]
            index += 2
        elif word == "RECT" and (pin is not None or in_obs):
            shape = box(layer, *(round(float(value) * 1000) for value in words[index + 1:index + 5]))
            if in_obs:
                obstructions.setdefault(layer, []).append(shape)
            else:
                pins[pin][2].add(shape)
            index += 5
        else:
            index += 1
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions


def def_sections(path):
    """Statements of the DIEAREA line and of the PINS and SPECIALNETS sections, each as a list of words."""
    sections = {"DIEAREA": [], "PINS": [], "SPECIALNETS": []}
    current = None
    statement = []
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "DIEAREA":
                    sections["DIEAREA"].append(words)
                elif words[0] in ("PINS", "SPECIALNETS"):
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                sections[current].append(statement)
                statement = []
    return sections


def def_pins(statements):
    """{pin: (direction, use, {shapes})} from the PINS section."""
    pins = {}
    for words in statements:
        name = words[1]
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else ""
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = set()
        # one shape list and one placement per PORT
        ports = " ".join(words).split("+ PORT")
        for port in ports[1:] if len(ports) > 1 else ports:
            layers = re.findall(r"\+ LAYER (\S+)(?: \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers:
                continue
            if not placed:
                raise ValueError(f"pin {name} is not placed")
            px, py, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, x1, y1, x2, y2 in layers:
                ax, ay = turn(int(x1), int(y1))
                bx, by = turn(int(x2), int(y2))
                shapes.add(box(layer, px + ax, py + ay, px + bx, py + by))
        pins[name] = (direction, use, shapes)
    return pins


def def_straps(statements, layers):
    """{net: {shapes}} of the special wires on the given layers, vias left out."""
    straps = {}
    for words in statements:
        net = words[1]
        text = " ".join(words)
        for segment in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
            found = re.match(r"(\S+) (\d+)(.*)", segment)
            if not found or found.group(1) not in layers:
                continue
            layer, width, rest = found.group(1), int(found.group(2)), found.group(3)
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
            via = re.sub(r"\( [^)]* \)", " ", rest.split("+ SHAPE")[-1]).split()
            if len(points) != 2 or any(word not in ("STRIPE", "RING", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE")
                                       for word in via[1:] if not word.startswith("+")):
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            half = width // 2
            if y1 == y2:
                shape = box(layer, x1, y1 - half, x2, y1 + half)
            elif x1 == x2:
                shape = box(layer, x1 - half, y1, x1 + half, y2)
            else:
                raise ValueError(f"diagonal wire of {net} on {layer}")
            straps.setdefault(net, set()).add(shape)
        for rect in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            if rect[0] in layers:
                straps.setdefault(net, set()).add(box(rect[0], *(int(value) for value in rect[1:])))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--blocked-up-to", required=True, help="routing layers M1 to this one must be blocked whole")
    parser.add_argument("--supply-layers", nargs="+", required=True, help="layers whose straps are the supply pins")
    arguments = parser.parse_args()

    results = []

    def judge(passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    size, lef_pins, obstructions = read_lef(arguments.lef)
    sections = def_sections(arguments.def_file)
    if len(sections["DIEAREA"]) != 1:
        print(f"ERROR {arguments.def_file}: no single DIEAREA")
        print("lef: 0 passed, 1 failed")
        return 1
    corners = [int(value) for value in re.findall(r"-?\d+", " ".join(sections["DIEAREA"][0]))]
    die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))

    # outline
    judge(die[:2] == (0, 0) and size == (die[2], die[3]),
          f"size {size[0] / 1000:g} x {size[1] / 1000:g} um against the die {die[2] / 1000:g} x {die[3] / 1000:g} um")

    # signal pins
    def_pins_found = def_pins(sections["PINS"])
    signal_lef = {name for name, pin in lef_pins.items() if pin[1] not in ("POWER", "GROUND")}
    signal_def = {name for name, pin in def_pins_found.items() if pin[1] not in ("POWER", "GROUND")}
    for name in sorted(signal_lef ^ signal_def):
        judge(False, f"pin {name} only in the {'LEF' if name in signal_lef else 'DEF'}")
    moved = []
    for name in sorted(signal_lef & signal_def):
        lef_direction, _, lef_shapes = lef_pins[name]
        def_direction, _, def_shapes = def_pins_found[name]
        if lef_direction != def_direction or lef_shapes != def_shapes:
            moved.append(name)
            judge(False, f"pin {name}: LEF {lef_direction} {sorted(lef_shapes)}, DEF {def_direction} {sorted(def_shapes)}")
    judge(not moved and signal_lef == signal_def and bool(signal_lef),
          f"{len(signal_lef & signal_def) - len(moved)} of {len(signal_def)} signal pins with the DEF's direction, "
          f"layer and shape")

    # supply pins
    straps = def_straps(sections["SPECIALNETS"], set(arguments.supply_layers))
    supply_lef = {name for name, pin in lef_pins.items() if pin[1] in ("POWER", "GROUND")}
    supply_def = {name for name, pin in def_pins_found.items() if pin[1] in ("POWER", "GROUND")}
    judge(supply_lef == supply_def and bool(supply_def),
          f"supply pins {' '.join(sorted(supply_lef))} against the DEF's {' '.join(sorted(supply_def))}")
    for name in sorted(supply_def):
        lef_shapes = lef_pins.get(name, ("", "", set()))[2]
        def_shapes = straps.get(name, set())
        counts = " ".join(f"{layer} {sum(1 for shape in def_shapes if shape[0] == layer)}"
                          for layer in arguments.supply_layers)
        judge(lef_shapes == def_shapes and bool(def_shapes),
              f"{name}: {len(lef_shapes)} pin shapes against {len(def_shapes)} straps of the DEF ({counts}), "
              f"{len(lef_shapes - def_shapes)} only in the LEF, {len(def_shapes - lef_shapes)} only in the DEF")

    # obstructions
    top_level = int(arguments.blocked_up_to.lstrip("M"))
    for level in range(1, top_level + 1):
        layer = f"M{level}"
        covered = any(x1 <= die[0] and y1 <= die[1] and x2 >= die[2] and y2 >= die[3]
                      for _, x1, y1, x2, y2 in obstructions.get(layer, []))
        judge(covered, f"{layer} blocked over the die")
    for layer in arguments.supply_layers:
        if int(layer.lstrip("M")) > top_level:
            judge(layer not in obstructions, f"{layer} free of obstructions, for the chip's grid")

    passed = sum(results)
    print(f"lef: {passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
