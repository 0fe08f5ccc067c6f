"""Bit-accurate layered min-sum decoding of one codeword."""

from .packing import unpack_rows
from .tables import phi_of, psi_of, theta_of

PHI_BY_Z = [phi_of(z) for z in range(256)]
PSI_BY_X = [psi_of(x) for x in range(512)]
LLR_MIN = -512
LLR_MAX = 511


def correct(a, big_z):
    low = a if a < big_z else big_z
    value = low + PSI_BY_X[a + big_z] - PSI_BY_X[abs(a - big_z)]
    return 0 if value < 0 else 255 if value > 255 else value


def check_row(q_values):
    """New messages u_new of one row from its q values."""
    z_values = []
    signs = []
    total = 0
    parity = 0
    for q in q_values:
        negative = q < 0
        z = -q if negative else q
        if z > 255:
            z = 255
        z_values.append(z)
        signs.append(negative)
        parity ^= negative
        total += PHI_BY_Z[z]

    z_min = 256
    z_min2 = 256
    position = 0
    for edge, z in enumerate(z_values):
        if z < z_min:
            z_min2 = z_min
            z_min = z
            position = edge
        elif z < z_min2:
            z_min2 = z

    rest = total - PHI_BY_Z[z_min] - PHI_BY_Z[z_min2]
    big_z = theta_of(rest)
    magnitude_other = correct(z_min, big_z)
    magnitude_min = correct(z_min2, big_z)

    messages = []
    for edge, negative in enumerate(signs):
        magnitude = magnitude_min if edge == position else magnitude_other
        messages.append(-magnitude if negative ^ parity else magnitude)
    return messages


class LayeredDecoder:
    """Posterior LLRs and stored messages of one codeword, one iteration at a time.

    messages[r] holds row r's u values in edge order, None before its first update.
    """

    def __init__(self, rows, channel_llrs):
        self.rows = rows
        self.posteriors = [int(value) for value in channel_llrs]
        for value in self.posteriors:
            if not -32 <= value <= 31:
                raise ValueError(f"channel LLR {value} is not a 6-bit value")
        self.messages = [None] * len(rows)
        self.repeats = [len(set(row)) != len(row) for row in rows]

    def iteration(self):
        """Process every row once; return (sign changed, odd parity, repeated column)."""
        posteriors = self.posteriors
        changed = False
        odd_parity = False

        for index, row in enumerate(self.rows):
            if self.repeats[index]:
                return changed, odd_parity, True

            old = self.messages[index]
            reads = [posteriors[column] for column in row]
            if old is None:
                q_values = reads
            else:
                q_values = [read - message for read, message in zip(reads, old)]

            parity = False
            for read in reads:
                parity ^= read < 0
            odd_parity |= parity

            new = check_row(q_values)
            self.messages[index] = new

            for column, read, q, message in zip(row, reads, q_values, new):
                value = q + message
                if value > LLR_MAX:
                    value = LLR_MAX
                elif value < LLR_MIN:
                    value = LLR_MIN
                if (value < 0) != (read < 0):
                    changed = True
                posteriors[column] = value

        return changed, odd_parity, False


def decode(rows, channel_llrs, iteration_limit):
    """Decode with rows given in edge order; the columns are len(channel_llrs)."""
    decoder = LayeredDecoder(rows, channel_llrs)
    iteration = 0
    converged = False
    repeated_column = False
    while iteration < iteration_limit:
        iteration += 1
        changed, odd_parity, repeated_column = decoder.iteration()
        if repeated_column:
            break
        if not changed and not odd_parity:
            converged = True
            break

    posteriors = decoder.posteriors
    return {
        "hard": [1 if value < 0 else 0 for value in posteriors],
        "converged": converged,
        "iterations": iteration,
        "posteriors": posteriors,
        "repeated_column": repeated_column,
    }


def decode_map(words, columns, channel_llrs, iteration_limit):
    """Decode with the edge order that the map words give the hardware."""
    if len(channel_llrs) != columns:
        raise ValueError(f"{len(channel_llrs)} channel LLRs for {columns} columns")
    rows, left_over = unpack_rows(words)
    if left_over:
        raise ValueError("map words end inside a row")
    return decode(rows, channel_llrs, iteration_limit)
