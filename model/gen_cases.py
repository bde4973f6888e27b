#!/usr/bin/env python3
"""Testbench case generator"""

import argparse
import math
import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cube_gather as model  # noqa: E402
import front_end as fe  # noqa: E402
import output_path as op  # noqa: E402

# Keep every texel coordinate this far from a texel boundary, so the
# projection's fixed-point rounding cannot change the quad.
MARGIN = Fraction(1, 32)

RECORD_DIGITS = 180
DESC_DIGITS = 16

# record flags
ISOLATE = 1
CORNER = 2
CONFLICT = 4
PLAIN = 8

FORMATS = (0, 1, 2, 3)
SIZES = tuple(range(1, 15))


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def frac_ok(value):
    part = value - math.floor(value)
    return MARGIN <= part <= 1 - MARGIN


def direction_for(face, u, v, log2_size, scale=1.0):
    """FP32 direction whose quad on a face has texel coordinates (u, v)."""
    size = 1 << log2_size
    axis, sc_axis, sc_negate, tc_axis, tc_negate = fe.ORIENTATION[face]
    sc = 2.0 * (u + 0.5) / size - 1.0
    tc = 2.0 * (v + 0.5) / size - 1.0
    vector = [0.0, 0.0, 0.0]
    vector[axis] = -scale if face & 1 else scale
    vector[sc_axis] = -sc * scale if sc_negate else sc * scale
    vector[tc_axis] = -tc * scale if tc_negate else tc * scale
    return [float_bits(c) for c in vector]


def check_direction(bits, log2_size, face=None):
    """Exact quad of a direction if it keeps the margin, else None."""
    exact_face, u, v, i0, j0 = fe.exact_quad(bits[0], bits[1], bits[2], log2_size)
    if face is not None and exact_face != face:
        return None
    if not (frac_ok(u) and frac_ok(v)):
        return None
    quad_face, quad_i0, quad_j0 = fe.quad(bits[0], bits[1], bits[2], log2_size)
    if (quad_face, quad_i0, quad_j0) != (exact_face, i0, j0):
        raise SystemExit("front end model differs from exact arithmetic inside the margin: "
                         "dir %08x %08x %08x size 2^%d" % (bits[0], bits[1], bits[2], log2_size))
    return exact_face, i0, j0


def needed_blocks(record):
    """Four block addresses of a quad, the synthesized texel taking a fetched texel's block."""
    fetched = [record["block"][k] for k in range(4) if record["fetch"][k]]
    blocks = [record["block"][k] if record["fetch"][k] else fetched[0] for k in range(4)]
    return sum(block << (36 * k) for k, block in enumerate(blocks))


class Tables:
    """Descriptor tables, 16 descriptors each."""

    def __init__(self):
        self.tables = []

    def add(self, descriptors):
        assert len(descriptors) == 16
        self.tables.append([model.Descriptor(d.base, d.log2_size, d.fmt, d.compare_enable,
                                             d.compare_func) for d in descriptors])
        return len(self.tables) - 1


# Directions on a texel boundary
#
# The cases below sit closer to a texel boundary than the margin allows, so their quad is the
# bit-exact projection's and may differ from exact arithmetic. Each one is placed so that the
# quad changes when the reciprocal moves by one unit, which is how an error in a seed table
# entry or in the Newton steps shows.

def first_step_residue(significand):
    """Bits that the first Newton step truncates."""
    t0 = fe.SEED_TABLE[(significand >> 16) & 0x7F]
    return ((t0 << 34) - significand * t0 * t0) & ((1 << 23) - 1)


def reciprocal_from_first(significand, t1):
    """Second Newton step from a given first estimate, as front_end.reciprocal takes it."""
    low = ((significand * t1) >> 13) & 0x7FFF
    return (((t1 << 30) + t1 * (0x7FFF - low)) >> 22) & ((1 << 28) - 1)


def moved_quad(bits, log2_size, offset):
    """Face and quad of the bit-exact projection with the reciprocal moved by offset units."""
    face, major_exp, major_fraction, sc, tc = fe.face_select(*bits)
    t2 = fe.reciprocal((1 << 23) | major_fraction)[2] + offset
    g_s = fe.texel_coordinate(sc[0], sc[1], sc[2], major_exp, t2, log2_size)
    g_t = fe.texel_coordinate(tc[0], tc[1], tc[2], major_exp, t2, log2_size)
    return face, (g_s - 1) >> 1, (g_t - 1) >> 1


def sensitive_fraction(rng, index, step):
    """Major fraction in one seed entry whose reciprocal changes when the first step is off by step."""
    while True:
        fraction = (index << 16) | rng.getrandbits(16)
        significand = (1 << 23) | fraction
        t1, t2 = fe.reciprocal(significand)[1:]
        if abs(step) == 1:
            # A table error of 16 units or more must carry into the first estimate.
            residue = first_step_residue(significand)
            reach = (fraction & 0xFFFF) * 16
            if (step > 0 and residue < (1 << 23) - reach) or (step < 0 and residue >= reach):
                continue
        if reciprocal_from_first(significand, t1 + step) != t2:
            return fraction


def boundary_significand(rng, negative, exponent, t2, log2_size, step, shift):
    """Significand of a minor component whose quad changes when t2 moves by step."""
    for _ in range(4000):
        k = rng.randrange(1 << (log2_size - 1 + shift))
        threshold = (2 * k + 1) << (30 - log2_size)
        if not (4 << (30 - log2_size)) <= threshold < (1 << 30) - (4 << (30 - log2_size)):
            continue
        base = -(-(threshold << (shift + 21)) // t2)
        for significand in (base - 1, base, base + 1):
            if not (1 << 23) <= significand < (1 << 24):
                continue
            grid = [fe.texel_coordinate(negative, exponent - shift, significand, exponent, t, log2_size)
                    for t in (t2, t2 + step)]
            if (grid[0] - 1) >> 1 != (grid[1] - 1) >> 1:
                return significand
    return None


def boundary_direction(rng, fraction, log2_size, face):
    """Direction with s on a boundary for one sign of a reciprocal error and t for the other."""
    t2 = fe.reciprocal((1 << 23) | fraction)[2]
    exponent = 127 + rng.randint(-12, 12)
    axis, sc_axis, sc_negate, tc_axis, tc_negate = fe.ORIENTATION[face]
    steps = (1, -1) if rng.random() < 0.5 else (-1, 1)
    bits = [0, 0, 0]
    bits[axis] = ((face & 1) << 31) | (exponent << 23) | fraction
    for minor_axis, negate, step in ((sc_axis, sc_negate, steps[0]), (tc_axis, tc_negate, steps[1])):
        sign = rng.getrandbits(1)
        shift = rng.randint(0, 3)
        significand = boundary_significand(rng, sign ^ negate, exponent, t2, log2_size, step, shift)
        if significand is None:
            return None
        bits[minor_axis] = (sign << 31) | ((exponent - shift) << 23) | (significand & 0x7FFFFF)
    quad = moved_quad(bits, log2_size, 0)
    if quad[0] != face or moved_quad(bits, log2_size, 1) == quad \
            or moved_quad(bits, log2_size, -1) == quad:
        return None
    return bits


def reciprocal_directions(rng, log2_size):
    """Directions that expose a one-unit reciprocal error, for every seed entry.

    Each entry gets majors whose second step passes on a first estimate that is 1, 2, 4, 8, 16
    or 32 units off, in each direction.
    """
    directions = []
    for index in range(128):
        for move in (1, 2, 4, 8, 16, 32):
            for step in (move, -move):
                while True:
                    fraction = sensitive_fraction(rng, index, step)
                    bits = boundary_direction(rng, fraction, log2_size, rng.randrange(6))
                    if bits is not None:
                        break
                directions.append(bits)
    return directions


def grid_line_direction(rng, log2_size, face, coordinate, negative, shift, pattern):
    """Direction whose ratio R on one coordinate has exactly the given bits below the grid step."""
    step = 30 - log2_size
    axis, sc_axis, sc_negate, tc_axis, tc_negate = fe.ORIENTATION[face]
    minor_axis, negate = (sc_axis, sc_negate) if coordinate == 0 else (tc_axis, tc_negate)
    other_axis = tc_axis if coordinate == 0 else sc_axis
    # A minor exponent `shift` below the major's gives a ratio in [2^(29-shift), 2^(30-shift)).
    # Take it from the top quarter, where most major significands leave a normal minor one.
    lines = 1 << (30 - shift - step) if shift + step <= 28 else 0
    if lines < 4:
        return None
    while True:
        exponent = 127 + rng.randint(-12, 12)
        fraction = rng.getrandbits(23)
        t2 = fe.reciprocal((1 << 23) | fraction)[2]
        ratio = (rng.randrange(lines * 3 // 4, lines) << step) | pattern
        significand = -(-((ratio << shift) << 21) // t2)
        if not (1 << 23) <= significand < (1 << 24) \
                or ((significand * t2) >> 21) >> shift != ratio:
            continue
        bits = [0, 0, 0]
        bits[axis] = ((face & 1) << 31) | (exponent << 23) | fraction
        bits[minor_axis] = ((negative ^ negate) << 31) | ((exponent - shift) << 23) \
            | (significand & 0x7FFFFF)
        bits[other_axis] = (rng.getrandbits(1) << 31) | ((exponent - rng.randint(1, 30)) << 23) \
            | rng.getrandbits(23)
        if fe.face_select(*bits)[0] == face:
            return bits


def grid_line_directions(rng, log2_size):
    """Directions on or one bit off a grid line of the projection, on each side of the face.

    The ratio's bits below the grid step are zero or hold one set bit, at every position and
    for alignment shifts 7 to 14, so the lost-bit test of the negative side meets each bit.
    """
    directions = []
    step = 30 - log2_size
    for coordinate in (0, 1):
        for negative in (0, 1):
            for shift in range(7, 15):
                for pattern in [0] + [1 << j for j in range(step)]:
                    bits = grid_line_direction(rng, log2_size, rng.randrange(6), coordinate,
                                               negative, shift, pattern)
                    if bits is not None:
                        directions.append(bits)
    return directions


def zero_directions(rng):
    """Directions whose components are zeros or subnormals, signed both ways."""
    directions = []
    for signs in range(8):
        directions.append([(signs >> a & 1) << 31 for a in range(3)])
    for axis in range(3):
        for sign in (0, 1):
            for fraction in (1, 0x400000, 0x7FFFFF, rng.randrange(1, 1 << 23)):
                bits = [rng.getrandbits(1) << 31 for _ in range(3)]
                bits[axis] = (sign << 31) | fraction
                directions.append(bits)
    for _ in range(16):
        directions.append([(rng.getrandbits(1) << 31) | rng.randrange(1 << 23) for _ in range(3)])
    return directions


class CacheTracker:
    """Cache contents for requests that run one at a time."""

    def __init__(self):
        self.slots = {}

    def clear(self):
        self.slots = {}

    def access(self, record):
        pairs = model.blocks_of(record)
        hit = all(self.slots.get((bank, block >> 1 & 0xFF)) == block for bank, block in pairs)
        seen = {}
        for bank, block in pairs:
            key = (bank, block >> 1 & 0xFF)
            seen.setdefault(key, set()).add(block)
        for key, blocks in seen.items():
            self.slots[key] = blocks.pop() if len(blocks) == 1 else None
        return hit

    def present(self, bank, block):
        return self.slots.get((bank, block >> 1 & 0xFF)) == block


class Run:
    """Records and descriptor tables of one testbench run."""

    def __init__(self, name, tables):
        self.name = name
        self.tables = tables
        self.records = []

    def add(self, request, table, generation, phase, flags=0, latency=0, alt_table=None,
            alt_generation=None):
        descriptors = self.tables.tables[table]
        expected, record = model.gather(request, descriptors, generation)
        if alt_table is None and alt_generation is None:
            alternate, alt_record = expected, record
        else:
            alternate, alt_record = model.gather(
                request, self.tables.tables[table if alt_table is None else alt_table],
                generation if alt_generation is None else alt_generation)
        if model.is_corner(record):
            flags |= CORNER
        elif model.read_slots(record) > 1:
            flags |= CONFLICT
        else:
            flags |= PLAIN
        word = request | (expected << 144) | (alternate << 272) | (latency << 400) \
            | (flags << 408) | (phase << 416) | (generation << 424) \
            | (needed_blocks(record) << 432) | (needed_blocks(alt_record) << 576)
        self.records.append(word)
        return record

    def write(self, folder, seed):
        header = "// generated by model/gen_cases.py --seed %d, do not edit\n" % seed
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write(header)
            handle.write("// record: blocks with the next table, blocks, generation, phase, flags, "
                         "latency, alternate, expected, request\n")
            handle.write("%0*x\n" % (RECORD_DIGITS, len(self.records)))
            for word in self.records:
                handle.write("%0*x\n" % (RECORD_DIGITS, word))
        path = os.path.join(folder, self.name + "_desc.hex")
        with open(path, "w") as handle:
            handle.write(header)
            handle.write("// descriptor: format word, base word; 16 per table\n")
            handle.write("%0*x\n" % (DESC_DIGITS, len(self.tables.tables)))
            for table in self.tables.tables:
                for desc in table:
                    handle.write("%08x%08x\n" % (desc.format_word(), desc.base_word()))
        print("%s: %d records, %d descriptor tables" % (self.name, len(self.records),
                                                        len(self.tables.tables)))


class Generator:
    """Random requests that keep the margin."""

    def __init__(self, seed):
        self.rng = random.Random(seed)

    def base(self, odd=None):
        block = self.rng.getrandbits(36)
        if odd is not None:
            block = (block & ~1) | (1 if odd else 0)
        return block << 4

    def descriptor(self, log2_size=None, fmt=None, compare=None):
        rng = self.rng
        if log2_size is None:
            # sizes 0 and 15 act as 1 and 14
            log2_size = rng.choice(SIZES + (0, 15))
        fmt = rng.choice(FORMATS) if fmt is None else fmt
        compare = (rng.random() < 0.25) if compare is None else compare
        return model.Descriptor(self.base(), log2_size, fmt, 1 if compare else 0,
                                rng.randrange(8))

    def depth_ref(self, fmt):
        rng = self.rng
        roll = rng.random()
        if roll < 0.1:
            return rng.choice([0, 0x80000000, 0x3F800000, 0x7FC00000, 0x7F800000, 0xFF800000])
        if roll < 0.2 or fmt >= 2:
            return rng.getrandbits(32)
        return float_bits(rng.random())

    def request(self, face, u, v, log2_size, desc_index, fmt=0, select=None, scale=None):
        """Request for a quad at (u, v) on a face, or None if it misses the margin."""
        rng = self.rng
        if scale is None:
            scale = 2.0 ** rng.randint(-20, 20) * rng.choice([1.0, 1.0, 1.37, 0.71])
        bits = direction_for(face, u, v, log2_size, scale)
        if check_direction(bits, log2_size, face) is None:
            return None
        select = rng.randrange(4) if select is None else select
        return model.request_word(bits[0], bits[1], bits[2], self.depth_ref(fmt), select, desc_index)

    def random_request(self, descriptors, indexes, edge_share=0.3, generation=None):
        """Random quad over the whole face, with more seams and corners than chance gives."""
        rng = self.rng
        while True:
            index = rng.choice(indexes)
            desc = descriptors[index]
            log2_size = fe.clamp_log2_size(desc.log2_size)
            size = 1 << log2_size
            face = rng.randrange(6)
            u, v = self.coordinate(size, edge_share), self.coordinate(size, edge_share)
            request = self.request(face, u, v, log2_size, index, desc.fmt)
            if request is None:
                continue
            if generation is not None and desc.compare_enable and rng.random() < 0.4:
                request = self.matched_depth(request, descriptors, generation)
            return request

    def matched_depth(self, request, descriptors, generation):
        """Set depth_ref to a texel's R value or its neighbour, to reach the equal cases."""
        rng = self.rng
        record = model.front_end_record(request, descriptors)
        k = rng.choice([k for k in range(4) if record["fetch"][k]])
        word = model.texel_word(record["block"][k], record["word"][k], generation)
        value = op.channel_value(word, record["format"], 0)
        value = (value + rng.choice([-1, 0, 0, 1])) & model.MASK32
        return (request & ~(model.MASK32 << 96)) | (value << 96)

    def coordinate(self, size, edge_share):
        rng = self.rng
        if rng.random() < edge_share:
            return rng.choice([-0.5 + rng.random() * 0.5, size - 1 + rng.random() * 0.5])
        return -0.5 + rng.random() * size

    def plain_request(self, descriptors, index, taken, single_block=False, four_blocks=False):
        """Quad inside one face whose blocks take no (bank, set) slot already taken.

        With four_blocks, the quad straddles a block corner and every one of its four blocks
        takes a slot that no earlier request used, so each misses.
        """
        rng = self.rng
        desc = descriptors[index]
        log2_size = fe.clamp_log2_size(desc.log2_size)
        size = 1 << log2_size
        for _ in range(1000):
            face = rng.randrange(6)
            i0 = rng.randrange(size - 1)
            j0 = rng.randrange(size - 1)
            if single_block:
                i0 &= ~1
                j0 &= ~1
            if four_blocks:
                i0 |= 1
                j0 |= 1
            u = i0 + 0.1 + rng.random() * 0.8
            v = j0 + 0.1 + rng.random() * 0.8
            request = self.request(face, u, v, log2_size, index, desc.fmt)
            if request is None:
                continue
            record = model.front_end_record(request, descriptors)
            if model.is_corner(record) or model.read_slots(record) > 1:
                continue
            slots = [(bank, block >> 1 & 0xFF) for bank, block in model.blocks_of(record)]
            if four_blocks and (len(set(slots)) != 4 or any(slot in taken for slot in slots)):
                continue
            if any(taken.get(slot, block) != block
                   for slot, (_, block) in zip(slots, model.blocks_of(record))):
                continue
            for slot, (_, block) in zip(slots, model.blocks_of(record)):
                taken[slot] = block
            return request
        raise SystemExit("no free cache slot for a plain request")


def random_table(gen, count=16):
    return [gen.descriptor() for _ in range(count)]


# runs

def run_workload(gen, runs):
    tables = Tables()
    descriptors = random_table(gen)
    descriptors[0] = gen.descriptor(8, 0, False)
    descriptors[1] = gen.descriptor(10, 1, False)
    descriptors[2] = gen.descriptor(6, 2, False)
    descriptors[3] = gen.descriptor(12, 0, True)
    tables.add(descriptors)
    run = Run("workload", tables)

    # hit set, every block in its own cache slot
    taken = {}
    for n in range(64):
        run.add(gen.plain_request(descriptors, n % 4, taken), 0, 0, 0)

    # mixed stream
    for _ in range(1200):
        run.add(gen.random_request(descriptors, list(range(8)), generation=0), 0, 0, 1)
    runs.append(run)


def run_corners(gen, runs):
    tables = Tables()
    descriptors = random_table(gen)
    for log2_size in SIZES:
        descriptors[log2_size - 1] = gen.descriptor(log2_size, log2_size % 4, log2_size % 5 == 0)
    descriptors[13].base |= 0x10
    tables.add(descriptors)
    run = Run("corners", tables)
    tracker = CacheTracker()
    rng = gen.rng

    for log2_size in SIZES:
        index = log2_size - 1
        size = 1 << log2_size
        fmt = descriptors[index].fmt
        low, high = -0.25, size - 0.75
        places = []

        # every corner from each of its three faces
        for face in range(6):
            for u in (low, high):
                for v in (low, high):
                    places.append((face, u, v))

        # every seam from both sides, beside the corner and further along
        for face in range(6):
            for edge_u in (low, high):
                along = [0.5] if size == 2 else [0.5, size - 1.5, rng.randrange(size - 1) + 0.5]
                for a in along:
                    places.append((face, edge_u, a))
                    places.append((face, a, edge_u))

        for face, u, v in places:
            request = None
            while request is None:
                request = gen.request(face, u, v, log2_size, index, fmt)
                u += 0.01 if request is None else 0
            record = model.front_end_record(request, descriptors)
            tracker.access(record)
            run.add(request, 0, 0, log2_size, ISOLATE)
            latency = model.hit_latency(record) if tracker.access(record) else 0
            if latency == 0:
                print("corners: no latency check at size 2^%d face %d (%g, %g)"
                      % (log2_size, face, u, v))
            run.add(request, 0, 0, log2_size, ISOLATE, latency)

    # zero and subnormal components
    for bits in zero_directions(rng):
        for index in (1, 7, 13):
            fmt = descriptors[index].fmt
            check_direction(bits, descriptors[index].log2_size)
            run.add(model.request_word(bits[0], bits[1], bits[2], gen.depth_ref(fmt),
                                       rng.randrange(4), index), 0, 0, 15)

    # one reciprocal unit from a texel boundary at the two largest face sizes
    for index in (13, 12):
        for bits in reciprocal_directions(rng, descriptors[index].log2_size)[::1 if index == 13 else 4]:
            fmt = descriptors[index].fmt
            run.add(model.request_word(bits[0], bits[1], bits[2], gen.depth_ref(fmt),
                                       rng.randrange(4), index), 0, 0, 16)

    # ratios exactly on a grid line or one bit off it
    for index in (13, 9):
        for bits in grid_line_directions(rng, descriptors[index].log2_size):
            fmt = descriptors[index].fmt
            run.add(model.request_word(bits[0], bits[1], bits[2], gen.depth_ref(fmt),
                                       rng.randrange(4), index), 0, 0, 17)
    runs.append(run)


def conflict_quads(gen, descriptors, index, count):
    """Seam quads read in two slots, with their two blocks in different sets."""
    desc = descriptors[index]
    log2_size = desc.log2_size
    size = 1 << log2_size
    rng = gen.rng
    found = []
    while len(found) < count:
        face = rng.randrange(6)
        edge = rng.choice([-0.25, size - 0.75])
        along = rng.randrange(size - 1) + 0.5
        u, v = (edge, along) if rng.random() < 0.5 else (along, edge)
        request = gen.request(face, u, v, log2_size, index, desc.fmt)
        if request is None:
            continue
        record = model.front_end_record(request, descriptors)
        if model.is_corner(record) or model.read_slots(record) != 2:
            continue
        per_bank = {}
        for bank, block in model.blocks_of(record):
            per_bank.setdefault(bank, []).append(block)
        pair = [blocks for blocks in per_bank.values() if len(blocks) == 2][0]
        if (pair[0] >> 1 & 0xFF) == (pair[1] >> 1 & 0xFF):
            continue
        found.append((request, record, pair))
    return found


def warm_request(gen, descriptors, index, record, block):
    """Single-block quad that reads exactly the given block of a record."""
    desc = descriptors[index]
    log2_size = desc.log2_size
    for k in range(4):
        if record["fetch"][k] and record["block"][k] == block:
            break
    offset = (block - desc.block_base()) & model.MASK36
    half = log2_size - 1
    face = offset >> (2 * half)
    by = (offset >> half) & ((1 << half) - 1)
    bx = offset & ((1 << half) - 1)
    request = gen.request(face, 2 * bx + 0.5, 2 * by + 0.5, log2_size, index, desc.fmt)
    assert request is not None
    warm = model.front_end_record(request, descriptors)
    assert model.blocks_of(warm) == [(record["bank"][k], block)]
    return request


def compare_request(gen, descriptors, index):
    """Quad that is not a corner, with depth_ref at a texel's R value or one unit beside it, at
    a zero, NaN, infinity or the least subnormal, or random.

    A corner is left out because the two releases differ there with compare on.
    """
    while True:
        request = gen.random_request(descriptors, [index], 0.3)
        record = model.front_end_record(request, descriptors)
        if model.is_corner(record):
            continue
        roll = gen.rng.random()
        if roll < 0.5:
            return gen.matched_depth(request, descriptors, 0)
        if roll < 0.7:
            value = gen.rng.choice([0x00000000, 0x80000000, 0x7FC00000, 0xFFC00001, 0x7F800000,
                                    0xFF800000, 0x00000001, 0x80000001])
            return (request & ~(model.MASK32 << 96)) | (value << 96)
        return request


def truncated_sum(a, b):
    """a + b rounded toward zero, and whether that differs from the rounded sum only because
    of the sticky bit: guard 1, round 0, the bits below not all 0 and the last kept bit 0."""
    if any(op.is_nan(w) or op.is_inf(w) for w in (a, b)):
        return None, False
    a_sign, a_significand, a_exponent = op.operand(a)
    b_sign, b_significand, b_exponent = op.operand(b)
    if a_significand == 0 or b_significand == 0:
        return None, False
    low = min(a_exponent, b_exponent)
    total = (-1 if a_sign else 1) * (a_significand << (a_exponent - low)) \
        + (-1 if b_sign else 1) * (b_significand << (b_exponent - low))
    magnitude = abs(total)
    shift = magnitude.bit_length() - 24
    if shift < 3:
        return None, False
    kept = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    guard = rest >> (shift - 1) & 1
    round_bit = rest >> (shift - 2) & 1
    sticky = rest & ((1 << (shift - 2)) - 1)
    biased = low + shift + 23 + 127
    if not 0 < biased < 0xFF:
        return None, False
    word = ((1 if total < 0 else 0) << 31) | (biased << 23) | (kept & 0x7FFFFF)
    return word, bool(guard and not round_bit and sticky and not kept & 1)


def sticky_decides(a, b, c, which):
    """True when the first or second sum of an R32F average rounds up on its sticky bit alone,
    and rounding it down would change the average."""
    if which == "first":
        low, decided = truncated_sum(a, b)
        return decided and op.fp32_mul(op.fp32_add(low, c), op.THIRD) != op.corner_average(a, b, c, 2)
    low, decided = truncated_sum(op.fp32_add(a, b), c)
    return decided and op.fp32_mul(low, op.THIRD) != op.corner_average(a, b, c, 2)


def sticky_corners(gen, log2_size, index, which):
    """R32F descriptor and up to four corner quads whose average depends on a sticky bit."""
    rng = gen.rng
    size = 1 << log2_size
    probe = [model.Descriptor(0, log2_size, 2)] * 16
    places = []
    for face in range(6):
        for u in (-0.25, size - 0.75):
            for v in (-0.25, size - 0.75):
                request = gen.request(face, u, v, log2_size, index, 2, select=0)
                record = model.front_end_record(request, probe)
                places.append((request, [(record["block"][k], record["word"][k])
                                         for k in range(4) if record["fetch"][k]]))
    while True:
        base = gen.base()
        found = [request for request, fetched in places
                 if sticky_decides(*[model.texel_word(((base >> 4) + block) & model.MASK36, word, 0)
                                     for block, word in fetched], which)]
        if found:
            rng.shuffle(found)
            return model.Descriptor(base, log2_size, 2), found[:4]


def run_split(gen, runs):
    tables = Tables()
    descriptors = random_table(gen)
    for n, log2_size in enumerate((2, 3, 4, 6, 9, 14)):
        descriptors[n] = gen.descriptor(log2_size, n % 3, False)
    tables.add(descriptors)
    run = Run("split", tables)
    tracker = CacheTracker()

    for index in range(6):
        for request, record, pair in conflict_quads(gen, descriptors, index, 4):
            for warmed, cold in ((pair[0], pair[1]), (pair[1], pair[0])):
                warm = warm_request(gen, descriptors, index, record, warmed)
                tracker.access(model.front_end_record(warm, descriptors))
                bank = [b for b, blk in model.blocks_of(record) if blk == cold][0]
                if tracker.present(bank, cold):
                    continue
                run.add(warm, 0, 0, 0, ISOLATE)
                tracker.access(record)
                run.add(request, 0, 0, 1, ISOLATE)
                latency = model.hit_latency(record) if tracker.access(record) else 0
                run.add(request, 0, 0, 2, ISOLATE, latency)

            # both slots miss, then a burst of the same quad
            tracker.clear()
            run.add(request, 0, 0, 3, 0)
            run.add(request, 0, 0, 3, 0)

    # every descriptor entry at formats 0 to 2, then every compare function at formats 0 to 2,
    # then R32F corners whose sums are rounded on their sticky bit, one table and phase each
    phase = 4
    for turn in range(3):
        descriptors = [gen.descriptor(None, (n + turn) % 3, False) for n in range(16)]
        table = tables.add(descriptors)
        for n in range(64):
            run.add(gen.random_request(descriptors, [n % 16]), table, 0, phase)
        phase += 1
    for turn in range(2):
        descriptors = [model.Descriptor(gen.base(), gen.rng.choice(SIZES), (n // 8 + 2 * turn) % 3,
                                        1, n % 8) for n in range(16)]
        table = tables.add(descriptors)
        for n in range(96):
            run.add(compare_request(gen, descriptors, n % 16), table, 0, phase)
        phase += 1
    descriptors = list(tables.tables[0])
    requests = []
    for index in range(6, 16):
        descriptors[index], found = sticky_corners(gen, gen.rng.randint(1, 6), index,
                                                   "first" if index < 11 else "second")
        requests += found
    table = tables.add(descriptors)
    for request in requests:
        run.add(request, table, 0, phase)
        run.add(request, table, 0, phase)
    phase += 1

    # R32F compares of both zeros against words with one bit set, from generation 128, on
    # blocks that no earlier phase read
    seen = set()
    for word in run.records:
        request = word & ((1 << 144) - 1)
        record_phase = (word >> 416) & 0xFF
        record_table = 0 if record_phase <= 3 else record_phase - 3
        record = model.front_end_record(request, tables.tables[record_table])
        seen.update(block for _, block in model.blocks_of(record))
    functions = (op.EQUAL, op.NOTEQUAL, op.LESS, op.LEQUAL, op.GREATER, op.GEQUAL)
    descriptors = [model.Descriptor(gen.base(), gen.rng.choice(SIZES), 2, 1, functions[n % 6])
                   for n in range(16)]
    table = tables.add(descriptors)
    for n in range(128):
        while True:
            request = gen.random_request(descriptors, [n % 16], 0.3)
            record = model.front_end_record(request, descriptors)
            if not model.is_corner(record) and not seen & {b for _, b in model.blocks_of(record)}:
                break
        zero = gen.rng.choice([0x00000000, 0x80000000])
        run.add((request & ~(model.MASK32 << 96)) | (zero << 96), table, 128, phase)
    runs.append(run)


def run_replace(gen, runs):
    tables = Tables()
    descriptors = random_table(gen)
    even = gen.base(odd=False) & ~(0x3FF << 4)
    descriptors[0] = model.Descriptor(even, 1, 0)
    descriptors[1] = model.Descriptor(gen.base(odd=True), 1, 1)
    descriptors[2] = model.Descriptor(even, 2, 2)
    same_set = gen.base(odd=False) & ~(0x3FF << 4)
    descriptors[3] = model.Descriptor(same_set, 5, 0)
    descriptors[4] = model.Descriptor(same_set + (512 << 4), 5, 0)
    descriptors[5] = model.Descriptor(same_set + (1 << 4), 5, 0)
    descriptors[6] = model.Descriptor(same_set + (1 << 31), 5, 3)
    tables.add(descriptors)
    run = Run("replace", tables)
    tracker = CacheTracker()
    rng = gen.rng

    # face size 2 on all six faces, then its seams and corners
    first = []
    for turn in range(3):
        for face in range(6):
            for index in (0, 1):
                first.append(gen.request(face, 0.5, 0.5, 1, index, descriptors[index].fmt))
    for index in (0, 1, 2):
        size = 1 << descriptors[index].log2_size
        for face in range(6):
            for u in (-0.25, 0.5, size - 0.75):
                for v in (-0.25, 0.5, size - 0.75):
                    request = gen.request(face, u, v, descriptors[index].log2_size, index,
                                          descriptors[index].fmt)
                    if request is not None:
                        first.append(request)

    # replacement in one set, by the tag's high bits and by its bit 0
    for _ in range(4):
        face = rng.randrange(6)
        u = 2 * rng.randrange(16) + 0.5
        v = 2 * rng.randrange(16) + 0.5
        for index in (3, 4, 3, 5, 3, 6, 4, 5):
            first.append(gen.request(face, u, v, 5, index, descriptors[index].fmt))

    # one at a time, then again after an invalidation
    for generation in (0, 1):
        tracker.clear()
        for request in first:
            record = model.front_end_record(request, descriptors)
            latency = model.hit_latency(record) if tracker.access(record) else 0
            run.add(request, 0, generation, generation, ISOLATE, latency)

    # a burst, invalidated while its fills are outstanding
    burst = [gen.random_request(descriptors, list(range(8))) for _ in range(60)]
    for generation in (2, 3):
        for request in burst:
            run.add(request, 0, generation, generation)

    # Quads that back up behind a held result port while an invalidation waits: phase 4 warms
    # them, phase 5 sends them twice over, with the words of generation 4 if they transfer
    # before the invalidation and those of generation 5 after it, and phase 6 reads them again.
    descriptors = tables.tables[0]
    descriptors[8] = model.Descriptor(gen.base(), 8, 0)
    taken = {}
    held = [gen.plain_request(descriptors, 8, taken) for _ in range(24)]
    for request in held:
        run.add(request, 0, 4, 4)
    for request in held * 2:
        run.add(request, 0, 4, 5, alt_generation=5)
    for request in held:
        run.add(request, 0, 5, 6)

    # Short bursts sent as an invalidation starts on an idle unit, phases 7 to 22: each burst
    # reads the generation from before the acknowledge or the one after it.
    for phase in range(7, 23):
        for _ in range(4):
            run.add(gen.plain_request(descriptors, 8, {}), 0, phase - 2, phase,
                    alt_generation=phase - 1)
    runs.append(run)


def run_parked(gen, runs):
    tables = Tables()
    descriptors = random_table(gen)
    descriptors[0] = gen.descriptor(9, 0, False)
    descriptors[1] = gen.descriptor(11, 2, False)
    tables.add(descriptors)
    run = Run("parked", tables)
    taken = {}

    for n in range(64):
        run.add(gen.plain_request(descriptors, n % 2, taken), 0, 0, 0)
    for count in range(1, 11):
        for _ in range(count):
            run.add(gen.plain_request(descriptors, 0, taken, single_block=True), 0, 0, count)

    # Fill the outstanding-fill list: every request of this phase misses four cold blocks, so
    # PARKED_DEPTH of them push 4 x PARKED_DEPTH fills, and the last one reuses the fill
    # identifier of the fill captured before the phase.
    for _ in range(4):
        run.add(gen.plain_request(descriptors, 0, taken, four_blocks=True), 0, 0, 11)

    # Three more, each parked in the entry that the oldest of phase 11 leaves
    for _ in range(3):
        run.add(gen.plain_request(descriptors, 0, taken, four_blocks=True), 0, 0, 12)
    runs.append(run)


def run_rewrite(gen, runs):
    tables = Tables()
    descriptors = random_table(gen)
    descriptors[3] = gen.descriptor(7, 0, False)
    tables.add(descriptors)
    rewrites = 6
    for n in range(rewrites):
        descriptors = list(descriptors)
        if n == 3:
            descriptors[3] = gen.descriptor(9, 1, True)
        else:
            descriptors[3] = model.Descriptor(gen.base(), descriptors[3].log2_size,
                                              descriptors[3].fmt)
        tables.add(descriptors)
    run = Run("rewrite", tables)

    for phase in range(rewrites):
        current = tables.tables[phase]
        for _ in range(160):
            index = 3 if gen.rng.random() < 0.75 else gen.rng.choice([0, 1, 2, 4])
            # keep the margin at the face sizes of both descriptors
            request = gen.random_request(current, [index])
            if check_direction([request & model.MASK32, request >> 32 & model.MASK32,
                                request >> 64 & model.MASK32],
                               fe.clamp_log2_size(tables.tables[phase + 1][index].log2_size)) is None:
                continue
            run.add(request, phase, 0, phase, alt_table=phase + 1)
    runs.append(run)


def run_reset_transfer(gen, runs):
    tables = Tables()
    descriptors = random_table(gen)
    descriptors[5] = gen.descriptor(6, 0, False)
    tables.add(descriptors)
    descriptors = list(descriptors)
    descriptors[5] = gen.descriptor(8, 1, False)
    tables.add(descriptors)
    run = Run("reset_transfer", tables)

    requests = [gen.random_request(tables.tables[0], [5]) for _ in range(6)]
    for table in (0, 1):
        for request in requests:
            run.add(request, table, 0, table)
    runs.append(run)


def run_reset_traffic(gen, runs):
    tables = Tables()
    descriptors = random_table(gen)
    descriptors[15] = model.Descriptor(0, 0, 0, 0, 0)
    tables.add(descriptors)
    run = Run("reset_traffic", tables)
    # The first request after a tex reset names descriptor 15, which reset clears. It reads
    # the block that the first request before the reset filled, which must miss after the
    # tag clear.
    first = gen.random_request(descriptors, [15])
    for generation in range(10):
        run.add(first, 0, generation, generation)
        for _ in range(120):
            run.add(gen.random_request(descriptors, [0, 1, 2, 3]), 0, generation, generation)
    runs.append(run)


def run_reset_min(gen, runs):
    tables = Tables()
    descriptors = random_table(gen)
    tables.add(descriptors)
    run = Run("reset_min", tables)
    for generation in range(9):
        for _ in range(40):
            run.add(gen.random_request(descriptors, [0, 1, 2, 3]), 0, generation, generation)
    runs.append(run)


def run_backpressure(gen, runs):
    tables = Tables()
    descriptors = random_table(gen)
    tables.add(descriptors)
    run = Run("backpressure", tables)
    for _ in range(900):
        run.add(gen.random_request(descriptors, list(range(8)), 0.4, 0), 0, 0, 0)
    runs.append(run)


def run_corner_park(gen, runs):
    tables = Tables()
    descriptors = random_table(gen)
    descriptors[0] = gen.descriptor(7, 0, False)
    descriptors[1] = gen.descriptor(5, 2, False)
    descriptors[2] = gen.descriptor(7, 0, False)
    descriptors[3] = gen.descriptor(5, 2, False)
    tables.add(descriptors)
    run = Run("corner_park", tables)
    rng = gen.rng
    slots = {}

    def corner(index, synth=None):
        desc = descriptors[index]
        size = 1 << desc.log2_size
        while True:
            face = rng.randrange(6)
            if synth is None:
                u = rng.choice([-0.5, size - 1.0]) + 0.1 + rng.random() * 0.3
                v = rng.choice([-0.5, size - 1.0]) + 0.1 + rng.random() * 0.3
            else:
                # the synthesized texel is (i0, j1), (i1, j1), (i1, j0) or (i0, j0)
                u = (-0.5 if synth in (0, 3) else size - 1.0) + 0.1 + rng.random() * 0.3
                v = (-0.5 if synth in (2, 3) else size - 1.0) + 0.1 + rng.random() * 0.3
            request = gen.request(face, u, v, desc.log2_size, index, desc.fmt)
            if request is None:
                continue
            record = model.front_end_record(request, descriptors)
            pairs = model.blocks_of(record)
            keys = [(bank, block >> 1 & 0xFF) for bank, block in pairs]
            if any(slots.get(key, block) != block for key, (_, block) in zip(keys, pairs)):
                continue
            for key, (_, block) in zip(keys, pairs):
                slots[key] = block
            return request

    # corner hit set, then fresh corner misses on other descriptors
    for n in range(8):
        run.add(corner(n % 2), 0, 0, 0)
    for n in range(32):
        record = run.add(corner(2 + n % 2, n % 4), 0, 0, 1)
        assert record["fetch"][n % 4] == 0

    # R32F corner averages with infinite, NaN and overflowing sums
    def is_inf(word):
        return word & 0x7FFFFFFF == 0x7F800000

    def is_finite(word):
        return (word >> 23) & 0xFF != 0xFF

    def carry_below(a, b, c):
        # The first sum rounds up to a power of two, and the third texel is larger still.
        total = op.fp32_add(a, b)
        if not (is_finite(a) and is_finite(b) and is_finite(c)) or total & 0x7FFFFF \
                or (total >> 23) & 0xFF in (0, 0xFF) or (a ^ b) >> 31:
            return False
        exact = op.operand(a), op.operand(b)
        low = min(e for _, _, e in exact)
        magnitude = sum(m << (e - low) for _, m, e in exact)
        _, result, result_exponent = op.operand(total)
        return magnitude < result << (result_exponent - low) and (c >> 23) & 0xFF > (total >> 23) & 0xFF

    def overflow(a, b, c):
        total = op.fp32_add(op.fp32_add(a, b), c)
        return is_finite(a) and is_finite(b) and is_finite(c) and is_inf(total)

    shapes = [
        ("sum overflows", overflow),
        ("first sum overflows", lambda a, b, c: is_finite(a) and is_finite(b)
         and is_inf(op.fp32_add(a, b))),
        ("first operand infinite", lambda a, b, c: is_inf(a) and is_finite(b)),
        ("second operand infinite", lambda a, b, c: is_finite(a) and is_inf(b)),
        ("infinities cancel", lambda a, b, c: is_inf(a) and is_inf(b) and a != b),
        ("product overflows", lambda a, b, c: is_finite(a) and is_finite(b) and is_inf(c)
         and is_inf(op.fp32_add(op.fp32_add(a, b), c))),
        ("first sum rounds into a binade below the third", carry_below),
    ]
    for n, (name, shape) in enumerate(shapes):
        index = 4 + n
        face, u, v = rng.randrange(6), -0.25, -0.25
        request = gen.request(face, u, v, 3, index, 2, select=0)
        for attempt in range(200000):
            descriptors[index] = model.Descriptor(gen.base(), 3, 2)
            tables.tables[0][index] = descriptors[index]
            record = model.front_end_record(request, descriptors)
            words = [model.texel_word(record["block"][k], record["word"][k], 0)
                     for k in range(4) if record["fetch"][k]]
            if shape(*words):
                break
        else:
            raise SystemExit("corner_park: no base gives a corner with " + name)
        run.add(request, 0, 0, 2)
        run.add(request, 0, 0, 2)

    # two requests on one cold block, the second sent 0 to 23 hits later
    descriptors[11] = gen.descriptor(9, 0, False)
    tables.tables[0][11] = descriptors[11]
    for n in range(48):
        request = gen.plain_request(descriptors, 11, slots, single_block=True)
        run.add(request, 0, 0, 3)
        run.add(request, 0, 0, 3)

    # R32F corners with close first operands, one descriptor table each
    for table in range(1, 4):
        descriptors = list(tables.tables[0])
        requests = []
        for index in range(4, 16):
            descriptors[index], found = close_corners(gen, rng.randint(1, 6), index, index % 3)
            requests += found
        tables.add(descriptors)
        for request in requests:
            run.add(request, table, 0, 3 + table)
            run.add(request, table, 0, 3 + table)

    # A request that misses two cold blocks in two banks, then one inside its first texel's block
    descriptors = tables.tables[0]
    size = 1 << descriptors[11].log2_size
    pairs = 0
    while pairs < 24:
        face = rng.randrange(6)
        i0 = rng.randrange(size // 2 - 1) * 2 + 1
        j0 = rng.randrange(size // 2 - 1) * 2
        u, v = i0 + 0.1 + rng.random() * 0.8, j0 + 0.1 + rng.random() * 0.8
        first = gen.request(face, u, v, 9, 11, 0)
        u, v = i0 - 0.9 + rng.random() * 0.8, j0 + 0.1 + rng.random() * 0.8
        second = gen.request(face, u, v, 9, 11, 0)
        if first is None or second is None:
            continue
        first_record = model.front_end_record(first, descriptors)
        second_record = model.front_end_record(second, descriptors)
        first_blocks = model.blocks_of(first_record)
        keys = [(bank, block >> 1 & 0xFF) for bank, block in first_blocks]
        if model.is_corner(first_record) or len(set(keys)) != 2 or any(key in slots for key in keys):
            continue
        if model.blocks_of(second_record) != [(first_record["bank"][0], first_record["block"][0])]:
            continue
        for key, (_, block) in zip(keys, first_blocks):
            slots[key] = block
        run.add(first, 0, 0, 7)
        run.add(second, 0, 0, 7)
        pairs += 1
    runs.append(run)


def close_corners(gen, log2_size, index, kind, generation=0):
    """R32F descriptor and corner quads whose first two texels lie within two binades.

    Kind 0 takes first sums whose last bits reach the average, kind 1 first sums that cancel
    (opposite signs, exponents at most one apart) and kind 2 all three texels within three
    binades.
    """
    rng = gen.rng
    size = 1 << log2_size
    probe = [model.Descriptor(0, log2_size, 2)] * 16
    places = []
    for face in range(6):
        for u in (-0.25, size - 0.75):
            for v in (-0.25, size - 0.75):
                request = gen.request(face, u, v, log2_size, index, 2, select=0)
                record = model.front_end_record(request, probe)
                fetched = [(record["block"][k], record["word"][k]) for k in range(4)
                           if record["fetch"][k]]
                places.append((request, fetched))

    def exponent(word):
        return (word >> 23) & 0xFF

    while True:
        base = gen.base()
        found = []
        for request, fetched in places:
            words = [model.texel_word(((base >> 4) + block) & model.MASK36, word, generation)
                     for block, word in fetched]
            exponents = [exponent(word) for word in words]
            if min(exponents) == 0 or max(exponents) == 0xFF or abs(exponents[0] - exponents[1]) > 2:
                continue
            if kind == 0 and first_sum_sensitive(*words):
                found.append(request)
            if kind == 1 and (words[0] ^ words[1]) >> 31 and abs(exponents[0] - exponents[1]) <= 1:
                found.append(request)
            if kind == 2 and max(exponents) - min(exponents) <= 3:
                found.append(request)
        if found:
            return model.Descriptor(base, log2_size, 2), found[:4]


def first_sum_sensitive(a, b, c):
    """True when the first sum of an R32F average is aligned without loss and a bit below its
    guard would change the average. Subtractions at a distance of 0 or 1 are left out, because
    they are exact."""
    a_sign, a_significand, a_exponent = op.operand(a)
    b_sign, b_significand, b_exponent = op.operand(b)
    if a_sign != b_sign and abs(a_exponent - b_exponent) <= 1:
        return False
    small_sign = b_sign if (a_exponent, a_significand) >= (b_exponent, b_significand) else a_sign
    low = min(a_exponent, b_exponent) - 8
    a_value = a_significand << (a_exponent - low)
    b_value = b_significand << (b_exponent - low)
    total = (-a_value if a_sign else a_value) + (-b_value if b_sign else b_value)
    nudged = total + (-1 if small_sign else 1)
    first = op.round_pack(1 if nudged < 0 else 0, abs(nudged), low)
    return op.fp32_mul(op.fp32_add(first, c), op.THIRD) != op.corner_average(a, b, c, 2)


def run_random(gen, runs):
    tables = Tables()
    descriptors = random_table(gen)
    for n in range(16):
        descriptors[n].compare_enable = 1 if n >= 12 else 0
        descriptors[n].fmt = n % 4
    tables.add(descriptors)
    run = Run("random", tables)
    for generation in range(4):
        for _ in range(500):
            run.add(gen.random_request(descriptors, list(range(16)), 0.3, generation), 0,
                    generation, generation)
    runs.append(run)


BUILDERS = [run_workload, run_corners, run_split, run_replace, run_parked, run_rewrite,
            run_reset_transfer, run_reset_traffic, run_reset_min, run_backpressure,
            run_corner_park, run_random]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                     "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for number, builder in enumerate(BUILDERS):
        name = builder.__name__[4:]
        if args.only and name not in args.only:
            continue
        runs = []
        builder(Generator(args.seed * 1000 + number), runs)
        for run in runs:
            run.write(args.out, args.seed)


if __name__ == "__main__":
    main()
