#!/usr/bin/env python3
# ============================================================================
# gen_hash_vectors.py  Known answers for the node hash, pad and MAC
# ============================================================================
"""Writes hash_vectors.hex beside this script.

Each line holds, in hexadecimal: key, node block address (34 bits), parent
counter (56 bits), node (512 bits), hash, pad and MAC (56 bits). The testbench
reads the file and compares its own hash, pad and MAC functions with it.
"""

import pathlib
import random

MASK64 = (1 << 64) - 1
FIELD_LOW = 0x1B


def gf_multiply(left, right):
    product = 0
    for bit_index in range(64):
        if (right >> bit_index) & 1:
            product ^= left << bit_index
    for bit_index in range(126, 63, -1):
        if (product >> bit_index) & 1:
            product ^= (1 << bit_index) | (FIELD_LOW << (bit_index - 64))
    return product


def splitmix64(value):
    mixed = (value + 0x9E3779B97F4A7C15) & MASK64
    mixed = ((mixed ^ (mixed >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    mixed = ((mixed ^ (mixed >> 27)) * 0x94D049BB133111EB) & MASK64
    return mixed ^ (mixed >> 31)


def keystream_pad(address, counter):
    return splitmix64(splitmix64(address ^ 0x5DEECE66D) ^ counter)


def node_hash(node, address, key):
    powers = [1]
    for _ in range(8):
        powers.append(gf_multiply(powers[-1], key))
    blocks = [(node >> (64 * index)) & MASK64 for index in range(7)] + [address]
    result = 0
    for index, block in enumerate(blocks):
        result ^= gf_multiply(block, powers[8 - index])
    return result


def vector(key, address, counter, node):
    hash_value = node_hash(node, address, key)
    pad = keystream_pad(address, counter)
    mac = (hash_value ^ pad) & ((1 << 56) - 1)
    return f"{key:016x} {address:09x} {counter:014x} {node:0128x} {hash_value:016x} {pad:016x} {mac:014x}"


def random_node(generator):
    counters = [generator.getrandbits(56) for _ in range(8)]
    node = 0
    for index, counter in enumerate(counters):
        node |= counter << (56 * index)
    return node | (generator.getrandbits(56) << 448)


def main():
    generator = random.Random(20240611)
    lines = [
        vector(1, 0, 0, 0),
        vector(2, 0x3FFFFFFFF, (1 << 56) - 1, 0),
        vector(0x8000000000000000, 0x1, 1, 1),
        vector(MASK64, 0x2C6149240, 3, (1 << 448) - 1),
        vector(5, 0x2C6149240, 3 | (1 << 50), 0),
        vector(5, 0x2C6149240, 3 | (1 << 55), 0),
        vector(5, 0x2C6149240 | (1 << 33), 3, 0),
    ]
    for _ in range(12):
        lines.append(vector(generator.getrandbits(64), generator.getrandbits(34),
                            generator.getrandbits(56), random_node(generator)))
    output = pathlib.Path(__file__).with_name("hash_vectors.hex")
    output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
