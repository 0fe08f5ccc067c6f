"""Port-level model of the decoder: accepted s_axis beats in, codewords out."""

from . import packets
from .decoder import decode
from .packing import LANES, bank_of, decode_word, unpack_rows

MAX_COLUMNS = 4096
MAX_ROWS = 512
MAX_WORDS = 2048
MIN_ROW = 17
MAX_ROW = 64

CODE_RANGE = 1
MAP_TOO_LONG = 2
MAP_LENGTH = 3
BANK_CONFLICT = 4
COLUMN_RANGE = 5
ROW_LENGTH = 6
ROW_COUNT = 7
LAST_WORD = 8
ROW_WORDS = 9
REPEATED_COLUMN = 10
TRUNCATED = 11
NO_TABLES = 12
PACKET = 13
ROW_END_LANE = 14


class MapCheck:
    """Running table checks over the words of one map packet."""

    def __init__(self, device):
        self.device = device
        self.words = []
        self.count = 0
        self.row_edges = 0
        self.row_span = 0
        self.row_ends = 0

    def word(self, word):
        device = self.device
        errors = []
        self.count += 1
        if self.count > MAX_WORDS:
            errors.append(MAP_TOO_LONG)
        else:
            self.words.append(word)
        if self.count > device.map_words:
            errors.append(MAP_LENGTH)

        fields = decode_word(word)
        lanes = [lane for lane in range(LANES) if fields["mask"] >> lane & 1]
        columns = [fields["columns"][lane] for lane in lanes]
        if len({bank_of(column) for column in columns}) != len(columns):
            errors.append(BANK_CONFLICT)
        if any(column >= device.columns for column in columns):
            errors.append(COLUMN_RANGE)

        self.row_span += 1
        if self.row_span > device.row_word_limit:
            errors.append(ROW_WORDS)
        if fields["row_end"] and not fields["mask"] >> fields["row_end_lane"] & 1:
            errors.append(ROW_END_LANE)
        if fields["row_end"]:
            ending = sum(1 for lane in lanes if lane <= fields["row_end_lane"])
            following = len(lanes) - ending
            self.row_edges += ending
            if not MIN_ROW <= self.row_edges <= MAX_ROW:
                errors.append(ROW_LENGTH)
            self.row_ends += 1
            if self.row_ends > device.rows:
                errors.append(ROW_COUNT)
            self.row_edges = following
            self.row_span = 1 if following else 0
        else:
            self.row_edges += len(lanes)
            if self.row_edges > MAX_ROW:
                errors.append(ROW_LENGTH)
        return errors

    def end(self):
        device = self.device
        errors = []
        if self.count < device.map_words:
            errors.append(MAP_LENGTH)
        if self.row_ends < device.rows:
            errors.append(ROW_COUNT)
        if not self.words:
            errors.append(LAST_WORD)
        else:
            fields = decode_word(self.words[-1])
            above = fields["mask"] >> (fields["row_end_lane"] + 1)
            if not fields["row_end"] or above:
                errors.append(LAST_WORD)
        return errors


class Device:
    def __init__(self, row_word_limit=16):
        self.row_word_limit = row_word_limit
        self.codewords = []
        self.pending = []
        self.detector_in_packet = False
        self.detector_dropping = False
        self.clear_core()

    # reset state

    def clear_core(self):
        self.columns = 0
        self.rows = 0
        self.map_words = 0
        self.iteration_limit = 10
        self.valid = False
        self.table_rows = None
        self.error = 0
        self.clear_loader()

    def clear_loader(self):
        self.packet = None
        self.dropping = False

    # ports

    def push(self, data, last):
        """One beat accepted on s_axis."""
        if self.detector_dropping:
            if last:
                self.detector_dropping = False
                self.detector_in_packet = False
            return
        self.pending.append((data, bool(last)))
        self.detector_in_packet = not last

    @property
    def tables_valid(self):
        self.take_complete()
        return self.valid

    def registers(self):
        """Code registers and the waiting error after every complete packet."""
        self.take_complete()
        return {"columns": self.columns, "rows": self.rows, "map_words": self.map_words,
                "iteration_limit": self.iteration_limit, "tables_valid": self.valid, "error": self.error}

    def outputs(self):
        """Codewords so far, each dict(beats, converged, iterations, error)."""
        self.take_complete()
        return list(self.codewords)

    def core_reset(self, codewords_done=None):
        """core_rst_n asserted and released.

        Complete packets pushed before the reset are taken to have reached the
        loader. codewords_done, when given, is how many codewords had been read
        out in full before the reset; the later ones are lost.
        """
        self.take_complete()
        self.pending = []
        if codewords_done is not None:
            del self.codewords[codewords_done:]
        self.clear_core()
        if self.detector_in_packet:
            self.detector_dropping = True

    def det_reset(self, in_packet_started=True, beats_lost=0):
        """det_rst_n asserted and released.

        beats_lost is how many of the last accepted beats were still in the
        input FIFO and are lost. in_packet_started False means the header of
        the packet in progress never reached the loader either, so that packet
        vanishes without an error.
        """
        if beats_lost > len(self.pending):
            raise ValueError("lost beats already reached the loader")
        if beats_lost:
            del self.pending[-beats_lost:]
        if not in_packet_started:
            cut = len(self.pending)
            while cut and not self.pending[cut - 1][1]:
                cut -= 1
            del self.pending[cut:]

        for data, last in self.pending:
            self.take(data, last)
        self.pending = []

        if self.packet is not None or self.dropping:
            self.record([TRUNCATED])
            if self.packet is not None and self.packet[0] == "map":
                self.valid = False
        self.clear_loader()
        self.detector_in_packet = False
        self.detector_dropping = False

    # loader

    def take_complete(self):
        end = len(self.pending)
        while end and not self.pending[end - 1][1]:
            end -= 1
        for data, last in self.pending[:end]:
            self.take(data, last)
        del self.pending[:end]

    def record(self, errors):
        if errors and not self.error:
            self.error = min(errors)

    def take(self, data, last):
        if self.dropping:
            if last:
                self.dropping = False
            return
        if self.packet is None:
            self.header(data, last)
        elif self.packet[0] == "code":
            self.fail([PACKET], last)
        elif self.packet[0] == "map":
            self.map_beat(data, last)
        else:
            self.llr_beat(data, last)

    def fail(self, errors, last):
        self.record(errors)
        if self.packet is not None and self.packet[0] == "map":
            self.valid = False
        self.packet = None
        self.dropping = not last

    def header(self, data, last):
        packet_type = data & 0xF
        if packet_type == packets.CODE:
            columns = (data >> 16) & 0x1FFF
            rows = (data >> 32) & 0x3FF
            words = (data >> 48) & 0x1FFF
            limit = (data >> 64) & 0x3F
            self.valid = False
            if 1 <= columns <= MAX_COLUMNS and 1 <= rows <= MAX_ROWS and 1 <= words <= MAX_WORDS and limit >= 1:
                self.columns, self.rows, self.map_words, self.iteration_limit = columns, rows, words, limit
            else:
                self.record([CODE_RANGE])
            self.packet = None if last else ("code",)
        elif packet_type == packets.MAP:
            self.valid = False
            self.packet = ("map", MapCheck(self))
            if last:
                self.map_end([])
        elif packet_type == packets.LLR:
            errors = [] if self.valid else [NO_TABLES]
            self.packet = ("llr", [])
            if last:
                self.llr_end(errors)
            else:
                self.record(errors)
        else:
            self.packet = None
            self.fail([PACKET], last)

    def map_beat(self, data, last):
        check = self.packet[1]
        errors = check.word(data & ((1 << 117) - 1))
        if last:
            self.map_end(errors)
        elif errors:
            self.fail(errors, last)

    def map_end(self, errors):
        check = self.packet[1]
        errors = errors + check.end()
        if errors:
            self.fail(errors, True)
            return
        self.valid = True
        self.table_rows = unpack_rows(check.words)[0]
        self.packet = None

    def llr_beat(self, data, last):
        beats = self.packet[1]
        beats.append(data)
        if len(beats) == packets.llr_beat_count(self.columns) + 1:
            self.record([PACKET])
        if last:
            self.llr_end([])

    def llr_end(self, errors):
        beats = self.packet[1]
        self.packet = None

        # a packet of the wrong length is read out as one beat of zeros
        if len(beats) != packets.llr_beat_count(self.columns):
            self.record(errors + [PACKET])
            self.result([(0, True)], False, 0)
            return
        self.record(errors)

        llrs = []
        for data in beats:
            llrs.extend(packets.unpack_llr_beat(data))
        llrs = llrs[:self.columns]

        if self.valid:
            result = decode(self.table_rows, llrs, self.iteration_limit)
            if result["repeated_column"]:
                self.record([REPEATED_COLUMN])
                self.valid = False
            hard = result["hard"]
            converged = result["converged"]
            iterations = result["iterations"]
        else:
            hard = [1 if value < 0 else 0 for value in llrs]
            converged = False
            iterations = 0

        self.result(hard_beats(hard), converged, iterations)

    def result(self, beats, converged, iterations):
        self.codewords.append({"beats": beats, "converged": converged, "iterations": iterations, "error": self.error})
        self.error = 0


def hard_beats(hard):
    count = max(1, (len(hard) + 63) // 64)
    beats = []
    for index in range(count):
        data = 0
        for bit, value in enumerate(hard[64 * index:64 * index + 64]):
            data |= value << bit
        beats.append((data, index == count - 1))
    return beats
