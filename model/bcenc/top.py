# ============================================================================
# top.py  Tile dealing, egress records and registers of the top
# ============================================================================

from . import mip

SLICE_COUNTS = (6, 7, 8)
TILE_BEATS = 256
BLOCKS_PER_TILE = 87

RESPONSE_OKAY = 0
RESPONSE_SLVERR = 2

IDENTIFICATION = 0x4B4D4245


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

# (address, name, access, reset value, fields as (name, low bit, width))
REGISTERS = (
    (0x000, "ID",         "RO",  IDENTIFICATION, ()),
    (0x004, "CONTROL",    "RW",  0,              (("ENABLE", 0, 1), ("FORMAT", 1, 1))),
    (0x008, "STATUS",     "RO",  0,              (("BUSY", 0, 1), ("PENDING", 16, 16))),
    (0x00C, "SLICES",     "RO",  None,           ()),
    (0x010, "TILES_IN",   "RO",  0,              ()),
    (0x014, "TILES_OUT",  "RO",  0,              ()),
    (0x018, "BLOCKS_OUT", "RO",  0,              ()),
    (0x01C, "ERROR",      "W1C", 0,              (("LAST_EARLY", 0, 1), ("LAST_MISSING", 1, 1),
                                                  ("AXI_ERROR", 2, 1))),
)


def check_slice_count(slice_count):
    if slice_count not in SLICE_COUNTS:
        raise ValueError("SLICE_COUNT must be 6, 7 or 8")


def register(address):
    for entry in REGISTERS:
        if entry[0] == address & 0xFFC:
            return entry
    return None


def reset_value(name, slice_count=8):
    check_slice_count(slice_count)
    for address, register_name, access, value, fields in REGISTERS:
        if register_name == name:
            return slice_count if value is None else value
    raise KeyError(name)


def read_response(address):
    return RESPONSE_OKAY if register(address) else RESPONSE_SLVERR


def write_response(address):
    entry = register(address)
    if entry and entry[2] in ("RW", "W1C"):
        return RESPONSE_OKAY
    return RESPONSE_SLVERR


# ----------------------------------------------------------------------------
# Dealing
# ----------------------------------------------------------------------------

def deal(tile_count, slice_count=8):
    check_slice_count(slice_count)
    return [tile % slice_count for tile in range(tile_count)]


def slice_tiles(tile_count, slice_count=8):
    tiles = [[] for _ in range(slice_count)]
    for tile, slice_index in enumerate(deal(tile_count, slice_count)):
        tiles[slice_index].append(tile)
    return tiles


# ----------------------------------------------------------------------------
# Control cycle rules
# ----------------------------------------------------------------------------

# A CONTROL write executed at edge E (axi_bvalid rises) governs FORMAT for
# first beats from E + 2 and ENABLE for first beats from E + 3. Edges count
# core_clk rising edges. writes is a list of (edge, value).
FORMAT_DELAY = 2
ENABLE_DELAY = 3


def control_in_effect(writes, first_beat_edge, delay):
    value = 0
    for edge, written in sorted(writes):
        if edge + delay <= first_beat_edge:
            value = written
    return value


def tile_format(writes, first_beat_edge):
    return (control_in_effect(writes, first_beat_edge, FORMAT_DELAY) >> 1) & 1


def tile_enabled(writes, first_beat_edge):
    return control_in_effect(writes, first_beat_edge, ENABLE_DELAY) & 1


# ----------------------------------------------------------------------------
# Egress records
# ----------------------------------------------------------------------------

def egress_records(blocks, tag):
    if len(blocks) != BLOCKS_PER_TILE:
        raise ValueError("a tile has 87 blocks")

    records = []
    for (level, index, block), expected in zip(blocks, mip.block_order()):
        if (level, index) != expected:
            raise ValueError("blocks must be in level order, raster order inside a level")
        records.append({"tag": tag & 0xFFFF, "level": level, "block": index, "data": block})
    return records


def ingress_last_error(beat, last):
    final = beat == TILE_BEATS - 1
    return {"LAST_EARLY": last and not final, "LAST_MISSING": final and not last}
