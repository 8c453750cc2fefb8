# ============================================================================
# slice.py  Reference model of one encoder slice
# ============================================================================

from . import alpha
from . import color_front
from . import mip
from . import pack
from . import refine


def encode_block(texels, block_format):
    colours = [texel & 0xFFFFFF for texel in texels]
    alphas = [(texel >> 24) & 0xFF for texel in texels]

    endpoint0, endpoint1 = color_front.front(colours)
    endpoint0, endpoint1, indices = refine.refine(colours, endpoint0, endpoint1)
    alpha_block = alpha.encode_alpha(alphas)

    return pack.pack(block_format, endpoint0, endpoint1, indices, alpha_block)


def encode_tile(tile, block_format):
    levels = mip.build_levels(tile)
    blocks = []
    for level, index in mip.block_order():
        texels = mip.fetch_block(levels, level, index)
        blocks.append((level, index, encode_block(texels, block_format)))
    return blocks
