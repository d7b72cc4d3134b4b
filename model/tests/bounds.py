import math

from rls_model.arith import GAIN_CORRECTION, GAIN_K, MICRO_ROTATIONS as M
from reference import flush_trace, gain

K_M = gain(M)
GAIN_MISMATCH = abs(GAIN_K / 65536 / K_M - 1)
RESIDUAL = 2.0 ** -(M - 1)


def stage_gain_sum(m=M):
    """Sum over the truncating stages (1..m-1) of the gain that follows each stage."""
    return sum(math.prod(math.sqrt(1 + 4.0 ** -later) for later in range(stage + 1, m))
               for stage in range(1, m))


def row_error(m=M):
    """Bound on the error that one row adds to an outgoing element (complex magnitude, LSB)."""
    total = stage_gain_sum(m)
    phase = math.sqrt(2) * total * K_M
    angle = 2 * total
    operand = math.sqrt(2) * K_M
    return (phase + angle + operand) * GAIN_CORRECTION / 65536 + math.sqrt(2) / 2


def weight_bound(r, weights, column, desired):
    """First-order bound (LSB of the 14-fraction-bit weight) on flush weight minus back-substitution.

    r is the model's factor (16 x 19), weights the back-substituted solution (16 x 2)."""
    incoming, outgoing = flush_trace(r, column)
    ratio = abs(outgoing[16 + desired] / outgoing[18])
    error = row_error()
    total = 0.0
    for row in range(16):
        v = incoming[row]

        def element_error(l):
            stored = r[row, l] if l < 18 else 0
            if v[l] == 0 and stored == 0:
                return 0.0
            return error + GAIN_MISMATCH * abs(stored)

        diagonal = r[row, row].real
        lead = abs(v[row])
        residual = RESIDUAL * (lead + math.hypot(diagonal, lead)) + element_error(row) + GAIN_MISMATCH * diagonal
        g_after = abs(incoming[row + 1][18] if row < 15 else outgoing[18]) - (row + 1) * error
        numerator = element_error(16 + desired) + ratio * element_error(18)
        numerator += sum(element_error(l) * abs(weights[l, desired]) for l in range(row + 1, 16))
        numerator += residual * abs(weights[row, desired])
        total += numerator / g_after
    return 2 ** 19 * total + 2



def decay_error(largest):
    """Bound on one update of a diagonal that sees a zero element, against sqrt(lambda) times it (LSB)."""
    correction = GAIN_CORRECTION / 65536
    loop_gain = correction * K_M * GAIN_K / 65536
    return (abs(loop_gain - 1) * largest + 2 * loop_gain + correction * K_M
            + correction * math.sqrt(2) * stage_gain_sum() + 0.5)
