"""Map word format and the firmware's row packing."""

import random

LANES = 8
BANKS = 16
COLUMN_BITS = 12


def bank_of(column):
    return column % BANKS


def encode_word(columns8, mask, row_end, row_end_lane, reserved=0):
    columns8 = list(columns8) + [0] * (LANES - len(columns8))
    word = 0
    for lane, column in enumerate(columns8):
        word |= (column & 0xFFF) << (COLUMN_BITS * lane)
    word |= (mask & 0xFF) << 96
    word |= (1 if row_end else 0) << 104
    word |= (row_end_lane & 7) << 105
    word |= (reserved & 0x1FF) << 108
    return word


def decode_word(word):
    return {
        "columns": [(word >> (COLUMN_BITS * lane)) & 0xFFF for lane in range(LANES)],
        "mask": (word >> 96) & 0xFF,
        "row_end": bool((word >> 104) & 1),
        "row_end_lane": (word >> 105) & 7,
        "reserved": (word >> 108) & 0x1FF,
    }


def word_edges(word):
    """Valid lanes of one word as (lane, column, ends_row) in lane order.

    ends_row marks lanes that belong to the row ending in this word.
    """
    fields = decode_word(word)
    edges = []
    for lane in range(LANES):
        if fields["mask"] >> lane & 1:
            ending = fields["row_end"] and lane <= fields["row_end_lane"]
            edges.append((lane, fields["columns"][lane], ending))
    return edges


def unpack_rows(words):
    """Rows in edge order, and the edges left after the last row end."""
    rows = []
    current = []
    for word in words:
        fields = decode_word(word)
        for lane, column, ending in word_edges(word):
            if ending:
                current.append(column)
        if fields["row_end"]:
            rows.append(current)
            current = []
        for lane, column, ending in word_edges(word):
            if not ending:
                current.append(column)
    return rows, current


def pack_rows(rows, columns, lane_order="bank", share_words=True, seed=0):
    """Pack rows into map words whose valid lanes hit eight different banks.

    Each word is filled from lane 0 up. The banks with the most columns left in
    the row go first, which keeps a row within max(ceil(d / 8), most columns in
    one bank) words. With share_words a row starts in the free lanes of the word
    that ends the row before it; without, every row starts a new word.

    lane_order sets the lane order of one row's columns within a word: "bank"
    (ascending bank), "reverse" (descending bank) or "shuffle" (random, never
    ascending when the row has two or more lanes in the word).
    """
    if lane_order not in ("bank", "reverse", "shuffle"):
        raise ValueError(f"unknown lane order {lane_order}")
    generator = random.Random(seed)
    words = []
    lanes = []
    row_end_lane = None

    def flush():
        nonlocal lanes, row_end_lane
        mask = 0
        padded = [0] * LANES
        for lane, column in enumerate(lanes):
            padded[lane] = column
            mask |= 1 << lane
        ends = row_end_lane is not None
        words.append(encode_word(padded, mask, ends, row_end_lane if ends else 0))
        lanes = []
        row_end_lane = None

    def place(segment):
        segment.sort(key=bank_of)
        if lane_order == "reverse":
            segment.reverse()
        elif lane_order == "shuffle" and len(segment) > 1:
            ascending = list(segment)
            while segment == ascending:
                generator.shuffle(segment)
        lanes.extend(segment)

    for row in rows:
        if not row:
            raise ValueError("empty row")
        for column in row:
            if not 0 <= column < columns:
                raise ValueError(f"column {column} outside 0 to {columns - 1}")
        if len(set(row)) != len(row):
            raise ValueError("row repeats a column")

        by_bank = {}
        for column in row:
            by_bank.setdefault(bank_of(column), []).append(column)
        remaining = len(row)

        # a word holds one row end, so a row short enough to end here waits
        if lanes and (not share_words or (row_end_lane is not None and remaining <= LANES - len(lanes))):
            flush()

        while remaining:
            used = {bank_of(column) for column in lanes}
            candidates = sorted((bank for bank in by_bank if by_bank[bank] and bank not in used),
                                key=lambda bank: (-len(by_bank[bank]), bank))
            free = LANES - len(lanes)
            chosen = candidates[:free]
            if not chosen:
                flush()
                continue
            segment = [by_bank[bank].pop(0) for bank in chosen]
            remaining -= len(segment)
            place(segment)
            if remaining == 0:
                row_end_lane = len(lanes) - 1
                if len(lanes) == LANES or not share_words:
                    flush()
            elif len(lanes) == LANES or len(chosen) < free:
                flush()

    if lanes or row_end_lane is not None:
        flush()
    return words


def words_distinct_banks(words):
    for word in words:
        banks = [bank_of(column) for lane, column, ending in word_edges(word)]
        if len(set(banks)) != len(banks):
            return False
    return True


def firmware_pack(rows, columns, spacing=12, seed=0, tries=200):
    """The drive firmware's packing of a code: rows in ascending length, every word full with eight lanes
    in eight banks, and rows that share a column at least spacing words apart.

    The distance runs from the earlier row's last word to the later row's first word, and around from the
    end of the map to its start, since the next iteration follows at once. Word positions are taken from
    full words while rows are chosen, and the packing is checked afterwards. Returns the words and the rows
    in the order packed.
    """
    total = sum(len(row) for row in rows)
    word_count = -(-total // LANES)
    by_length = {}
    for row in rows:
        by_length.setdefault(len(row), []).append(row)
    generator = random.Random(seed)

    order = []
    last_end = {}
    first_start = {}
    for length in sorted(by_length):
        group = by_length[length]
        for attempt in range(tries):
            placed = spaced_group(group, order, last_end, first_start, word_count, spacing)
            if placed is not None:
                break
            group = generator.sample(group, len(group))
        else:
            raise ValueError(f"no order of the rows of {length} ones keeps them {spacing} words apart")
        order += placed

    words = pack_rows(order, columns)
    if len(words) != word_count:
        raise ValueError(f"the rows fill {len(words)} words, not {word_count} full ones")
    if spacing_of(words) < spacing:
        raise ValueError("rows that share a column are packed too close")
    return words, order


def spaced_group(group, order, last_end, first_start, word_count, spacing):
    """Rows of one length in the given order where they fit, or else the first later one that fits. Updates
    last_end and first_start (by column) only when the whole group fits, and returns the rows in order."""
    edges = sum(len(row) for row in order)
    waiting = list(group)
    placed = []
    ends = {}
    starts = {}
    while waiting:
        length = len(waiting[0])
        start = edges // LANES
        end = (edges + length - 1) // LANES
        for index, row in enumerate(waiting):
            if all(start - ends.get(column, last_end.get(column, -spacing)) >= spacing
                   and word_count + starts.get(column, first_start.get(column, word_count)) - end >= spacing
                   for column in row):
                break
        else:
            return None
        row = waiting.pop(index)
        placed.append(row)
        for column in row:
            if column not in first_start:
                starts.setdefault(column, start)
            ends[column] = end
        edges += length
    last_end.update(ends)
    first_start.update(starts)
    return placed


def spacing_of(words):
    """The least distance in words between two rows that share a column, counted as firmware_pack does."""
    spans = []
    start = 0
    for index, word in enumerate(words):
        fields = decode_word(word)
        if fields["row_end"]:
            spans.append((start, index))
            above = fields["mask"] >> (fields["row_end_lane"] + 1)
            start = index if above else index + 1

    least = len(words)
    first_start = {}
    last_end = {}
    uses = {}
    for (start, end), row in zip(spans, unpack_rows(words)[0]):
        for column in row:
            if column in last_end:
                least = min(least, start - last_end[column])
            first_start.setdefault(column, start)
            last_end[column] = end
            uses[column] = uses.get(column, 0) + 1
    for column, count in uses.items():
        if count > 1:
            least = min(least, len(words) + first_start[column] - last_end[column])
    return least
