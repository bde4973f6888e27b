#!/usr/bin/env python3
"""Front end model checks"""

import argparse
import math
import os
import random
import struct
import sys
import time
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import front_end as fe  # noqa: E402

MARGIN = Fraction(1, 256)
LARGEST = 14


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def next_bits(bits, step):
    return (bits + step) & 0xFFFFFFFF


def check_reciprocal():
    """Run every significand; T2 must stay at or below 2**51 / X."""
    x = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    seed = np.array(fe.SEED_TABLE, dtype=np.int64)
    t0 = seed[(x >> 16) & 0x7F]
    t1 = ((t0 << 34) - x * t0 * t0) >> 23

    # The error term of the second step must fit its 15 bits
    full_error = (1 << 30) - 1 - ((x * t1) >> 13)
    t2 = ((t1 << 8) + ((t1 * full_error) >> 22))
    if int(full_error.min()) < 0 or int(full_error.max()) >= 1 << 15:
        print("FAIL reciprocal: second-step error term out of range %d..%d"
              % (full_error.min(), full_error.max()))
        return False
    print("reciprocal: second-step error term %d..%d" % (full_error.min(), full_error.max()))

    # Spot-check the vector form against the model
    for index in (0, 1, 12345, (1 << 23) - 1):
        if int(t2[index]) != fe.reciprocal(int(x[index]))[2]:
            print("FAIL reciprocal: vector form differs at X=%d" % int(x[index]))
            return False

    # Register widths must lose nothing: T1 below 2**20, T2 below 2**28
    if int(t1.max()) >= 1 << 20 or int(t2.max()) >= 1 << 28 or int(t1.min()) < 0:
        print("FAIL reciprocal: a value exceeds its register width")
        return False

    product = x * t2
    limit = 1 << 51
    over = int(np.count_nonzero(product > limit))
    shortfall = (limit - product).astype(np.float64) / float(limit)
    worst = float(shortfall.max())
    seed_error = np.abs(1.0 - x.astype(np.float64) * t0 / float(1 << 33)).max()
    t1_error = (1.0 - x.astype(np.float64) * t1 / float(1 << 43)).max()
    print("reciprocal: %d significands, seed error 2^%.2f, T1 error 2^%.2f, T2 error 2^%.2f (one-sided), over limit %d"
          % (len(x), math.log2(seed_error), math.log2(t1_error), math.log2(worst), over))
    print("reciprocal: T0 range %d..%d, T1 range %d..%d, T2 range %d..%d"
          % (t0.min(), t0.max(), t1.min(), t1.max(), t2.min(), t2.max()))
    return over == 0 and worst < 2.0 ** -26


def directed_directions(rng):
    one = float_bits(1.0)
    size = 1 << LARGEST
    directions = []

    # Texel boundaries on every face: sc/ma = (2i+1)/N - 1 exactly
    for face_axis in range(3):
        for i in (0, 1, 2, size // 2 - 1, size // 2, size - 3, size - 2, size - 1):
            boundary = float_bits((2 * i + 1) / size - 1)
            for delta in (-2, -1, 0, 1, 2):
                bits = next_bits(boundary, delta)
                other = float_bits(rng.uniform(-0.99, 0.99))
                vec = [other, other, other]
                vec[face_axis] = one
                vec[(face_axis + 1) % 3] = bits
                directions.append(tuple(vec))
                vec[face_axis] = one | 0x80000000
                directions.append(tuple(vec))

    # Edges, corners and ties
    near_one = [float_bits(1.0), float_bits(-1.0), 0x3F7FFFFF, 0xBF7FFFFF, 0x3F800001, 0xBF800001]
    for a in near_one:
        for b in near_one:
            for c in near_one:
                directions.append((a, b, c))

    # Zeros, subnormals, infinities and NaNs
    specials = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
                0x7FC00000, 0xFFFFFFFF, 0x7F7FFFFF, 0x00800000, float_bits(0.5)]
    for a in specials:
        for b in specials:
            for c in specials:
                directions.append((a, b, c))
    return directions


def random_direction(rng):
    mode = rng.randrange(4)
    if mode == 0:
        return tuple(float_bits(rng.uniform(-1.0, 1.0)) for _ in range(3))
    if mode == 1:
        return tuple(rng.getrandbits(32) for _ in range(3))
    if mode == 2:
        # Same exponent range, wide spread of ratios
        exponent = rng.randrange(1, 255)
        return tuple(((rng.getrandbits(1) << 31) | (max(1, min(254, exponent - rng.randrange(30))) << 23)
                      | rng.getrandbits(23)) for _ in range(3))
    # Near a face edge
    base = rng.uniform(-1.0, 1.0)
    scale = 1.0 - rng.random() * 2.0 ** -rng.randrange(1, 24)
    vec = [float_bits(base), float_bits(scale), float_bits(1.0)]
    rng.shuffle(vec)
    return tuple(vec)


def check_precision(rng, count):
    """Compare texel choice with exact arithmetic at the largest face size."""
    directions = directed_directions(rng)
    directed = len(directions)
    directions += [random_direction(rng) for _ in range(count)]
    misses = 0
    near = 0
    worst_error = Fraction(0)
    start = time.time()
    for number, (dx, dy, dz) in enumerate(directions):
        face, i0, j0 = fe.quad(dx, dy, dz, LARGEST)
        exact_face, u, v, exact_i0, exact_j0 = fe.exact_quad(dx, dy, dz, LARGEST)
        if face != exact_face:
            print("FAIL precision: face %d, exact %d for %08x %08x %08x" % (face, exact_face, dx, dy, dz))
            misses += 1
            continue

        # Coordinate error of the model itself
        fields = fe.face_select(dx, dy, dz)
        t2 = fe.reciprocal((1 << 23) | fields[2])[2]
        for coordinate, side in ((u, fields[3]), (v, fields[4])):
            ratio = fe.projected_ratio(side[1], side[2], fields[1], t2)
            signed = -ratio if side[0] else ratio
            model_u = (Fraction(signed, 1 << 30) + 1) / 2 * (1 << LARGEST) - Fraction(1, 2)
            worst_error = max(worst_error, abs(model_u - coordinate))

        for got, want, coordinate in ((i0, exact_i0, u), (j0, exact_j0, v)):
            if got == want:
                continue
            distance = abs(coordinate - round(coordinate))
            if distance < MARGIN:
                near += 1
            else:
                print("FAIL precision: texel %d, exact %d (u = %.6f) for %08x %08x %08x"
                      % (got, want, float(coordinate), dx, dy, dz))
                misses += 1
        if number == directed - 1:
            print("precision: %d directed directions done" % directed)
    print("precision: %d directions in %.1f s, %d differ within 2^-8 texel of a boundary, %d misses"
          % (len(directions), time.time() - start, near, misses))
    if worst_error:
        print("precision: largest coordinate error 2^%.2f texel" % math.log2(worst_error))
    return misses == 0


def to_direction(face, x, y, size):
    """Return the direction of the centre of texel (x, y) on a face, as fractions."""
    axis, sc_axis, sc_negate, tc_axis, tc_negate = fe.ORIENTATION[face]
    sc = Fraction(2 * x + 1, size) - 1
    tc = Fraction(2 * y + 1, size) - 1
    vec = [Fraction(0)] * 3
    vec[axis] = Fraction(-1 if face & 1 else 1)
    vec[sc_axis] = -sc if sc_negate else sc
    vec[tc_axis] = -tc if tc_negate else tc
    return vec


def project(vec, size):
    """Return (face, x, y) of the texel that contains the direction."""
    ax, ay, az = (abs(c) for c in vec)
    if az >= ay and az >= ax:
        axis = 2
    elif ay >= ax:
        axis = 1
    else:
        axis = 0
    face = 2 * axis + (1 if vec[axis] < 0 else 0)
    _, sc_axis, sc_negate, tc_axis, tc_negate = fe.ORIENTATION[face]
    major = abs(vec[axis])
    sc = (-vec[sc_axis] if sc_negate else vec[sc_axis]) / major
    tc = (-vec[tc_axis] if tc_negate else vec[tc_axis]) / major
    return face, math.floor((sc + 1) / 2 * size), math.floor((tc + 1) / 2 * size)


def along_samples(size, rng):
    if size <= 64:
        return list(range(size))
    picks = {0, 1, 2, size // 2 - 1, size // 2, size - 3, size - 2, size - 1}
    picks.update(rng.randrange(size) for _ in range(8))
    return sorted(picks)


def check_seams(rng):
    """Re-project every off-edge texel centre and compare with the seam table."""
    failures = 0
    cases = 0
    for log2_size in range(1, LARGEST + 1):
        size = 1 << log2_size
        for face in range(6):
            for edge in range(4):
                for along in along_samples(size, rng):
                    x, y = ((-1, along), (size, along), (along, -1), (along, size))[edge]
                    want = project(to_direction(face, x, y, size), size)
                    got = fe.seam_remap(face, x, y, log2_size)[1:]
                    cases += 1
                    if got != want:
                        failures += 1
                        if failures <= 5:
                            print("FAIL seam: face %d edge %d N %d along %d: table %s, geometry %s"
                                  % (face, edge, size, along, got, want))
        if log2_size in (1, 7, LARGEST):
            print("seams: sizes up to %d done" % size)
    print("seams: %d off-edge texels, %d differ from geometry" % (cases, failures))
    return failures == 0


def check_banks(rng):
    """Corner quads: three fetches in distinct banks on three axes. Seam quads: at most two per bank."""
    failures = 0
    corners = 0
    seams = 0
    for log2_size in range(1, LARGEST + 1):
        size = 1 << log2_size
        base = rng.getrandbits(36)
        for face in range(6):
            for i0 in (-1, size - 1):
                for j0 in (-1, size - 1):
                    fetch, bank, block, _ = fe.record_from_quad(face, i0, j0, base, log2_size)
                    faces = {t[1] for t in fe.texels(face, i0, j0, log2_size) if t[0]}
                    banks = [bank[k] for k in range(4) if fetch[k]]
                    corners += 1
                    if sum(fetch) != 3 or len(set(banks)) != 3 or len({f >> 1 for f in faces}) != 3:
                        failures += 1
                        print("FAIL corner: face %d N %d quad (%d, %d): fetch %s banks %s faces %s"
                              % (face, size, i0, j0, fetch, bank, sorted(faces)))

            # One edge off: never more than two blocks in a bank
            for along in along_samples(size, rng)[:-1]:
                for i0, j0 in ((-1, along), (size - 1, along), (along, -1), (along, size - 1)):
                    if i0 + 1 >= size and j0 + 1 >= size:
                        continue
                    fetch, bank, block, _ = fe.record_from_quad(face, i0, j0, base, log2_size)
                    blocks = {}
                    for k in range(4):
                        blocks.setdefault(bank[k], set()).add(block[k])
                    seams += 1
                    if sum(fetch) != 4 or max(len(b) for b in blocks.values()) > 2:
                        failures += 1
                        print("FAIL seam quad: face %d N %d quad (%d, %d): banks %s blocks %s"
                              % (face, size, i0, j0, bank, block))
    print("banks: %d corner quads and %d seam quads, %d failures" % (corners, seams, failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=20000, help="random directions")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--perturb-seam", metavar="FACE,EDGE",
                        help="swap the x and y sources of one seam table entry (self-test)")
    parser.add_argument("--perturb-seed", metavar="INDEX", type=int,
                        help="lower one reciprocal seed entry by 16 (self-test)")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Break the model on purpose when asked, to show that the checks catch it
    if args.perturb_seam:
        face, edge = (int(v) for v in args.perturb_seam.split(","))
        entry = fe.SEAM_TABLE[face][edge]
        fe.SEAM_TABLE[face][edge] = (entry[0], entry[2], entry[1])
        print("self-test: seam entry face %d edge %d perturbed" % (face, edge))
    if args.perturb_seed is not None:
        table = list(fe.SEED_TABLE)
        table[args.perturb_seed] -= 16
        fe.SEED_TABLE = tuple(table)
        print("self-test: seed entry %d perturbed" % args.perturb_seed)

    results = []
    for name, check in (("reciprocal", check_reciprocal),
                        ("precision", lambda: check_precision(rng, args.count)),
                        ("seams", lambda: check_seams(rng)),
                        ("banks", lambda: check_banks(rng))):
        print("running %s" % name)
        results.append((name, check()))
    failed = [name for name, ok in results if not ok]
    if failed:
        print("FRONT END MODEL CHECK FAIL: %s" % ", ".join(failed))
        return 1
    print("FRONT END MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
