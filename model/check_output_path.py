#!/usr/bin/env python3
"""Output datapath model check against exact arithmetic"""

import argparse
import math
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import output_path as model  # noqa: E402

# Rounding events seen by the exact reference, to show that the cases reach them
EVENTS = {}


def note(event):
    EVENTS[event] = EVENTS.get(event, 0) + 1


def report_events(name):
    shown = ', '.join(f'{event} {count}' for event, count in sorted(EVENTS.items())) or 'none'
    print(f'{name} cases seen: {shown}', flush=True)
    EVENTS.clear()


# Exact reference

def exact(word):
    """('nan',), ('inf', sign), ('zero', sign) or ('value', Fraction); subnormals are zeros."""
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 0xFF:
        return ('nan',) if fraction else ('inf', sign)
    if exponent == 0:
        return ('zero', sign)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return ('value', -magnitude if sign else magnitude)


def reference_round(value):
    """Nearest-even FP32 of a non-zero Fraction, flushed below 2**-126."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)

    # exponent with 2**e <= magnitude < 2**(e+1)
    e = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** e > magnitude:
        e -= 1
    while Fraction(2) ** (e + 1) <= magnitude:
        e += 1

    # round the scaled value to an integer
    scaled = magnitude / Fraction(2) ** (e - 23)
    whole = math.floor(scaled)
    rest = scaled - whole
    if rest == Fraction(1, 2):
        note('tie')
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        e += 1

    if e > 127:
        note('overflow')
        return (sign << 31) | 0x7F800000
    if e < -126:
        note('flush')
        return sign << 31
    return (sign << 31) | ((e + 127) << 23) | (whole - (1 << 23))


def reference_add(a, b):
    x, y = exact(a), exact(b)
    if x[0] == 'nan' or y[0] == 'nan':
        return model.CANONICAL_NAN
    if x[0] == 'inf' and y[0] == 'inf':
        return model.CANONICAL_NAN if x[1] != y[1] else (x[1] << 31) | 0x7F800000
    if x[0] == 'inf':
        return (x[1] << 31) | 0x7F800000
    if y[0] == 'inf':
        return (y[1] << 31) | 0x7F800000
    if x[0] == 'zero' and y[0] == 'zero':
        return (x[1] & y[1]) << 31
    total = (x[1] if x[0] == 'value' else 0) + (y[1] if y[0] == 'value' else 0)
    if total == 0:
        note('cancellation')
        return 0
    return reference_round(total)


def reference_mul(a, b):
    x, y = exact(a), exact(b)
    if x[0] == 'nan' or y[0] == 'nan':
        return model.CANONICAL_NAN
    sign_x = x[1] < 0 if x[0] == 'value' else x[1]
    sign_y = y[1] < 0 if y[0] == 'value' else y[1]
    sign = int(sign_x) ^ int(sign_y)
    if x[0] == 'inf' or y[0] == 'inf':
        if x[0] == 'zero' or y[0] == 'zero':
            return model.CANONICAL_NAN
        return (sign << 31) | 0x7F800000
    if x[0] == 'zero' or y[0] == 'zero':
        return sign << 31
    return reference_round(x[1] * y[1])


def as_float(word):
    return struct.unpack('<f', struct.pack('<I', word))[0]


def reference_compare(depth_ref, texel, function):
    ref = as_float(depth_ref)
    value = as_float(texel)
    return [
        False,
        ref < value,
        ref == value,
        ref <= value,
        ref > value,
        ref != value,
        ref >= value,
        True,
    ][function]


# Test values

SPECIALS = [
    0x00000000, 0x80000000,
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x80800001, 0x00FFFFFF, 0x01000000,
    0x3F800000, 0xBF800000, 0x3F800001, 0xBF800001, 0x3F7FFFFF, 0x40000000,
    0x33800000, 0xB3800000, 0x33000000, 0x33C00000, 0x34000000,
    0x3EAAAAAB, 0x3EAAAAAA, 0x3F2AAAAB, 0x40400000, 0xC0400000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x73000000, 0x73800000, 0x7F000000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001, 0x7FBFFFFF, 0xFFFFFFFF,
]


def random_word(rng):
    """Random FP32 word, biased toward special exponents."""
    pick = rng.random()
    sign = rng.getrandbits(1)
    fraction = rng.getrandbits(23)
    if pick < 0.05:
        exponent = 0
    elif pick < 0.10:
        exponent = 0xFF
    elif pick < 0.20:
        exponent = rng.choice([1, 2, 3, 24, 25, 26, 0xFD, 0xFE])
    else:
        exponent = rng.randrange(0, 256)
    if rng.random() < 0.1:
        fraction = rng.choice([0, 1, 0x7FFFFF, 0x400000, fraction & 0x7F0000])
    return (sign << 31) | (exponent << 23) | fraction


def close_pair(rng):
    """Operands with nearby exponents, for cancellation, carries and ties."""
    a = random_word(rng)
    exponent = (a >> 23) & 0xFF
    shift = rng.choice([0, 0, 1, 1, 2, 3, rng.randrange(0, 30)])
    b_exponent = max(0, min(0xFE, exponent - shift))
    b_fraction = rng.getrandbits(23)
    kind = rng.random()
    if kind < 0.2:
        b_fraction = 0
    elif kind < 0.4:
        b_fraction = (a & 0x7FFFFF) ^ rng.choice([0, 1, 2, 3])
    b = (rng.getrandbits(1) << 31) | (b_exponent << 23) | b_fraction
    if rng.random() < 0.5:
        a, b = b, a
    return a, b


def tie_pair(rng):
    """Second operand equal to half an ulp of the first, or a multiple of it."""
    exponent = rng.randrange(26, 0xFE)
    a = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    b_fraction = rng.choice([0, 0x400000, 0x200000])
    b = (rng.getrandbits(1) << 31) | ((exponent - 24) << 23) | b_fraction
    return a, b


class Checker:
    def __init__(self):
        self.failures = 0
        self.checked = 0

    def expect(self, name, inputs, got, want):
        self.checked += 1
        if got != want:
            self.failures += 1
            if self.failures <= 10:
                shown = ' '.join(f'{value:#010x}' if isinstance(value, int) else str(value)
                                 for value in inputs)
                print(f'  FAIL {name}({shown}): model {got:#010x}, exact {want:#010x}')


def check_add(checker, rng, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    pairs += [(0x7F7FFFFF, 0x73000000), (0x7F7FFFFE, 0x73000000), (0x7F7FFFFF, 0x72FFFFFF),
              (0x00800001, 0x80800000), (0x80800001, 0x00800000), (0x00C00000, 0x80800000),
              (0x3F800000, 0x33800000), (0x3F800001, 0x33800000), (0x3F800000, 0x33800001),
              (0x3F800000, 0xB3800000), (0x3F800000, 0xB3000000), (0x40000000, 0xB3800000)]
    pairs += [close_pair(rng) for _ in range(count)]
    pairs += [tie_pair(rng) for _ in range(count // 4)]
    pairs += [(random_word(rng), random_word(rng)) for _ in range(count)]
    for index, (a, b) in enumerate(pairs):
        checker.expect('add', (a, b), model.fp32_add(a, b), reference_add(a, b))
        if index % 20000 == 0:
            print(f'  add {index}/{len(pairs)}', flush=True)
    print(f'add: {len(pairs)} pairs', flush=True)
    report_events('add')


def check_mul(checker, rng, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]

    # products near the flush boundary
    for s in (0x013FFFFF, 0x01400000, 0x01400001, 0x813FFFFF, 0x013FFFFE, 0x00FFFFFF, 0x01000000):
        pairs.append((s, model.THIRD))
    for exponent in range(1, 6):
        for _ in range(200):
            s = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
            pairs.append((s, model.THIRD))

    # ties from short significands
    for _ in range(count // 4):
        a = random_word(rng)
        b = (rng.getrandbits(1) << 31) | (rng.randrange(1, 0xFF) << 23) | (rng.getrandbits(3) << 20)
        pairs.append((a, b))

    pairs += [(random_word(rng), model.THIRD) for _ in range(count)]
    pairs += [(random_word(rng), random_word(rng)) for _ in range(count)]
    for index, (a, b) in enumerate(pairs):
        checker.expect('mul', (a, b), model.fp32_mul(a, b), reference_mul(a, b))
        if index % 20000 == 0:
            print(f'  mul {index}/{len(pairs)}', flush=True)
    print(f'mul: {len(pairs)} pairs', flush=True)
    report_events('mul')


def check_unorm(checker):
    for bits in (2, 8, 10):
        divisor = (1 << bits) - 1
        for code in range(1 << bits):
            want = reference_round(Fraction(code, divisor)) if code else 0
            checker.expect(f'unorm{bits}', (code,), model.unorm_to_float(code, bits), want)
        print(f'unorm: {bits}-bit codes, all {1 << bits}', flush=True)
    report_events('unorm')


def check_compare(checker, rng, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    for _ in range(count):
        a = random_word(rng)
        pick = rng.random()
        if pick < 0.3:
            b = a
        elif pick < 0.5:
            b = a ^ rng.choice([1, 0x80000000, 0x00800000])
        else:
            b = random_word(rng)
        pairs.append((a, b))
    for a, b in pairs:
        for function in range(8):
            got = model.depth_compare(a, b, function)
            want = reference_compare(a, b, function)
            checker.expect(f'compare{function}', (a, b), int(got), int(want))
    print(f'compare: {len(pairs)} pairs, 8 functions', flush=True)


def inject_fault():
    """Round ties away from zero, to show that the check catches a wrong model."""
    original = model.round_pack

    def faulty(sign, significand, exponent):
        width = significand.bit_length()
        if width > 24:
            shift = width - 24
            if significand & ((1 << shift) - 1) == 1 << (shift - 1):
                significand += 1 << (shift - 1)
        return original(sign, significand, exponent)

    model.round_pack = faulty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=40000, help='random cases per operation')
    parser.add_argument('--inject-fault', action='store_true',
                        help='round ties away from zero in the model; the check must then fail')
    args = parser.parse_args()

    if args.inject_fault:
        print('fault injected: ties round away from zero', flush=True)
        inject_fault()

    rng = random.Random(args.seed)
    checker = Checker()
    check_unorm(checker)
    check_add(checker, rng, args.count)
    check_mul(checker, rng, args.count)
    check_compare(checker, rng, args.count // 4)

    if checker.failures:
        print(f'FAIL: {checker.failures} of {checker.checked} cases differ from exact arithmetic')
        return 1
    print(f'PASS: {checker.checked} cases match exact arithmetic')
    return 0


if __name__ == '__main__':
    sys.exit(main())
