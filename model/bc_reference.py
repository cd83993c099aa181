import re
from collections import namedtuple

FORMAT_BC6H_UNSIGNED = 0
FORMAT_BC6H_SIGNED = 1
FORMAT_BC7 = 2
FORMAT_RESERVED = 3

HALF_ONE = 0x3C00


def bits(value, low, count):
    return (value >> low) & ((1 << count) - 1)


def sign_extend(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


# PARTITION TABLES
# BC7 Format, Direct3D 11 documentation (partition tables). Two subsets: bit i of
# the mask is the subset of texel i. BC6H uses the first 32 two-subset shapes.

PARTITION_TWO_MASKS = [
    0xCCCC, 0x8888, 0xEEEE, 0xECC8, 0xC880, 0xFEEC, 0xFEC8, 0xEC80,
    0xC800, 0xFFEC, 0xFE80, 0xE800, 0xFFE8, 0xFF00, 0xFFF0, 0xF000,
    0xF710, 0x008E, 0x7100, 0x08CE, 0x008C, 0x7310, 0x3100, 0x8CCE,
    0x088C, 0x3110, 0x6666, 0x366C, 0x17E8, 0x0FF0, 0x718E, 0x399C,
    0xAAAA, 0xF0F0, 0x5A5A, 0x33CC, 0x3C3C, 0x55AA, 0x9696, 0xA55A,
    0x73CE, 0x13C8, 0x324C, 0x3BDC, 0x6996, 0xC33C, 0x9966, 0x0660,
    0x0272, 0x04E4, 0x4E40, 0x2720, 0xC936, 0x936C, 0x39C6, 0x639C,
    0x9336, 0x9CC6, 0x817E, 0xE718, 0xCCF0, 0x0FCC, 0x7744, 0xEE22,
]

# Three subsets, one string of 16 subset digits per shape, texel 0 first
PARTITION_THREE_ROWS = [
    "0011001102212222", "0001001122112221", "0000200122112211", "0222002200110111",
    "0000000011221122", "0011001100220022", "0022002211111111", "0011001122112211",
    "0000000011112222", "0000111111112222", "0000111122222222", "0012001200120012",
    "0112011201120112", "0122012201220122", "0011011211221222", "0011200122002220",
    "0001001101121122", "0111001120012200", "0000112211221122", "0022002200221111",
    "0111011102220222", "0001000122212221", "0000001101220122", "0000110022102210",
    "0122012200110000", "0012001211222222", "0110122112210110", "0000011012211221",
    "0022110211020022", "0110011020022222", "0011012201220011", "0000200022112221",
    "0000000211221222", "0222002200120011", "0011001200220222", "0120012001200120",
    "0000111122220000", "0120120120120120", "0120201212010120", "0011220011220011",
    "0011112222000011", "0101010122222222", "0000000021212121", "0022112200221122",
    "0022001100220011", "0220122102201221", "0101222222220101", "0000212121212121",
    "0101010101012222", "0222011102220111", "0002111200021112", "0000211221122112",
    "0222011101110222", "0002111211120002", "0110011001102222", "0000000021122112",
    "0110011022222222", "0022001100110022", "0022112211220022", "0000000000002112",
    "0002000100020001", "0222122202221222", "0101222222222222", "0111201122012220",
]

PARTITION_TWO = [[(mask >> texel) & 1 for texel in range(16)] for mask in PARTITION_TWO_MASKS]
PARTITION_THREE = [[int(digit) for digit in row] for row in PARTITION_THREE_ROWS]

# ANCHOR INDICES
# BC7 Format, Direct3D 11 documentation. Subset 0 always anchors at texel 0.
ANCHOR_TWO_SECOND = [
    15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15,
    15, 2, 8, 2, 2, 8, 8, 15, 2, 8, 2, 2, 8, 8, 2, 2,
    15, 15, 6, 8, 2, 8, 15, 15, 2, 8, 2, 2, 2, 15, 15, 6,
    6, 2, 6, 8, 15, 15, 2, 2, 15, 15, 15, 15, 15, 2, 2, 15,
]

ANCHOR_THREE_SECOND = [
    3, 3, 15, 15, 8, 3, 15, 15, 8, 8, 6, 6, 6, 5, 3, 3,
    3, 3, 8, 15, 3, 3, 6, 10, 5, 8, 8, 6, 8, 5, 15, 15,
    8, 15, 3, 5, 6, 10, 8, 15, 15, 3, 15, 5, 15, 15, 15, 15,
    3, 15, 5, 5, 5, 8, 5, 10, 5, 10, 8, 13, 15, 12, 3, 3,
]

ANCHOR_THREE_THIRD = [
    15, 8, 8, 3, 15, 15, 3, 8, 15, 15, 15, 15, 15, 15, 15, 8,
    15, 8, 15, 3, 15, 8, 15, 8, 3, 15, 6, 10, 15, 15, 10, 8,
    15, 3, 15, 10, 10, 8, 9, 10, 6, 15, 8, 15, 3, 6, 6, 8,
    15, 3, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 3, 15, 15, 8,
]

# INTERPOLATION WEIGHTS
WEIGHTS = {
    2: [0, 21, 43, 64],
    3: [0, 9, 18, 27, 37, 46, 55, 64],
    4: [0, 4, 9, 13, 17, 21, 26, 30, 34, 38, 43, 47, 51, 55, 60, 64],
}


def subset_of(subsets, partition, texel):
    if subsets == 1:
        return 0
    if subsets == 2:
        return PARTITION_TWO[partition][texel]
    return PARTITION_THREE[partition][texel]


def is_anchor(subsets, partition, texel):
    if texel == 0:
        return True
    if subsets == 2:
        return texel == ANCHOR_TWO_SECOND[partition]
    if subsets == 3:
        return texel in (ANCHOR_THREE_SECOND[partition], ANCHOR_THREE_THIRD[partition])
    return False


def read_indices(block, start, width, subsets, partition):
    indices = []
    position = start
    for texel in range(16):
        count = width - 1 if is_anchor(subsets, partition, texel) else width
        indices.append(bits(block, position, count))
        position += count
    return indices, position


# BC6H MODE TABLE
# BC6H Format, Direct3D 11 documentation (BC6H compressed endpoint format).
# Fields are written as in that table: name[a:b] is stored from bit b towards
# bit a, so rw[9:0] starts with rw bit 0 and rw[10:15] starts with rw bit 15.
# Field names: w = endpt[0].A, x = endpt[0].B, y = endpt[1].A, z = endpt[1].B.

Bc6hMode = namedtuple("Bc6hMode", "number regions transformed precision delta layout")

BC6H_MODES = {
    0x00: Bc6hMode(1, 2, True, 10, (5, 5, 5),
                   "m[1:0] gy[4] by[4] bz[4] rw[9:0] gw[9:0] bw[9:0] rx[4:0] gz[4] gy[3:0] gx[4:0] "
                   "bz[0] gz[3:0] bx[4:0] bz[1] by[3:0] ry[4:0] bz[2] rz[4:0] bz[3] d[4:0]"),
    0x01: Bc6hMode(2, 2, True, 7, (6, 6, 6),
                   "m[1:0] gy[5] gz[4] gz[5] rw[6:0] bz[0] bz[1] by[4] gw[6:0] by[5] bz[2] gy[4] "
                   "bw[6:0] bz[3] bz[5] bz[4] rx[5:0] gy[3:0] gx[5:0] gz[3:0] bx[5:0] by[3:0] "
                   "ry[5:0] rz[5:0] d[4:0]"),
    0x02: Bc6hMode(3, 2, True, 11, (5, 4, 4),
                   "m[4:0] rw[9:0] gw[9:0] bw[9:0] rx[4:0] rw[10] gy[3:0] gx[3:0] gw[10] bz[0] "
                   "gz[3:0] bx[3:0] bw[10] bz[1] by[3:0] ry[4:0] bz[2] rz[4:0] bz[3] d[4:0]"),
    0x06: Bc6hMode(4, 2, True, 11, (4, 5, 4),
                   "m[4:0] rw[9:0] gw[9:0] bw[9:0] rx[3:0] rw[10] gz[4] gy[3:0] gx[4:0] gw[10] "
                   "gz[3:0] bx[3:0] bw[10] bz[1] by[3:0] ry[3:0] bz[0] bz[2] rz[3:0] gy[4] bz[3] d[4:0]"),
    0x0A: Bc6hMode(5, 2, True, 11, (4, 4, 5),
                   "m[4:0] rw[9:0] gw[9:0] bw[9:0] rx[3:0] rw[10] by[4] gy[3:0] gx[3:0] gw[10] "
                   "bz[0] gz[3:0] bx[4:0] bw[10] by[3:0] ry[3:0] bz[1] bz[2] rz[3:0] bz[4] bz[3] d[4:0]"),
    0x0E: Bc6hMode(6, 2, True, 9, (5, 5, 5),
                   "m[4:0] rw[8:0] by[4] gw[8:0] gy[4] bw[8:0] bz[4] rx[4:0] gz[4] gy[3:0] gx[4:0] "
                   "bz[0] gz[3:0] bx[4:0] bz[1] by[3:0] ry[4:0] bz[2] rz[4:0] bz[3] d[4:0]"),
    0x12: Bc6hMode(7, 2, True, 8, (6, 5, 5),
                   "m[4:0] rw[7:0] gz[4] by[4] gw[7:0] bz[2] gy[4] bw[7:0] bz[3] bz[4] rx[5:0] "
                   "gy[3:0] gx[4:0] bz[0] gz[3:0] bx[4:0] bz[1] by[3:0] ry[5:0] rz[5:0] d[4:0]"),
    0x16: Bc6hMode(8, 2, True, 8, (5, 6, 5),
                   "m[4:0] rw[7:0] bz[0] by[4] gw[7:0] gy[5] gy[4] bw[7:0] gz[5] bz[4] rx[4:0] "
                   "gz[4] gy[3:0] gx[5:0] gz[3:0] bx[4:0] bz[1] by[3:0] ry[4:0] bz[2] rz[4:0] bz[3] d[4:0]"),
    0x1A: Bc6hMode(9, 2, True, 8, (5, 5, 6),
                   "m[4:0] rw[7:0] bz[1] by[4] gw[7:0] by[5] gy[4] bw[7:0] bz[5] bz[4] rx[4:0] "
                   "gz[4] gy[3:0] gx[4:0] bz[0] gz[3:0] bx[5:0] by[3:0] ry[4:0] bz[2] rz[4:0] bz[3] d[4:0]"),
    0x1E: Bc6hMode(10, 2, False, 6, (6, 6, 6),
                   "m[4:0] rw[5:0] gz[4] bz[0] bz[1] by[4] gw[5:0] gy[5] by[5] bz[2] gy[4] bw[5:0] "
                   "gz[5] bz[3] bz[5] bz[4] rx[5:0] gy[3:0] gx[5:0] gz[3:0] bx[5:0] by[3:0] "
                   "ry[5:0] rz[5:0] d[4:0]"),
    0x03: Bc6hMode(11, 1, False, 10, (10, 10, 10),
                   "m[4:0] rw[9:0] gw[9:0] bw[9:0] rx[9:0] gx[9:0] bx[9:0]"),
    0x07: Bc6hMode(12, 1, True, 11, (9, 9, 9),
                   "m[4:0] rw[9:0] gw[9:0] bw[9:0] rx[8:0] rw[10] gx[8:0] gw[10] bx[8:0] bw[10]"),
    0x0B: Bc6hMode(13, 1, True, 12, (8, 8, 8),
                   "m[4:0] rw[9:0] gw[9:0] bw[9:0] rx[7:0] rw[10:11] gx[7:0] gw[10:11] bx[7:0] bw[10:11]"),
    0x0F: Bc6hMode(14, 1, True, 16, (4, 4, 4),
                   "m[4:0] rw[9:0] gw[9:0] bw[9:0] rx[3:0] rw[10:15] gx[3:0] gw[10:15] bx[3:0] bw[10:15]"),
}

BC6H_RESERVED_CODES = (0x13, 0x17, 0x1B, 0x1F)


def parse_layout(layout):
    """Return the (field, bit) pairs in block bit order, starting at block bit 0."""
    order = []
    for name, first, last in re.findall(r"(\w+)\[(\d+)(?::(\d+))?\]", layout):
        high = int(first)
        low = int(last) if last else high
        step = 1 if high >= low else -1
        for bit in range(low, high + step, step):
            order.append((name, bit))
    return order


BC6H_LAYOUTS = {code: parse_layout(mode.layout) for code, mode in BC6H_MODES.items()}


def bc6h_mode_code(block):
    if block & 0x2 == 0:
        return block & 0x3
    return block & 0x1F


def bc6h_fields(block, code):
    fields = {}
    for position, (name, bit) in enumerate(BC6H_LAYOUTS[code]):
        fields[name] = fields.get(name, 0) | (bits(block, position, 1) << bit)
    return fields


def bc6h_set_fields(block, code, values):
    """Write the mode code and the named field values into a block."""
    values = dict(values, m=code)
    for position, (name, bit) in enumerate(BC6H_LAYOUTS[code]):
        if name in values:
            block &= ~(1 << position)
            block |= ((values[name] >> bit) & 1) << position
    return block


Bc6hParse = namedtuple("Bc6hParse", "mode partition endpoints indices")


def bc6h_parse(block, signed):
    """Endpoints after sign extension and the inverse transform, before unquantize.

    endpoints is [A0, B0, A1, B1] (two regions) or [A0, B0], each an (r, g, b) tuple.
    Returns None for a reserved mode.
    """
    code = bc6h_mode_code(block)
    if code not in BC6H_MODES:
        return None
    mode = BC6H_MODES[code]
    fields = bc6h_fields(block, code)
    count = 2 * mode.regions
    endpoints = [[0, 0, 0] for _ in range(count)]

    # SIGN EXTENSION
    for channel, letter in enumerate("rgb"):
        raw = [fields.get(letter + suffix, 0) for suffix in "wxyz"[:count]]
        values = [raw[0]]
        if signed:
            values[0] = sign_extend(raw[0], mode.precision)
        for index in range(1, count):
            width = mode.delta[channel]
            if mode.transformed or signed:
                values.append(sign_extend(raw[index], width))
            else:
                values.append(raw[index])

        # INVERSE TRANSFORM
        if mode.transformed:
            mask = (1 << mode.precision) - 1
            for index in range(1, count):
                values[index] = (values[index] + values[0]) & mask
                if signed:
                    values[index] = sign_extend(values[index], mode.precision)

        for index in range(count):
            endpoints[index][channel] = values[index]

    partition = fields.get("d", 0)
    if mode.regions == 2:
        indices, _ = read_indices(block, 82, 3, 2, partition)
    else:
        indices, _ = read_indices(block, 65, 4, 1, 0)
    return Bc6hParse(mode, partition, [tuple(point) for point in endpoints], indices)


def bc6h_unquantize(component, precision, signed):
    if not signed:
        if precision >= 15:
            return component
        if component == 0:
            return 0
        if component == (1 << precision) - 1:
            return 0xFFFF
        return ((component << 16) + 0x8000) >> precision
    if precision >= 16:
        return component
    negative = component < 0
    magnitude = -component if negative else component
    if magnitude == 0:
        value = 0
    elif magnitude >= (1 << (precision - 1)) - 1:
        value = 0x7FFF
    else:
        value = ((magnitude << 15) + 0x4000) >> (precision - 1)
    return -value if negative else value


def bc6h_finish_unquantize(component, signed):
    if not signed:
        return (component * 31) >> 6
    if component < 0:
        magnitude = ((-component) * 31) >> 5
        return 0x8000 | magnitude if magnitude else 0
    return (component * 31) >> 5


def bc6h_decode(block, signed):
    """Sixteen (r, g, b) half-float bit patterns."""
    parsed = bc6h_parse(block, signed)
    if parsed is None:
        return [(0, 0, 0)] * 16
    mode = parsed.mode
    weights = WEIGHTS[3] if mode.regions == 2 else WEIGHTS[4]
    texels = []
    for texel in range(16):
        region = subset_of(mode.regions, parsed.partition, texel)
        first = parsed.endpoints[2 * region]
        second = parsed.endpoints[2 * region + 1]
        weight = weights[parsed.indices[texel]]
        color = []
        for channel in range(3):
            low = bc6h_unquantize(first[channel], mode.precision, signed)
            high = bc6h_unquantize(second[channel], mode.precision, signed)
            mixed = (low * (64 - weight) + high * weight + 32) >> 6
            color.append(bc6h_finish_unquantize(mixed, signed))
        texels.append(tuple(color))
    return texels


# BC7 MODES
# BC7 Format, Direct3D 11 documentation

Bc7Mode = namedtuple(
    "Bc7Mode",
    "subsets partition_bits rotation_bits selector_bits color_bits alpha_bits "
    "endpoint_pbits shared_pbits index_bits second_index_bits",
)

BC7_MODES = [
    Bc7Mode(3, 4, 0, 0, 4, 0, 1, 0, 3, 0),
    Bc7Mode(2, 6, 0, 0, 6, 0, 0, 1, 3, 0),
    Bc7Mode(3, 6, 0, 0, 5, 0, 0, 0, 2, 0),
    Bc7Mode(2, 6, 0, 0, 7, 0, 1, 0, 2, 0),
    Bc7Mode(1, 0, 2, 1, 5, 6, 0, 0, 2, 3),
    Bc7Mode(1, 0, 2, 0, 7, 8, 0, 0, 2, 2),
    Bc7Mode(1, 0, 0, 0, 7, 7, 1, 0, 4, 0),
    Bc7Mode(2, 6, 0, 0, 5, 5, 1, 0, 2, 0),
]


def bc7_mode_number(block):
    """Mode 0..7, or 8 when the low byte is zero (reserved)."""
    for number in range(8):
        if (block >> number) & 1:
            return number
    return 8


def bc7_header_width(number):
    mode = BC7_MODES[number]
    return number + 1 + mode.partition_bits + mode.rotation_bits + mode.selector_bits


def bc7_expand(value, width):
    value <<= 8 - width
    return value | (value >> width)


def bc7_decode(block):
    """Sixteen (r, g, b, a) byte tuples."""
    number = bc7_mode_number(block)
    if number == 8:
        return [(0, 0, 0, 0)] * 16
    mode = BC7_MODES[number]
    position = number + 1
    partition = bits(block, position, mode.partition_bits)
    position += mode.partition_bits
    rotation = bits(block, position, mode.rotation_bits)
    position += mode.rotation_bits
    selector = bits(block, position, mode.selector_bits)
    position += mode.selector_bits

    # ENDPOINTS
    count = 2 * mode.subsets
    endpoints = [[0, 0, 0, 255] for _ in range(count)]
    for channel in range(4):
        width = mode.color_bits if channel < 3 else mode.alpha_bits
        if width == 0:
            continue
        for index in range(count):
            endpoints[index][channel] = bits(block, position, width)
            position += width

    # P-BITS
    pbit_width = 0
    if mode.endpoint_pbits or mode.shared_pbits:
        pbit_width = 1
        for index in range(count):
            if mode.endpoint_pbits:
                pbit = bits(block, position + index, 1)
            else:
                pbit = bits(block, position + index // 2, 1)
            for channel in range(4):
                if channel < 3 or mode.alpha_bits:
                    endpoints[index][channel] = (endpoints[index][channel] << 1) | pbit
        position += count if mode.endpoint_pbits else mode.subsets

    # EXPANSION TO 8 BITS
    for index in range(count):
        for channel in range(4):
            width = mode.color_bits if channel < 3 else mode.alpha_bits
            if width:
                endpoints[index][channel] = bc7_expand(endpoints[index][channel], width + pbit_width)

    # INDICES
    primary, position = read_indices(block, position, mode.index_bits, mode.subsets, partition)
    if mode.second_index_bits:
        secondary, position = read_indices(block, position, mode.second_index_bits, 1, 0)
    assert position == 128

    texels = []
    for texel in range(16):
        subset = subset_of(mode.subsets, partition, texel)
        first = endpoints[2 * subset]
        second = endpoints[2 * subset + 1]
        color_weight = WEIGHTS[mode.index_bits][primary[texel]]
        alpha_weight = color_weight
        if mode.second_index_bits:
            alpha_weight = WEIGHTS[mode.second_index_bits][secondary[texel]]
            if selector:
                color_weight, alpha_weight = alpha_weight, color_weight
        color = []
        for channel in range(4):
            weight = color_weight if channel < 3 else alpha_weight
            color.append(((64 - weight) * first[channel] + weight * second[channel] + 32) >> 6)
        if rotation:
            color[rotation - 1], color[3] = color[3], color[rotation - 1]
        texels.append(tuple(color))
    return texels


# STORED AND PORT TEXELS

def decode_block(format_code, block):
    """Sixteen 48-bit stored texels, texel index 4*y + x."""
    if format_code in (FORMAT_BC6H_UNSIGNED, FORMAT_BC6H_SIGNED):
        texels = bc6h_decode(block, format_code == FORMAT_BC6H_SIGNED)
        return [red | (green << 16) | (blue << 32) for red, green, blue in texels]
    if format_code == FORMAT_BC7:
        texels = bc7_decode(block)
        return [red | (green << 8) | (blue << 16) | (alpha << 24) for red, green, blue, alpha in texels]
    raise ValueError(f"format {format_code} has no stored texels")


def port_texel(stored, format_code, enabled=True):
    """Widen a 48-bit stored texel to the 64-bit port texel."""
    if not enabled or format_code == FORMAT_RESERVED:
        return 0
    if format_code in (FORMAT_BC6H_UNSIGNED, FORMAT_BC6H_SIGNED):
        return (HALF_ONE << 48) | (stored & ((1 << 48) - 1))
    wide = 0
    for channel in range(4):
        wide |= ((stored >> (8 * channel)) & 0xFF) << (16 * channel)
    return wide


def texel_word(texels):
    """Pack sixteen stored texels into one 768-bit word, texel i at [48i+47:48i]."""
    word = 0
    for index, texel in enumerate(texels):
        word |= texel << (48 * index)
    return word


def port_data(format_code, block, positions, enabled=True):
    """The 256-bit txl data for one request: texel j from position nibble j at [64j+63:64j]."""
    data = 0
    if not enabled or format_code == FORMAT_RESERVED:
        return data
    stored = decode_block(format_code, block)
    for slot in range(4):
        texel = (positions >> (4 * slot)) & 0xF
        data |= port_texel(stored[texel], format_code) << (64 * slot)
    return data
