#!/usr/bin/env python3
"""Writes the one-iteration rate probes in tests/cases/probes/, and the rate script's bad cases, from the
reference model."""

import argparse
import os
import random
import sys

TESTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, TESTS)

from gen_cases import Case  # noqa: E402
from model import codes, packing  # noqa: E402

PROBES = os.path.join(TESTS, "cases", "probes")
BAD = os.path.join(TESTS, "cases", "rate_probes_bad")
RUN = "one_iteration"
CODEWORDS = 6


def probe(title, rows, words, seed):
    """Clean codewords back to back in one workload window, each of which must end after one iteration."""
    case = Case(RUN, title)
    case.table(rows, codes.MAX_COLUMNS, limit=8, words=words)
    case.mark_load(0)
    for index in range(CODEWORDS):
        result = case.codeword(codes.noisy_llrs(codes.MAX_COLUMNS, 0, seed=seed + index), measured=0, error=0)
        if result["iterations"] != 1 or not result["converged"]:
            raise ValueError(f"{title}: codeword {index + 1} takes {result['iterations']} iterations")
    case.idle(settle_ns=100, length_ns=100)
    return case


def regular():
    rows = codes.full_size_code(seed=1)
    words = packing.pack_rows(rows, codes.MAX_COLUMNS)
    return probe("regular full-size code, rows of 32 ones, every codeword ending after one iteration",
                 rows, words, seed=600)


def irregular():
    words, rows = packing.firmware_pack(codes.spread_code(seed=2), codes.MAX_COLUMNS)
    return probe("irregular full-size code of rows of 17 to 47 ones, packed by the firmware's rules, every "
                 "codeword ending after one iteration", rows, words, seed=610)


def code_33_25():
    words, rows = packing.firmware_pack(codes.code_33_25(seed=4), codes.MAX_COLUMNS)
    return probe("33/25 code of 448 rows of 33 ones and 64 of 25, packed by the firmware's rules, every "
                 "codeword ending after one iteration", rows, words, seed=620)


def edge_packed(lengths):
    """Rows of the given lengths packed edge after edge into full words, so that rows share words. Lane l of
    word w lies in bank (2l + w mod 2) mod 16, at a column within the bank from a fixed permutation of
    (w / 2) mod 256, so every word is in eight banks and a column comes back only 512 words later."""
    order = list(range(256))
    random.Random(5).shuffle(order)
    edges = [order[(word // 2) % 256] << 4 | (2 * lane + word % 2) % packing.BANKS
             for word in range(codes.MAX_WORDS) for lane in range(packing.LANES)]
    rows = []
    ends = {}
    start = 0
    for length in lengths:
        rows.append(edges[start:start + length])
        start += length
        ends[(start - 1) // packing.LANES] = (start - 1) % packing.LANES
    words = [packing.encode_word(edges[packing.LANES * word:packing.LANES * (word + 1)], 0xFF, word in ends,
                                 ends.get(word, 0)) for word in range(codes.MAX_WORDS)]
    return rows, words


def long_rows():
    rows, words = edge_packed([17] * 192 + [18] * 160 + [64] * 160)
    return probe("full-size code of 192 rows of 17 ones, 160 of 18 and 160 of 64, packed edge after edge into "
                 "2,048 full words, every codeword ending after one iteration", rows, words, seed=650)


def rows_63():
    # A row of 63 ones that starts in lane 2 to 7 spans nine words, the first shared with the row before, so 18
    # words are in flight while the next word waits.
    rows, words = edge_packed([63] * 256 + [64] * 4)
    return probe("full-size code of 256 rows of 63 ones and 4 of 64, packed edge after edge into 2,048 full words, "
                 "every codeword ending after one iteration", rows, words, seed=660)


# bad cases for the rate script
def small_probe(title, count, measured):
    rows = codes.small_code(rows=4, row_length=17, columns=64, seed=7)
    case = Case(RUN, title)
    case.table(rows, 64, limit=8)
    if measured:
        case.mark_load(0)
    for index in range(count):
        case.codeword(codes.noisy_llrs(64, 0, seed=630 + index), measured=0 if measured else None, error=0)
    return case


def failing():
    case = small_probe("small code whose last codeword is expected to take one iteration more than it does, so "
                       "that the bench fails after printing its figure", 2, measured=True)
    case.idle(settle_ns=100, length_ns=100)
    case.codeword(codes.noisy_llrs(64, 0, seed=640), error=0)
    case.expected[-1]["iterations"] += 1
    return case


def slow():
    case = small_probe("small code decoded in a workload window, which passes far under 6.5 edges per cycle, "
                       "since each codeword's load outweighs its decoding", 3, measured=True)
    case.idle(settle_ns=100, length_ns=100)
    return case


def no_figure():
    return small_probe("small code decoded outside any workload window, so that the bench passes without "
                       "printing a figure", 3, measured=False)


FOLDERS = {
    "regular": (PROBES, regular),
    "irregular": (PROBES, irregular),
    "code_33_25": (PROBES, code_33_25),
    "long_rows": (PROBES, long_rows),
    "rows_63": (PROBES, rows_63),
    "failing": (BAD, failing),
    "no_figure": (BAD, no_figure),
    "slow": (BAD, slow),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="probes or bad cases to write (default: all)")
    arguments = parser.parse_args()
    for name in arguments.names or FOLDERS:
        parent, make_case = FOLDERS[name]
        case = make_case()
        folder = os.path.join(parent, name)
        os.makedirs(folder, exist_ok=True)
        case.write(folder=folder, generator="tests/gen_probes.py")
        print(f"{os.path.relpath(folder, os.path.dirname(TESTS))}: {case.summary()}")


if __name__ == "__main__":
    main()
