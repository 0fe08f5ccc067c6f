#!/usr/bin/env python3
"""Shows that three table mutants of the check-node unit change none of its corrected magnitudes.

The tables are read from the RTL case statements and looked up as the RTL indexes them. Each mutant is the
sign-off draw's change to one index expression, at the loop step of a leading one at bit 1.
"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import tables  # noqa: E402

MAGNITUDE_LIMIT = 255
PHI_SUM_BITS = 16


class Table:
    """One leading-one indexed table as its RTL module holds it."""

    def __init__(self, path):
        text = open(path).read()
        width = re.search(r"input\s+wire\s+\[(\d+):0\]\s+argument", text)
        self.bits = int(width.group(1)) + 1
        self.entries = {int(index): int(value)
                        for index, value in re.findall(r"\d+'d(\d+):\s*value\s*=\s*\d+'d(\d+);", text)}
        self.default = int(re.search(r"default:\s*value\s*=\s*\d+'d(\d+);", text).group(1))
        if not self.entries:
            raise ValueError(f"{path}: no case entries")

    def index(self, argument, change=None):
        """The index as the RTL loop forms it. change(position, slice) gives the mutant's (slice, mask)."""
        extended = argument << 2
        index = 0
        for position in range(self.bits):
            if argument >> position & 1:
                bits = extended >> position & 3
                clear = 0
                if change is not None:
                    bits, clear = change(position, bits)
                index = (4 * position + bits + 1) & ~clear
        return index

    def value(self, argument, change=None):
        return self.entries.get(self.index(argument, change), self.default)


# the three mutants, all at the loop step of a leading one at bit 1
def index_bit0_stuck_low(position, bits):
    return bits, 1 if position == 1 else 0


def slice_bit0_inverted(position, bits):
    return (bits ^ 1 if position == 1 else bits), 0


def slice_bit1_stuck_high(position, bits):
    return (bits | 2 if position == 1 else bits), 0


def corrected(candidate, rest, psi_total, psi_distance):
    """F3 of the check-node unit: min(a, Z) + psi(a + Z) - psi(|a - Z|) in 10 bits, clamped to 0..255."""
    smaller = min(candidate, rest)
    total = (smaller + psi_total - psi_distance) & 0x3FF
    if total & 0x200:
        return 0
    if total & 0x100:
        return 255
    return total & 0xFF


def differing_inputs(table, change):
    return [argument for argument in range(1 << table.bits) if table.value(argument, change) != table.value(argument)]


def check_psi_mutant(psi, change):
    """Every (a, Z) pair: the corrected magnitude with the mutant on the psi(a + Z) lookup."""
    pairs = 0
    moved = 0
    wrong = []
    for candidate in range(MAGNITUDE_LIMIT + 1):
        for rest in range(MAGNITUDE_LIMIT + 1):
            distance = abs(candidate - rest)
            total = candidate + rest
            right = corrected(candidate, rest, psi.value(total), psi.value(distance))
            mutant = corrected(candidate, rest, psi.value(total, change), psi.value(distance))
            pairs += 1
            moved += psi.value(total, change) != psi.value(total)
            if mutant != right:
                wrong.append((candidate, rest, right, mutant))
    return pairs, moved, wrong


def check_phi_mutant(phi, theta, psi, change):
    """Lane 3 reads another phi for a few z. The minimum tree passes on the phi that each chosen edge's own lane
    looked up, so the sum and the two terms taken off it move together, and R moves only when a lane-3 edge with
    such a z is neither of the two chosen edges. Then both smallest magnitudes are at most that z, and R is at
    least the smaller of its two phi values, with or without the mutant. So for every a up to the largest such z,
    the corrected magnitude must be one value over every R from there to the top of the 16-bit sum."""
    changed = differing_inputs(phi, change)
    if not changed:
        return changed, 0, 0, []
    largest = max(changed)
    floor = min(min(phi.value(argument), phi.value(argument, change)) for argument in changed)
    values = {}
    for candidate in range(largest + 1):
        for rest in range(floor, 1 << PHI_SUM_BITS):
            rest_magnitude = theta.value(rest)
            result = corrected(candidate, rest_magnitude, psi.value(candidate + rest_magnitude),
                               psi.value(abs(candidate - rest_magnitude)))
            values.setdefault(candidate, set()).add(result)
    varying = [(candidate, sorted(found)) for candidate, found in values.items() if len(found) != 1]
    return changed, floor, largest, varying


def check_against_model(name, table, model_lookup):
    return [argument for argument in range(1 << table.bits) if table.value(argument) != model_lookup(argument)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder with the three table modules")
    arguments = parser.parse_args()

    phi = Table(os.path.join(arguments.rtl, "ldpc_phi_table.v"))
    psi = Table(os.path.join(arguments.rtl, "ldpc_psi_table.v"))
    theta = Table(os.path.join(arguments.rtl, "ldpc_theta_table.v"))
    failures = []

    # RTL tables against the model's
    for name, table, lookup in (("phi", phi, tables.phi_of), ("psi", psi, tables.psi_of),
                                ("theta", theta, tables.theta_of)):
        wrong = check_against_model(name, table, lookup)
        print(f"{name}: {1 << table.bits} inputs, {len(wrong)} differ from the model")
        if wrong:
            failures.append(f"{name} table differs from the model at inputs {wrong[:8]}")

    # survivors 6 and 31, psi(a + Z) of one correction
    for number, label, change in ((6, "index bit 0 stuck at 0", index_bit0_stuck_low),
                                  (31, "f bit 0 inverted", slice_bit0_inverted)):
        moved_inputs = differing_inputs(psi, change)
        pairs, moved, wrong = check_psi_mutant(psi, change)
        print(f"mutant {number}, psi {label}: table output differs at inputs {moved_inputs}; "
              f"{pairs} (a, Z) pairs, psi(a + Z) differs in {moved}, corrected magnitude differs in {len(wrong)}")
        if wrong:
            failures.append(f"mutant {number} changes the corrected magnitude, (a, Z, right, mutant) {wrong[:4]}")

    # survivor 16, phi in lane 3
    changed, floor, largest, varying = check_phi_mutant(phi, theta, psi, slice_bit1_stuck_high)
    print(f"mutant 16, phi f bit 1 stuck at 1 in lane 3: table output differs at inputs {changed}; "
          f"for a = 0 to {largest} and every R from {floor} to {(1 << PHI_SUM_BITS) - 1}, "
          f"{len(varying)} values of a give more than one corrected magnitude")
    if not changed or largest >= MAGNITUDE_LIMIT:
        failures.append("mutant 16 moves no phi entry, or one too large for the argument")
    if varying:
        failures.append(f"mutant 16 can change the corrected magnitude, (a, values) {varying[:4]}")

    for failure in failures:
        print(f"TABLE CHECK FAIL: {failure}")
    print("TABLE CHECK PASS" if not failures else "TABLE CHECK FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
