import random

import numpy as np

from rls_model import Chain

G_START = (32768, 0)
FLUSH_UNIT = 1024


def factor_array(chain):
    """Model state as a 16 x 19 complex array (column 18 is zero)."""
    r = np.zeros((16, 19), dtype=complex)
    for (row, column), (re_part, im_part) in chain.state().items():
        r[row, column] = complex(re_part, im_part)
    return r


def random_element(rng, limit=1024):
    return (rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1))


def trained_chain(seed, k, updates, taps, noise=8, delta=256):
    """Chain adapted to d = x^T w + noise; returns the chain and the true weights (16 x 2)."""
    rng = random.Random(seed)
    chain = Chain()
    chain.init(delta)
    weights = np.zeros((16, 2), dtype=complex)
    for column, value in taps:
        weights[column % 16, column // 16] = value
    for _ in range(updates):
        x = [random_element(rng) for _ in range(16)]
        vector = np.array([complex(*element) for element in x])
        desired = vector @ weights
        elements = list(x)
        for value in desired:
            elements.append((int(round(value.real)) + rng.randint(-noise, noise),
                             int(round(value.imag)) + rng.randint(-noise, noise)))
        elements.append(G_START)
        chain.update(elements, k)
    return chain, weights


def unit_vector(column):
    elements = [(0, 0)] * 19
    elements[column] = (FLUSH_UNIT, 0)
    elements[18] = G_START
    return elements
