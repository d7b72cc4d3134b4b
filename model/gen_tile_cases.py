#!/usr/bin/env python3
"""Writes the tile testbench vectors, tests/cases/tile/*.hex, from the reference model.

Every line after the comments is one record of 20 hex digits:
kind[79:76], edge[75:52], op[51:48], tag[47:36], data[35:0].
"""

import argparse
import copy
import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from rls_model import (OP_DRAIN, OP_ENTRY, OP_FLUSH, OP_INIT, OP_LOAD, OP_UPDATE, Item, Tile,  # noqa: E402
                       element_item, entry_item, pack_element)
from rls_model.arith import MICRO_ROTATIONS, OverflowMonitor  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
OUTPUT = ROOT / "tests" / "cases" / "tile"
COMMAND = "python3 model/gen_tile_cases.py"

KIND_HEADER = 1
KIND_DRIVE = 2
KIND_EXPECT = 3
KIND_RESET = 4
KIND_OPTIONAL = 5
KIND_END = 15

RECORD_LIMIT = 16384
G_START = (32768, 0)
FLUSH_UNIT = (1024, 0)
DESIRED_LIMIT = 945


def used_entries(tile):
    return 35 - 4 * tile


class Case:
    """Traffic into u_tile_0 of a chain of tiles 0..t, recorded at the pins of tile t."""

    def __init__(self, name, tile, seed, parity=0, reset_length=8, m=MICRO_ROTATIONS):
        self.name = name
        self.tile = tile
        self.m = m
        self.rng = random.Random(seed)
        self.monitor = OverflowMonitor()
        self.tiles = [Tile(index, m, self.monitor) for index in range(tile + 1)]
        self.records = []
        self.edge = None
        self.parity = parity
        self.last_vector = None
        self.last_element = None
        self.last_item = None
        self.drain_free = None
        self.resets = []
        self.reset(reset_length)

    # scheduling at u_tile_0

    def align(self, edge):
        return edge if (edge - self.parity) % 2 == 0 else edge + 1

    def earliest(self, engine):
        m = self.m
        t = self.tile
        edge = self.edge
        if self.last_item is not None:
            edge = max(edge, self.last_item + 2)
        if engine and self.last_vector is not None:
            edge = max(edge, self.last_vector + 2 * m + 8)
        if not engine and self.last_element is not None:
            edge = max(edge, self.last_element + (t + 1) * (4 * m + 4) - 2 * t)
        if self.drain_free is not None:
            edge = max(edge, self.drain_free(engine))
        return self.align(edge)

    def send(self, edge, item):
        """Passes one item through tiles 0..t at its edge and records the pins of tile t."""
        items = [(edge, item)]
        for index, tile in enumerate(self.tiles):
            if index == self.tile:
                for arrival, arriving in items:
                    self.record(KIND_DRIVE, arrival, arriving)
            produced = tile.run(items)
            items = [(out_edge + 1, out_item) for out_edge, out_item in produced]
        for capture, produced_item in items:
            self.record(KIND_EXPECT, capture, produced_item)
        self.last_item = edge

    def vector(self, op, elements, k=None, ks=None, gap=None):
        if ks is None:
            ks = [k] * 19
        first = self.earliest(True)
        if gap is not None:
            first = self.align(max(first, self.last_vector + gap if self.last_vector is not None else first))
        for column in range(19):
            self.send(first + 2 * column, element_item(op, ks[column], column, elements[column]))
        self.last_vector = first
        self.last_element = first + 36
        self.drain_free = None
        return first

    def item(self, item, delay=0):
        edge = self.align(self.earliest(False) + delay)
        self.send(edge, item)
        if item.op == OP_DRAIN:
            self.schedule_drain(edge)
        return edge

    def schedule_drain(self, edge):
        m = self.m
        token_out = []
        arrival = edge
        for index in range(self.tile + 1):
            out = arrival + 2 * used_entries(index) + 1
            token_out.append(out)
            arrival = out + 1

        def free(engine):
            delay = 4 * m + 4 if engine else 2
            return max(out + 1 - index * delay for index, out in enumerate(token_out))

        self.drain_free = free

    # resets

    def reset(self, length):
        """rst_n low for length edges from edge 0."""
        self.resets.append((0, length))
        self.record(KIND_RESET, 0, Item(0, 0, (length, 0)))
        self.edge = self.align(length + 1)

    def reset_now(self, edge, length):
        """rst_n low for length edges from edge, in the middle of traffic; what is in flight is lost."""
        self.resets.append((edge, length))
        self.record(KIND_RESET, edge, Item(0, 0, (length, 0)))
        self.cut_outputs(edge)
        self.records = [r for r in self.records if not (r[0] == KIND_DRIVE and r[1] >= edge)]
        for drive_edge in range(edge + 1, edge + length - 1, 2):
            self.record(KIND_DRIVE, drive_edge, self.garbage_item())
        self.edge = self.align(edge + length + 1)
        self.last_vector = None
        self.last_element = None
        self.last_item = None
        self.drain_free = None

    def cut_outputs(self, start):
        kept = []
        for record in self.records:
            kind, edge = record[0], record[1]
            if kind == KIND_EXPECT and edge == start + 1:
                kept.append((KIND_OPTIONAL,) + record[1:])
            elif kind == KIND_EXPECT and edge > start + 1:
                continue
            else:
                kept.append(record)
        self.records = kept

    def garbage_item(self):
        op = self.rng.choice([OP_UPDATE, OP_FLUSH, OP_INIT, OP_DRAIN, OP_LOAD])
        tag = self.rng.randrange(512) if op != OP_UPDATE else (4 << 5) | (2 * self.tile)
        data = (self.rng.randint(-131072, 131071), self.rng.randint(-131072, 131071))
        return Item(op, tag, data)

    # records

    def record(self, kind, edge, item):
        self.records.append((kind, edge, item.op, item.tag, item.data))

    def lines(self):
        records = sorted(self.records, key=lambda r: (r[1], r[0]))
        check_link(self, records)
        last = max(r[1] for r in records) + 8
        words = [(KIND_HEADER, self.m, self.tile, 0, 0)] + records + [(KIND_END, last, 0, 0, 0)]
        if len(words) > RECORD_LIMIT:
            raise RuntimeError(f"{self.name}: {len(words)} records")
        text = [f"// generated by {COMMAND}; do not edit",
                f"// case {self.name}, tile {self.tile}, M = {self.m}"]
        for kind, edge, op, tag, data in words:
            if kind == KIND_RESET:
                packed = data[0]
            elif isinstance(data, tuple):
                packed = pack_element(data)
            else:
                packed = data
            text.append(f"{kind:01x}{edge:06x}{op:01x}{tag:03x}{packed:09x}")
        return text


def check_link(case, records):
    """Items at the pins keep the link rules: two cycles apart, one parity, no collisions."""
    def in_reset(edge):
        return any(start <= edge < start + length for start, length in case.resets)

    for kind in (KIND_DRIVE, KIND_EXPECT, KIND_OPTIONAL):
        previous = None
        for record in records:
            if record[0] != kind or (kind == KIND_DRIVE and in_reset(record[1])):
                continue
            edge = record[1]
            if previous is not None:
                assert edge - previous >= 2, (case.name, kind, edge, previous)
            assert edge % 2 == case.parity, (case.name, kind, edge)
            previous = edge


def regressor(rng, limit=1024):
    return (rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1))


def random_vector(rng, full_scale=False):
    if full_scale:
        corner = [-1024, 1023]
        elements = [(rng.choice(corner), rng.choice(corner)) for _ in range(16)]
        elements += [(rng.choice([-DESIRED_LIMIT, DESIRED_LIMIT]), rng.choice([-DESIRED_LIMIT, DESIRED_LIMIT]))
                     for _ in range(2)]
    else:
        elements = [regressor(rng) for _ in range(16)]
        elements += [regressor(rng, DESIRED_LIMIT) for _ in range(2)]
    return elements + [G_START]


def unit_vector(column):
    elements = [(0, 0)] * 19
    elements[column] = FLUSH_UNIT
    elements[18] = G_START
    return elements


def flush_set(case, k):
    for column in range(16):
        case.vector(OP_FLUSH, unit_vector(column), k)


def case_random():
    case = Case("random", 0, 1)
    case.item(Item(OP_INIT, 0, (1200, 0)))
    for index in range(60):
        gap = case.rng.choice([2 * case.m + 8, 2 * case.m + 10, 2 * case.m + 20, 6 * case.m])
        op = OP_FLUSH if index % 9 == 8 else OP_UPDATE
        case.vector(op, random_vector(case.rng), case.rng.randint(4, 10), gap=gap)
    case.item(Item(OP_DRAIN, 0, (0, 0)))
    return case


def case_code_change():
    case = Case("kchange", 0, 2, reset_length=20)
    case.item(Item(OP_INIT, 0, (256, 0)))
    codes = [4, 10, 5, 9, 6, 8, 7, 0, 10, 4, 0, 7]
    for index in range(48):
        case.vector(OP_UPDATE, random_vector(case.rng), codes[index % len(codes)])
    case.item(Item(OP_DRAIN, 0, (0, 0)))
    return case


def case_full_scale():
    """Tile 0 loaded with the factor of a long full-scale run at k = 10, then more of it."""
    rng = random.Random(3)
    warm = Tile(0)
    warm.step(Item(OP_INIT, 0, (256, 0)))
    for index in range(2500):
        elements = [(-1024, -1024)] * 16 + [(DESIRED_LIMIT, DESIRED_LIMIT)] * 2 + [G_START]
        if index >= 2000:
            elements = random_vector(rng, full_scale=True)
        for column, element in enumerate(elements):
            warm.step(element_item(OP_UPDATE, 10, column, element))
    if warm.monitor:
        raise RuntimeError(f"full-scale warm-up overflowed: {warm.monitor.events[:3]}")

    case = Case("fullscale", 0, 4, parity=1)
    case.item(Item(OP_INIT, 0, (256, 0)))
    for row, column, value in warm.used_entries():
        case.item(Item(OP_LOAD, (row << 5) | column, value))
    for index in range(60):
        if index % 3 == 0:
            elements = [(-1024, -1024)] * 16 + [(DESIRED_LIMIT, DESIRED_LIMIT)] * 2 + [G_START]
        else:
            elements = random_vector(case.rng, full_scale=True)
        case.vector(OP_UPDATE, elements, 10)
    case.item(Item(OP_DRAIN, 0, (0, 0)))
    return case


LEADING = [
    (1000, 100), (100, 1000), (-100, 1000), (-1000, 100),
    (-1000, -100), (-100, -1000), (100, -1000), (1000, -100),
    (-1000, 1), (-1000, -1), (-1000, 0), (-1024, 5), (-1024, -5),
    (0, 1000), (0, -1000), (-1, 0), (1, 0), (0, 0), (-1024, -1024), (1023, 1023),
]

ROW_B_TARGETS = [45, 135, -135, -45, 179.5, -179.5, 180, 170, -170, 100, -100, 90, -90, 0, 10, -10]


def row_b_lead(tile, elements, k):
    """The element that reaches row B's boundary for these inputs, on a copy of the tile."""
    trial = copy.deepcopy(tile)
    trial.monitor = OverflowMonitor()
    trial.row_a.monitor = trial.monitor
    trial.row_b.monitor = trial.monitor
    trial.row_a.process(element_item(OP_UPDATE, k, 0, elements[0]))
    out = trial.row_a.process(element_item(OP_UPDATE, k, 1, elements[1]))
    return complex(*out.data)


def case_quadrants():
    case = Case("quadrant", 0, 5)
    case.item(Item(OP_INIT, 0, (3000, 0)))
    tile = case.tiles[0]
    for index in range(2 * len(LEADING)):
        k = [0, 4, 7, 10][index % 4]
        target = math.radians(ROW_B_TARGETS[index % len(ROW_B_TARGETS)])
        elements = random_vector(case.rng)
        elements[0] = LEADING[index % len(LEADING)]
        best = None
        for _ in range(400):
            elements[1] = regressor(case.rng)
            lead = row_b_lead(tile, elements, k)
            if abs(lead) < 200:
                continue
            miss = abs(cmath.phase(lead * cmath.exp(-1j * target)))
            if best is None or miss < best[0]:
                best = (miss, elements[1])
            if miss < math.radians(0.3):
                break
        elements[1] = best[1]
        case.vector(OP_UPDATE, elements, k)
    case.item(Item(OP_DRAIN, 0, (0, 0)))
    return case


def case_flush():
    case = Case("flush", 0, 6, parity=1)
    case.item(Item(OP_INIT, 0, (512, 0)))
    for _ in range(30):
        case.vector(OP_UPDATE, random_vector(case.rng), 6)
    flush_set(case, 6)
    for _ in range(5):
        case.vector(OP_UPDATE, random_vector(case.rng), 9)
    flush_set(case, 0)
    case.item(Item(OP_DRAIN, 0, (0, 0)))
    return case


def drain_snapshot(case):
    return [entry for tile in case.tiles for entry in tile.used_entries()]


def full_chain_entries(case, rng):
    """The 168 entries of the chain: the model's for tiles 0..t and made-up ones beyond."""
    entries = drain_snapshot(case)
    for row in range(2 * (case.tile + 1), 16):
        for column in range(row, 18):
            value = (rng.randint(100, 30000), 0) if row == column else regressor(rng, 20000)
            entries.append((row, column, value))
    return entries


def case_round_trip(tile, name, seed):
    case = Case(name, tile, seed)
    case.item(Item(OP_INIT, 0, (800, 0)))
    for _ in range(24):
        case.vector(OP_UPDATE, random_vector(case.rng), case.rng.randint(4, 10))
    case.item(Item(OP_DRAIN, 0, (0, 0)))
    entries = full_chain_entries(case, case.rng)
    case.item(Item(OP_INIT, 0, (77, 0)))
    case.item(Item(OP_DRAIN, 0, (0, 0)))
    shuffled = list(entries)
    case.rng.shuffle(shuffled)
    for number, (row, column, value) in enumerate(shuffled):
        case.item(entry_item(OP_LOAD, row, column, value))
        if number % 40 == 0:
            case.item(Item(OP_ENTRY, case.rng.randrange(512), regressor(case.rng, 131072)))
            case.item(Item(6, case.rng.randrange(512), regressor(case.rng, 131072)))
            case.item(Item(7, case.rng.randrange(512), regressor(case.rng, 131072)))
    case.item(Item(OP_DRAIN, 0, (0, 0)))
    for _ in range(10):
        case.vector(OP_UPDATE, random_vector(case.rng), case.rng.randint(4, 10))
    flush_set(case, 5)
    case.item(Item(OP_DRAIN, 0, (0, 0)))
    return case


def case_duplicate():
    case = Case("duplicate", 5, 7, parity=1)
    case.item(Item(OP_INIT, 0, (2000, 0)))
    patterns = [(), (10,), (11,), (10, 11), (10, 13), (), (11, 12)]
    for index in range(42):
        duplicates = patterns[index % len(patterns)]
        elements = random_vector(case.rng)
        codes = [8] * 19
        for column in duplicates:
            elements[column] = (0, 0)
            codes[column] = 0
        op = OP_FLUSH if index % 7 == 6 else OP_UPDATE
        if op == OP_FLUSH:
            elements = unit_vector(index % 16)
            for column in duplicates:
                elements[column] = (0, 0)
        case.vector(op, elements, ks=codes)
    case.item(Item(OP_DRAIN, 0, (0, 0)))
    return case


def case_workload():
    case = Case("workload", 0, 8, parity=1)
    case.item(Item(OP_INIT, 0, (256, 0)))
    for index in range(150):
        if 100 <= index < 116:
            case.vector(OP_FLUSH, unit_vector(index - 100), 7)
        else:
            case.vector(OP_UPDATE, random_vector(case.rng), 7)
    case.item(Item(OP_DRAIN, 0, (0, 0)))
    return case


def case_chain(tile, name, seed):
    case = Case(name, tile, seed)
    case.item(Item(OP_INIT, 0, (600, 0)))
    for index in range(50):
        k = [4, 10, 6, 8, 0][index % 5] if index >= 30 else 7
        case.vector(OP_UPDATE, random_vector(case.rng), k)
    flush_set(case, 7)
    for _ in range(6):
        case.vector(OP_UPDATE, random_vector(case.rng), 9)
    case.item(Item(OP_DRAIN, 0, (0, 0)))
    return case


def case_reset():
    case = Case("reset", 0, 9, reset_length=8)
    case.item(Item(OP_INIT, 0, (900, 0)))
    firsts = [case.vector(OP_UPDATE, random_vector(case.rng), 6) for _ in range(20)]

    # mid-traffic: outputs of vector 17 are done and vector 19 is in the engine
    stop = firsts[17] + 4 * case.m + 8 + 32 + 3
    case.reset_now(case.align(stop) + 1, 8)
    case.item(Item(OP_INIT, 0, (700, 0)))
    for _ in range(12):
        case.vector(OP_UPDATE, random_vector(case.rng), 8)
    drain = case.item(Item(OP_DRAIN, 0, (0, 0)))

    # in the middle of the drain's own entries
    case.reset_now(drain + 21, 11)
    case.item(Item(OP_INIT, 0, (300, 0)))
    for _ in range(8):
        case.vector(OP_UPDATE, random_vector(case.rng), 5)
    case.item(Item(OP_DRAIN, 0, (0, 0)))
    return case


CASES = {
    "random": case_random,
    "kchange": case_code_change,
    "fullscale": case_full_scale,
    "quadrant": case_quadrants,
    "flush": case_flush,
    "roundtrip": lambda: case_round_trip(3, "roundtrip", 10),
    "duplicate": case_duplicate,
    "workload": case_workload,
    "chain3": lambda: case_chain(3, "chain3", 11),
    "chain7": lambda: case_round_trip(7, "chain7", 12),
    "reset": case_reset,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    parser.add_argument("--out", type=pathlib.Path, default=OUTPUT)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.cases:
        case = CASES[name]()
        if case.monitor:
            raise RuntimeError(f"{name}: overflow in the model: {case.monitor.events[:3]}")
        lines = case.lines()
        (arguments.out / f"{name}.hex").write_text("\n".join(lines) + "\n")
        print(f"{name}: tile {case.tile}, {len(lines) - 2} records")


if __name__ == "__main__":
    main()
