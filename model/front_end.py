"""Front end reference model"""

from fractions import Fraction
import math

# Orientation per face: (major axis, sc axis, sc negated, tc axis, tc negated)
ORIENTATION = (
    (0, 2, 1, 1, 1),  # +X: sc = -z, tc = -y
    (0, 2, 0, 1, 1),  # -X: sc = +z, tc = -y
    (1, 0, 0, 2, 0),  # +Y: sc = +x, tc = +z
    (1, 0, 0, 2, 1),  # -Y: sc = +x, tc = -z
    (2, 0, 0, 1, 1),  # +Z: sc = +x, tc = -y
    (2, 0, 1, 1, 1),  # -Z: sc = -x, tc = -y
)

# Bank swizzle (cx, cy) per face axis
BANK_SWIZZLE = ((0, 0), (1, 0), (0, 1))

# Seam table coordinate sources
ZERO, MAX, ALONG, FLIP = 0, 1, 2, 3

# Seam table: per face, per edge (x = -1, x = N, y = -1, y = N), the adjacent
# face and the sources of its x and y. ALONG is the in-range coordinate of
# the off-edge texel, FLIP is N-1 minus it.
SEAM_TABLE = [
    [(4, MAX, ALONG), (5, ZERO, ALONG), (2, MAX, FLIP), (3, MAX, ALONG)],
    [(5, MAX, ALONG), (4, ZERO, ALONG), (2, ZERO, ALONG), (3, ZERO, FLIP)],
    [(1, ALONG, ZERO), (0, FLIP, ZERO), (5, FLIP, ZERO), (4, ALONG, ZERO)],
    [(1, FLIP, MAX), (0, ALONG, MAX), (4, ALONG, MAX), (5, FLIP, MAX)],
    [(1, MAX, ALONG), (0, ZERO, ALONG), (2, ALONG, MAX), (3, ALONG, ZERO)],
    [(0, MAX, ALONG), (1, ZERO, ALONG), (2, FLIP, ZERO), (3, FLIP, MAX)],
]

# Gather order: (column, row) per texel, 0 = i0/j0, 1 = i1/j1
GATHER_ORDER = ((0, 1), (1, 1), (1, 0), (0, 0))



def _seed_entry(index):
    # Round 2^10 over the interval midpoint (257 + 2i) / 256 to nearest
    midpoint = 257 + 2 * index
    return ((1 << 19) + midpoint) // (2 * midpoint)


# Reciprocal seed: 128 entries of 10 bits, indexed by significand bits 22:16
SEED_TABLE = tuple(_seed_entry(i) for i in range(128))


def decode(bits):
    """Return (sign, exponent field, significand, magnitude key)."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign, 0, 0, 0
    return sign, exponent, (1 << 23) | fraction, bits & 0x7FFFFFFF


def face_select(dir_x, dir_y, dir_z):
    """Return face, major (exp, fraction field), sc and tc (negative, exp, significand)."""
    components = [dir_x & 0xFFFFFFFF, dir_y & 0xFFFFFFFF, dir_z & 0xFFFFFFFF]
    decoded = [decode(c) for c in components]
    key_x, key_y, key_z = (d[3] for d in decoded)
    if key_z >= key_y and key_z >= key_x:
        axis = 2
    elif key_y >= key_x:
        axis = 1
    else:
        axis = 0
    face = 2 * axis + decoded[axis][0]
    _, sc_axis, sc_negate, tc_axis, tc_negate = ORIENTATION[face]
    major_exp = decoded[axis][1]
    major_fraction = components[axis] & 0x7FFFFF
    sc = (decoded[sc_axis][0] ^ sc_negate, decoded[sc_axis][1], decoded[sc_axis][2])
    tc = (decoded[tc_axis][0] ^ tc_negate, decoded[tc_axis][1], decoded[tc_axis][2])
    return face, major_exp, major_fraction, sc, tc


def reciprocal(significand):
    """Seed and two Newton steps. Returns (T0, T1, T2); T2 / 2**28 ~ 2**23 / significand."""
    x = significand
    t0 = SEED_TABLE[(x >> 16) & 0x7F]

    # First step from the seed and its square: y1 = 2*y0 - x*y0^2
    t1 = (((t0 << 34) - x * t0 * t0) >> 23) & ((1 << 20) - 1)

    # Second step: the error term 2 - x*y1 - 1 is never negative and fits 15 bits
    low = ((x * t1) >> 13) & 0x7FFF
    error = 0x7FFF - low
    t2 = (((t1 << 30) + t1 * error) >> 22) & ((1 << 28) - 1)
    return t0, t1, t2


def projected_ratio(exponent, significand, major_exp, t2):
    """Return |sc / ma| in units of 2**-30."""
    quotient = (significand * t2) >> 21
    shift = major_exp - exponent
    return quotient >> shift if shift < 32 else 0


def texel_coordinate(negative, exponent, significand, major_exp, t2, log2_size):
    """Return G = floor(V / 2**(30-L)); i0 = (G-1) >> 1, i1 = (G+1) >> 1."""
    ratio = projected_ratio(exponent, significand, major_exp, t2)
    v = (1 << 30) - ratio if negative else (1 << 30) + ratio
    return v >> (30 - log2_size)


def seam_remap(face, x, y, log2_size):
    """Return (fetch, face, x, y) for one texel of a quad."""
    size = 1 << log2_size
    off_x = x < 0 or x >= size
    off_y = y < 0 or y >= size
    if off_x and off_y:
        return 0, 0, 0, 0
    if not off_x and not off_y:
        return 1, face, x, y
    if off_x:
        edge = 0 if x < 0 else 1
        along = y
    else:
        edge = 2 if y < 0 else 3
        along = x
    new_face, x_source, y_source = SEAM_TABLE[face][edge]

    def pick(source):
        return (0, size - 1, along, size - 1 - along)[source]

    return 1, new_face, pick(x_source), pick(y_source)


def block_address(base, face, x, y, log2_size):
    """Return (block, bank, word) of texel (x, y) on a face."""
    half = log2_size - 1
    bx = x >> 1
    by = y >> 1
    offset = (face << (2 * half)) | (by << half) | bx
    block = (base + offset) & ((1 << 36) - 1)
    cx, cy = BANK_SWIZZLE[face >> 1]
    bank = (((by & 1) ^ cy) << 1) | ((bx & 1) ^ cx)
    word = ((y & 1) << 1) | (x & 1)
    return block, bank, word


def clamp_log2_size(value):
    return min(max(value, 1), 14)


def quad(dir_x, dir_y, dir_z, log2_size):
    """Return (face, i0, j0) of the bit-exact projection."""
    log2_size = clamp_log2_size(log2_size)
    face, major_exp, major_fraction, sc, tc = face_select(dir_x, dir_y, dir_z)
    t2 = reciprocal((1 << 23) | major_fraction)[2]
    g_s = texel_coordinate(sc[0], sc[1], sc[2], major_exp, t2, log2_size)
    g_t = texel_coordinate(tc[0], tc[1], tc[2], major_exp, t2, log2_size)
    return face, (g_s - 1) >> 1, (g_t - 1) >> 1


def texels(face, i0, j0, log2_size):
    """Return four (fetch, face, x, y) in gather order."""
    result = []
    for column, row in GATHER_ORDER:
        result.append(seam_remap(face, i0 + column, j0 + row, log2_size))
    return result


def record_from_quad(face, i0, j0, base, log2_size):
    """Return fetch, bank, block and word lists of a quad in gather order."""
    log2_size = clamp_log2_size(log2_size)
    fetch, bank, block, word = [], [], [], []
    for texel_fetch, texel_face, x, y in texels(face, i0, j0, log2_size):
        if texel_fetch:
            b, k, w = block_address(base, texel_face, x, y, log2_size)
        else:
            b, k, w = 0, 0, 0
        fetch.append(texel_fetch)
        block.append(b)
        bank.append(k)
        word.append(w)
    return fetch, bank, block, word


def front_end(dir_x, dir_y, dir_z, depth_ref, select, desc_index, tag,
              base, log2_size, fmt, compare_enable, compare_func):
    """Return the fe_* record of one request as a dict."""
    face, i0, j0 = quad(dir_x, dir_y, dir_z, log2_size)
    fetch, bank, block, word = record_from_quad(face, i0, j0, base, log2_size)
    return {
        "fetch": fetch,
        "bank": bank,
        "block": block,
        "word": word,
        "format": 2 if fmt == 3 else fmt & 3,
        "select": select & 3,
        "compare_enable": compare_enable & 1,
        "compare_func": compare_func & 7,
        "depth_ref": depth_ref & 0xFFFFFFFF,
        "tag": tag & 0x3FF,
    }


# Exact arithmetic on the same reading of the inputs

def exact_value(bits):
    sign, exponent, significand, _ = decode(bits & 0xFFFFFFFF)
    value = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def exact_st(dir_x, dir_y, dir_z):
    """Return (face, s, t) as fractions; s = t = 1/2 for a zero direction."""
    face = face_select(dir_x, dir_y, dir_z)[0]
    axis, sc_axis, sc_negate, tc_axis, tc_negate = ORIENTATION[face]
    values = [exact_value(dir_x), exact_value(dir_y), exact_value(dir_z)]
    major = abs(values[axis])
    if major == 0:
        return face, Fraction(1, 2), Fraction(1, 2)
    sc = -values[sc_axis] if sc_negate else values[sc_axis]
    tc = -values[tc_axis] if tc_negate else values[tc_axis]
    return face, (sc / major + 1) / 2, (tc / major + 1) / 2


def exact_quad(dir_x, dir_y, dir_z, log2_size):
    """Return (face, u, v, i0, j0) in exact arithmetic."""
    size = 1 << clamp_log2_size(log2_size)
    face, s, t = exact_st(dir_x, dir_y, dir_z)
    u = s * size - Fraction(1, 2)
    v = t * size - Fraction(1, 2)
    return face, u, v, math.floor(u), math.floor(v)


def exact_record(dir_x, dir_y, dir_z, base, log2_size):
    """Return fetch, bank, block and word lists from the exact texel choice."""
    face, _, _, i0, j0 = exact_quad(dir_x, dir_y, dir_z, log2_size)
    return record_from_quad(face, i0, j0, base, log2_size)
