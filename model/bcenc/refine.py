# ============================================================================
# refine.py  Least-squares refinement of BC1 endpoints
# ============================================================================

PASSES           = 3
TEXELS_PER_BLOCK = 16
WEIGHT_SUM       = 3 * TEXELS_PER_BLOCK

# Weight of endpoint 0 for each BC1 index, and the BC1 index of each palette
# step from endpoint 0 (step 0) to endpoint 1 (step 3).
ENDPOINT0_WEIGHT = (3, 0, 2, 1)
STEP_INDEX       = (0, 2, 3, 1)

NORMALIZED_LOW   = 512
ALIGNED_BITS     = 18
DROPPED_BITS     = 6
CHANNEL_LEVELS   = (31, 63, 31)
ROUNDING_SHIFT   = (16, 15, 16)
RECIPROCAL_SCALE = {31: 21, 63: 20}


# ----------------------------------------------------------------------------
# Colour formats
# ----------------------------------------------------------------------------

def channels(texel):
    return (texel & 0xFF, (texel >> 8) & 0xFF, (texel >> 16) & 0xFF)


def expand(endpoint):
    red = (endpoint >> 11) & 0x1F
    green = (endpoint >> 5) & 0x3F
    blue = endpoint & 0x1F
    return (red << 3 | red >> 2, green << 2 | green >> 4, blue << 3 | blue >> 2)


def pack565(red, green, blue):
    return red << 11 | green << 5 | blue


# ----------------------------------------------------------------------------
# Index choice
# ----------------------------------------------------------------------------

def choose_indices(colours, endpoint0, endpoint1):
    """Nearest entry of the palette kept at three times its value, ties to step 0."""
    base = expand(endpoint0)
    end = expand(endpoint1)
    palette = [tuple((3 - step) * base[c] + step * end[c] for c in range(3))
               for step in range(4)]

    indices = []
    for colour in colours:
        distances = [sum((3 * colour[c] - entry[c]) ** 2 for c in range(3))
                     for entry in palette]
        step = distances.index(min(distances))
        indices.append(STEP_INDEX[step])
    return indices


def pack_indices(indices):
    word = 0
    for texel, index in enumerate(indices):
        word |= index << (2 * texel)
    return word


# ----------------------------------------------------------------------------
# Reciprocal table
# ----------------------------------------------------------------------------

def reciprocal(entry, levels):
    """Round-half-up of 2^scale * levels / (255 * (256 + entry))."""
    numerator = levels << RECIPROCAL_SCALE[levels]
    denominator = 255 * (256 + entry)
    return (2 * numerator + denominator) // (2 * denominator)


RECIPROCAL = {levels: [reciprocal(entry, levels) for entry in range(256)]
              for levels in (31, 63)}


# ----------------------------------------------------------------------------
# Solve and requantize
# ----------------------------------------------------------------------------

def accumulate(colours, indices):
    weight_sum = 0
    middle_count = 0
    weighted = [0, 0, 0]
    totals = [0, 0, 0]
    for colour, index in zip(colours, indices):
        weight = ENDPOINT0_WEIGHT[index]
        weight_sum += weight
        middle_count += index >> 1
        for c in range(3):
            weighted[c] += weight * colour[c]
            totals[c] += colour[c]
    return weight_sum, middle_count, weighted, totals


def normalize(determinant):
    shift = 0
    mantissa = determinant
    while mantissa < NORMALIZED_LOW:
        mantissa <<= 1
        shift += 1
    return shift, (mantissa >> 1) & 0xFF


def requantize(numerator, shift, factor, levels, rounding_shift):
    if numerator <= 0:
        return 0
    aligned = numerator << shift
    if aligned >= 1 << ALIGNED_BITS:
        return levels
    product = (aligned >> DROPPED_BITS) * factor
    value = (product + (1 << (rounding_shift - 1))) >> rounding_shift
    return min(value, levels)


def solve(colours, indices, endpoint0, endpoint1):
    """One least-squares solve. A zero determinant keeps both endpoints."""
    weight_a, middle_count, weighted, totals = accumulate(colours, indices)
    weight_b = WEIGHT_SUM - weight_a
    determinant = weight_a * weight_b - 32 * middle_count
    if determinant == 0:
        return endpoint0, endpoint1

    shift, entry = normalize(determinant)
    quantized0 = []
    quantized1 = []
    for c in range(3):
        levels = CHANNEL_LEVELS[c]
        factor = RECIPROCAL[levels][entry]
        cross = 2 * middle_count * totals[c]
        other = 3 * totals[c] - weighted[c]
        numerator0 = weight_b * weighted[c] - cross
        numerator1 = weight_a * other - cross
        quantized0.append(requantize(numerator0, shift, factor, levels, ROUNDING_SHIFT[c]))
        quantized1.append(requantize(numerator1, shift, factor, levels, ROUNDING_SHIFT[c]))
    return pack565(*quantized0), pack565(*quantized1)


# ----------------------------------------------------------------------------
# Refinement
# ----------------------------------------------------------------------------

def refine_passes(texels_rgb, endpoint0, endpoint1):
    """Endpoints at the start of the loop and after each solve."""
    if len(texels_rgb) != TEXELS_PER_BLOCK:
        raise ValueError("a block has 16 texels")
    colours = [channels(texel) for texel in texels_rgb]
    history = [(endpoint0, endpoint1)]
    for _ in range(PASSES):
        indices = choose_indices(colours, endpoint0, endpoint1)
        endpoint0, endpoint1 = solve(colours, indices, endpoint0, endpoint1)
        history.append((endpoint0, endpoint1))
    return history


def refine(texels_rgb, endpoint0, endpoint1):
    endpoint0, endpoint1 = refine_passes(texels_rgb, endpoint0, endpoint1)[-1]
    colours = [channels(texel) for texel in texels_rgb]
    indices = choose_indices(colours, endpoint0, endpoint1)
    return endpoint0, endpoint1, pack_indices(indices)
