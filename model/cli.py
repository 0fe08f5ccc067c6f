"""Decode one test codeword and print the outcome."""

import argparse
import time

from . import codes
from .decoder import decode_map
from .packing import pack_rows

CODES = {
    "full": lambda seed: (codes.full_size_code(seed), 4096),
    "33-25": lambda seed: (codes.code_33_25(seed), 4096),
    "64-17": lambda seed: (codes.irregular_code([64, 17], seed=seed), 4096),
    "56-32": lambda seed: (codes.irregular_code([56, 32], seed=seed), 4096),
    "small": lambda seed: (codes.small_code(seed=seed), 64),
}


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    parser.add_argument("--code", choices=sorted(CODES), default="full")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flips", type=int, default=0, help="columns received wrong")
    parser.add_argument("--limit", type=int, default=10, help="iteration limit")
    parser.add_argument("--lanes", choices=["bank", "reverse", "shuffle"], default="bank")
    parser.add_argument("--no-share", action="store_true", help="start every row in a new word")
    options = parser.parse_args(arguments)

    rows, columns = CODES[options.code](options.seed)
    words = pack_rows(rows, columns, lane_order=options.lanes, share_words=not options.no_share)
    llrs = codes.noisy_llrs(columns, options.flips, options.seed)
    start = time.perf_counter()
    result = decode_map(words, columns, llrs, options.limit)
    elapsed = time.perf_counter() - start

    print(f"code        {options.code}: {columns} columns, {len(rows)} rows, "
          f"{sum(map(len, rows))} ones, {len(words)} map words")
    print(f"converged   {int(result['converged'])}")
    print(f"iterations  {result['iterations']}")
    print(f"bit errors  {sum(result['hard'])} of {options.flips} flipped")
    print(f"time        {elapsed:.2f} s")


if __name__ == "__main__":
    main()
