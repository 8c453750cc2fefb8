# ============================================================================
# alpha.py  BC4 alpha block encoder reference
# ============================================================================

# Palette entries from the largest value to the smallest. Ties go to the
# entry that comes first here.
INDEX_ORDER = (0, 2, 3, 4, 5, 6, 7, 1)


def palette(alpha0, alpha1):
    entries = [alpha0, alpha1]
    for index in range(2, 8):
        entries.append(((8 - index) * alpha0 + (index - 1) * alpha1 + 3) // 7)
    return entries


def nearest_index(value, entries):
    return min(INDEX_ORDER, key=lambda index: abs(value - entries[index]))


def encode_alpha(alphas16):
    if len(alphas16) != 16:
        raise ValueError("a block has 16 alpha values")

    alpha0 = max(alphas16)
    alpha1 = min(alphas16)
    block = alpha0 | alpha1 << 8
    if alpha0 == alpha1:
        return block

    entries = palette(alpha0, alpha1)
    for texel, value in enumerate(alphas16):
        block |= nearest_index(value, entries) << (16 + 3 * texel)
    return block
