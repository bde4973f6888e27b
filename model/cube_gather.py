"""Cube-map gather reference model"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from front_end import front_end  # noqa: E402
from output_path import output_path  # noqa: E402

MASK32 = 0xFFFFFFFF
MASK36 = (1 << 36) - 1
PLAIN_LATENCY = 21


# One word in 16 is replaced by one of these, so zeros, infinities, NaNs,
# subnormals and values near overflow reach the output datapath often.
SPECIAL_WORDS = (
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0x7F800001, 0x00000001, 0x807FFFFF,
    0x3F800000, 0xBF800000, 0x7F7FFFFF, 0x7F000000,
    0x3F7FFFFF, 0x00800000, 0xFFFFFFFF, 0x3EAAAAAB,
)


def texel_word(block, word, generation):
    """Texture memory: word w of block b in the given generation.

    The testbench's fill responder computes the same function, so any
    change here must be made in the bench too.
    """
    x = block & MASK32
    y = ((block >> 32) & 0xF) | ((word & 3) << 4) | ((generation & 0xFF) << 8)
    x ^= (y * 0x85EBCA6B) & MASK32
    x = (x * 0x9E3779B1) & MASK32
    x ^= x >> 15
    x = (x * 0xC2B2AE35) & MASK32
    x ^= x >> 13
    x = (x + y * 0x27D4EB2F) & MASK32
    x = (x * 0x165667B1) & MASK32
    x ^= x >> 16
    # Generations 128 and up hold words with one bit set and a sign, the values next to zero
    if generation & 0x80:
        return (x & 0x80000000) | (1 << (x % 31))
    if (x >> 24) & 0xF == 0:
        return SPECIAL_WORDS[x >> 28]
    return x


def block_data(block, generation):
    """128-bit fill word of one block, word k at bits 32k+31:32k."""
    data = 0
    for word in range(4):
        data |= texel_word(block, word, generation) << (32 * word)
    return data


class Descriptor:
    """One descriptor as the register port holds it."""

    def __init__(self, base=0, log2_size=1, fmt=0, compare_enable=0, compare_func=0):
        self.base = base & ((1 << 40) - 1) & ~0xF
        self.log2_size = log2_size & 0xF
        self.fmt = fmt & 3
        self.compare_enable = compare_enable & 1
        self.compare_func = compare_func & 7

    @classmethod
    def from_words(cls, base_word, format_word):
        base = ((format_word & 0xFF) << 32) | (base_word & MASK32)
        return cls(base, (format_word >> 8) & 0xF, (format_word >> 12) & 3,
                   (format_word >> 14) & 1, (format_word >> 15) & 7)

    def base_word(self):
        return self.base & MASK32 & ~0xF

    def format_word(self):
        return ((self.base >> 32) & 0xFF) | (self.log2_size << 8) | (self.fmt << 12) \
            | (self.compare_enable << 14) | (self.compare_func << 15)

    def block_base(self):
        return (self.base >> 4) & MASK36


def request_word(dir_x, dir_y, dir_z, depth_ref, select, desc_index, tag=0):
    return (dir_x & MASK32) | ((dir_y & MASK32) << 32) | ((dir_z & MASK32) << 64) \
        | ((depth_ref & MASK32) << 96) | ((select & 3) << 128) \
        | ((desc_index & 0xF) << 130) | ((tag & 0x3FF) << 134)


def split_request(word):
    return {
        "dir_x": word & MASK32,
        "dir_y": (word >> 32) & MASK32,
        "dir_z": (word >> 64) & MASK32,
        "depth_ref": (word >> 96) & MASK32,
        "select": (word >> 128) & 3,
        "desc_index": (word >> 130) & 0xF,
        "tag": (word >> 134) & 0x3FF,
    }


def front_end_record(request, descriptors):
    fields = split_request(request)
    desc = descriptors[fields["desc_index"]]
    return front_end(fields["dir_x"], fields["dir_y"], fields["dir_z"], fields["depth_ref"],
                     fields["select"], fields["desc_index"], fields["tag"],
                     desc.block_base(), desc.log2_size, desc.fmt,
                     desc.compare_enable, desc.compare_func)


def read_slots(record):
    """Read slots of a quad: the most distinct blocks that share one bank."""
    per_bank = {}
    for k in range(4):
        if record["fetch"][k]:
            per_bank.setdefault(record["bank"][k], set()).add(record["block"][k])
    return max(len(blocks) for blocks in per_bank.values())


def blocks_of(record):
    """Distinct (bank, block) pairs that a quad reads."""
    return sorted({(record["bank"][k], record["block"][k])
                   for k in range(4) if record["fetch"][k]})


def is_corner(record):
    return not all(record["fetch"])


def hit_latency(record):
    """Request-to-result edges of a hit with the result port ready."""
    return PLAIN_LATENCY + read_slots(record) - 1


def gather(request, descriptors, generation):
    """Result texels (128 bits, gather order) and the front end record."""
    record = front_end_record(request, descriptors)

    # read the texture memory
    words = []
    for k in range(4):
        if record["fetch"][k]:
            words.append(texel_word(record["block"][k], record["word"][k], generation))
        else:
            words.append(0)

    corner = is_corner(record)
    synth = record["fetch"].index(0) if corner else 0
    results = output_path(words, corner, synth, record["format"], record["select"],
                          record["compare_enable"], record["compare_func"], record["depth_ref"])
    data = 0
    for k, value in enumerate(results):
        data |= (value & MASK32) << (32 * k)
    return data, record
