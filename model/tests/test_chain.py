import copy
import math
import random

from rls_model import OP_INIT, OP_UPDATE, Chain, Item, Tile, element_item, weight, weights
from bounds import decay_error, weight_bound
from factors import G_START, factor_array, random_element, trained_chain, unit_vector
from reference import back_substitute, scale_factor


def test_forgetting_factor_on_the_diagonal():
    start = 45000
    for k in range(4, 11):
        tile = Tile(0)
        tile.step(Item(OP_INIT, 0, (start, 0)))
        updates = 2 ** (k - 2)
        for _ in range(updates):
            tile.step(element_item(OP_UPDATE, k, 0, (0, 0)))
            tile.step(element_item(OP_UPDATE, k, 1, (0, 0)))
        assert not tile.monitor
        for row in tile.rows():
            final = row.slots[0][0]
            effective = (final / start) ** (2 / updates)
            measured = (1 - effective) * 2 ** k
            sequence = (1 - scale_factor(k) ** 2) * 2 ** k
            tolerance = 2 * decay_error(start) / (final - decay_error(start)) * 2 ** k
            assert abs(measured - sequence) <= tolerance, (k, row.index, measured, tolerance)
            assert abs(sequence - 1) < 2.0 ** -(2 * k)


def full_scale_run(pattern, updates):
    rng = random.Random(10)
    chain = Chain()
    chain.init(256)
    for n in range(updates):
        if pattern == "constant":
            elements = [(-1024, -1024)] * 16 + [(945, 945)] * 2
        elif pattern == "alternating":
            sign = 1 if n % 2 else -1
            elements = [(-1024, 1023 * sign)] * 16 + [(-945, 945 * sign)] * 2
        else:
            corner = [-1024, 1023]
            elements = [(rng.choice(corner), rng.choice(corner)) for _ in range(16)]
            elements += [(rng.choice([-945, 945]), rng.choice([-945, 945])) for _ in range(2)]
        chain.update(elements + [G_START], 10)
    return chain


def test_full_scale_at_k10_does_not_overflow():
    for pattern, updates in (("constant", 2500), ("corners", 2000), ("alternating", 1000)):
        chain = full_scale_run(pattern, updates)
        assert not chain.monitor.events, (pattern, chain.monitor.events[:3])
        largest = max(max(abs(v[0]), abs(v[1])) for v in chain.state().values())
        assert largest > 30000, pattern


def check_flush_weights(chain):
    """Flush weights against back-substitution of the model's own R and z; returns the worst error / bound."""
    r = factor_array(chain)
    solution = back_substitute(r[:, :16], r[:, 16:18])
    produced = weights([chain.flush(unit_vector(column)) for column in range(16)])
    worst = 0.0
    for desired in range(2):
        for column in range(16):
            got = produced[16 * desired + column]
            expected = solution[column, desired] * 2 ** 14
            error = max(abs(got[0] - expected.real), abs(got[1] - expected.imag))
            bound = weight_bound(r, solution, column, desired)
            assert error <= bound, (desired, column, got, expected, bound)
            worst = max(worst, error / bound)
    return worst


def test_flush_weights_match_back_substitution():
    chain, _ = trained_chain(3, 7, 400, [(2, 2.0 - 1.5j), (5, -0.25 + 0.3j), (23, 1.5j), (28, -3.0)])
    before = copy.deepcopy(chain.state())
    assert check_flush_weights(chain) < 1
    assert chain.state() == before

    # a small diagonal leaves |g| near 0.7 of its start, so a missing division by |g|^2 shows
    loaded = Chain()
    loaded.init(1024)
    loaded.load([(0, 16, (4096, 0)), (3, 3, (1024, 0)), (3, 9, (700, -300)), (3, 17, (-2048, 3072)),
                 (9, 9, (1500, 0)), (9, 16, (-1500, 750))])
    assert check_flush_weights(loaded) < 1


def test_weight_formula():
    # r = 2, z = 1 gives w = 0.5 for every g
    for g in ((32000, 16000), (19200, -14400), (-8000, 0)):
        alpha = (-g[0] / 64, -g[1] / 64)
        assert alpha[0] == int(alpha[0]) and alpha[1] == int(alpha[1])
        w = weight((int(alpha[0]), int(alpha[1])), g)
        assert abs(w[0] - 8192) <= 1 and w[1] == 0
    assert weight((100, 0), (0, 0)) == (0, 0)
    assert weight((100, 0), (1, 0)) == (-3200, 0)
    assert weight((5000, 0), (100, 0)) == (-131072, 0)
    assert weight((-5000, 0), (100, 0)) == (131071, 0)
    flush = {16: (-500, -250), 17: (0, 0), 18: (32000, 16000)}
    produced = weights([flush] * 16, duplicate={3})
    assert produced[3] == (0, 0) and produced[19] == (0, 0)
    assert produced[0] == weight((-500, -250), (32000, 16000))


def test_drain_init_load_round_trip():
    chain, _ = trained_chain(7, 6, 60, [(1, 0.5), (20, -0.5j)])
    reference = copy.deepcopy(chain)
    drained = chain.drain()
    assert len(drained) == 168
    expected_order = [(row, column) for row in range(16) for column in range(row, 18)]
    assert [(row, column) for row, column, _ in drained] == expected_order
    assert chain.state() == reference.state()

    chain.init(300)
    for (row, column), value in chain.state().items():
        assert value == ((300, 0) if row == column else (0, 0))

    shuffled = list(drained)
    random.Random(1).shuffle(shuffled)
    chain.load(shuffled)
    assert chain.state() == reference.state()
    assert chain.drain() == drained

    rng = random.Random(2)
    for _ in range(5):
        elements = [random_element(rng) for _ in range(18)] + [G_START]
        assert chain.update(elements, 8) == reference.update(elements, 8)
    assert chain.state() == reference.state()


def test_duplicate_column_freezes_its_row():
    k = 6
    delta = 40000
    updates = 2 ** (k + 1)
    rng = random.Random(3)
    chain = Chain()
    chain.init(delta)
    codes = [k] * 19
    codes[5] = 0
    for _ in range(updates):
        elements = [random_element(rng) for _ in range(18)] + [G_START]
        elements[5] = (0, 0)
        chain.update(elements, ks=codes)
    state = chain.state()
    assert not chain.monitor
    assert state[(5, 5)] == (delta, 0)
    for column in range(6, 18):
        assert state[(5, column)] == (0, 0)
    for row in range(5):
        assert state[(row, 5)] == (0, 0)
    assert state[(4, 4)][0] < delta / 2


def test_every_row_applies_the_code_of_its_vector():
    codes = [4, 10, 7, 7, 5, 9, 0, 6, 8, 10, 4, 6] * 8
    start = 45000
    chain = Chain()
    chain.init(start)
    zero = [(0, 0)] * 18 + [G_START]
    for k in codes:
        chain.update(zero, k)
    expected = start * math.prod(scale_factor(k) for k in codes)
    smallest = expected - len(codes) * decay_error(start)
    tolerance = len(codes) * decay_error(start)
    assert smallest > 0
    for row in range(16):
        assert abs(chain.state()[(row, row)][0] - expected) <= tolerance, row
    single = start * scale_factor(7) ** len(codes)
    assert abs(single - expected) > 2 * tolerance
