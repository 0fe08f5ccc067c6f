#!/usr/bin/env python3
"""Writes the testbench's case files in tests/cases/ from the reference model."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import codes, decoder, packets, packing, tables  # noqa: E402
from model.device import Device  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")

# stimulus operations, as tb/corsica_ldpc_tb.sv reads them
OP_END = 0x00
OP_BEAT = 0x01
OP_LAST = 0x02
OP_GAP = 0x03
OP_CORE_RESET = 0x04
OP_DET_RESET = 0x05
OP_WAIT_OUTPUT = 0x06
OP_WAIT_NS = 0x07
OP_MARK_LOAD = 0x08
OP_IDLE = 0x09
OP_CORE_RESET_AT_BEAT = 0x0A
OP_HEADER = 0xA5

EXPECT_END = 0x00
EXPECT_STATUS = 0x01
EXPECT_BEAT = 0x02

STIMULUS_DEPTH = 16384
EXPECT_DEPTH = 8192
MAP_LIMIT = 255

CORE_NS = 1.176
DET_NS = 1.6

# the RTL's ROW_WORDS_LIMIT, the most map words a row may span
ROW_WORDS_LIMIT = 16


class Case:
    """One bench run: the stimulus stream, the model fed with it, and the expected outputs."""

    def __init__(self, name, title, backpressure=0, gaps=0):
        self.name = name
        self.title = title
        self.backpressure = backpressure
        self.gaps = gaps
        self.device = Device(row_word_limit=ROW_WORDS_LIMIT)
        self.stimulus = []
        self.expected = []
        self.seen_outputs = 0
        self.header_next = True
        self.packet_type = None
        self.map_ordinal = 0
        self.map_in_force = 0
        self.map_before = 0
        self.maps = {}
        self.flags_next = {}
        self.time_ns = 0.0
        self.longest_decode = 0
        self.position_bits = set()

    # stream
    def beats(self, beats, collect=True):
        """Beats accepted on s_axis. Without collect the model is not asked for outputs, so
        complete packets stay in its queue and a detector reset can still lose them."""
        for data, last in beats:
            if self.header_next:
                self.packet_type = data & 0xF
                if self.packet_type == packets.MAP:
                    self.map_ordinal += 1
                    self.map_before = self.map_in_force
                    self.map_in_force = self.map_ordinal
                    self.maps[self.map_ordinal] = []
            elif self.packet_type == packets.MAP:
                self.maps[self.map_ordinal].append(data & ((1 << 117) - 1))
            self.header_next = last
            self.stimulus.append((OP_LAST if last else OP_BEAT, data))
            self.device.push(data, last)
            self.time_ns += DET_NS
        if collect:
            self.collect()

    def code(self, columns, rows, words, limit, ignored=0):
        self.beats(packets.code_packet(columns, rows, words, limit, ignored=ignored))

    def table(self, rows, columns, limit, lane_order="bank", share_words=True, words=None, ignored=0):
        """Code and map packets for a code given by its rows; returns the map words."""
        if words is None:
            words = packing.pack_rows(rows, columns, lane_order=lane_order, share_words=share_words, seed=len(self.stimulus))
        self.code(columns, len(rows), len(words), limit, ignored=ignored)
        self.beats(packets.map_packet(words, ignored=ignored))
        return words

    def codeword(self, llrs, measured=None, probe=False, ignored=0, error=None):
        """An LLR packet; error, when given, is the status error the case is built to provoke, and measured
        the workload window that counts it."""
        before = len(self.expected)
        self.flags_next = {"measured": measured, "probe": probe}
        self.beats(packets.llr_packet(llrs, ignored=ignored))
        self.flags_next = {}
        if error is not None:
            if len(self.expected) != before + 1 or self.expected[-1]["error"] != error:
                found = [entry["error"] for entry in self.expected[before:]]
                raise ValueError(f"{self.name}: codeword {before + 1} expected error {error}, model gives {found}")
        return self.expected[-1] if len(self.expected) > before else None

    def gap(self, cycles):
        self.stimulus.append((OP_GAP, cycles))
        self.time_ns += cycles * DET_NS

    def wait_ns(self, nanoseconds):
        self.stimulus.append((OP_WAIT_NS, int(nanoseconds * 1000)))
        self.time_ns += nanoseconds

    def wait_output(self, beats=None, hold=False):
        """Wait until that many m_axis beats (default: every beat expected so far) have been taken."""
        if beats is None:
            beats = self.expected_beats()
        self.stimulus.append((OP_WAIT_OUTPUT, beats | (1 << 32 if hold else 0)))
        return beats

    def mark_load(self, window):
        self.stimulus.append((OP_MARK_LOAD, window))

    def idle(self, settle_ns, length_ns):
        self.stimulus.append((OP_IDLE, len(self.expected) | settle_ns << 32 | length_ns << 64))
        self.time_ns += settle_ns + length_ns

    def core_reset(self, delay_ps, hold_ps, delivered=None, wait_ns=0):
        """A core reset once delivered m_axis beats have been taken (default: all expected so far).

        The bench holds m_axis there, so a codeword in read-out is cut and later ones are lost.
        """
        if delivered is None:
            delivered = self.expected_beats()
        self.wait_output(delivered, hold=True)
        if wait_ns:
            self.wait_ns(wait_ns)
        taken = 0
        kept = []
        for entry in self.expected:
            count = len(entry["beats"]) if entry["cut"] is None else entry["cut"]
            if taken + count <= delivered:
                kept.append(entry)
            elif taken < delivered:
                entry["cut"] = delivered - taken
                kept.append(entry)
            taken += count
        self.expected = kept
        check_hold(hold_ps)
        self.stimulus.append((OP_CORE_RESET, delay_ps | hold_ps << 32))
        self.device.core_reset()
        self.seen_outputs = len(self.device.outputs())
        self.time_ns += (delay_ps + hold_ps) / 1000.0

    def core_reset_at_last_beat(self, packet, hold_ps, before_ps=1):
        """A core reset asserted before_ps before the det_clk edge that takes the packet's last beat, with
        every expected m_axis beat taken first. The det_clk side still takes that beat, so the packet is
        complete there and the next one is taken whole, but the core never sees it."""
        self.wait_output()
        self.beats(packet[:-1], collect=False)
        check_hold(hold_ps)
        self.stimulus.append((OP_CORE_RESET_AT_BEAT, before_ps | hold_ps << 32))
        self.beats(packet[-1:], collect=False)
        self.device.core_reset()
        self.seen_outputs = len(self.device.outputs())
        self.time_ns += hold_ps / 1000.0

    def det_reset(self, delay_ps, hold_ps, in_packet=True, beats_lost=0):
        check_hold(hold_ps)
        self.stimulus.append((OP_DET_RESET, delay_ps | hold_ps << 32))
        self.device.det_reset(in_packet_started=in_packet, beats_lost=beats_lost)
        if not in_packet and not self.header_next and self.packet_type == packets.MAP:
            self.map_in_force = self.map_before
        self.header_next = True
        self.time_ns += (delay_ps + hold_ps) / 1000.0
        self.collect()

    # expectations
    def collect(self):
        outputs = self.device.outputs()
        for output in outputs[self.seen_outputs:]:
            entry = dict(output)
            entry["map"] = self.map_in_force if output["iterations"] else 0
            entry["measured"] = self.flags_next.get("measured")
            entry["probe"] = self.flags_next.get("probe", False)
            entry["cut"] = None
            self.expected.append(entry)
            if output["iterations"]:
                words = self.maps[self.map_in_force]
                row_ends = sum(packing.decode_word(value)["row_end"] for value in words)
                bound = output["iterations"] * (3 * len(words) + 60 * row_ends) + 2000
                self.longest_decode = max(self.longest_decode, bound)
                self.time_ns += output["iterations"] * (2 * len(words) + 20 * row_ends) * CORE_NS
            self.time_ns += len(output["beats"]) * CORE_NS * 2
        self.seen_outputs = len(outputs)

    def expected_beats(self):
        return sum(len(entry["beats"]) if entry["cut"] is None else entry["cut"] for entry in self.expected)

    # files
    def write(self, folder=CASES, generator="tests/gen_cases.py"):
        watchdog = max(20000, self.longest_decode)
        limit_us = int(math.ceil(4 * self.time_ns / 1000.0)) + 50
        count = len(self.stimulus) + 2
        if count > STIMULUS_DEPTH:
            raise ValueError(f"{self.name}: {count} stimulus entries")
        if self.map_ordinal > MAP_LIMIT:
            raise ValueError(f"{self.name}: {self.map_ordinal} map packets")
        header = count | watchdog << 32 | self.backpressure << 64 | self.gaps << 72 | limit_us << 96
        stimulus_lines = [line(OP_HEADER, header)]
        stimulus_lines += [line(op, data) for op, data in self.stimulus]
        stimulus_lines.append(line(OP_END, 0))

        expect_lines = []
        for entry in self.expected:
            status = entry["iterations"] | entry["error"] << 8 | int(entry["converged"]) << 16
            status |= int(entry["measured"] is not None) << 17 | int(entry["probe"]) << 18
            status |= (entry["measured"] or 0) << 21
            status |= int(entry["cut"] is not None) << 19 | int(entry["error"] == 10) << 20 | entry["map"] << 24
            status |= len(entry["beats"]) << 32 | (entry["cut"] or 0) << 48
            expect_lines.append(line(EXPECT_STATUS, status))
            for data, last in entry["beats"]:
                expect_lines.append(line(EXPECT_BEAT, data | int(last) << 64))
        count = len(expect_lines) + 2
        if count > EXPECT_DEPTH:
            raise ValueError(f"{self.name}: {count} expectation entries")
        expect_lines.insert(0, line(OP_HEADER, count | len(self.expected) << 32))
        expect_lines.append(line(EXPECT_END, 0))

        note = f"// {self.name}: {self.title}. Made by {generator} from the model; do not edit.\n"
        for suffix, lines in (("stimulus", stimulus_lines), ("expect", expect_lines)):
            with open(os.path.join(folder, f"{self.name}.{suffix}.hex"), "w") as handle:
                handle.write(note)
                handle.write("\n".join(lines))
                handle.write("\n")

    def summary(self):
        decoded = [entry for entry in self.expected if entry["iterations"]]
        iterations = sorted({entry["iterations"] for entry in decoded})
        errors = sorted({entry["error"] for entry in self.expected if entry["error"]})
        text = (f"{self.name}: {len(self.stimulus)} stimulus entries, {len(self.expected)} codewords, "
                f"iterations {iterations}, errors {errors}, about {self.time_ns / 1000:.1f} us")
        if self.position_bits:
            bits = sorted(flip.bit_length() - 1 for flip in self.position_bits)
            text += f", minimum position bits {bits} seen"
        return text


def check_hold(hold_ps):
    # the bench presents the next beat while the reset is still asserted, so that it waits for the release
    if hold_ps < 2 * DET_NS * 1000:
        raise ValueError(f"reset held {hold_ps} ps, too short to hold a beat waiting")


def line(op, data):
    return f"{op:02x}{data:032x}"


# codes and maps
def word(lanes, row_end_lane=None):
    """A map word from (lane, column) pairs; row_end_lane sets the row-end flag."""
    columns = [0] * packing.LANES
    mask = 0
    for lane, column in lanes:
        columns[lane] = column
        mask |= 1 << lane
    ends = row_end_lane is not None
    return packing.encode_word(columns, mask, ends, row_end_lane if ends else 0)


def one_lane_row(columns):
    """A row with one valid lane per word, the lane moving along."""
    words = []
    for index, column in enumerate(columns):
        lane = index % packing.LANES
        last = index == len(columns) - 1
        words.append(word([(lane, column)], lane if last else None))
    return words


def merged_first_words(words):
    """The first two one-lane words of a row joined into one, when their banks differ, else left apart."""
    first = packing.decode_word(words[0])
    second = packing.decode_word(words[1])
    first_lane = first["mask"].bit_length() - 1
    second_lane = second["mask"].bit_length() - 1
    first_column = first["columns"][first_lane]
    second_column = second["columns"][second_lane]
    if packing.bank_of(first_column) == packing.bank_of(second_column) or first_lane == second_lane:
        raise ValueError("the first two words of the row cannot share a word")
    return [word([(first_lane, first_column), (second_lane, second_column)], None)] + words[2:]


def medium_code(seed, columns=1024, rows=128, length=32):
    return codes.random_code([length] * rows, columns, seed)


# weak codewords whose outcome rests on the minimum position
def check_row_moved(q_values, flip):
    """New messages of one row as the model forms them, but with the minimum position xored with flip, so
    that the second minimum's magnitude goes to the wrong edge, or to none past the row's last edge."""
    magnitudes = [min(abs(q), 255) for q in q_values]
    signs = [q < 0 for q in q_values]
    parity = sum(signs) % 2 == 1
    position = magnitudes.index(min(magnitudes))
    smallest = magnitudes[position]
    second = min(magnitudes[:position] + magnitudes[position + 1:])
    rest = sum(decoder.PHI_BY_Z[value] for value in magnitudes) - decoder.PHI_BY_Z[smallest] - decoder.PHI_BY_Z[second]
    rest_magnitude = tables.theta_of(rest)
    magnitude_other = decoder.correct(smallest, rest_magnitude)
    magnitude_min = decoder.correct(second, rest_magnitude)
    messages = []
    for edge, negative in enumerate(signs):
        magnitude = magnitude_min if edge == position ^ flip else magnitude_other
        messages.append(-magnitude if negative ^ parity else magnitude)
    return messages


def position_moved(edge_rows, llrs, limit, flip):
    """Hard decisions, iterations and convergence of the model's decode with every row's minimum position
    xored with flip."""
    posteriors = list(llrs)
    messages = [None] * len(edge_rows)
    for iteration in range(1, limit + 1):
        changed = False
        odd = False
        for index, row in enumerate(edge_rows):
            reads = [posteriors[column] for column in row]
            old = messages[index] or [0] * len(row)
            q_values = [read - message for read, message in zip(reads, old)]
            odd = odd or sum(read < 0 for read in reads) % 2 == 1
            messages[index] = check_row_moved(q_values, flip)
            for column, read, q, message in zip(row, reads, q_values, messages[index]):
                value = max(decoder.LLR_MIN, min(decoder.LLR_MAX, q + message))
                changed = changed or (value < 0) != (read < 0)
                posteriors[column] = value
        if not changed and not odd:
            return [1 if value < 0 else 0 for value in posteriors], iteration, True
    return [1 if value < 0 else 0 for value in posteriors], limit, False


POSITION_FLIPS = (1, 2, 4, 8, 16, 32)


def weak_codewords(case, words, columns, limit, count, seed):
    """Codewords from the Gaussian channel that end unconverged at the limit, each one with an outcome that
    changes when bit 2 of every row's minimum position is inverted. Returns the position bits whose
    inversion changes the outcome of at least one of them."""
    edge_rows = packing.unpack_rows(words)[0]
    caught = set()
    added = 0
    while added < count:
        llrs = codes.gaussian_llrs(columns, seed=seed)
        seed += 1
        reference = decoder.decode(edge_rows, llrs, limit)
        if reference["converged"]:
            continue
        outcome = (reference["hard"], reference["iterations"], reference["converged"])
        moved = {flip for flip in POSITION_FLIPS if position_moved(edge_rows, llrs, limit, flip) != outcome}
        if 4 not in moved:
            continue
        result = case.codeword(llrs, error=0)
        if result["iterations"] != limit or result["converged"]:
            raise ValueError(f"{case.name}: weak codeword of seed {seed - 1} does not end unconverged at {limit}")
        caught |= moved
        added += 1
    case.position_bits |= caught
    return caught


# runs
def workload():
    case = Case("workload", "back-to-back codewords of a regular and an irregular full-size code, an idle window "
                "and the row-latency probe")
    rows = codes.full_size_code(seed=1)
    case.table(rows, 4096, limit=8)
    case.mark_load(0)
    for index, flips in enumerate([0, 20, 0, 40, 0, 10]):
        case.codeword(codes.noisy_llrs(4096, flips, seed=100 + index), measured=0)

    # rows of 17 to 47 ones, packed as the firmware does
    words, rows = packing.firmware_pack(codes.spread_code(seed=2), 4096)
    case.table(rows, 4096, limit=8, words=words)
    case.mark_load(1)
    for index, flips in enumerate([0, 20, 0, 40, 0, 10]):
        case.codeword(codes.noisy_llrs(4096, flips, seed=110 + index), measured=1)
    case.idle(settle_ns=200, length_ns=2000)

    # one row of exactly three full words, decoded for one iteration
    words = case.table([list(range(24))], 24, limit=1)
    if len(words) != 3 or any(packing.decode_word(value)["mask"] != 0xFF for value in words):
        raise ValueError("the row-latency probe is not three full words")
    case.codeword(codes.noisy_llrs(24, 0, seed=5), probe=True)
    return case


def irregular():
    case = Case("irregular", "rows of 64 and 17 ones, then 56 and 32, falling row length, and weak codewords "
                "stopped at the limit", backpressure=30, gaps=20)
    for pattern, seed, flips, weak_limit in (([64, 17], 2, [10, 0, 20], 3), ([56, 32], 3, [5, 20, 60], 2)):
        rows = codes.irregular_code(pattern, columns=1024, seed=seed, rows=192)
        words = case.table(rows, 1024, limit=8)
        for index, count in enumerate(flips):
            case.codeword(codes.noisy_llrs(1024, count, seed=200 + 10 * seed + index))

        # weak codewords, stopped at a low limit
        case.table(rows, 1024, limit=weak_limit, words=words)
        weak_codewords(case, words, 1024, weak_limit, 2, seed=900 + 100 * seed)
    return case


def packing_case():
    case = Case("packing", "33/25 code packed across row ends, and a 2,049-word map", backpressure=20, gaps=10)
    rows = codes.code_33_25(seed=4)
    shared = packing.pack_rows(rows, 4096)
    separate = packing.pack_rows(rows, 4096, share_words=False)
    if len(shared) > codes.MAX_WORDS or len(separate) <= codes.MAX_WORDS:
        raise ValueError("33/25 code does not need shared words")
    case.table(rows, 4096, limit=6, words=shared)
    for index, count in enumerate([30, 0]):
        case.codeword(codes.noisy_llrs(4096, count, seed=300 + index))

    # one row per word group needs more than 2,048 words: rejected with error 2
    case.code(4096, len(rows), codes.MAX_WORDS, 6)
    case.beats(packets.map_packet(separate[:codes.MAX_WORDS + 1]))
    case.codeword(codes.noisy_llrs(4096, 10, seed=310), error=2)

    case.table(rows, 4096, limit=6, words=shared)
    case.codeword(codes.noisy_llrs(4096, 20, seed=311))
    return case


def lanes():
    case = Case("lanes", "map words whose lanes are not in bank order", backpressure=25, gaps=15)
    rows = medium_code(seed=5)
    for order in ("reverse", "shuffle"):
        words = case.table(rows, 1024, limit=1, lane_order=order)
        if all(ascending_banks(word_value) for word_value in words):
            raise ValueError("packing left every word in bank order")
        for index in range(2):
            case.codeword(codes.noisy_llrs(1024, 40, seed=400 + index))
        weak_codewords(case, words, 1024, 1, 1, seed=1400 if order == "reverse" else 1500)
        case.table(rows, 1024, limit=8, lane_order=order)
        for index in range(2):
            case.codeword(codes.noisy_llrs(1024, 8, seed=410 + index))

    # Neighbouring rows on one bank address in other bank lanes. Each codeword has one weak wrong bit, read
    # first by a word whose read meets a write of the same address, so a read that loses the bit's sign
    # ends decoding an iteration early.
    rows, words, colliding = bank_lane_rows()
    case.table(rows, BANK_LANE_COLUMNS, limit=4, words=words)
    for index, (row, column) in enumerate(colliding):
        llrs = codes.noisy_llrs(BANK_LANE_COLUMNS, 0, seed=420 + index)
        llrs[column] = -3
        result = case.codeword(llrs, error=0)
        if (result["iterations"], result["converged"]) != (2, True):
            raise ValueError(f"weak bit of row {row} does not take a second iteration")
    for index, flips in enumerate((4, 12)):
        case.codeword(codes.noisy_llrs(BANK_LANE_COLUMNS, flips, seed=440 + index), error=0)
    return case


BANK_LANE_ADDRESSES = 8
BANK_LANE_COLUMNS = 64 * BANK_LANE_ADDRESSES


def bank_lane_rows(count=24):
    """Rows of three full words in banks 0 to 7, each of whose reads meet the writes of the row before at
    the same bank address in another bank lane.

    Row k reads bank address k in word 0 and k + 1 in words 1 and 2 (modulo 8), so row k + 1's first word
    reads the address that row k's last two words write, one bank lane up from word 1 and one down from
    word 2. Word 0 of row k + 1 also holds one column of row k's word 0 (the link), which keeps it waiting
    until row k's write-back starts, so its read meets the next write. Returns the rows, the words and,
    for rows 1 to 7, a (row, column) that is first read there in such a word.
    """
    def column(address, bank, lane):
        return bank + 16 * (lane % 4) + 64 * (address % BANK_LANE_ADDRESSES)

    rows = []
    words = []
    colliding = []
    for row in range(count):
        base = [(row + bank) % 4 for bank in range(8)]
        after = [(row + 1 + bank) % 4 for bank in range(8)]
        first = [column(row, bank, base[bank] + 1) for bank in range(8)]
        if row:
            link = row % 8
            first[link] = column(row - 1, link, (row - 1 + link) % 4 + 1)
            if row < BANK_LANE_ADDRESSES:
                colliding.append((row, first[(link + 3) % 8]))
        second = [column(row + 1, bank, after[bank]) for bank in range(8)]
        third = [column(row + 1, bank, after[bank] + 2) for bank in range(8)]
        for index, lanes in enumerate((first, second, third)):
            words.append(word(list(enumerate(lanes)), 7 if index == 2 else None))
        rows.append(first + second + third)
    return rows, words, colliding


def ascending_banks(word_value):
    banks = [packing.bank_of(column) for lane, column, ending in packing.word_edges(word_value)]
    return banks == sorted(banks)


def with_column(words, index, lane, column):
    fields = packing.decode_word(words[index])
    fields["columns"][lane] = column
    changed = list(words)
    changed[index] = packing.encode_word(fields["columns"], fields["mask"], fields["row_end"], fields["row_end_lane"])
    return changed


def repeat_in_row(words, row):
    """The map with one column of the row repeated in a later word of the same row."""
    places = []
    current = 0
    for index, value in enumerate(words):
        fields = packing.decode_word(value)
        for lane in range(packing.LANES):
            if fields["mask"] >> lane & 1:
                ending = fields["row_end"] and lane <= fields["row_end_lane"]
                owner = current
                if fields["row_end"] and not ending:
                    owner = current + 1
                if owner == row:
                    places.append((index, lane, fields["columns"][lane]))
        if fields["row_end"]:
            current += 1
    for first_index, first_lane, column in places:
        for index, lane, other in places:
            if index > first_index and packing.bank_of(other) == packing.bank_of(column):
                return with_column(words, index, lane, column)
    raise ValueError(f"row {row} has no two words sharing a bank")


def malformed():
    case = Case("malformed", "malformed code, map and LLR packets, each followed by a good codeword",
                backpressure=20, gaps=10)
    rows = medium_code(seed=7, columns=128, rows=8, length=24)
    words = packing.pack_rows(rows, 128)
    generator = random.Random(8)
    rounds = [0]

    def good(error, reload=True):
        rounds[0] += 1
        if reload:
            case.table(rows, 128, limit=5, words=words)
        case.codeword(codes.noisy_llrs(128, 3, seed=500 + rounds[0]), error=error)

    def bad_map(bad, count=None, map_words=None):
        case.code(128, count or len(rows), map_words or len(bad), 5)
        case.beats(packets.map_packet(bad))

    good(0)

    # code range; a failed code packet leaves the column count, so an LLR packet of 128 columns still fits
    case.code(0, 8, 40, 5)
    if case.codeword(codes.noisy_llrs(128, 3, seed=510), error=1)["iterations"]:
        raise ValueError("a codeword decoded after a failed code packet")
    for columns, count, length, limit in ((4097, 8, 40, 5), (128, 0, 40, 5), (128, 513, 40, 5),
                                           (128, 8, 0, 5), (128, 8, 2049, 5), (128, 8, 40, 0)):
        case.code(columns, count, length, limit)
        good(1)

    # map length, short and long
    for offset in (1, -1):
        bad_map(words, map_words=len(words) + offset)
        good(3)

    # bank conflict, a column out of range, and both in one word (the lower code is kept)
    fields = packing.decode_word(words[2])
    conflict = with_column(words, 2, 1, fields["columns"][0] ^ 0x10)
    outside = with_column(words, 5, 3, packing.decode_word(words[5])["columns"][3] + 128)
    both = with_column(conflict, 2, 4, fields["columns"][4] + 128)
    for bad, error in ((conflict, 4), (outside, 5), (both, 4)):
        bad_map(bad)
        good(error)

    # row length: 16, 65 and 72 edges
    for length in (16, 65, 72):
        bad_rows = [generator.sample(range(128), length)] + rows[1:]
        bad_map(packing.pack_rows(bad_rows, 128))
        good(6)

    # row count, one over and one short
    for count in (len(rows) + 1, len(rows) - 1):
        bad_map(words, count=count)
        good(7)

    # last word: a final row left open
    open_row = packing.pack_rows(rows + [generator.sample(range(128), 24)], 128)
    tail = packing.decode_word(open_row[-1])
    open_row[-1] = packing.encode_word(tail["columns"], tail["mask"], False, 0)
    bad_map(open_row)
    good(8)
    started = packing.pack_rows(rows[:-1] + [rows[-1][:20]], 128)
    tail = packing.decode_word(started[-1])
    spare = bin(tail["mask"]).count("1")
    used = {packing.bank_of(tail["columns"][lane]) for lane in range(spare)}
    tail["columns"][spare] = [column for column in range(128) if packing.bank_of(column) not in used][0]
    started[-1] = packing.encode_word(tail["columns"], tail["mask"] | 1 << spare, True, spare - 1)
    bad_map(started)
    good(8)

    # row-end lane without an edge
    fields = packing.decode_word(words[2])
    if not fields["row_end"]:
        raise ValueError("row 0 does not end in word 2")
    empty_end = list(words)
    mask = fields["mask"] & ~(1 << fields["row_end_lane"])
    empty_end[2] = packing.encode_word(fields["columns"], mask, True, fields["row_end_lane"])
    bad_map(empty_end)
    good(14)

    # row words: a row of 17 edges spread over as many words as the row limit allows decodes, and spread over
    # one word more it is rejected
    span = ROW_WORDS_LIMIT
    for words_used, error in ((span, 0), (span + 1, 9)):
        long_rows = [generator.sample(range(128), 17)] + rows[1:]
        spread = one_lane_row(long_rows[0])
        while len(spread) > words_used:
            spread = merged_first_words(spread)
        bad_map(spread + packing.pack_rows(long_rows[1:], 128))
        good(error, reload=error != 0)

    # repeated column in row 0: read out as received, then no tables
    first = packing.decode_word(words[0])
    third = packing.decode_word(words[2])
    end_lane = third["row_end_lane"] if third["row_end"] else 7
    pairs = [(a, b) for a in range(8) for b in range(end_lane + 1)
             if packing.bank_of(first["columns"][a]) == packing.bank_of(third["columns"][b])]
    bad_map(with_column(words, 2, pairs[0][1], first["columns"][pairs[0][0]]))
    good(10, reload=False)
    good(12, reload=False)

    # repeated column in row 5: rows 0 to 4 are written back first
    later = repeat_in_row(words, 5)
    bad_map(later)
    result = case.codeword(codes.noisy_llrs(128, 6, seed=530), error=10)
    if result["iterations"] != 1:
        raise ValueError("the repeated column is not found in the first iteration")
    good(0)

    # the same with an unknown packet before it: the earlier error is reported, and the tables are gone
    bad_map(later)
    case.beats(packets.retyped(packets.code_packet(1, 1, 1, 1), 6))
    result = case.codeword(codes.noisy_llrs(128, 6, seed=531), error=13)
    if result["iterations"] != 1 or result["converged"]:
        raise ValueError("the repeated column does not stop decoding")
    good(12, reload=False)
    good(0)

    # no tables after a code packet alone
    case.code(128, len(rows), len(words), 5)
    good(12, reload=False)

    # packet errors: unknown types keep the tables, a two-beat code packet clears them
    good(0)
    for packet_type in (0, 4, 15):
        case.beats(packets.retyped(packets.map_packet(words[:3]), packet_type))
        good(13, reload=False)
    case.beats(packets.extended(packets.code_packet(128, len(rows), len(words), 5), 1))
    case.beats(packets.map_packet(words))
    if not case.codeword(codes.noisy_llrs(128, 3, seed=540), error=13)["iterations"]:
        raise ValueError("a code packet with an extra beat did not take effect")

    # LLR packets one beat short, one beat long and of a header alone each give one beat of zeros in turn
    llrs = codes.noisy_llrs(128, 2, seed=520)
    for bad in (packets.cut(packets.llr_packet(llrs), 8), packets.extended(packets.llr_packet(llrs), 1),
                packets.cut(packets.llr_packet(llrs), 1)):
        case.beats(bad)
        if case.expected[-1]["beats"] != [(0, True)] or case.expected[-1]["error"] != 13:
            raise ValueError("a malformed LLR packet is not read out as one beat of zeros")
    good(0, reload=False)

    # the first error is kept: a column out of range, then an unknown packet
    bad_map(outside)
    case.beats(packets.retyped(packets.code_packet(1, 1, 1, 1), 7))
    good(5)

    # truncated: a detector reset in an LLR packet, then in a map packet
    case.wait_output()
    case.beats(packets.unterminated(packets.llr_packet(llrs))[:6])
    case.det_reset(delay_ps=613, hold_ps=4800)
    good(11, reload=False)
    case.wait_output()
    case.code(128, len(rows), len(words), 5)
    case.beats(packets.unterminated(packets.map_packet(words))[:9])
    case.det_reset(delay_ps=1377, hold_ps=6100)
    good(11, reload=False)
    good(0)

    # a long LLR packet with the truncation still waiting: zeros, reported with the earlier error
    case.wait_output()
    case.beats(packets.unterminated(packets.llr_packet(llrs))[:4])
    case.det_reset(delay_ps=2113, hold_ps=5300)
    case.beats(packets.extended(packets.llr_packet(llrs), 2))
    if case.expected[-1]["beats"] != [(0, True)] or case.expected[-1]["error"] != 11:
        raise ValueError("the long LLR packet does not carry the truncation")
    good(0, reload=False)
    return case


# A column's posterior moves to the other sign while every row's parity as read is even.
# Each entry is a 24-column code of rows of 17 ones, its channel LLRs, and the iteration
# of the hidden change (found by search over small dense codes).
SIGN_CHANGE_CODES = [
    ([[0, 2, 6, 8, 9, 10, 11, 12, 13, 14, 15, 17, 18, 19, 20, 21, 23],
      [1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 22],
      [0, 2, 3, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 20, 21, 22],
      [0, 1, 2, 4, 5, 6, 8, 9, 10, 11, 12, 13, 14, 15, 16, 19, 23],
      [3, 4, 5, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 22, 23],
      [0, 1, 2, 3, 7, 8, 9, 10, 11, 12, 13, 14, 15, 17, 20, 21, 22]],
     [25, -5, 21, 24, 27, 1, 8, 17, 31, 25, 25, 31, 25, 24, 30, 15, 9, 29, 10, 20, 23, 28, 13, 24], 2),
    ([[3, 4, 6, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 20, 21, 23],
      [0, 1, 2, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15, 19, 20, 21, 22],
      [0, 4, 5, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 22, 23],
      [1, 2, 3, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 20, 21, 23],
      [0, 1, 2, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 18, 19],
      [2, 3, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 20, 22]],
     [22, 26, 25, 18, 1, 27, 28, 4, 28, 26, 25, 19, 25, -21, 26, 31, 27, 10, 13, 26, -27, 14, 22, 20], 5),
    ([[0, 2, 6, 8, 9, 10, 11, 12, 13, 14, 15, 17, 18, 19, 20, 21, 23],
      [1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 22],
      [0, 2, 3, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 20, 21, 22],
      [0, 1, 2, 4, 5, 6, 8, 9, 10, 11, 12, 13, 14, 15, 16, 19, 23],
      [3, 4, 5, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 22, 23],
      [0, 1, 2, 3, 7, 8, 9, 10, 11, 12, 13, 14, 15, 17, 20, 21, 22],
      [1, 3, 4, 6, 8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 19, 21, 23],
      [0, 1, 2, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 18, 19, 20]],
     [-31, 13, 8, -9, -22, 27, -22, -20, 5, 15, 12, 30, 26, 25, 27, 15, 31, -17, 22, 15, 17, 26, 27, -18], 4),
]


def hidden_sign_changes(rows, llrs, limit):
    """Iterations with even parity in every row as read and a sign change that q
    already shows, replayed row by row with the model's check-node function."""
    posteriors = list(llrs)
    messages = [None] * len(rows)
    found = []
    for iteration in range(1, limit + 1):
        odd = False
        changes = []
        for index, row in enumerate(rows):
            reads = [posteriors[column] for column in row]
            old = messages[index] or [0] * len(row)
            q_values = [read - message for read, message in zip(reads, old)]
            odd = odd or sum(read < 0 for read in reads) % 2 == 1
            messages[index] = decoder.check_row(q_values)
            for column, read, q, message in zip(row, reads, q_values, messages[index]):
                value = max(decoder.LLR_MIN, min(decoder.LLR_MAX, q + message))
                if (value < 0) != (read < 0):
                    changes.append((q < 0) == (value < 0))
                posteriors[column] = value
        if not odd and changes and all(changes):
            found.append(iteration)
        if not odd and not changes:
            break
    return found


def sign_change():
    case = Case("sign_change", "sign changes behind even parities must not end decoding", backpressure=20, gaps=10)
    for rows, llrs, iteration in SIGN_CHANGE_CODES:
        words = case.table(rows, 24, limit=12)
        edge_rows = packing.unpack_rows(words)[0]
        if iteration not in hidden_sign_changes(edge_rows, llrs, 12):
            raise ValueError(f"no hidden sign change in iteration {iteration}")
        result = case.codeword(llrs)
        if result["iterations"] <= iteration:
            raise ValueError("decoding ends at the hidden sign change")
    return case


def reset_detector():
    case = Case("reset_detector", "detector resets alone, in packets and between them, at several phases",
                backpressure=20, gaps=10)
    rows = medium_code(seed=6)
    words = case.table(rows, 1024, limit=8)
    case.codeword(codes.noisy_llrs(1024, 8, seed=600), error=0)

    # A map packet of another code with no code packet before it, cut after 100 words. Its header has
    # cleared the tables, so the next codeword is read out as received with the truncation, and the one
    # after that for want of tables.
    other = packing.pack_rows(medium_code(seed=16), 1024)
    case.wait_output()
    case.beats(packets.unterminated(packets.map_packet(other))[:101])
    case.det_reset(1913, 4700)
    llrs = codes.noisy_llrs(1024, 30, seed=605)
    for error in (11, 12):
        if case.codeword(llrs, error=error)["iterations"]:
            raise ValueError("a codeword decoded after a map packet was cut off")
    case.table(rows, 1024, limit=8, words=words)
    case.codeword(codes.noisy_llrs(1024, 8, seed=606), error=0)

    # in a map packet: the loader reports it and the tables must be loaded again
    for index, (beats, delay, hold) in enumerate(((9, 37, 3300), (40, 777, 5100), (130, 1589, 9700), (12, 2371, 4100))):
        case.wait_output()
        case.code(1024, len(rows), len(words), 8)
        case.beats(packets.unterminated(packets.map_packet(words))[:beats])
        case.det_reset(delay, hold)
        case.codeword(codes.noisy_llrs(1024, 10, seed=610 + index), error=11)
        case.table(rows, 1024, limit=8, words=words)
        case.codeword(codes.noisy_llrs(1024, 8, seed=620 + index), error=0)

    # in an LLR packet: no codeword, and the tables stay valid
    for index, (beats, delay, hold) in enumerate(((8, 413, 3300), (33, 1211, 7300), (64, 951, 6000))):
        case.wait_output()
        case.beats(packets.unterminated(packets.llr_packet(codes.noisy_llrs(1024, 5, seed=630 + index)))[:beats])
        case.det_reset(delay, hold)
        case.codeword(codes.noisy_llrs(1024, 8, seed=640 + index), error=11)

    # between packets, during decoding and during read-out: nothing is lost
    case.wait_output()
    case.codeword(codes.noisy_llrs(1024, 60, seed=650), error=0)
    case.wait_ns(400)
    case.det_reset(1111, 5300, in_packet=False)
    case.codeword(codes.noisy_llrs(1024, 8, seed=651), error=0)

    # a code packet, then part of a map packet, waiting behind a decode: lost without an error,
    # so the tables stay valid
    heavy = codes.noisy_llrs(1024, 200, seed=660)
    for index, (beats, delay, hold) in enumerate(((1, 1733, 4700), (5, 259, 3900))):
        case.wait_output()
        result = case.codeword(heavy, error=0)
        if result["iterations"] * len(words) * CORE_NS < 2 * 700:
            raise ValueError("the heavy codeword ends too soon")
        case.wait_ns(500)
        stream = packets.code_packet(1024, len(rows), len(words), 3) if beats == 1 else packets.map_packet(words)
        case.beats(stream[:beats], collect=False)
        case.det_reset(delay, hold, in_packet=False, beats_lost=beats)
        case.codeword(codes.noisy_llrs(1024, 8, seed=661 + index), error=0)

    start = case.wait_output()
    case.codeword(codes.noisy_llrs(1024, 8, seed=652), error=0)
    case.wait_output(start + 5)
    case.det_reset(301, 4400, in_packet=False)
    case.codeword(codes.noisy_llrs(1024, 8, seed=653), error=0)
    return case


def reset_core():
    case = Case("reset_core", "core resets alone, in packets, in decoding and in read-out, at several phases",
                backpressure=20, gaps=10)
    rows = medium_code(seed=6)
    words = case.table(rows, 1024, limit=8)
    case.codeword(codes.noisy_llrs(1024, 8, seed=700), error=0)
    seed = [700]

    def reload_and_decode(limit=8, llrs=None):
        seed[0] += 1
        case.table(rows, 1024, limit=limit, words=words)
        return case.codeword(llrs or codes.noisy_llrs(1024, 8, seed=seed[0]), error=0)

    # in a map packet: the rest of it is dropped
    for beats, delay, hold in ((10, 37, 4100), (77, 1589, 3500), (200, 777, 11700)):
        case.wait_output()
        case.code(1024, len(rows), len(words), 8)
        stream = packets.map_packet(words)
        case.beats(stream[:beats])
        case.core_reset(delay, hold)
        case.beats(stream[beats:])
        reload_and_decode()

    # in an LLR packet: the code registers are back at their reset values, so an LLR
    # packet of no beats reads out one beat of zeros
    for beats, delay, hold in ((5, 413, 3700), (50, 2371, 6100)):
        case.wait_output()
        stream = packets.llr_packet(codes.noisy_llrs(1024, 5, seed=710 + beats))
        case.beats(stream[:beats])
        case.core_reset(delay, hold)
        case.beats(stream[beats:])
        case.codeword([], error=12)
        reload_and_decode()

    # between packets, once with an error waiting: the reset clears it. A whole codeword right after the
    # reset is too long for the column count of 0, but the missing tables are reported first.
    case.wait_output()
    case.core_reset(1211, 5000)
    case.codeword(codes.noisy_llrs(1024, 8, seed=715), error=12)
    reload_and_decode()
    bad = list(words)
    fields = packing.decode_word(bad[7])
    fields["columns"][2] += 1024
    bad[7] = packing.encode_word(fields["columns"], fields["mask"], fields["row_end"], fields["row_end_lane"])
    case.table(rows, 1024, limit=8, words=bad)
    case.wait_output()
    case.core_reset(859, 4300)
    reload_and_decode()

    # in decoding, then the same codeword on the same columns
    heavy = codes.noisy_llrs(1024, 200, seed=720)
    for delay, hold, wait in ((951, 4500, 1500), (37, 8300, 2600)):
        delivered = case.wait_output()
        result = reload_and_decode(limit=12, llrs=heavy)
        if result["iterations"] * len(words) * CORE_NS < 2 * (wait + 300):
            raise ValueError("the heavy codeword ends too soon to be reset in decoding")
        case.core_reset(delay, hold, delivered=delivered, wait_ns=wait)
        reload_and_decode(limit=12, llrs=heavy)

    # in read-out
    for taken, delay, hold in ((7, 613, 3900), (15, 1377, 5500)):
        delivered = case.wait_output()
        reload_and_decode()
        case.core_reset(delay, hold, delivered=delivered + taken)
        reload_and_decode()

    # 1 ps before the det_clk edge that takes a packet's last beat: that packet is complete on the det_clk
    # side, so the code packet after it is taken whole
    case.code(1024, len(rows), len(words), 8)
    case.core_reset_at_last_beat(packets.map_packet(words), 4900)
    reload_and_decode()
    case.core_reset_at_last_beat(packets.llr_packet(codes.noisy_llrs(1024, 5, seed=730)), 6300)
    reload_and_decode()
    case.core_reset_at_last_beat(packets.code_packet(1024, len(rows), len(words), 8), 5700)
    reload_and_decode()
    return case


# repeated resets: a short core reset a few det_clk cycles after a release
def reset_repeat():
    case = Case("reset_repeat", "a short core reset two to seven det_clk cycles after a core or detector reset "
                "is released, then one-beat packets back to back and a decode; then linked rows that stop each "
                "bank alone at each of the 18 in-flight slots", backpressure=20)
    rows = codes.random_code([17] * 12, 64, seed=41)
    words = packing.pack_rows(rows, 64)
    det_ps = int(DET_NS * 1000)
    seed = [1100]

    def second_delay(first_delay, first_hold, gap_ps, width_ps, detector):
        """Delay of the second reset that asserts it gap_ps after the first one's release. Every operation
        starts 100 ps after a det_clk edge. A core reset operation ends 100 ps after the third det_clk edge
        from its assertion, and a detector reset operation 100 ps after the first."""
        assertion = 100 + (first_delay | 1)
        first_edge = det_ps * math.ceil(assertion / det_ps)
        end = first_edge + (0 if detector else 2 * det_ps) + 100
        delay = (assertion + first_hold + gap_ps - end) | 1
        if delay < 0:
            raise ValueError(f"reset_repeat: a gap of {gap_ps} ps ends before the first reset operation")

        # The bench checks tready against the first release until it sees a reset at a det_clk edge, while
        # the limit runs from the later release. The short reset must therefore span a det_clk edge.
        second = end + delay
        if det_ps * math.ceil(second / det_ps) >= second + width_ps:
            raise ValueError(f"reset_repeat: a reset of {width_ps} ps at {second} ps spans no det_clk edge")
        return delay

    def short_core_reset(delay_ps, hold_ps):
        # check_hold is left out on purpose. The bench holds the next beat until the third det_clk edge after
        # the assertion, so the beat waits for tready after the release, which is the case wanted here.
        case.stimulus.append((OP_CORE_RESET, delay_ps | hold_ps << 32))
        case.device.core_reset()
        case.seen_outputs = len(case.device.outputs())
        case.time_ns += (delay_ps + hold_ps) / 1000.0

    def packets_after(unknown_type):
        case.beats(packets.frame([packets.header(unknown_type)]))
        case.codeword([], error=13)
        case.codeword([], error=12)
        case.codeword([], error=12)
        case.table(rows, 64, limit=8, words=words)
        seed[0] += 1
        case.codeword(codes.noisy_llrs(64, 3, seed=seed[0]), error=0)

    # core reset, then the short one
    for first_delay, first_hold, gap_ps, width_ps, unknown_type in (
            (413, 3300, 3500, 1500, 9), (37, 4612, 3200, 100, 9), (777, 4472, 4000, 500, 14),
            (1211, 5200, 4800, 2200, 9), (259, 3490, 5600, 300, 7), (951, 3300, 6400, 1200, 9),
            (613, 6100, 7200, 3000, 11), (1589, 4310, 8000, 800, 9), (101, 4500, 8800, 1800, 0),
            (1377, 3300, 9600, 150, 9), (859, 4900, 10400, 2600, 15), (301, 4098, 11200, 600, 9)):
        case.core_reset(first_delay, first_hold)
        short_core_reset(second_delay(first_delay, first_hold, gap_ps, width_ps, False), width_ps)
        packets_after(unknown_type)

    # both short, 2.2 ns and then 1.0 ns
    case.wait_output()
    short_core_reset(413, 2200)
    short_core_reset(second_delay(413, 2200, 3500, 1000, False), 1000)
    packets_after(9)

    # detector reset, then the short core reset
    for first_delay, first_hold, gap_ps, width_ps in ((301, 3300, 9600, 1200), (1111, 3988, 9000, 400),
                                                     (37, 3900, 8000, 2800), (687, 5300, 6400, 1200),
                                                     (859, 3790, 11200, 100), (1433, 4100, 10400, 2000)):
        case.wait_output()
        case.det_reset(first_delay, first_hold, in_packet=False)
        short_core_reset(second_delay(first_delay, first_hold, gap_ps, width_ps, True), width_ps)
        packets_after(9)

    # Links as in dense, on the 18 in-flight slots: two rows take ten columns more, so the code takes a word count
    # prime to 18, and 18 codewords of each parity stop every bank alone at every slot.
    generator = random.Random(21)
    linked, links, private = linked_rows(generator)
    for index in (0, 9):
        near = set(column for other in linked[max(0, index - 2):index + 3] for column in other)
        spare = [column for column in range(256) if column not in near and column not in links + private]
        linked[index] = linked[index][:-1] + generator.sample(spare, 10) + linked[index][-1:]
    link_words = row_words(linked)
    if math.gcd(len(link_words), 18) != 1:
        raise ValueError(f"linked rows take {len(link_words)} words, not prime to 18")
    case.wait_output()
    case.table(linked, 256, limit=1, words=link_words)
    for parity in (0, 1):
        llrs = [31] * 256
        for index, column in enumerate(links):
            if index % 2 == parity:
                llrs[column] = -1
                llrs[private[index + 1]] = -1
        for repeat in range(18):
            result = case.codeword(llrs, error=0)
            if any(data for data, last in result["beats"]):
                raise ValueError("a weak link is not fixed in the first iteration")
    return case


def mixed():
    case = Case("mixed", "codes of odd sizes, ignored bits set, limits met, heavy back-pressure and gaps",
                backpressure=50, gaps=30)
    generator = random.Random(9)

    def garbage():
        return generator.getrandbits(128)

    def padded(llrs):
        """LLRs with random values in the lanes past the last column."""
        extra = -len(llrs) % 16
        return llrs + [generator.randint(-32, 31) for _ in range(extra)]

    # the smallest code: one row of 17 ones
    case.table([list(range(17))], 17, limit=3, ignored=garbage())
    case.codeword(codes.noisy_llrs(17, 0, seed=800), ignored=garbage())
    case.codeword(codes.noisy_llrs(17, 1, seed=801), ignored=garbage())

    # rows of mixed length on 1,000 columns, codewords back to back
    lengths = [generator.randint(17, 64) for _ in range(90)]
    rows = codes.random_code(lengths, 1000, seed=10)
    case.table(rows, 1000, limit=10, ignored=garbage())
    for index, flips in enumerate((0, 4, 12, 30, 2, 200)):
        case.codeword(padded(codes.noisy_llrs(1000, flips, seed=810 + index)), ignored=garbage())

    # the limit met with every parity even reports convergence
    words = case.table(rows, 1000, limit=1, ignored=garbage())
    result = case.codeword(padded(codes.noisy_llrs(1000, 0, seed=820)), ignored=garbage())
    if not (result["converged"] and result["iterations"] == 1):
        raise ValueError("a clean codeword does not converge in one iteration")
    case.codeword(padded(codes.noisy_llrs(1000, 8, seed=821)), ignored=garbage())

    # weak codewords, stopped at limits 1 and 2
    weak_codewords(case, words, 1000, 1, 2, seed=1800)
    case.table(rows, 1000, limit=2, words=words)
    weak_codewords(case, words, 1000, 2, 2, seed=1900)

    # the highest limit, on a codeword that never settles
    rows, llrs, iteration = SIGN_CHANGE_CODES[0]
    case.table(rows, 24, limit=63, ignored=garbage())
    result = case.codeword(padded(llrs), ignored=garbage())
    if result["iterations"] != 63 or result["converged"]:
        raise ValueError("the oscillating codeword settles")
    return case


# dense: small codes, holes, stalls and live decodes
def holey_words(rows, generator, span=ROW_WORDS_LIMIT):
    """Map words with holes. Each word takes a random set of lanes, a row may end on any lane, and the next
    row may start in some of the lanes above it. Invalid lanes carry random column fields."""
    words = []
    open_word = None

    def emit(lanes, end_lane):
        columns = [generator.getrandbits(12) for _ in range(packing.LANES)]
        mask = 0
        for lane, column in lanes.items():
            columns[lane] = column
            mask |= 1 << lane
        words.append(packing.encode_word(columns, mask, end_lane is not None, end_lane or 0))

    for row in rows:
        by_bank = {}
        for column in row:
            by_bank.setdefault(packing.bank_of(column), []).append(column)
        remaining = len(row)
        spanned = 0

        def take(count, banned):
            banks = sorted((bank for bank in by_bank if by_bank[bank] and bank not in banned),
                           key=lambda bank: (-len(by_bank[bank]), generator.random()))
            return [by_bank[bank].pop() for bank in banks[:count]]

        # some of the free lanes above the previous row's end
        if open_word is not None:
            lanes, end_lane = open_word
            if generator.random() < 0.7:
                free = list(range(end_lane + 1, packing.LANES))
                chosen = sorted(generator.sample(free, generator.randint(1, len(free))))
                columns = take(len(chosen), {packing.bank_of(column) for column in lanes.values()})
                lanes.update(zip(chosen, columns))
                remaining -= len(columns)
                spanned = 1 if columns else 0
            emit(lanes, end_lane)
            open_word = None

        while remaining:
            least = -(-remaining // (span - spanned))
            count = min(packing.LANES, max(least, generator.randint(2, packing.LANES)))
            if remaining <= count:
                end_lane = generator.randint(remaining - 1, packing.LANES - 1)
                chosen = sorted(generator.sample(range(end_lane), remaining - 1)) + [end_lane]
            else:
                chosen = sorted(generator.sample(range(packing.LANES), count))
            columns = take(len(chosen), set())
            lanes = dict(zip(chosen, columns))
            remaining -= len(columns)
            spanned += 1
            if remaining:
                emit(lanes, None)
            elif max(lanes) < packing.LANES - 1:
                open_word = (lanes, max(lanes))
            else:
                emit(lanes, max(lanes))
    if open_word is not None:
        emit(*open_word)
    return words


def row_words(rows):
    """Each row in words of its own, filled in the row's column order. A column whose bank the word already
    holds waits for the next word."""
    words = []
    for row in rows:
        waiting = list(row)
        while waiting:
            lanes = []
            for column in list(waiting):
                if len(lanes) < packing.LANES and all(packing.bank_of(column) != packing.bank_of(other)
                                                       for other in lanes):
                    lanes.append(column)
                    waiting.remove(column)
            end = len(lanes) - 1 if not waiting else None
            words.append(word(list(enumerate(lanes)), end))
    return words


def edge_lanes(words):
    """Rows as lists of (column, lane) in edge order."""
    rows = []
    current = []
    for value in words:
        for lane, column, ending in packing.word_edges(value):
            if ending:
                current.append((column, lane))
        if packing.decode_word(value)["row_end"]:
            rows.append(current)
            current = []
        for lane, column, ending in packing.word_edges(value):
            if not ending:
                current.append((column, lane))
    return rows


def linked_rows(generator, columns=256, count=17, length=17):
    """Rows in which row i and row i + 1 share exactly one column (the link of boundary i, in bank i mod 16)
    and rows two apart share none. Every row also has a private column. Links and private columns appear in
    no other row. A row lists its incoming link first and its outgoing link last."""
    links = [generator.randrange(index % packing.BANKS, columns, packing.BANKS) for index in range(count - 1)]
    reserved = set(links)
    private = []
    for index in range(count):
        column = generator.choice([column for column in range(columns) if column not in reserved])
        private.append(column)
        reserved.add(column)
    rows = []
    for index in range(count):
        banned = set(reserved)
        for earlier in rows[-2:]:
            banned.update(earlier)
        incoming = [links[index - 1]] if index else []
        outgoing = [links[index]] if index < count - 1 else []
        inner = generator.sample([column for column in range(columns) if column not in banned],
                                 length - 1 - len(incoming) - len(outgoing))
        rows.append(incoming + [private[index]] + inner + outgoing)
    return rows, links, private


def sign_dropped(edge_rows, llrs, limit, edge, lane):
    """Hard decisions and iterations of the model's decode when the q sign of edge number edge in lane lane
    is left out of its new message, for rows given as (column, lane) pairs."""
    posteriors = list(llrs)
    messages = [None] * len(edge_rows)
    for iteration in range(1, limit + 1):
        changed = False
        odd = False
        for index, row in enumerate(edge_rows):
            reads = [posteriors[column] for column, where in row]
            old = messages[index] or [0] * len(row)
            q_values = [read - message for read, message in zip(reads, old)]
            odd = odd or sum(read < 0 for read in reads) % 2 == 1
            new = decoder.check_row(q_values)
            if len(row) > edge and row[edge][1] == lane and q_values[edge] < 0:
                new[edge] = -new[edge]
            messages[index] = new
            for (column, where), read, q, message in zip(row, reads, q_values, new):
                value = max(decoder.LLR_MIN, min(decoder.LLR_MAX, q + message))
                changed = changed or (value < 0) != (read < 0)
                posteriors[column] = value
        if not changed and not odd:
            break
    return [1 if value < 0 else 0 for value in posteriors], iteration


def oscillating(rows, llrs, limit):
    """True when the model still changes signs in most of the last 20 iterations at the limit."""
    decoding = decoder.LayeredDecoder(rows, llrs)
    changes = []
    for _ in range(limit):
        changed, odd, repeated = decoding.iteration()
        if not changed and not odd:
            return False
        changes.append(changed)
    return sum(changes[-20:]) >= 10


def random_llrs(columns, generator):
    return [generator.randint(-32, 31) for _ in range(columns)]


def dense():
    case = Case("dense", "small codes with shared columns, holes, weak bits and decodes that never settle",
                backpressure=20, gaps=10)
    generator = random.Random(12)

    # Links: every row's first word waits for the row before, on one bank alone. A link read too early loses
    # the fix of the row before, so both weak bits of the next row stay wrong. The odd word count moves each
    # link's in-flight slot by an odd step from one codeword to the next, so that 16 codewords of each
    # parity stop on every bank at every slot.
    rows, links, private = linked_rows(generator)
    words = row_words(rows)
    if len(words) % 2 == 0:
        raise ValueError("linked rows take an even number of words")
    case.table(rows, 256, limit=1, words=words)
    for parity in (0, 1):
        llrs = [31] * 256
        for index, column in enumerate(links):
            if index % 2 == parity:
                llrs[column] = -1
                llrs[private[index + 1]] = -1
        for repeat in range(16):
            result = case.codeword(llrs, error=0)
            if any(data for data, last in result["beats"]):
                raise ValueError("a weak link is not fixed in the first iteration")

    # Alternating long and short rows: a long row's new message arrives as the row after the short one
    # reads its old message from the same macro. Codewords that never settle keep the messages moving.
    for seed in (49, 59, 53, 63, 64, 73):
        draw = random.Random(seed)
        long_rows = draw.choice([32, 40, 48])
        columns = draw.choice([96, 128, 160])
        count = 2 * draw.randint(3, 6)
        lengths = [long_rows if index % 2 == 0 else 17 for index in range(count)]
        rows = codes.random_code(lengths, columns, seed=seed, spacing=2)
        words = packing.pack_rows(rows, columns)
        edge_rows = packing.unpack_rows(words)[0]
        limit = 40 + seed % 24
        for attempt in range(30):
            llrs = [draw.randint(24, 31) for _ in range(columns)]
            for column in draw.sample(range(columns), draw.randint(1, columns // 8)):
                llrs[column] = -draw.randint(1, 8 if attempt % 2 else 31)
            if oscillating(edge_rows, llrs, limit):
                break
        else:
            raise ValueError(f"no codeword that keeps changing on code {seed}")
        case.table(rows, columns, limit, words=words)
        case.codeword(llrs, error=0)

    # Long rows with holes and weak wrong bits at edge 32 or later. A weak bit counts for its edge number and
    # lane once the model shows that dropping its sign from the row's new message changes the outcome, and
    # codewords are added until every such pair the rows hold has counted. Rows of 64 follow row ends that
    # leave lane 7 empty.
    for pattern in ([64, 48, 56, 64], [64, 60, 52]):
        lengths = [pattern[index % len(pattern)] for index in range(8)]
        rows = codes.random_code(lengths, 256, seed=generator.randrange(1000), spacing=1)
        while True:
            words = holey_words(rows, generator)
            edge_rows = edge_lanes(words)
            ending = 0
            after_gap = []
            for value in words[:-1]:
                fields = packing.decode_word(value)
                ending += fields["row_end"]
                if fields["row_end"] and not fields["mask"] >> 7:
                    after_gap.append(len(edge_rows[ending]))
            if 64 in after_gap:
                break
        plain_rows = [[column for column, lane in row] for row in edge_rows]
        case.table(rows, 256, limit=20, words=words)
        wanted = {(edge, lane) for row in edge_rows for edge, (column, lane) in enumerate(row) if edge >= 32}
        pairs = len(wanted)
        owners = {}
        for index, row in enumerate(edge_rows):
            for column, lane in row:
                owners.setdefault(column, set()).add(index)
        for attempt in range(400):
            if not wanted:
                break
            llrs = [31] * 256
            busy = set()
            placed = []
            for index in generator.sample(range(len(edge_rows)), 3):
                choices = [(edge, column, lane) for edge, (column, lane) in enumerate(edge_rows[index])
                           if (edge, lane) in wanted and not owners[column] & busy]
                if index in busy or not choices:
                    continue
                edge, column, lane = generator.choice(choices)
                llrs[column] = -2
                busy |= owners[column]
                placed.append((edge, lane))
            result = decoder.decode(plain_rows, llrs, 20)
            if not result["converged"]:
                continue
            seen = {(edge, lane) for edge, lane in placed
                    if sign_dropped(edge_rows, llrs, 20, edge, lane) != (result["hard"], result["iterations"])}
            if seen:
                case.codeword(llrs, error=0)
                wanted -= seen
        if 10 * len(wanted) > pairs:
            raise ValueError(f"{len(wanted)} edge and lane pairs without a weak bit that counts")

    # Codewords of random signs, each followed by a code packet alone, an LLR packet that is read out as
    # received for want of tables, and the map again
    rows = codes.random_code([generator.randint(17, 40) for _ in range(12)], 160, seed=13, spacing=1)
    words = holey_words(rows, generator)
    case.table(rows, 160, limit=24, words=words)
    for repeat in range(4):
        case.codeword(random_llrs(160, generator), error=0)
        case.code(160, len(rows), len(words), 24)
        case.codeword(random_llrs(160, generator), error=12)
        case.beats(packets.map_packet(words))
    case.codeword(random_llrs(160, generator), error=0)
    return case


RUNS = {
    "workload": workload,
    "irregular": irregular,
    "packing": packing_case,
    "lanes": lanes,
    "malformed": malformed,
    "sign_change": sign_change,
    "reset_detector": reset_detector,
    "reset_repeat": reset_repeat,
    "reset_core": reset_core,
    "mixed": mixed,
    "dense": dense,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    os.makedirs(CASES, exist_ok=True)
    for name in arguments.runs or RUNS:
        case = RUNS[name]()
        case.write()
        print(case.summary())


if __name__ == "__main__":
    main()
