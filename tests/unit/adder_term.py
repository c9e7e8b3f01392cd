#!/usr/bin/env python3
"""Reach of one carry term of the multiplier's final adder"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import arith  # noqa: E402

WIDTH = 36
MASK = (1 << WIDTH) - 1
NEWTON_OFFSET = (1 << 33) + (1 << 16) - 1


def booth(values, negate_all=False):
    value = values & 0x3FFFF
    extended = (((value >> 17) & 1) << 19) | (value << 1)
    digits = []
    for i in range(9):
        group = (extended >> (2 * i)) & 7
        one = ((group >> 1) ^ group) & 1
        two = ((group == 4) | (group == 3)).astype(np.int64)
        negate = (group >> 2) & 1
        if negate_all:
            negate = 1 - negate
        digits.append((one, two, negate))
    return digits


def compress(a, b, c):
    carry = ((a & b) | (a & c) | (b & c)) << 1
    return carry & MASK, (a ^ b ^ c) & MASK


# Carry-save pair of multiplier_18x18, row by row and level by level
def redundant_pair(multiplicand, digits, addend, offset):
    value = multiplicand & 0x3FFFF
    one_value = (((value >> 17) & 1) << 18) | value
    two_value = (value << 1) & 0x7FFFF
    rows = []
    negates = []
    for i, (one, two, negate) in enumerate(digits):
        selected = np.where(one == 1, one_value, 0) | np.where(two == 1, two_value, 0)
        partial = selected ^ np.where(negate == 1, 0x7FFFF, 0)
        row = (((1 << 19) | ((~(partial >> 18) & 1) << 18) | (partial & 0x3FFFF)) << (2 * i)) & MASK
        if i > 0:
            row = (row & ~(1 << (2 * i - 2))) | (negates[i - 1] << (2 * i - 2))
        rows.append(row)
        negates.append(negate)
    rows.append((1 << 18) | (negates[8] << 16))
    addend = addend & 0x3FFFF
    rows.append(((addend | np.where((addend >> 17) & 1, 0xFC0000, 0)) << 12) & MASK)
    rows.append(np.zeros_like(value) + offset)
    level1 = []
    for i in range(4):
        carry, total = compress(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2])
        level1 += [total, carry]
    level2 = []
    for i in range(2):
        carry, total = compress(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2])
        level2 += [total, carry]
    level2 += [level1[6], level1[7]]
    level3 = []
    for i in range(2):
        carry, total = compress(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2])
        level3 += [total, carry]
    carry, total = compress(level3[0], level3[1], level3[2])
    carry, total = compress(total, carry, level3[3])
    return total, carry


# Kogge-Stone sum of prefix_adder, with one generate term optionally stuck at 0
def prefix_sum(a, b, stuck=None):
    bits_a = [(a >> i) & 1 for i in range(WIDTH)]
    bits_b = [(b >> i) & 1 for i in range(WIDTH)]
    generate = [x & y for x, y in zip(bits_a, bits_b)]
    propagate = [x ^ y for x, y in zip(bits_a, bits_b)]
    first = list(propagate)
    for level in range((WIDTH - 1).bit_length()):
        distance = 1 << level
        next_generate = list(generate)
        next_propagate = list(propagate)
        for i in range(distance, WIDTH):
            term = propagate[i] & generate[i - distance]
            if stuck == (level, i):
                term = np.zeros_like(term)
            next_generate[i] = generate[i] | term
            next_propagate[i] = propagate[i] & propagate[i - distance]
        generate, propagate = next_generate, next_propagate
    total = np.zeros_like(a)
    for i in range(WIDTH):
        carry = generate[i - 1] if i > 0 else 0
        total |= (first[i] ^ carry) << i
    return total


def count_changed(total, carry, stuck):
    true_sum = prefix_sum(total, carry)
    assert np.all(true_sum == ((total + carry) & MASK)), "adder model is wrong"
    return int((prefix_sum(total, carry, stuck) != true_sum).sum())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", type=int, default=4, help="prefix level of the stuck term")
    parser.add_argument("--bit", type=int, default=18, help="bit of the stuck term")
    parser.add_argument("--trials", type=int, default=64, help="random high bits for each low-bit pattern")
    args = parser.parse_args()
    stuck = (args.level, args.bit)
    rng = np.random.default_rng(1)

    # Check the pair against plain products first
    a = rng.integers(-(1 << 17), 1 << 17, 20000)
    b = rng.integers(-(1 << 17), 1 << 17, 20000)
    c = rng.integers(-(1 << 17), 1 << 17, 20000)
    total, carry = redundant_pair(a, booth(b), c, 0)
    assert np.all(((total + carry) & MASK) == ((a * b + (c << 12)) & MASK)), "multiplier model is wrong"
    print("adder_term: multiplier and adder models agree on 20000 products")

    # Newton step: the product depends on Sn alone, so try all of them
    normal = np.arange(1 << 16, 1 << 17, dtype=np.int64)
    seed = np.array([arith.RECIP_TABLE[(v >> 8) - 256] for v in normal], dtype=np.int64)
    total, carry = redundant_pair(seed, booth(normal, negate_all=True), np.zeros_like(normal), NEWTON_OFFSET)
    assert np.all(((total + carry) & MASK) == ((NEWTON_OFFSET - normal * seed) & MASK)), "Newton term is wrong"
    newton = count_changed(total, carry, stuck)
    print(f"adder_term: Newton step, {newton} of {normal.size} values of Sn give another sum")

    # Products without an offset: every pattern of the low multiplicand and multiplier bits, random above them
    low_a, low_b = np.meshgrid(np.arange(1 << 6), np.arange(1 << 7))
    low_a = low_a.ravel()
    low_b = low_b.ravel()
    plain = 0
    tried = 0
    for _ in range(args.trials):
        a = (rng.integers(-(1 << 11), 1 << 11, low_a.size) << 6) | low_a
        b = (rng.integers(-(1 << 10), 1 << 10, low_b.size) << 7) | low_b
        c = rng.integers(-(1 << 17), 1 << 17, low_a.size)
        for addend in (np.zeros_like(c), c):
            total, carry = redundant_pair(a, booth(b), addend, 0)
            plain += count_changed(total, carry, stuck)
            tried += a.size
    print(f"adder_term: products without an offset, {plain} of {tried} give another sum")

    if newton or plain:
        print("ADDER TERM REACHED")
        return 1
    print("ADDER TERM UNREACHED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
