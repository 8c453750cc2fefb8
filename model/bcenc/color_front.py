# ============================================================================
# color_front.py  Initial BC1 endpoints from the principal axis
# ============================================================================

DEVIATION_BITS = 4
MATRIX_BITS    = 6
AXIS_BITS      = 6
ITERATIONS     = 3
DEFAULT_AXIS   = (16, 16, 16)
BLOCK_TEXELS   = 16


def channels(texel):
    return (texel & 0xFF, (texel >> 8) & 0xFF, (texel >> 16) & 0xFF)


def bit_length(value):
    return int(value).bit_length()


# ----------------------------------------------------------------------------
# Block statistics
# ----------------------------------------------------------------------------

def block_stats(texels_rgb):
    """Return the sums of deviation products in the order rr, gg, bb, rg, rb, gb."""
    colours = [channels(texel) for texel in texels_rgb]

    # Pass 1: ranges, centre and common scale
    low = [min(colour[c] for colour in colours) for c in range(3)]
    high = [max(colour[c] for colour in colours) for c in range(3)]
    spread = (high[0] - low[0]) | (high[1] - low[1]) | (high[2] - low[2])
    centre = [(low[c] + high[c] + 1) >> 1 for c in range(3)]
    shift = max(0, bit_length(spread) - DEVIATION_BITS)

    # Pass 2: scaled deviations and their products
    deviations = [[(colour[c] - centre[c]) >> shift for c in range(3)] for colour in colours]
    pairs = ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))
    return [sum(d[i] * d[j] for d in deviations) for i, j in pairs]


# ----------------------------------------------------------------------------
# Principal axis
# ----------------------------------------------------------------------------

def normalize(vector):
    """Shift so that the largest ones' complement magnitude has five bits."""
    magnitude = 0
    for value in vector:
        magnitude |= value if value >= 0 else ~value
    shift = bit_length(magnitude) - (AXIS_BITS - 1)
    if shift >= 0:
        return [value >> shift for value in vector]
    return [value << -shift for value in vector]


def principal_axis(products):
    rr, gg, bb, rg, rb, gb = products

    # Start column from the unscaled diagonal, lowest index on ties
    diagonal = [rr, gg, bb]
    column = diagonal.index(max(diagonal))

    # Matrix scaled to six bits
    shift = max(0, bit_length(rr | gg | bb) - (MATRIX_BITS - 1))
    rr, gg, bb, rg, rb, gb = [value >> shift for value in products]
    matrix = [[rr, rg, rb],
              [rg, gg, gb],
              [rb, gb, bb]]

    # Start vector, or the default for a block of one colour
    vector = [matrix[row][column] for row in range(3)]
    if vector == [0, 0, 0]:
        vector = list(DEFAULT_AXIS)

    # Power iteration
    for _ in range(ITERATIONS):
        vector = normalize([sum(matrix[row][j] * vector[j] for j in range(3)) for row in range(3)])
    return vector


# ----------------------------------------------------------------------------
# Extreme projections and 565 endpoints
# ----------------------------------------------------------------------------

def extremes(texels_rgb, axis):
    """Return the indices of the largest and smallest projections, lowest index on ties."""
    projections = [sum(a * c for a, c in zip(axis, channels(texel))) for texel in texels_rgb]
    return projections.index(max(projections)), projections.index(min(projections))


def quantize(value, levels):
    scaled = value * levels + 128
    return (scaled + (scaled >> 8)) >> 8


def to_565(texel):
    red, green, blue = channels(texel)
    return (quantize(red, 31) << 11) | (quantize(green, 63) << 5) | quantize(blue, 31)


def front(texels_rgb):
    if len(texels_rgb) != BLOCK_TEXELS:
        raise ValueError("a block has 16 texels")
    axis = principal_axis(block_stats(texels_rgb))
    high, low = extremes(texels_rgb, axis)
    return to_565(texels_rgb[high]), to_565(texels_rgb[low])
