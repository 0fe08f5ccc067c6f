"""Input stream packets as lists of (data, last) beats."""

import math

CODE = 1
MAP = 2
LLR = 3
BEAT_BITS = 128


def header(packet_type, columns=0, rows=0, words=0, iteration_limit=0, ignored=0):
    """A header beat's data. ignored fills every bit that no field uses."""
    data = packet_type & 0xF
    data |= (columns & 0x1FFF) << 16
    data |= (rows & 0x3FF) << 32
    data |= (words & 0x1FFF) << 48
    data |= (iteration_limit & 0x3F) << 64
    field_bits = 0xF
    if packet_type == CODE:
        field_bits |= 0x1FFF << 16 | 0x3FF << 32 | 0x1FFF << 48 | 0x3F << 64
    return data | (ignored & ~field_bits & ((1 << BEAT_BITS) - 1))


def frame(beats_data):
    """Beats with last set on the final one."""
    count = len(beats_data)
    return [(data, index == count - 1) for index, data in enumerate(beats_data)]


def code_packet(columns, rows, words, iteration_limit, ignored=0):
    return frame([header(CODE, columns, rows, words, iteration_limit, ignored)])


def map_packet(words, ignored=0):
    filler = (ignored << 117) & ((1 << BEAT_BITS) - 1)
    return frame([header(MAP, ignored=ignored)] + [word | filler for word in words])


def llr_beats(llrs):
    beats = []
    for start in range(0, len(llrs), 16):
        data = 0
        for lane, value in enumerate(llrs[start:start + 16]):
            if not -32 <= value <= 31:
                raise ValueError(f"LLR {value} is not a 6-bit value")
            data |= (value & 0x3F) << (6 * lane)
        beats.append(data)
    return beats


def llr_packet(llrs, ignored=0):
    """One beat per 16 columns; ignored fills bits [127:96] and unused lanes are zero."""
    filler = (ignored << 96) & ((1 << BEAT_BITS) - 1) & ~((1 << 96) - 1)
    return frame([header(LLR, ignored=ignored)] + [data | filler for data in llr_beats(llrs)])


def llr_beat_count(columns):
    return math.ceil(columns / 16)


def unpack_llr_beat(data):
    return [((data >> (6 * lane)) & 0x3F) - (64 if (data >> (6 * lane + 5)) & 1 else 0) for lane in range(16)]


# malformed packets

def retyped(packet, packet_type):
    """The same packet with another type field in its header."""
    data, last = packet[0]
    return [((data & ~0xF) | (packet_type & 0xF), last)] + list(packet[1:])


def extended(packet, count, data=0):
    """The packet with count extra beats of data after its last one."""
    return frame([beat for beat, last in packet] + [data] * count)


def cut(packet, count):
    """The first count beats of the packet, the last of them with last set."""
    return frame([beat for beat, last in packet[:count]])


def unterminated(packet):
    """The packet's beats with last never set, as sent before a reset cuts it off."""
    return [(data, False) for data, last in packet]
