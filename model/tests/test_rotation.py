import numpy as np

from rls_model import OP_INIT, OP_UPDATE, Item, Tile, element_item
from reference import givens_row
from bounds import row_error

ROW_ERROR = row_error()

LEADING = [
    (1000, 100), (100, 1000), (-100, 1000), (-1000, 100),
    (-1000, -100), (-100, -1000), (100, -1000), (1000, -100),
    (-1000, 1), (-1000, -1), (-1000, 0), (-1023, 5), (-1024, -5),
    (0, 1000), (0, -1000), (-1, 0), (1, 0), (0, 0),
]


def one_update(leading, delta=3000, k=10):
    """Rows 0 and 1 after one update from INIT; model and float."""
    tile = Tile(0)
    tile.step(Item(OP_INIT, 0, (delta, 0)))
    elements = [leading] + [((37 * c) % 1500 - 750, (91 * c) % 1400 - 700) for c in range(1, 18)] + [(32768, 0)]
    outgoing = []
    for column, element in enumerate(elements):
        outgoing += tile.step(element_item(OP_UPDATE, k, column, element))
    r = np.zeros((16, 19), dtype=complex)
    # code 0 would freeze the rows, so the float reference forgets the initial diagonal as the rows do
    r[0, 0] = r[1, 1] = delta * np.sqrt(1 - 2.0 ** -k)
    x = np.array([complex(*e) for e in elements])
    x = givens_row(r, x, 0)
    x = givens_row(r, x, 1)
    model = np.zeros((2, 19), dtype=complex)
    for row_index, row in enumerate(tile.rows()):
        for slot, value in enumerate(row.slots[:row.used()]):
            model[row_index, row.index + slot] = complex(*value)
    model_out = np.array([complex(*item.data) for item in outgoing])
    return model, r[:2], model_out, x[2:], tile.monitor


def test_leading_element_in_every_quadrant():
    for leading in LEADING:
        model, exact, model_out, exact_out, monitor = one_update(leading)
        assert not monitor
        assert np.abs(model[0] - exact[0]).max() <= ROW_ERROR, leading
        assert np.abs(model[1] - exact[1]).max() <= 3 * ROW_ERROR, leading
        common = model_out[-1] / abs(model_out[-1]) * abs(exact_out[-1]) / exact_out[-1]
        assert np.abs(model_out - common * exact_out).max() <= 3 * ROW_ERROR, leading
