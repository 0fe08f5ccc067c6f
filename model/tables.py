#!/usr/bin/env python3
"""Leading-one indexed tables of the check-node unit (doc/interface.rst, Arithmetic).

Run with an argument to print one table as Verilog case items: phi, theta or psi.
"""

import math
import sys


def round_half_up(value):
    return int(math.floor(value + 0.5))


def phi(y):
    return math.log((math.exp(y) + 1.0) / (math.exp(y) - 1.0))


def index_of(x):
    if x == 0:
        return 0
    p = x.bit_length() - 1
    if p >= 2:
        f = (x >> (p - 2)) & 3
    else:
        f = (x << (2 - p)) & 3
    return 1 + 4 * p + f


def middle_of(index):
    p = (index - 1) // 4
    f = (index - 1) % 4
    low = (1 << p) + f * (1 << p) / 4
    high = low + max(1, (1 << p) / 4) - 1
    return (low + high) / 2


def indices(bits):
    return sorted({index_of(x) for x in range(1 << bits)})


def phi_entry(index):
    x = 0.5 if index == 0 else middle_of(index)
    return min(1023, round_half_up(256 * phi(x / 8)))


def theta_entry(index):
    if index == 0:
        return 255
    return min(255, round_half_up(8 * phi(middle_of(index) / 256)))


def psi_entry(index):
    x = 0.0 if index == 0 else middle_of(index)
    return round_half_up(8 * math.log(1 + math.exp(-x / 8)))


PHI = {i: phi_entry(i) for i in indices(8)}
THETA = {i: theta_entry(i) for i in indices(16)}
PSI = {i: psi_entry(i) for i in indices(9)}


def phi_of(x):
    return PHI[index_of(x)]


def theta_of(x):
    return THETA[index_of(x)]


def psi_of(x):
    return PSI[index_of(x)]


def print_cases(table, index_width, value_width):
    for index, value in sorted(table.items()):
        print(f"      {index_width}'d{index}: value = {value_width}'d{value};")


if __name__ == "__main__":
    name = sys.argv[1] if len(sys.argv) > 1 else "phi"
    widths = {"phi": (PHI, 6, 10), "theta": (THETA, 7, 8), "psi": (PSI, 6, 3)}
    table, index_width, value_width = widths[name]
    print_cases(table, index_width, value_width)
