#!/usr/bin/env python3
"""Tables of dre_crc64: the 128-bit CRC-64 step in a basis with a short update loop.

The standard state s steps as s' = A s + B d for a 128-bit beat d. A is x^128 mod P acting
on the state, and B the data columns x^(n+64) mod P. In the basis
{e0, A e0, ..., A^62 e0, w}, with w a fixed vector of A outside that cyclic space, the step
is a Galois-form shift over bits 62:0 with feedback from bit 62, and bit 63 keeps its value.
The script prints the feedback taps, the data rows (the data columns in the new basis) and
the guard rows (the map from a standard CRC into the new basis) as Verilog.

    python3 scripts/crc_basis.py > tables.v
"""

import random

POLY = 0x42F0E1EBA9EA3693
MASK = (1 << 64) - 1


def step_columns():
    columns = []
    power = POLY
    for _ in range(128):
        columns.append(power)
        power = ((power << 1) & MASK) ^ (POLY if power >> 63 else 0)
    return columns


def apply(columns, vector):
    result = 0
    index = 0
    while vector:
        if vector & 1:
            result ^= columns[index]
        vector >>= 1
        index += 1
    return result


def coordinates_in(basis):
    """Return a function giving the coordinates of a vector in the basis, or None if singular."""
    pivots = {}
    for index, column in enumerate(basis):
        vector, combination = column, 1 << index
        for bit in sorted(pivots, reverse=True):
            if vector >> bit & 1:
                vector ^= pivots[bit][0]
                combination ^= pivots[bit][1]
        if vector == 0:
            return None
        pivots[vector.bit_length() - 1] = (vector, combination)

    def coordinates(target):
        vector, combination = target, 0
        for bit in sorted(pivots, reverse=True):
            if vector >> bit & 1:
                vector ^= pivots[bit][0]
                combination ^= pivots[bit][1]
        assert vector == 0
        return combination

    return coordinates


def fixed_vectors(a_columns):
    """Basis of the kernel of A + I."""
    rows = []
    for r in range(64):
        row = 0
        for j in range(64):
            if (a_columns[j] >> r & 1) ^ (r == j):
                row |= 1 << j
        rows.append(row)
    pivots = {}
    for row in rows:
        for bit in sorted(pivots, reverse=True):
            if row >> bit & 1:
                row ^= pivots[bit]
        if row:
            pivots[row.bit_length() - 1] = row
    for bit in sorted(pivots):
        for other in pivots:
            if other != bit and pivots[other] >> bit & 1:
                pivots[other] ^= pivots[bit]
    kernel = []
    for free in (j for j in range(64) if j not in pivots):
        vector = 1 << free
        for bit, row in pivots.items():
            if row >> free & 1:
                vector |= 1 << bit
        kernel.append(vector)
    return kernel


def main():
    columns = step_columns()
    a_columns = columns[64:]

    cyclic = [1]
    for _ in range(62):
        cyclic.append(apply(a_columns, cyclic[-1]))
    coordinates = None
    kernel = fixed_vectors(a_columns)
    for fixed in kernel + [kernel[0] ^ kernel[1]]:
        coordinates = coordinates_in(cyclic + [fixed])
        if coordinates:
            break
    if coordinates is None:
        raise SystemExit("no basis found")

    feedback = coordinates(apply(a_columns, cyclic[62]))
    data = [coordinates(column) for column in columns]
    guard = [coordinates(1 << i) for i in range(64)]

    # the new-basis step must equal the standard step seen through the basis change
    rng = random.Random(1)
    for _ in range(1000):
        state = rng.getrandbits(64)
        beat = rng.getrandbits(128)
        expected = coordinates(apply(a_columns, state) ^ apply(columns, beat))
        y = coordinates(state)
        stepped = ((y << 1) & ((1 << 63) - 1)) ^ (feedback if y >> 62 & 1 else 0) ^ (y & (1 << 63))
        assert stepped ^ apply(data, beat) == expected

    data_rows = [sum((data[n] >> r & 1) << n for n in range(128)) for r in range(64)]
    guard_rows = [sum((guard[n] >> r & 1) << n for n in range(64)) for r in range(64)]

    print("localparam [62:0] FEEDBACK = 63'h%016x;" % feedback)
    for name, width, rows in (("data_row", 128, data_rows), ("guard_row", 64, guard_rows)):
        print()
        print("function [%d:0] %s;" % (width - 1, name))
        print("    input integer row;")
        print("    begin")
        print("        case (row)")
        for r, value in enumerate(rows):
            print("        %d: %s = %d'h%0*x;" % (r, name, width, width // 4, value))
        print("        default: %s = %d'd0;" % (name, width))
        print("        endcase")
        print("    end")
        print("endfunction")


if __name__ == "__main__":
    main()
