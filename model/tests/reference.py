import math

import numpy as np


def gain(m):
    return math.prod(math.sqrt(1 + 4.0 ** -stage) for stage in range(m))


def scale_factor(k):
    if k == 0:
        return 1.0
    return 1 - 2.0 ** -(k + 1) - 2.0 ** -(2 * k + 3)


def givens_row(r, x, row, forgetting=1.0, write=True):
    """Floating-point complex Givens update of one row; r and x are complex arrays over 19 columns."""
    diagonal = forgetting * r[row, row].real
    lead = x[row]
    rho = math.hypot(diagonal, abs(lead))
    if rho == 0:
        return x.copy()
    c = diagonal / rho
    s = abs(lead) / rho
    phase = lead.conjugate() / abs(lead) if lead != 0 else 1.0
    stored = forgetting * r[row].copy()
    stored[18] = 0
    outgoing = x.copy()
    new_row = stored.copy()
    for column in range(row, 19):
        rotated = phase * x[column]
        new_row[column] = c * stored[column] + s * rotated
        outgoing[column] = c * rotated - s * stored[column]
    outgoing[:row + 1] = 0
    if write:
        new_row[18] = 0
        r[row] = new_row
    return outgoing


def back_substitute(r, z):
    return np.linalg.solve(np.triu(r), z)


def flush_trace(r, column, unit=1024, g=32768):
    """Exact flush of one unit vector; returns the incoming vectors of every row and alpha/g."""
    x = np.zeros(19, dtype=complex)
    x[column] = unit
    x[18] = g
    incoming = []
    for row in range(16):
        incoming.append(x.copy())
        x = givens_row(r, x, row, 1.0, write=False)
    return incoming, x

