#!/usr/bin/env python3
"""Front end unit vectors"""

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import front_end as fe  # noqa: E402

DESCRIPTORS = 16


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def make_descriptors(rng):
    sizes = list(range(1, 15)) + [14, 1]
    descriptors = []
    for index in range(DESCRIPTORS):
        base = rng.getrandbits(36) if index % 4 else (1 << 36) - 1 - rng.getrandbits(8)
        descriptors.append({
            "base": base,
            "log2_size": sizes[index],
            "format": rng.randrange(3),
            "compare_enable": rng.getrandbits(1),
            "compare_func": rng.getrandbits(3),
        })
    return descriptors


def directed_directions():
    ones = [0x3F800000, 0xBF800000, 0x3F7FFFFF, 0xBF7FFFFF]
    specials = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000,
                0xFF800000, 0x7FC00000, 0xFFFFFFFF, 0x00800000, 0x3F000000]
    directions = [(a, b, c) for a in ones for b in ones for c in ones]
    directions += [(a, b, c) for a in specials for b in specials for c in specials]
    return directions


def direction_on_face(face, sc, tc):
    """Return the direction whose projection on a face is (sc, tc), with |ma| = 1."""
    axis, sc_axis, sc_negate, tc_axis, tc_negate = fe.ORIENTATION[face]
    values = [0.0, 0.0, 0.0]
    values[axis] = -1.0 if face & 1 else 1.0
    values[sc_axis] = -sc if sc_negate else sc
    values[tc_axis] = -tc if tc_negate else tc
    return tuple(float_bits(v) for v in values)


def edge_directions(rng):
    """Corner and seam quads on every face: 2^-20 from an edge is off it at every size."""
    near = 1.0 - 2.0 ** -20
    directions = []
    for face in range(6):
        for sc in (-near, near, rng.uniform(-0.9, 0.9)):
            for tc in (-near, near, rng.uniform(-0.9, 0.9)):
                directions.append(direction_on_face(face, sc, tc))
    return directions


def random_direction(rng):
    mode = rng.randrange(5)
    if mode == 0:
        return tuple(rng.getrandbits(32) for _ in range(3))
    if mode == 1:
        # Near a face edge or a cube corner
        values = [rng.choice((-1.0, 1.0)) * (1.0 - rng.random() * 2.0 ** -rng.randrange(1, 20))
                  for _ in range(3)]
        values[rng.randrange(3)] = rng.choice((-1.0, 1.0))
        return tuple(float_bits(v) for v in values)
    return tuple(float_bits(rng.uniform(-1.0, 1.0)) for _ in range(3))


def pack_request(direction, depth, select, index, tag):
    value = direction[0] | (direction[1] << 32) | (direction[2] << 64) | (depth << 96)
    return value | (select << 128) | (index << 130) | (tag << 134)


def pack_record(record):
    value = 0
    for k in range(4):
        value |= record["fetch"][k] << k
        value |= record["bank"][k] << (4 + 2 * k)
        value |= record["block"][k] << (12 + 36 * k)
        value |= record["word"][k] << (156 + 2 * k)
    value |= record["format"] << 164
    value |= record["select"] << 166
    value |= record["compare_enable"] << 168
    value |= record["compare_func"] << 169
    value |= record["depth_ref"] << 172
    value |= record["tag"] << 204
    return value


def make_controls(rng, cycles):
    """Per cycle: bit 0 offer a request, bit 1 stall, bit 2 accept enable, bit 3 reset."""
    controls = []
    for cycle in range(cycles):
        offer = 1
        stall = 0
        accept = 1
        reset = 1 if cycle < 4 else 0
        if 40 <= cycle < 200:
            # Single requests, no stall: the latency is measured here
            offer = 1 if cycle % 16 == 0 else 0
        elif cycle >= 200:
            phase = (cycle // 500) % 4
            offer = int(rng.random() < (0.9 if phase != 1 else 0.5))
            stall = int(rng.random() < (0.3 if phase != 2 else 0.7))
            if 1200 <= cycle % 2000 < 1230:
                accept = 0
            if cycle % 3000 == 1500:
                reset = 1
        controls.append(offer | (stall << 1) | (accept << 2) | (reset << 3))
    return controls


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--count", type=int, default=6000)
    parser.add_argument("--cycles", type=int, default=12000)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    descriptors = make_descriptors(rng)

    # Edge directions run with every descriptor, the rest with a random one
    jobs = [(d, i) for d in edge_directions(rng) for i in range(DESCRIPTORS)]
    jobs += [(d, rng.randrange(DESCRIPTORS)) for d in directed_directions()]
    while len(jobs) < args.count:
        jobs.append((random_direction(rng), rng.randrange(DESCRIPTORS)))

    requests = []
    records = []
    corners = set()
    seams = set()
    for number, (direction, index) in enumerate(jobs[:args.count]):
        desc = descriptors[index]
        depth = rng.getrandbits(32)
        select = rng.getrandbits(2)
        tag = number & 0x3FF
        requests.append(pack_request(direction, depth, select, index, tag))
        record = fe.front_end(direction[0], direction[1], direction[2], depth, select, index, tag,
                              desc["base"], desc["log2_size"], desc["format"],
                              desc["compare_enable"], desc["compare_func"])
        records.append(pack_record(record))
        if 0 in record["fetch"]:
            corners.add(desc["log2_size"])
        elif len(set(record["bank"])) < 4 and len(set(record["block"])) == 4:
            seams.add(desc["log2_size"])
        if (number + 1) % 1000 == 0:
            print("vectors: %d requests modelled" % (number + 1))

    with open(os.path.join(args.out, "requests.hex"), "w") as handle:
        handle.writelines("%036x\n" % r for r in requests)
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        handle.writelines("%054x\n" % r for r in records)
    with open(os.path.join(args.out, "descriptors.hex"), "w") as handle:
        for d in descriptors:
            value = (d["base"] << 10) | (d["log2_size"] << 6) | (d["format"] << 4)
            value |= (d["compare_enable"] << 3) | d["compare_func"]
            handle.write("%012x\n" % value)
    with open(os.path.join(args.out, "sizes.hex"), "w") as handle:
        handle.write("%x\n%x\n" % (len(requests), args.cycles))
    with open(os.path.join(args.out, "controls.hex"), "w") as handle:
        handle.writelines("%x\n" % c for c in make_controls(rng, args.cycles))
    print("vectors: corner quads at face sizes 2^%s" % ",".join(str(v) for v in sorted(corners)))
    print("vectors: seam quads with a bank conflict at face sizes 2^%s" % ",".join(str(v) for v in sorted(seams)))
    print("vectors: %d requests, %d cycles written to %s" % (len(requests), args.cycles, args.out))


if __name__ == "__main__":
    main()
