#!/usr/bin/env python3
# ============================================================================
# todi_model.py  Bit-exact reference model of the counter tree
# ============================================================================

import argparse
import random
import sys

# ----------------------------------------------------------------------------
# Field and formats
# ----------------------------------------------------------------------------

MASK64          = (1 << 64) - 1
FIELD_LOW       = 0x1B                  # x^64 = x^4 + x^3 + x + 1
COUNTER_BITS    = 56
COUNTER_MASK    = (1 << COUNTER_BITS) - 1
MAC_SHIFT       = 448
ARITY           = 8
LEVELS          = 6                     # leaf is level 0, level 5 is counted by the root
LEVEL_OFFSETS   = (0,
                   1 << 18,
                   (1 << 18) + (1 << 15),
                   (1 << 18) + (1 << 15) + (1 << 12),
                   (1 << 18) + (1 << 15) + (1 << 12) + (1 << 9),
                   (1 << 18) + (1 << 15) + (1 << 12) + (1 << 9) + (1 << 6))
PAD_SALT        = 0x5DEECE66D
SPLITMIX_GAMMA  = 0x9E3779B97F4A7C15
SPLITMIX_MUL1   = 0xBF58476D1CE4E5B9
SPLITMIX_MUL2   = 0x94D049BB133111EB


def gf_mul(a, b):
    product = 0
    for index in range(64):
        if (b >> index) & 1:
            product ^= a << index
    for index in range(126, 63, -1):
        if (product >> index) & 1:
            product ^= (1 << index) | (FIELD_LOW << (index - 64))
    return product


def gf_pow(a, exponent):
    result = 1
    while exponent:
        if exponent & 1:
            result = gf_mul(result, a)
        a = gf_mul(a, a)
        exponent >>= 1
    return result


def key_powers(key):
    """K^1 to K^8, index 0 holding K^1."""
    powers = [key & MASK64]
    for _ in range(ARITY - 1):
        powers.append(gf_mul(powers[-1], key & MASK64))
    return powers


# ----------------------------------------------------------------------------
# Keystream stand-in
# ----------------------------------------------------------------------------

def splitmix64(state):
    z = (state + SPLITMIX_GAMMA) & MASK64
    z = ((z ^ (z >> 30)) * SPLITMIX_MUL1) & MASK64
    z = ((z ^ (z >> 27)) * SPLITMIX_MUL2) & MASK64
    return z ^ (z >> 31)


def keystream_pad(node_address, counter):
    # Two rounds, because address and counter are 90 bits together. Each round
    # is a bijection, so every address and counter bit changes the pad.
    address_mixed = splitmix64((node_address & ((1 << 34) - 1)) ^ PAD_SALT)
    return splitmix64(address_mixed ^ (counter & COUNTER_MASK))


# ----------------------------------------------------------------------------
# Node format
# ----------------------------------------------------------------------------

def pack_node(counters, mac=0):
    node = 0
    for slot, counter in enumerate(counters):
        node |= (counter & COUNTER_MASK) << (COUNTER_BITS * slot)
    return node | ((mac & COUNTER_MASK) << MAC_SHIFT)


def node_counters(node):
    return [(node >> (COUNTER_BITS * slot)) & COUNTER_MASK for slot in range(ARITY)]


def node_mac_field(node):
    return (node >> MAC_SHIFT) & COUNTER_MASK


def fresh_node():
    return 0


def node_blocks(node, node_address):
    blocks = [(node >> (64 * index)) & MASK64 for index in range(7)]
    blocks.append(node_address & ((1 << 34) - 1))
    return blocks


def node_hash(node, node_address, powers):
    """b0*K^8 + b1*K^7 + ... + b7*K over the counter bits and the address."""
    result = 0
    for index, block in enumerate(node_blocks(node, node_address)):
        result ^= gf_mul(block, powers[ARITY - 1 - index])
    return result


def node_mac(node, node_address, parent_counter, powers):
    pad = keystream_pad(node_address, parent_counter)
    return (node_hash(node, node_address, powers) ^ pad) & COUNTER_MASK


def seal_node(counters, node_address, parent_counter, powers):
    node = pack_node(counters)
    return pack_node(counters, node_mac(node, node_address, parent_counter, powers))


def check_node(node, node_address, parent_counter, powers):
    if node >> (MAC_SHIFT + COUNTER_BITS):
        return False
    return node_mac_field(node) == node_mac(node, node_address, parent_counter, powers)


# ----------------------------------------------------------------------------
# Addressing
# ----------------------------------------------------------------------------

def in_region(line_address, prot_base):
    return (line_address >> 27) & 0x1FFF == prot_base & 0x1FFF


def leaf_index(line_address):
    return (line_address >> 9) & ((1 << 18) - 1)


def line_slot(line_address):
    return (line_address >> 6) & 0x7


def level_index(leaf, level):
    return leaf >> (3 * level)


def parent_slot(level_index_value):
    return level_index_value & 0x7


def node_address(tree_base, level, index):
    return ((tree_base & 0x7FFF) << 19) | (LEVEL_OFFSETS[level] + index)


def cache_set(level, index):
    if level == 0:
        return index & 0x1F
    if level <= 3:
        return 24 + 8 * level + (index & 0x7)
    return 40 + 4 * level + (index & 0x3)


def cache_tag(level, index):
    return (level << 18) | (index & ((1 << 18) - 1))


# ----------------------------------------------------------------------------
# Tree with the version rule
# ----------------------------------------------------------------------------

class TreeModel:
    """Counters of every node touched, counted one increment per walk and level."""

    def __init__(self, key, prot_base, tree_base):
        self.key       = key & MASK64
        self.powers    = key_powers(key)
        self.prot_base = prot_base & 0x1FFF
        self.tree_base = tree_base & 0x7FFF
        self.counters  = {}
        self.root      = [0] * ARITY

    def node(self, level, index):
        return self.counters.setdefault((level, index), [0] * ARITY)

    def walk(self, line_addresses):
        """One walk for a group of lines under one leaf with distinct slots."""
        leaf  = leaf_index(line_addresses[0])
        slots = [line_slot(address) for address in line_addresses]
        if any(leaf_index(address) != leaf for address in line_addresses):
            raise ValueError("group spans more than one leaf")
        if len(set(slots)) != len(slots):
            raise ValueError("group repeats a slot")

        leaf_counters = self.node(0, leaf)
        for slot in slots:
            leaf_counters[slot] = (leaf_counters[slot] + 1) & COUNTER_MASK
        versions = [leaf_counters[slot] for slot in slots]

        for level in range(1, LEVELS):
            child  = level_index(leaf, level - 1)
            parent = self.node(level, level_index(leaf, level))
            parent[parent_slot(child)] = (parent[parent_slot(child)] + 1) & COUNTER_MASK
        top = level_index(leaf, LEVELS - 1)
        self.root[top] = (self.root[top] + 1) & COUNTER_MASK
        return versions

    def write(self, line_address):
        """Version of one line that walks alone; 0 outside the region."""
        if not in_region(line_address, self.prot_base):
            return 0
        return self.walk([line_address])[0]

    def parent_counter(self, level, index):
        if level == LEVELS - 1:
            return self.root[index]
        return self.counters.get((level + 1, index >> 3), [0] * ARITY)[parent_slot(index)]

    def memory_image(self):
        """Every written node sealed against its parent, as a flush leaves memory."""
        image = {}
        for (level, index), counters in self.counters.items():
            address = node_address(self.tree_base, level, index)
            parent  = self.parent_counter(level, index)
            image[address] = seal_node(counters, address, parent, self.powers)
        return image


def check_tree(image, root, key, tree_base, model=None):
    """Errors found in a flushed tree; an empty list means it is consistent."""
    powers  = key_powers(key)
    errors  = []
    visited = set()
    pending = [(LEVELS - 1, index, root[index]) for index in range(ARITY) if root[index]]

    while pending:
        level, index, parent = pending.pop()
        address = node_address(tree_base, level, index)
        visited.add((level, index))
        node = image.get(address)
        if node is None:
            errors.append(f"level {level} node {index:#x} at {address:#011x} missing, parent counter {parent}")
            continue
        if not check_node(node, address, parent, powers):
            errors.append(f"level {level} node {index:#x} at {address:#011x} fails its MAC check")
        counters = node_counters(node)

        # Every walk adds one to one child counter above the leaves, and to at least one at a leaf.
        if level > 0 and sum(counters) != parent:
            errors.append(f"level {level} node {index:#x}: counters sum to {sum(counters)}, parent counter {parent}")
        if level == 0 and not max(counters) <= parent <= sum(counters):
            errors.append(f"leaf {index:#x}: parent counter {parent} outside [{max(counters)}, {sum(counters)}]")

        if model is not None:
            expected = model.counters.get((level, index), [0] * ARITY)
            if counters != expected:
                errors.append(f"level {level} node {index:#x}: counters {counters}, model {expected}")

        if level > 0:
            for slot, counter in enumerate(counters):
                if counter:
                    pending.append((level - 1, index * ARITY + slot, counter))

    if model is not None:
        if list(root) != model.root:
            errors.append(f"root {list(root)}, model {model.root}")
        for level, index in model.counters:
            if (level, index) not in visited:
                errors.append(f"level {level} node {index:#x} written by the model but not reached")
    return errors


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test():
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    generator = random.Random(1)
    values    = [generator.getrandbits(64) for _ in range(16)]

    # Field identities
    expect(gf_mul(1 << 63, 2) == FIELD_LOW, "x^63 * x is not x^4 + x^3 + x + 1")
    expect(gf_mul(MASK64, 1) == MASK64, "1 is not the identity")
    for a, b, c in zip(values, values[1:], values[2:]):
        expect(gf_mul(a, 0) == 0, "a * 0 is not 0")
        expect(gf_mul(a, b) == gf_mul(b, a), "multiply does not commute")
        expect(gf_mul(a, b ^ c) == gf_mul(a, b) ^ gf_mul(a, c), "multiply does not distribute")
        expect(gf_mul(gf_mul(a, b), c) == gf_mul(a, gf_mul(b, c)), "multiply does not associate")
    for a in values[:4]:
        expect(gf_pow(a, 1 << 64) == a, "a^(2^64) differs from a")
        expect(gf_mul(gf_pow(a, (1 << 64) - 2), a) == 1, "a^(2^64-2) is not the inverse of a")

    # Known values
    expect(gf_mul(0xDEADBEEFCAFEF00D, 0x0123456789ABCDEF) == 0xD2D5E6F188ADC8C0, "known product 1")
    expect(gf_mul(0x8000000000000001, 0x8000000000000003) == 0xC000000000000042, "known product 2")
    expect(splitmix64(0) == 0xE220A8397B1DCDAF, "splitmix64(0)")
    expect(key_powers(2)[7] == 0x100, "powers of x")

    # Every address and counter bit reaches the pad
    pad_address = 0x2_C614_9240
    pad_counter = 0x12_3456_789A_BCDE
    pad = keystream_pad(pad_address, pad_counter)
    for bit in range(34):
        expect(keystream_pad(pad_address ^ (1 << bit), pad_counter) != pad, f"address bit {bit} leaves the pad")
    for bit in range(COUNTER_BITS):
        expect(keystream_pad(pad_address, pad_counter ^ (1 << bit)) != pad, f"counter bit {bit} leaves the pad")

    # Addressing
    line = (0x0ABC << 27) | (0x2D5A3 << 9) | (5 << 6)
    expect(in_region(line, 0x0ABC) and not in_region(line, 0x0ABD), "region compare")
    expect(leaf_index(line) == 0x2D5A3 and line_slot(line) == 5, "leaf and slot")
    expect(node_address(0x1234, 5, 7) == (0x1234 << 19) | 0x49247, "level-5 address")
    expect(cache_set(1, 9) == 33 and cache_set(4, 6) == 58 and cache_set(5, 7) == 63, "cache sets")

    # Node seal and check
    powers = key_powers(values[0])
    sealed = seal_node(list(range(1, 9)), 0x3_0004_0001, 12, powers)
    expect(check_node(sealed, 0x3_0004_0001, 12, powers), "sealed node fails")
    expect(not check_node(sealed ^ (1 << 100), 0x3_0004_0001, 12, powers), "flipped counter passes")
    expect(not check_node(sealed, 0x3_0004_0001, 13, powers), "wrong parent counter passes")
    expect(not check_node(sealed | (1 << 510), 0x3_0004_0001, 12, powers), "top byte set passes")
    expect(node_hash(fresh_node(), 0, powers) == 0, "hash of a zero node at address 0")

    # Version rule and a flushed tree
    tree  = TreeModel(values[1], 0x0ABC, 0x1234)
    lines = [(0x0ABC << 27) | (generator.getrandbits(21) << 6) for _ in range(40)]
    lines += lines[:10]
    seen  = {}
    for address in lines:
        seen[address] = seen.get(address, 0) + 1
        expect(tree.write(address) == seen[address], "versions do not count writes")
    expect(tree.write(0x0ABD << 27) == 0, "line outside the region got a version")
    group = [(0x0ABC << 27) | (0x77 << 9) | (slot << 6) for slot in (1, 4, 6)]
    expect(tree.walk(group) == [1, 1, 1], "group versions")

    image = tree.memory_image()
    expect(check_tree(image, tree.root, values[1], 0x1234, tree) == [], "model tree fails its own check")
    victim = next(iter(image))
    tampered = dict(image)
    tampered[victim] ^= 1 << 3
    expect(check_tree(tampered, tree.root, values[1], 0x1234) != [], "tampered tree passes")
    stale = list(tree.root)
    stale[0] += 1
    expect(check_tree(image, stale, values[1], 0x1234) != [], "stale root passes")

    for text in failures:
        print(f"FAIL {text}")
    print(f"self-test: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Reference model of the counter tree")
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    options = parser.parse_args()
    if options.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
