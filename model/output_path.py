"""Output datapath reference model"""

MASK32 = 0xFFFFFFFF
CANONICAL_NAN = 0x7FC00000
ZERO = 0x00000000
ONE = 0x3F800000
THIRD = 0x3EAAAAAB

RGBA8 = 0
RGB10A2 = 1
R32F = 2

NEVER = 0
LESS = 1
EQUAL = 2
LEQUAL = 3
GREATER = 4
NOTEQUAL = 5
GEQUAL = 6
ALWAYS = 7


def split(word):
    return (word >> 31) & 1, (word >> 23) & 0xFF, word & 0x7FFFFF


def is_nan(word):
    _, exponent, fraction = split(word)
    return exponent == 0xFF and fraction != 0


def is_inf(word):
    _, exponent, fraction = split(word)
    return exponent == 0xFF and fraction == 0


def infinity(sign):
    return (sign << 31) | 0x7F800000


def round_pack(sign, significand, exponent):
    """Round significand * 2**exponent to FP32, nearest even, flush below 2**-126."""
    width = significand.bit_length()

    # round to 24 significant bits as if the exponent were unbounded
    if width > 24:
        shift = width - 24
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = significand << (24 - width)
        exponent -= 24 - width

    # place the rounded value in the format
    biased = exponent + 23 + 127
    if biased >= 0xFF:
        return infinity(sign)
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def operand(word):
    """Sign, significand and exponent of a finite operand, subnormals flushed."""
    sign, exponent, fraction = split(word)
    if exponent == 0:
        return sign, 0, 0
    return sign, (1 << 23) | fraction, exponent - 150


def fp32_add(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN

    # infinities
    if is_inf(a) and is_inf(b):
        return a if a == b else CANONICAL_NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b

    a_sign, a_significand, a_exponent = operand(a)
    b_sign, b_significand, b_exponent = operand(b)

    # zero operands
    if a_significand == 0 and b_significand == 0:
        return (a_sign & b_sign) << 31
    if a_significand == 0:
        return b
    if b_significand == 0:
        return a

    # exact sum at the smaller exponent
    low = min(a_exponent, b_exponent)
    a_value = a_significand << (a_exponent - low)
    b_value = b_significand << (b_exponent - low)
    total = (-a_value if a_sign else a_value) + (-b_value if b_sign else b_value)
    if total == 0:
        return ZERO
    return round_pack(1 if total < 0 else 0, abs(total), low)


def fp32_mul(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN

    a_sign, a_significand, a_exponent = operand(a)
    b_sign, b_significand, b_exponent = operand(b)
    sign = a_sign ^ b_sign

    # infinities and zeros
    if is_inf(a) or is_inf(b):
        if (not is_inf(a) and a_significand == 0) or (not is_inf(b) and b_significand == 0):
            return CANONICAL_NAN
        return infinity(sign)
    if a_significand == 0 or b_significand == 0:
        return sign << 31

    return round_pack(sign, a_significand * b_significand, a_exponent + b_exponent)


def unorm_to_float(code, bits):
    """code / (2**bits - 1), correctly rounded."""
    divisor = (1 << bits) - 1
    if code == 0:
        return ZERO

    # quotient with at least 27 bits and a sticky bit for the remainder
    shift = bits + 26
    quotient, remainder = divmod(code << shift, divisor)
    significand = (quotient << 1) | (1 if remainder else 0)
    return round_pack(0, significand, -shift - 1)


def channel_layout(fmt):
    """(position, bits) of R, G, B, A for a UNORM format."""
    if fmt == RGBA8:
        return [(0, 8), (8, 8), (16, 8), (24, 8)]
    return [(0, 10), (10, 10), (20, 10), (30, 2)]


def is_float_format(fmt):
    return fmt in (R32F, 3)


def corner_average(a, b, c, fmt):
    """Average of the three fetched corner texels, in the texel's own format."""
    if is_float_format(fmt):
        return fp32_mul(fp32_add(fp32_add(a, b), c), THIRD)
    word = 0
    for position, bits in channel_layout(fmt):
        mask = (1 << bits) - 1
        total = ((a >> position) & mask) + ((b >> position) & mask) + ((c >> position) & mask) + 1
        word |= (total // 3) << position
    return word


def channel_value(word, fmt, channel):
    if is_float_format(fmt):
        return [word, ZERO, ZERO, ONE][channel]
    position, bits = channel_layout(fmt)[channel]
    return unorm_to_float((word >> position) & ((1 << bits) - 1), bits)


def order_key(word):
    """Integer that orders every non-NaN FP32 value, both zeros equal."""
    magnitude = word & 0x7FFFFFFF
    return -magnitude if word >> 31 else magnitude


def depth_compare(depth_ref, texel, function):
    if function == NEVER:
        return False
    if function == ALWAYS:
        return True
    if is_nan(depth_ref) or is_nan(texel):
        return function == NOTEQUAL
    ref = order_key(depth_ref)
    value = order_key(texel)
    return {
        LESS: ref < value,
        EQUAL: ref == value,
        LEQUAL: ref <= value,
        GREATER: ref > value,
        NOTEQUAL: ref != value,
        GEQUAL: ref >= value,
    }[function]


def corner_sources(synth):
    """Gather positions of the three fetched texels, in the order they are summed."""
    return [k for k in range(4) if k != synth]


def output_path(texels, corner, synth, fmt, select, compare_enable, compare_func, depth_ref):
    """Four FP32 result words in gather order."""
    words = [t & MASK32 for t in texels]

    # replace the synthesized texel
    if corner:
        a, b, c = (words[k] for k in corner_sources(synth))
        words[synth] = corner_average(a, b, c, fmt)

    # convert, then select or compare
    channel = 0 if compare_enable else select
    results = []
    for word in words:
        value = channel_value(word, fmt, channel)
        if compare_enable:
            value = ONE if depth_compare(depth_ref, value, compare_func) else ZERO
        results.append(value)
    return results
