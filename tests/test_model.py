"""Self-consistency checks of the reference model (pytest, or run directly)."""

import math
import sys
from collections import Counter
from functools import lru_cache
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import codes, packets, tables  # noqa: E402
from model.decoder import LayeredDecoder, check_row, decode, decode_map  # noqa: E402
from model.device import Device  # noqa: E402
from model.packing import (bank_of, decode_word, encode_word, firmware_pack, pack_rows, spacing_of,  # noqa: E402
                           unpack_rows, word_edges, words_distinct_banks)


@lru_cache(maxsize=None)
def full_rows():
    return codes.full_size_code(1)


@lru_cache(maxsize=None)
def full_words():
    return pack_rows(full_rows(), 4096)


SMALL_ROWS = codes.small_code(rows=3, row_length=17, columns=64, seed=2)
SMALL_WORDS = pack_rows(SMALL_ROWS, 64)


# tables

def test_table_index():
    assert [tables.index_of(x) for x in (0, 1, 2, 3, 4, 5, 7, 8, 255)] == [0, 1, 5, 7, 9, 10, 12, 13, 32]


def test_table_middles():
    # Every entry is taken at the middle of the x that share its index.
    for table, bits in ((tables.PHI, 8), (tables.THETA, 16), (tables.PSI, 9)):
        members = {}
        for x in range(1, 1 << bits):
            members.setdefault(tables.index_of(x), []).append(x)
        for index, xs in members.items():
            assert tables.middle_of(index) == (min(xs) + max(xs)) / 2
        assert set(table) == set(members) | {0}


def test_table_values():
    assert tables.psi_of(0) == 6
    assert tables.theta_of(0) == 255
    assert tables.phi_of(0) == round(256 * tables.phi(0.5 / 8))
    assert [tables.phi_of(x) for x in (3, 5, 20, 24, 30, 40, 255)] == [432, 306, 35, 21, 13, 2, 0]
    assert [tables.theta_of(x) for x in (2, 488, 796)] == [44, 2, 1]
    assert [tables.psi_of(x) for x in (1, 2, 4, 5, 14, 20, 68)] == [5, 5, 4, 3, 1, 1, 0]
    assert max(tables.PHI.values()) <= 1023 and max(tables.THETA.values()) <= 255


# check-node arithmetic

def test_row_worked_example():
    # z = 40, 24, 30 and fourteen of 255: S = 36, R = 2, Z = 44,
    # mag_other = 24 + 0 - 1 = 23, mag_min = 30 + 0 - 1 = 29 at edge 1
    messages = check_row([40, -24, 30] + [200] * 14)
    assert messages == [-23, 29, -23] + [-23] * 14

    # every z clamped to 255: R = 0, Z = 255, magnitude 255 + 0 - 6
    assert check_row([300] * 16 + [-300]) == [-249] * 16 + [249]


def test_row_minimum_tie():
    # With the minimum twice, zmin2 = zmin and every edge gets one magnitude.
    messages = check_row([30, 24, 24] + [200] * 14)
    assert len({abs(value) for value in messages}) == 1


def test_sign_change_with_even_parity():
    # lambda = +2 read with u_old = +5 gives q = -3 and a new value of -3, so the
    # iteration must not count as converged although every parity held.
    decoder = LayeredDecoder([list(range(17))], [0] * 17)
    decoder.posteriors = [2] + [31] * 16
    decoder.messages = [[5] + [25] * 16]
    assert decoder.iteration() == (True, False, False)
    assert decoder.posteriors == [-3] + [6] * 16


def test_posterior_saturation():
    # Twelve rows on the same 17 columns push every posterior to a 10-bit limit.
    result = decode([list(range(17))] * 12, [-31] * 2 + [31] * 15, 1)
    assert result["converged"]
    assert result["posteriors"] == [-512] * 2 + [511] * 15


# decoding

def test_clean_codeword_one_iteration():
    result = decode_map(full_words(), 4096, codes.noisy_llrs(4096, 0, 5), 10)
    assert result["converged"] and result["iterations"] == 1 and not any(result["hard"])


def test_flipped_bits_corrected():
    llrs = codes.noisy_llrs(4096, 1, 5)
    assert sum(value < 0 for value in llrs) == 1
    result = decode_map(full_words(), 4096, llrs, 10)
    assert result["converged"] and result["iterations"] > 1 and not any(result["hard"])

    result = decode_map(full_words(), 4096, codes.noisy_llrs(4096, 40, 5), 10)
    assert result["converged"] and not any(result["hard"])


def test_iteration_limit():
    result = decode_map(full_words(), 4096, codes.noisy_llrs(4096, 300, 5), 4)
    assert not result["converged"] and result["iterations"] == 4


def test_gaussian_channel():
    llrs = codes.gaussian_llrs(4096, seed=3)
    assert llrs == codes.gaussian_llrs(4096, seed=3)
    assert 0.05 <= sum(value < 0 for value in llrs) / 4096 <= 0.10
    assert min(llrs) == -32 and max(llrs) == 31
    assert len(set(llrs)) >= 56


def test_repeated_column_stops_before_its_row():
    rows = [list(range(17)), list(range(17, 34)), [40] + list(range(40, 56))]
    llrs = [30] * 64
    llrs[3] = -5
    result = decode(rows, llrs, 10)
    assert result["repeated_column"] and result["iterations"] == 1 and not result["converged"]
    reference = decode(rows[:2], llrs, 1)
    assert result["posteriors"] == reference["posteriors"]


def test_edge_order_from_lanes():
    llrs = codes.noisy_llrs(4096, 60, 9)
    for order in ("bank", "shuffle"):
        words = pack_rows(full_rows(), 4096, lane_order=order, seed=3)
        by_rows = decode(unpack_rows(words)[0], llrs, 2)
        by_words = decode_map(words, 4096, llrs, 2)
        assert by_rows == by_words


# packing

def test_word_fields_round_trip():
    word = encode_word([1, 4095, 18, 3, 0, 0, 7, 2048], 0b11000111, True, 2)
    assert word < 1 << 117
    assert decode_word(word) == {"columns": [1, 4095, 18, 3, 0, 0, 7, 2048], "mask": 0b11000111,
                                 "row_end": True, "row_end_lane": 2, "reserved": 0}
    assert [lane for lane, column, ending in word_edges(word) if ending] == [0, 1, 2]


def check_packing(rows, columns, words):
    assert words_distinct_banks(words)
    unpacked, left_over = unpack_rows(words)
    assert left_over == []
    assert [sorted(row) for row in unpacked] == [sorted(row) for row in rows]


def test_packing_full_size():
    check_packing(full_rows(), 4096, full_words())
    assert len(full_words()) == 2048
    assert all(decode_word(word)["mask"] == 0xFF for word in full_words())


def test_packing_shares_words():
    rows = codes.code_33_25(1)
    words = pack_rows(rows, 4096)
    check_packing(rows, 4096, words)
    assert len(words) == 2048
    alone = pack_rows(rows, 4096, share_words=False)
    check_packing(rows, 4096, alone)
    assert len(alone) == 448 * 5 + 64 * 4
    assert sum(1 for word in alone if decode_word(word)["row_end"]) == 512


def test_packing_lane_orders():
    for order in ("reverse", "shuffle"):
        words = pack_rows(full_rows(), 4096, lane_order=order, seed=4)
        check_packing(full_rows(), 4096, words)
        banks = [[bank_of(column) for lane, column, ending in word_edges(word)] for word in words]
        assert all(sequence != sorted(sequence) for sequence in banks)


def test_packing_crowded_bank():
    row = [16 * k for k in range(12)] + list(range(1, 14))
    words = pack_rows([row, list(range(100, 117))], 256)
    check_packing([row, list(range(100, 117))], 256, words)
    first_row_words = [index for index, word in enumerate(words) if decode_word(word)["row_end"]][0] + 1
    assert first_row_words == 12


def test_packing_irregular():
    for pattern in ([64, 17], [56, 32]):
        rows = codes.irregular_code(pattern)
        words = pack_rows(rows, 4096)
        check_packing(rows, 4096, words)
        assert len(words) <= 2048 and sum(map(len, rows)) <= 16384
        assert [len(row) for row in rows[:4]] == pattern * 2


def test_firmware_pack_full_size():
    rows = codes.spread_code(1)
    words, order = firmware_pack(rows, 4096)
    check_packing(rows, 4096, words)
    assert len(words) == 2048 and all(decode_word(word)["mask"] == 0xFF for word in words)
    lengths = [len(row) for row in unpack_rows(words)[0]]
    assert lengths == sorted(lengths) and sum(lengths) == 16384 and len(lengths) == 512
    assert min(lengths) == 17 and max(lengths) == 47 and all(length % 8 for length in lengths)
    assert spacing_of(words) >= 12


def test_firmware_pack_order():
    # Rows 1 and 2 share column 64, so the firmware moves row 3 between them. The longer row goes last
    # whatever its place in the input.
    rows = [list(range(320, 353))] + [list(range(64 * index, 64 * index + 24)) for index in range(1, 5)]
    rows[2][0] = 64
    words, order = firmware_pack(rows, 4096, spacing=3)
    assert order == [rows[1], rows[3], rows[2], rows[4], rows[0]]
    assert spacing_of(words) >= 3
    try:
        firmware_pack(rows[1:3], 4096, spacing=3)
    except ValueError:
        pass
    else:
        raise AssertionError("two rows that share a column packed 3 words apart")


# codes

def test_full_size_code():
    assert len(full_rows()) == 512
    assert all(len(row) == 32 and len(set(row)) == 32 for row in full_rows())
    assert all(set(Counter(bank_of(column) for column in row).values()) == {2} for row in full_rows())
    degrees = Counter(column for row in full_rows() for column in row)
    assert len(degrees) == 4096 and set(degrees.values()) == {4}
    where = {}
    for index, row in enumerate(full_rows()):
        for column in row:
            where.setdefault(column, []).append(index)
    for members in where.values():
        for a in members:
            for b in members:
                if a != b:
                    assert min(abs(a - b), 512 - abs(a - b)) >= 4


def test_33_25_code():
    rows = codes.code_33_25(1)
    assert Counter(len(row) for row in rows) == {33: 448, 25: 64}
    assert all(len(set(row)) == len(row) for row in rows)


# device

def send(device, packet):
    for data, last in packet:
        device.push(data, last)


def load(device, rows=SMALL_ROWS, columns=64, words=SMALL_WORDS, limit=10, map_words=None, code_rows=None):
    send(device, packets.code_packet(columns, code_rows or len(rows), map_words or len(words), limit))
    send(device, packets.map_packet(words))


def small_llrs(flips=0, seed=1):
    return codes.noisy_llrs(64, flips, seed)


def table_error(words, columns=64, rows=SMALL_ROWS, **options):
    device = Device(options.pop("row_word_limit", 16))
    load(device, rows=rows, columns=columns, words=words, **options)
    valid = device.tables_valid
    send(device, packets.llr_packet(small_llrs() + [20] * (columns - 64)))
    codeword = device.outputs()[-1]
    assert codeword["iterations"] == (1 if valid else 0)
    return codeword["error"]


def replace_lane(word, lane, column):
    fields = decode_word(word)
    fields["columns"][lane] = column
    return encode_word(fields["columns"], fields["mask"], fields["row_end"], fields["row_end_lane"])


def test_device_decodes():
    device = Device()
    load(device)
    send(device, packets.llr_packet(small_llrs()))
    send(device, packets.llr_packet(small_llrs(1, 3)))
    first, second = device.outputs()
    assert first == {"beats": [(0, True)], "converged": True, "iterations": 1, "error": 0}
    reference = decode_map(SMALL_WORDS, 64, small_llrs(1, 3), 10)
    assert second["iterations"] == reference["iterations"]
    assert second["beats"] == [(sum(bit << index for index, bit in enumerate(reference["hard"])), True)]


def test_device_header_fields_ignored():
    device = Device()
    send(device, packets.code_packet(64, 3, len(SMALL_WORDS), 10, ignored=(1 << 128) - 1))
    send(device, packets.map_packet(SMALL_WORDS, ignored=(1 << 128) - 1))
    send(device, packets.llr_packet(small_llrs(), ignored=(1 << 128) - 1))
    assert device.outputs()[0]["error"] == 0


def test_error_code_range():
    for fields in ((0, 3, 8, 10), (4097, 3, 8, 10), (64, 0, 8, 10), (64, 513, 8, 10),
                   (64, 3, 0, 10), (64, 3, 2049, 10), (64, 3, 8, 0)):
        device = Device()
        send(device, packets.code_packet(*fields))
        send(device, packets.llr_packet([]))
        assert device.outputs()[0]["error"] == 1


def test_error_map_too_long():
    words = full_words() + [full_words()[0]]
    device = Device()
    load(device, rows=full_rows(), columns=4096, words=words, map_words=2048)
    send(device, packets.llr_packet(codes.noisy_llrs(4096, 0, 1)))
    assert device.outputs()[0]["error"] == 2


def test_error_map_length():
    assert table_error(SMALL_WORDS, map_words=len(SMALL_WORDS) + 1) == 3
    assert table_error(SMALL_WORDS + [SMALL_WORDS[-1]], map_words=len(SMALL_WORDS)) == 3


def test_error_bank_conflict():
    words = list(SMALL_WORDS)
    fields = decode_word(words[1])
    words[1] = replace_lane(words[1], 1, (fields["columns"][0] + 16) % 64)
    assert table_error(words) == 4


def test_error_column_range():
    top = max(column for row in SMALL_ROWS for column in row)
    assert table_error(SMALL_WORDS, columns=top) == 5


def test_error_row_length():
    short = [list(range(16)), list(range(17, 34)), list(range(34, 51))]
    assert table_error(pack_rows(short, 64), rows=short) == 6
    long = [list(range(64)) + [64], list(range(17)), list(range(20, 37))]
    assert table_error(pack_rows(long, 128), columns=128, rows=long) == 6


def test_error_row_count():
    assert table_error(SMALL_WORDS, code_rows=len(SMALL_ROWS) + 1) == 7
    assert table_error(SMALL_WORDS, code_rows=len(SMALL_ROWS) - 1) == 7


def test_error_last_word():
    rows = [list(range(17)), list(range(17, 34)), list(range(34, 51)), list(range(51, 64)) + [0, 1, 2, 3]]
    words = pack_rows(rows, 64)
    ends = [index for index, word in enumerate(words) if decode_word(word)["row_end"]]
    cut = words[:ends[2] + 1]
    assert decode_word(cut[-1])["mask"] >> (decode_word(cut[-1])["row_end_lane"] + 1)
    assert table_error(cut, rows=rows[:3], map_words=len(cut)) == 8


def test_error_row_end_lane():
    rows = [list(range(18)), list(range(18, 36)), list(range(36, 54))]
    words = pack_rows(rows, 64)
    assert table_error(words, rows=rows) == 0
    index = next(index for index, word in enumerate(words) if decode_word(word)["row_end"])
    fields = decode_word(words[index])
    lane = fields["row_end_lane"]
    words[index] = encode_word(fields["columns"], fields["mask"] & ~(1 << lane), 1, lane)
    assert table_error(words, rows=rows) == 14


def test_error_row_words():
    crowded = [[16 * k for k in range(25)], list(range(1, 18)), list(range(17, 34))]
    words = pack_rows(crowded, 512)
    assert table_error(words, columns=512, rows=crowded) == 9
    assert table_error(words, columns=512, rows=crowded, row_word_limit=32) == 0


def test_error_repeated_column():
    words = list(SMALL_WORDS)
    rows, left_over = unpack_rows(words)
    first = rows[0]
    twins = [column for column in first if sum(bank_of(other) == bank_of(column) for other in first) > 1]
    earlier, later = twins[0], [column for column in twins[1:] if bank_of(column) == bank_of(twins[0])][0]
    index, lane = next((index, lane) for index, word in enumerate(words)
                       for lane, column, ending in word_edges(word) if column == later)
    words[index] = replace_lane(words[index], lane, earlier)
    device = Device()
    load(device, words=words)
    assert device.tables_valid
    send(device, packets.llr_packet(small_llrs(2, 4)))
    send(device, packets.llr_packet(small_llrs(2, 4)))
    stopped, after = device.outputs()
    assert (stopped["error"], stopped["iterations"], stopped["converged"]) == (10, 1, False)
    assert (after["error"], after["iterations"]) == (12, 0)


def test_error_truncated():
    device = Device()
    load(device)
    send(device, packets.unterminated(packets.llr_packet(small_llrs()))[:3])
    device.det_reset()
    send(device, packets.llr_packet(small_llrs()))
    assert [(codeword["error"], codeword["iterations"]) for codeword in device.outputs()] == [(11, 1)]

    send(device, packets.unterminated(packets.map_packet(SMALL_WORDS))[:3])
    device.det_reset()
    send(device, packets.llr_packet(small_llrs()))
    assert device.outputs()[-1]["error"] == 11 and not device.tables_valid

    send(device, packets.unterminated(packets.map_packet(SMALL_WORDS))[:3])
    device.det_reset(in_packet_started=False)
    send(device, packets.llr_packet(small_llrs()))
    assert device.outputs()[-1]["error"] == 12


def test_error_no_tables():
    device = Device()
    send(device, packets.code_packet(64, 3, len(SMALL_WORDS), 10))
    llrs = small_llrs(5, 2)
    send(device, packets.llr_packet(llrs))
    codeword = device.outputs()[0]
    hard = sum(1 << column for column, value in enumerate(llrs) if value < 0)
    assert codeword == {"beats": [(hard, True)], "converged": False, "iterations": 0, "error": 12}


def test_error_packet():
    for packet in (packets.retyped(packets.code_packet(64, 3, 8, 10), 7),
                   packets.extended(packets.code_packet(64, 3, len(SMALL_WORDS), 10), 2)):
        device = Device()
        load(device)
        send(device, packet)
        send(device, packets.llr_packet(small_llrs()))
        codewords = device.outputs()
        assert len(codewords) == 1 and codewords[0]["error"] == 13


ZERO_RESULT = {"beats": [(0, True)], "converged": False, "iterations": 0}


def test_wrong_length_results():
    # Short, long and header-only LLR packets each give one beat of zeros in turn.
    device = Device()
    send(device, packets.code_packet(100, 3, len(SMALL_WORDS), 10))
    send(device, packets.map_packet(SMALL_WORDS))
    llrs = codes.noisy_llrs(100, 0, 6)
    for packet in (packets.cut(packets.llr_packet(llrs), 4), packets.extended(packets.llr_packet(llrs), 3),
                   packets.cut(packets.llr_packet(llrs), 1)):
        send(device, packet)
    send(device, packets.llr_packet(llrs))
    codewords = device.outputs()
    assert codewords[:3] == [dict(ZERO_RESULT, error=13)] * 3
    assert codewords[3] == {"beats": [(0, False), (0, True)], "converged": True, "iterations": 1, "error": 0}


def test_wrong_length_without_tables():
    # Both rules apply: the result is the wrong-length one, and the missing tables are reported first.
    device = Device()
    send(device, packets.code_packet(100, 3, len(SMALL_WORDS), 10))
    send(device, packets.cut(packets.llr_packet(codes.noisy_llrs(100, 9, 6)), 3))
    assert device.outputs() == [dict(ZERO_RESULT, error=12)]


def test_wrong_length_keeps_earlier_error():
    device = Device()
    load(device)
    send(device, packets.unterminated(packets.llr_packet(small_llrs()))[:2])
    device.det_reset()
    send(device, packets.extended(packets.llr_packet(small_llrs()), 1))
    send(device, packets.llr_packet(small_llrs()))
    assert [codeword["error"] for codeword in device.outputs()] == [11, 0]
    assert device.outputs()[0]["beats"] == [(0, True)]


def test_llr_packet_after_core_reset():
    # After a core reset the column count is 0: a header alone is the right length, and a full codeword is
    # too long, but the missing tables are reported first in both.
    device = Device()
    load(device)
    device.core_reset()
    send(device, packets.llr_packet([]))
    send(device, packets.llr_packet(small_llrs(3, 1)))
    assert device.outputs() == [dict(ZERO_RESULT, error=12)] * 2


def test_map_header_clears_tables():
    # A map packet cut off by a detector reset leaves no tables, even without a code packet before it.
    device = Device()
    load(device)
    send(device, packets.llr_packet(small_llrs()))
    send(device, packets.unterminated(packets.map_packet(SMALL_WORDS))[:5])
    device.det_reset()
    assert not device.tables_valid
    llrs = small_llrs(4, 7)
    send(device, packets.llr_packet(llrs))
    send(device, packets.llr_packet(llrs))
    hard = sum(1 << column for column, value in enumerate(llrs) if value < 0)
    first, second = device.outputs()[1:]
    assert first == {"beats": [(hard, True)], "converged": False, "iterations": 0, "error": 11}
    assert second["error"] == 12 and second["beats"] == first["beats"]
    load(device)
    send(device, packets.llr_packet(llrs))
    assert device.outputs()[-1]["iterations"] and device.outputs()[-1]["error"] == 0


def test_lowest_code_in_one_beat():
    words = list(SMALL_WORDS)
    fields = decode_word(words[1])
    words[1] = replace_lane(words[1], 1, (fields["columns"][0] + 16) % 64 + 64)
    assert table_error(words, columns=64) == 4


def test_first_error_kept():
    words = list(SMALL_WORDS)
    words[1] = replace_lane(words[1], 0, decode_word(words[1])["columns"][0] % 16 + 64)
    fields = decode_word(words[3])
    words[3] = replace_lane(words[3], 1, (fields["columns"][0] + 16) % 64)
    assert table_error(words) == 5

    device = Device()
    send(device, packets.retyped(packets.code_packet(64, 3, 8, 10), 0))
    send(device, packets.code_packet(0, 3, 8, 10))
    load(device)
    send(device, packets.llr_packet(small_llrs()))
    send(device, packets.llr_packet(small_llrs()))
    assert [codeword["error"] for codeword in device.outputs()] == [13, 0]


def test_core_reset_drops_rest_of_packet():
    device = Device()
    load(device)
    send(device, packets.llr_packet(small_llrs()))
    partial = packets.llr_packet(small_llrs())
    send(device, partial[:2])
    device.core_reset()
    send(device, partial[2:])
    registers = device.registers()
    assert not registers["tables_valid"] and registers["iteration_limit"] == 10 and registers["columns"] == 0
    load(device)
    send(device, packets.llr_packet(small_llrs()))
    assert [codeword["error"] for codeword in device.outputs()] == [0, 0]


def test_wide_readout():
    device = Device()
    send(device, packets.code_packet(100, 3, 9, 5))
    llrs = codes.noisy_llrs(100, 0, 2)
    llrs[99] = -31
    packet = packets.llr_packet(llrs)
    assert len(packet) == 1 + math.ceil(100 / 16)
    send(device, packet)
    codeword = device.outputs()[0]
    assert codeword["error"] == 12
    assert codeword["beats"] == [(0, False), (1 << 35, True)]


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass  {name}")
            except Exception as error:
                failed += 1
                print(f"FAIL  {name}: {error!r}")
    sys.exit(1 if failed else 0)
