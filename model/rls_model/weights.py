from .arith import WORD_MAX, WORD_MIN

RECIPROCAL_MAX = (1 << 32) - 1


def saturate(value):
    return max(WORD_MIN, min(WORD_MAX, value))


def weight(alpha, g):
    magnitude = g[0] * g[0] + g[1] * g[1]
    reciprocal = RECIPROCAL_MAX if magnitude == 0 else min(RECIPROCAL_MAX, (1 << 46) // magnitude)
    product_re = alpha[0] * g[0] + alpha[1] * g[1]
    product_im = alpha[1] * g[0] - alpha[0] * g[1]
    return (saturate((-product_re * reciprocal) >> 27),
            saturate((-product_im * reciprocal) >> 27))


def weights(outputs, duplicate=()):
    """Weight set from the 16 flush results; index 16*c + j, c = 0 for alpha_0.

    outputs[j] is the dict that Chain.flush returned for column j; duplicate holds
    the duplicate columns (or 16 flags)."""
    if len(outputs) != 16:
        raise ValueError("a weight set needs 16 flush results")
    if len(duplicate) == 16 and all(isinstance(flag, bool) for flag in duplicate):
        duplicate = {j for j, flag in enumerate(duplicate) if flag}
    duplicate = set(duplicate)
    result = []
    for desired in (16, 17):
        for j in range(16):
            if j in duplicate:
                result.append((0, 0))
            else:
                result.append(weight(outputs[j][desired], outputs[j][18]))
    return result
