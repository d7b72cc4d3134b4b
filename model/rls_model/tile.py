from dataclasses import dataclass

from . import arith

OP_UPDATE = 0
OP_FLUSH = 1
OP_INIT = 2
OP_DRAIN = 3
OP_ENTRY = 4
OP_LOAD = 5

ENGINE_OPS = (OP_UPDATE, OP_FLUSH)

ROWS = 16
COLUMN_G = 18
TILES = 8
ROW_A_SLOTS = 18
ROW_B_SLOTS = 17


@dataclass(frozen=True)
class Item:
    op: int
    tag: int
    data: tuple

    @property
    def column(self):
        return self.tag & 0x1F

    @property
    def code(self):
        return (self.tag >> 5) & 0xF

    @property
    def row(self):
        return (self.tag >> 5) & 0xF

    def word(self):
        return arith.pack_element(self.data)


def element_item(op, k, column, data):
    return Item(op, (k << 5) | column, tuple(data))


def entry_item(op, row, column, data):
    return Item(op, (row << 5) | column, tuple(data))


class Row:
    """One row of R and z, with the rotation latched from its boundary element."""

    def __init__(self, index, slots, m, monitor):
        self.index = index
        self.slots = [(0, 0)] * slots
        self.m = m
        self.monitor = monitor
        self.flip = False
        self.phase = [False] * m
        self.angle = [False] * m
        self.code = 0

    def used(self):
        return COLUMN_G - self.index

    def read(self, column):
        if column == COLUMN_G:
            return (0, 0)
        return self.slots[column - self.index]

    def write(self, column, value):
        # a row whose boundary came with code 0 (a duplicate column) is frozen for that vector
        if column != COLUMN_G and self.code != 0:
            self.slots[column - self.index] = value

    def stored_operand(self, op, column):
        if column == COLUMN_G:
            return (0, 0)
        re_part, im_part = self.read(column)
        code = self.code if op == OP_UPDATE else 0
        where = (self.index, column, "scale")
        re_part = arith.scale_stored(re_part, code, self.monitor, where)
        im_part = arith.scale_stored(im_part, code, self.monitor, where)
        where = (self.index, column, "gain")
        return arith.gain_k(re_part, self.monitor, where), arith.gain_k(im_part, self.monitor, where)

    def process(self, item):
        """Rotates one element; returns the outgoing element or None for the boundary."""
        column = item.column
        if column < self.index:
            raise ValueError(f"row {self.index} got column {column}")
        monitor = self.monitor
        where = (self.index, column)
        x, y = item.data

        if column == self.index:
            self.flip = x < 0
            self.code = item.code
            x, y = arith.fold(x, y, self.flip, monitor, where + ("fold",))
            xp, _, self.phase = arith.vector(x, y, self.m, monitor, where + ("phase",))
            stored_re, _ = self.stored_operand(item.op, column)
            final_a, _, self.angle = arith.vector(stored_re, xp, self.m, monitor, where + ("angle",))
            if item.op == OP_UPDATE:
                self.write(column, (arith.correct(final_a, monitor, where + ("correction",)), 0))
            return None

        x, y = arith.fold(x, y, self.flip, monitor, where + ("fold",))
        xp, yp = arith.rotate(x, y, self.phase, monitor, where + ("phase",))
        stored_re, stored_im = self.stored_operand(item.op, column)
        (a_re, b_re), (a_im, b_im) = arith.rotate_pairs((stored_re, xp), (stored_im, yp), self.angle,
                                                        monitor, where + ("angle",))
        where = where + ("correction",)
        if item.op == OP_UPDATE:
            self.write(column, (arith.correct(a_re, monitor, where), arith.correct(a_im, monitor, where)))
        outgoing = (arith.correct(b_re, monitor, where), arith.correct(b_im, monitor, where))
        return Item(item.op, item.tag, outgoing)


class Tile:
    """Item-level behaviour of one rls_tile."""

    def __init__(self, index, m=None, monitor=None):
        self.index = index
        self.m = arith.MICRO_ROTATIONS if m is None else m
        self.monitor = arith.OverflowMonitor() if monitor is None else monitor
        self.row_a = Row(2 * index, ROW_A_SLOTS, self.m, self.monitor)
        self.row_b = Row(2 * index + 1, ROW_B_SLOTS, self.m, self.monitor)

    def rows(self):
        return (self.row_a, self.row_b)

    def used_entries(self):
        entries = []
        for row in self.rows():
            for slot in range(row.used()):
                entries.append((row.index, row.index + slot, row.slots[slot]))
        return entries

    def state(self):
        return [list(self.row_a.slots), list(self.row_b.slots)]

    def owns(self, row):
        return row >> 1 == self.index

    def step(self, item):
        """Returns the items that leave chain_out because of this one, in order."""
        if item.op in ENGINE_OPS:
            outgoing = self.row_a.process(item)
            if outgoing is None:
                return []
            outgoing = self.row_b.process(outgoing)
            return [] if outgoing is None else [outgoing]

        if item.op == OP_INIT:
            delta = item.data[0]
            for row in self.rows():
                row.slots = [(0, 0)] * len(row.slots)
                row.slots[0] = (delta, 0)
            return [item]

        if item.op == OP_DRAIN:
            drained = [entry_item(OP_ENTRY, row, column, value)
                       for row, column, value in self.used_entries()]
            return drained + [item]

        if item.op == OP_LOAD and self.owns(item.row):
            row = self.row_a if item.row == self.row_a.index else self.row_b
            slot = item.column - row.index
            if 0 <= slot < row.used():
                value = item.data if slot else (item.data[0], 0)
                row.slots[slot] = tuple(value)
            return []

        return [item]

    def run(self, timed_items):
        """Timed behaviour: (edge, item) captured in chain_in -> (edge, item) in chain_out."""
        out = []
        for edge, item in timed_items:
            produced = self.step(item)
            if item.op in ENGINE_OPS:
                out.extend((edge + 4 * self.m + 3, p) for p in produced)
            else:
                out.extend((edge + 1 + 2 * n, p) for n, p in enumerate(produced))
        out.sort(key=lambda pair: pair[0])
        return out
