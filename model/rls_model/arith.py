import pathlib
import re

WORD_BITS = 18
WORD_MIN = -(1 << (WORD_BITS - 1))
WORD_MAX = (1 << (WORD_BITS - 1)) - 1

GAIN_K = 107922
GAIN_CORRECTION = 24167
SCALE_SHIFT = 16

PACKAGE = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "rls_pkg.sv"


def package_micro_rotations(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    found = re.findall(r"\bMICRO_ROTATIONS\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        raise ValueError(f"{path}: expected one MICRO_ROTATIONS value, found {found}")
    return int(found[0])


MICRO_ROTATIONS = package_micro_rotations()


class OverflowMonitor:
    """Records every intermediate value that leaves the 18-bit word range, with where it arose
    (row, column and step)."""

    def __init__(self):
        self.events = []

    def wrap(self, value, where):
        wrapped = ((value - WORD_MIN) & ((1 << WORD_BITS) - 1)) + WORD_MIN
        if wrapped != value:
            self.events.append((where, value))
        return wrapped

    def clear(self):
        self.events = []

    def __bool__(self):
        return bool(self.events)


def shift(value, amount):
    return value >> amount


def scale_stored(value, k, monitor, where="scale"):
    if k == 0:
        return value
    first = monitor.wrap(value - shift(value, k + 1), where)
    return monitor.wrap(first - shift(value, 2 * k + 3), where)


def gain_k(value, monitor, where="gain"):
    return monitor.wrap(shift(value * GAIN_K, SCALE_SHIFT), where)


def correct(value, monitor, where="correction"):
    return monitor.wrap(shift(value * GAIN_CORRECTION + (1 << (SCALE_SHIFT - 1)), SCALE_SHIFT), where)


def fold(x, y, flip, monitor, where="fold"):
    if not flip:
        return x, y
    return monitor.wrap(-x, where), monitor.wrap(-y, where)


def vector(x, y, m, monitor, where="vector"):
    """Vectoring pass: returns the final pair and the direction of every stage."""
    directions = []
    for stage in range(m):
        negative = y < 0
        directions.append(negative)
        if negative:
            x, y = x - (y >> stage), y + (x >> stage)
        else:
            x, y = x + (y >> stage), y - (x >> stage)
        if not (WORD_MIN <= x <= WORD_MAX and WORD_MIN <= y <= WORD_MAX):
            x, y = monitor.wrap(x, where), monitor.wrap(y, where)
    return x, y, directions


def rotate(x, y, directions, monitor, where="rotate"):
    for stage, negative in enumerate(directions):
        if negative:
            x, y = x - (y >> stage), y + (x >> stage)
        else:
            x, y = x + (y >> stage), y - (x >> stage)
        if not (WORD_MIN <= x <= WORD_MAX and WORD_MIN <= y <= WORD_MAX):
            x, y = monitor.wrap(x, where), monitor.wrap(y, where)
    return x, y


def rotate_pairs(first, second, directions, monitor, where="rotate"):
    """Rotates two real pairs with the same directions (the real and imaginary parts of an entry)."""
    x, y = first
    u, v = second
    for stage, negative in enumerate(directions):
        if negative:
            x, y, u, v = x - (y >> stage), y + (x >> stage), u - (v >> stage), v + (u >> stage)
        else:
            x, y, u, v = x + (y >> stage), y - (x >> stage), u + (v >> stage), v - (u >> stage)
        if not (WORD_MIN <= x <= WORD_MAX and WORD_MIN <= y <= WORD_MAX
                and WORD_MIN <= u <= WORD_MAX and WORD_MIN <= v <= WORD_MAX):
            x, y = monitor.wrap(x, where), monitor.wrap(y, where)
            u, v = monitor.wrap(u, where), monitor.wrap(v, where)
    return (x, y), (u, v)


def to_word(value):
    if not WORD_MIN <= value <= WORD_MAX:
        raise ValueError(f"{value} is not an 18-bit word")
    return value


def pack_element(element):
    re_part, im_part = element
    mask = (1 << WORD_BITS) - 1
    return ((to_word(re_part) & mask) << WORD_BITS) | (to_word(im_part) & mask)


def signed_word(bits):
    bits &= (1 << WORD_BITS) - 1
    return bits - (1 << WORD_BITS) if bits >> (WORD_BITS - 1) else bits


def unpack_element(bits):
    return signed_word(bits >> WORD_BITS), signed_word(bits)
