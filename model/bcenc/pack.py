# ============================================================================
# pack.py  BC1 endpoint ordering and 128-bit block assembly
# ============================================================================

FORMAT_BC1 = 0
FORMAT_BC3 = 1

# Flips the low bit of every 2-bit index: 0 and 1 trade places, as do 2 and 3
SWAP_INDICES = 0x55555555


def order_color(endpoint0, endpoint1, indices32):
    if endpoint0 > endpoint1:
        return endpoint0, endpoint1, indices32
    if endpoint0 == endpoint1:
        return endpoint0, endpoint1, 0
    return endpoint1, endpoint0, indices32 ^ SWAP_INDICES


def color_block(endpoint0, endpoint1, indices32):
    color0, color1, indices = order_color(endpoint0, endpoint1, indices32)
    return color0 | color1 << 16 | indices << 32


def pack(format, endpoint0, endpoint1, indices32, alpha_block):
    color = color_block(endpoint0, endpoint1, indices32)
    if format == FORMAT_BC1:
        return color
    return alpha_block | color << 64
