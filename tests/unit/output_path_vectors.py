#!/usr/bin/env python3
"""Output datapath unit vectors from the reference model"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import output_path as model  # noqa: E402

SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x00800001,
    0x3F800000, 0xBF800000, 0x3F800001, 0x33800000, 0xB3800000, 0x3EAAAAAB, 0x40400000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFF800001, 0x7FBFFFFF,
    0x01400000, 0x013FFFFF, 0x73000000, 0x3B808081, 0x3A802008,
]


def random_float(rng):
    pick = rng.random()
    if pick < 0.25:
        return rng.choice(SPECIALS)
    sign = rng.getrandbits(1)
    if pick < 0.35:
        exponent = rng.choice([0, 1, 2, 3, 0xFD, 0xFE, 0xFF])
    elif pick < 0.7:
        exponent = rng.randrange(0x70, 0x88)
    else:
        exponent = rng.randrange(0, 256)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def record(rng, **fields):
    """Random record, with any field given fixed."""
    fmt = fields.get('fmt', rng.choice([0, 0, 1, 1, 2, 2, 3]))
    floats = model.is_float_format(fmt)
    texels = fields.get('texels')
    if texels is None:
        texels = [random_float(rng) if floats else rng.getrandbits(32) for _ in range(4)]
    entry = {
        'rst': 0,
        'valid': 1,
        'corner': fields.get('corner', int(rng.random() < 0.4)),
        'synth': fields.get('synth', rng.randrange(4)),
        'fmt': fmt,
        'select': fields.get('select', rng.randrange(4)),
        'compare_enable': fields.get('compare_enable', int(rng.random() < 0.3)),
        'compare_func': fields.get('compare_func', rng.randrange(8)),
        'tag': rng.getrandbits(10),
        'texels': texels,
    }
    entry['depth_ref'] = fields.get('depth_ref', pick_reference(rng, entry))
    return entry


def pick_reference(rng, entry):
    """Reference that often equals a result, so that EQUAL and its neighbours are hit."""
    if rng.random() < 0.5:
        plain = model.output_path(entry['texels'], entry['corner'], entry['synth'], entry['fmt'],
                                  0, 0, 0, 0)
        value = rng.choice(plain)
        return value ^ rng.choice([0, 0, 0, 1, 0x80000000])
    return random_float(rng)


def directed(rng):
    records = []

    # every UNORM code of every channel width
    for channel in range(4):
        for base in range(0, 256, 4):
            texels = [(base + k) << (8 * channel) for k in range(4)]
            records.append(record(rng, fmt=0, select=channel, corner=0, compare_enable=0,
                                  texels=texels))
    for channel in range(3):
        for base in range(0, 1024, 4):
            texels = [(base + k) << (10 * channel) for k in range(4)]
            records.append(record(rng, fmt=1, select=channel, corner=0, compare_enable=0,
                                  texels=texels))
    records.append(record(rng, fmt=1, select=3, corner=0, compare_enable=0,
                          texels=[k << 30 for k in range(4)]))

    # every channel sum of the UNORM average
    for total in range(0, 3070):
        first = min(total, 1023)
        second = min(total - first, 1023)
        third = total - first - second
        sources = [first, second, third]
        rng.shuffle(sources)
        synth = rng.randrange(4)
        texels = [rng.getrandbits(32) for _ in range(4)]
        for k, code in zip(model.corner_sources(synth), sources):
            texels[k] = (texels[k] & ~0x3FF) | code
        records.append(record(rng, fmt=1, select=0, corner=1, synth=synth, compare_enable=0,
                              texels=texels))
    for total in range(0, 766):
        first = min(total, 255)
        second = min(total - first, 255)
        sources = [first, second, total - first - second]
        synth = rng.randrange(4)
        texels = [rng.getrandbits(32) for _ in range(4)]
        for k, code in zip(model.corner_sources(synth), sources):
            texels[k] = (texels[k] & ~0xFF000000) | (code << 24)
        records.append(record(rng, fmt=0, select=3, corner=1, synth=synth, compare_enable=0,
                              texels=texels))

    # R32F corners on special values, cancellation and ties
    for _ in range(3000):
        synth = rng.randrange(4)
        a = rng.choice(SPECIALS + [random_float(rng)])
        kind = rng.random()
        if kind < 0.3:
            b = a ^ 0x80000000
        elif kind < 0.5:
            b = (a & 0xFF800000) - (rng.randrange(0, 26) << 23) & 0xFFFFFFFF
        else:
            b = rng.choice(SPECIALS + [random_float(rng)])
        c = rng.choice(SPECIALS + [random_float(rng), a ^ 0x80000000, 0])
        sources = [a, b, c]
        rng.shuffle(sources)
        texels = [random_float(rng) for _ in range(4)]
        for k, word in zip(model.corner_sources(synth), sources):
            texels[k] = word
        records.append(record(rng, fmt=2, corner=1, synth=synth, texels=texels,
                              select=rng.choice([0, 0, 0, 1, 2, 3])))

    # R32F corners whose first sum is flushed, with c at or beside the exponent that the
    # unrounded sum carries in its low eight bits, which must not count
    for _ in range(400):
        synth = rng.randrange(4)
        a = 0x00800000 | rng.getrandbits(23)
        b = 0x80800000 | rng.getrandbits(23)
        if rng.random() < 0.5:
            a, b = b, a
        difference = abs((a & 0x7FFFFF) - (b & 0x7FFFFF))
        exponent = (difference.bit_length() - 23 + rng.choice([-1, 0, 1])) & 0xFF
        c = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
        texels = [random_float(rng) for _ in range(4)]
        for k, word in zip(model.corner_sources(synth), [a, b, c]):
            texels[k] = word
        records.append(record(rng, fmt=2, corner=1, synth=synth, texels=texels, select=0))

    # every compare function on ordered, equal, signed-zero and NaN pairs
    for function in range(8):
        for reference in SPECIALS:
            texels = [rng.choice(SPECIALS) for _ in range(3)] + [reference ^ 0x80000000]
            records.append(record(rng, fmt=2, corner=0, compare_enable=1, compare_func=function,
                                  texels=texels, depth_ref=reference))
            records.append(record(rng, fmt=2, corner=1, compare_enable=1, compare_func=function,
                                  depth_ref=reference))

    # back-to-back corners
    for _ in range(200):
        for _ in range(rng.randrange(2, 9)):
            records.append(record(rng, corner=1))
    return records


def build(seed, count):
    rng = random.Random(seed)
    records = directed(rng) + [record(rng) for _ in range(count)]
    rng.shuffle(records)

    # idle cycles and resets between records
    lines = [idle(rng, reset=1), idle(rng, reset=1)]
    for entry in records:
        while rng.random() < 0.1:
            lines.append(idle(rng, reset=int(rng.random() < 0.02)))
        lines.append(entry)
    return lines


def idle(rng, reset):
    entry = record(rng)
    entry['valid'] = int(rng.random() < 0.5) if reset else 0
    entry['rst'] = reset
    return entry


def arithmetic_pairs(rng, count):
    """Operand pairs for the adder and the one-third multiplier on their own."""
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    pairs += [(0x00C00000, 0x80800000), (0x80C00000, 0x00800000), (0x00800001, 0x80800000),
              (0x7F7FFFFF, 0x73000000), (0x3F800000, 0x33800000), (0x3F800001, 0x33800000)]
    for _ in range(count):
        a = random_float(rng)
        shift = rng.choice([0, 1, 2, rng.randrange(0, 40)])
        exponent = max(0, ((a >> 23) & 0xFF) - shift)
        b = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.choice([0, rng.getrandbits(23)])
        pairs.append((a, b) if rng.random() < 0.5 else (b, a))
    return pairs


def encode_arithmetic(a, b):
    total = model.fp32_add(a, b)
    return (f'{a:08x}{b:08x}{total:08x}{model.fp32_mul(a, model.THIRD):08x}'
            f'{model.fp32_mul(total, model.THIRD):08x}')


def encode(entry):
    expected = model.output_path(entry['texels'], entry['corner'], entry['synth'], entry['fmt'],
                                 entry['select'], entry['compare_enable'], entry['compare_func'],
                                 entry['depth_ref'])
    control = (entry['rst'] << 22 | entry['valid'] << 21 | entry['corner'] << 20
               | entry['synth'] << 18 | entry['fmt'] << 16 | entry['select'] << 14
               | entry['compare_enable'] << 13 | entry['compare_func'] << 10 | entry['tag'])
    texels = 0
    for k in range(4):
        texels |= entry['texels'][k] << (32 * k)
    data = 0
    for k in range(4):
        data |= expected[k] << (32 * k)
    return f'{control:06x}{entry["depth_ref"]:08x}{texels:032x}{data:032x}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=20000, help='random records')
    parser.add_argument('--out', default=str(ROOT / 'build' / 'output_path' / 'vectors.hex'))
    parser.add_argument('--arithmetic-out',
                        default=str(ROOT / 'build' / 'output_path' / 'arithmetic.hex'))
    parser.add_argument('--corrupt', action='store_true',
                        help='flip one expected result bit; the testbench must then fail')
    args = parser.parse_args()

    lines = build(args.seed, args.count)
    encoded = [encode(entry) for entry in lines]

    if args.corrupt:
        index = next(i for i, entry in enumerate(lines)
                     if entry['valid'] and not any(later['rst'] for later in lines[i:i + 5]))
        flipped = int(encoded[index][-1], 16) ^ 1
        encoded[index] = encoded[index][:-1] + f'{flipped:x}'
        print(f'corrupted expected result of line {index}')

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text('\n'.join(encoded) + '\n')
    valid = sum(1 for entry in lines if entry['valid'] and not entry['rst'])
    print(f'wrote {len(encoded)} cycles, {valid} records, to {out}')

    pairs = arithmetic_pairs(random.Random(args.seed + 1), args.count)
    arithmetic = Path(args.arithmetic_out)
    arithmetic.write_text(''.join(encode_arithmetic(a, b) + '\n' for a, b in pairs))
    print(f'wrote {len(pairs)} adder and multiplier cases to {arithmetic}')


if __name__ == '__main__':
    main()
