# ============================================================================
# mip.py  Mip levels and block fetch of one tile
# ============================================================================

from . import srgb

TILE_SIZE = 32
LEVEL_COUNT = 6
BLOCK_SIZE = 4


def level_size(level):
    return TILE_SIZE >> level


def blocks_per_row(level):
    return max(level_size(level) // BLOCK_SIZE, 1)


def block_count(level):
    return blocks_per_row(level) ** 2


def block_order():
    return [(level, index)
            for level in range(LEVEL_COUNT)
            for index in range(block_count(level))]


# ----------------------------------------------------------------------------
# Texel conversion
# ----------------------------------------------------------------------------

def unpack_rgba(texel):
    return [(texel >> (8 * channel)) & 0xFF for channel in range(4)]


def pack_rgba(channels):
    texel = 0
    for channel, value in enumerate(channels):
        texel |= value << (8 * channel)
    return texel


def to_linear(texel):
    red, green, blue, alpha = unpack_rgba(texel)
    return (srgb.decode(red),
            srgb.decode(green),
            srgb.decode(blue),
            srgb.alpha_to_linear(alpha))


def to_rgba8(linear):
    red, green, blue, alpha = linear
    return pack_rgba([srgb.encode(red),
                      srgb.encode(green),
                      srgb.encode(blue),
                      srgb.alpha_from_linear(alpha)])


# ----------------------------------------------------------------------------
# Level build
# ----------------------------------------------------------------------------

def box_filter(texels):
    return tuple((sum(texel[channel] for texel in texels) + 2) >> 2
                 for channel in range(4))


def next_level(texels, size):
    half = size // 2
    result = []
    for y in range(half):
        for x in range(half):
            quad = [texels[(2 * y + dy) * size + 2 * x + dx]
                    for dy in range(2)
                    for dx in range(2)]
            result.append(box_filter(quad))
    return result


def build_levels(tile):
    if len(tile) != TILE_SIZE * TILE_SIZE:
        raise ValueError("a tile holds 1024 texels")
    levels = [[to_linear(texel) for texel in tile]]
    for level in range(1, LEVEL_COUNT):
        levels.append(next_level(levels[-1], level_size(level - 1)))
    return levels


# ----------------------------------------------------------------------------
# Block fetch
# ----------------------------------------------------------------------------

# Levels 4 and 5 are smaller than a block and wrap (x mod size, y mod size),
# so every texel is read equally often. Level 0 re-encodes to the source
# codes, because encode(decode(c)) equals c for every code.
def fetch_block(levels, level, index):
    size = level_size(level)
    row_blocks = blocks_per_row(level)
    block_x = index % row_blocks
    block_y = index // row_blocks
    texels = []
    for i in range(BLOCK_SIZE * BLOCK_SIZE):
        x = (BLOCK_SIZE * block_x + i % BLOCK_SIZE) % size
        y = (BLOCK_SIZE * block_y + i // BLOCK_SIZE) % size
        texels.append(to_rgba8(levels[level][y * size + x]))
    return texels


def fetch_tile(tile):
    levels = build_levels(tile)
    return [(level, index, fetch_block(levels, level, index))
            for level, index in block_order()]
