from . import arith
from .tile import (COLUMN_G, OP_DRAIN, OP_ENTRY, OP_FLUSH, OP_INIT, OP_LOAD, OP_UPDATE, TILES,
                   Item, Tile, element_item, entry_item)

COLUMNS = COLUMN_G + 1


class Chain:
    """The eight tiles u_tile_0 .. u_tile_7, item by item."""

    def __init__(self, m=None):
        self.m = arith.MICRO_ROTATIONS if m is None else m
        self.monitor = arith.OverflowMonitor()
        self.tiles = [Tile(index, self.m, self.monitor) for index in range(TILES)]

    def send(self, items):
        """Passes items into u_tile_0 and returns what leaves u_tile_7, in order."""
        for tile in self.tiles:
            passed = []
            for item in items:
                passed.extend(tile.step(item))
            items = passed
        return items

    def vector(self, op, elements, k=None, ks=None):
        if len(elements) != COLUMNS:
            raise ValueError(f"a vector has {COLUMNS} elements, got {len(elements)}")
        if ks is None:
            ks = [0 if k is None else k] * COLUMNS
        if len(ks) != COLUMNS:
            raise ValueError(f"a vector has {COLUMNS} codes, got {len(ks)}")
        items = [element_item(op, ks[column], column, tuple(int(v) for v in elements[column]))
                 for column in range(COLUMNS)]
        return items

    def update(self, elements, k=None, ks=None):
        outputs = self.send(self.vector(OP_UPDATE, elements, k, ks))
        return {item.column: item.data for item in outputs}

    def flush(self, elements, k=0, ks=None):
        outputs = self.send(self.vector(OP_FLUSH, elements, k, ks))
        return {item.column: item.data for item in outputs}

    def init(self, delta):
        self.send([Item(OP_INIT, 0, (delta, 0))])

    def drain(self):
        outputs = self.send([Item(OP_DRAIN, 0, (0, 0))])
        if not outputs or outputs[-1].op != OP_DRAIN:
            raise RuntimeError("drain token lost")
        return [(item.row, item.column, item.data) for item in outputs[:-1] if item.op == OP_ENTRY]

    def load(self, entries):
        items = [entry_item(OP_LOAD, row, column, value) for row, column, value in entries]
        left = self.send(items)
        if left:
            raise RuntimeError(f"{len(left)} loaded entries have no owner")

    def state(self):
        """Every used entry as {(row, column): (re, im)}."""
        return {(row, column): value
                for tile in self.tiles for row, column, value in tile.used_entries()}

    def factor(self):
        """R (16 x 16) and z (16 x 2) as complex integers, for analysis."""
        entries = self.state()
        r = [[0j] * 16 for _ in range(16)]
        z = [[0j] * 2 for _ in range(16)]
        for (row, column), (re_part, im_part) in entries.items():
            if column < 16:
                r[row][column] = complex(re_part, im_part)
            else:
                z[row][column - 16] = complex(re_part, im_part)
        return r, z
