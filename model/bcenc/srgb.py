# ============================================================================
# srgb.py  sRGB decode table and threshold encode
# ============================================================================

import math

CODES = 256
FULL_SCALE = 65535


def eotf(x):
    if x <= 0.04045:
        return x / 12.92
    return ((x + 0.055) / 1.055) ** 2.4


def round_half_up(x):
    return int(math.floor(x + 0.5))


def decode_table():
    return [round_half_up(FULL_SCALE * eotf(c / 255.0)) for c in range(CODES)]


# Entry 0 is not a threshold and is never compared.
def thresholds():
    table = [0]
    for c in range(1, CODES):
        table.append(round_half_up(FULL_SCALE * eotf((c - 0.5) / 255.0)))
    return table


_DECODE = decode_table()
_THRESHOLD = thresholds()


def decode(code):
    return _DECODE[code]


def encode(linear):
    return sum(1 for c in range(1, CODES) if linear >= _THRESHOLD[c])


def alpha_to_linear(alpha):
    return alpha * 257


def alpha_from_linear(linear):
    return (linear * 255 + 32768) >> 16
