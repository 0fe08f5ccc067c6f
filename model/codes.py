"""Parity-check matrices and channel LLRs for tests, all from a seed."""

import random

from .packing import BANKS, LANES, pack_rows

MAX_COLUMNS = 4096
MAX_ROWS = 512
MAX_ONES = 16384
MAX_WORDS = 2048


def full_size_code(seed=1):
    """4,096 columns and 512 rows of 32 ones: two ones of each row in every bank,
    four ones in every column, and no column in two rows less than four apart
    (counting around from row 511 to row 0).

    The rows fall into four blocks of 128. Within a block each bank's 256
    columns are dealt out once, two to a row, so every column appears once per
    block. Only a column near the end of one block and near the start of the
    next can come too close, and such a column is swapped into the middle of
    its block.
    """
    generator = random.Random(seed)
    block_rows = MAX_ROWS // 4
    local_columns = MAX_COLUMNS // BANKS
    rows = [[] for _ in range(MAX_ROWS)]

    for bank in range(BANKS):
        blocks = []
        for block in range(4):
            order = list(range(local_columns))
            generator.shuffle(order)
            blocks.append(order)

        while True:
            moved = False
            for block in range(4):
                following = blocks[(block + 1) % 4]
                late = {}
                for slot in range(2 * (block_rows - 3), 2 * block_rows):
                    late[blocks[block][slot]] = slot // 2
                for slot in range(6):
                    column = following[slot]
                    if column in late and block_rows + slot // 2 - late[column] < 4:
                        other = generator.randrange(2 * 3, 2 * (block_rows - 3))
                        following[slot], following[other] = following[other], following[slot]
                        moved = True
            if not moved:
                break

        for block in range(4):
            for slot, local in enumerate(blocks[block]):
                rows[block * block_rows + slot // 2].append(local * BANKS + bank)

    return rows


def spread_over_banks(count, capacity, generator):
    """Split count ones over the banks as evenly as their sizes allow."""
    shares = [0] * BANKS
    order = list(range(BANKS))
    generator.shuffle(order)
    for _ in range(count):
        open_banks = [bank for bank in order if shares[bank] < capacity[bank]]
        if not open_banks:
            raise ValueError("row longer than the code's column count")
        bank = min(open_banks, key=lambda bank: shares[bank] / capacity[bank])
        shares[bank] += 1
    return shares


def random_code(lengths, columns, seed, spacing=4, word_spacing=None):
    """Rows of the given lengths, ones spread evenly over banks and columns.

    Each row takes the least used columns of each bank, avoiding columns of the
    spacing - 1 rows before it where the bank has enough others. With
    word_spacing, it avoids instead the columns of every row that lies fewer
    than that many full map words away, counted around from the last row to
    the first.
    """
    generator = random.Random(seed)
    bank_columns = [[column for column in range(bank, columns, BANKS)] for bank in range(BANKS)]
    capacity = [len(members) for members in bank_columns]
    use = [0] * columns
    rows = []

    for length in lengths:
        shares = spread_over_banks(length, capacity, generator)
        if word_spacing is None:
            recent = set()
            for previous in rows[-(spacing - 1):] if spacing > 1 else []:
                recent.update(previous)
        else:
            recent = near_columns(rows, length, sum(lengths), word_spacing)
        row = []
        for bank in range(BANKS):
            if not shares[bank]:
                continue
            ranked = sorted(bank_columns[bank], key=lambda column: (column in recent, use[column], generator.random()))
            chosen = ranked[:shares[bank]]
            for column in chosen:
                use[column] += 1
            row.extend(chosen)
        generator.shuffle(row)
        rows.append(row)
    return rows


def near_columns(rows, length, total, word_spacing):
    """Columns of the rows placed so far that lie fewer than word_spacing full words before or after the
    next row of the given length, around the end of the map."""
    word_count = -(-total // LANES)
    edges = sum(len(row) for row in rows)
    start = edges // LANES
    end = (edges + length - 1) // LANES
    near = set()
    before = 0
    for row in rows:
        first = before // LANES
        last = (before + len(row) - 1) // LANES
        if start - last < word_spacing or word_count + first - end < word_spacing:
            near.update(row)
        before += len(row)
    return near


def irregular_code(pattern, columns=MAX_COLUMNS, seed=1, rows=None):
    """Rows whose lengths repeat pattern (for example [64, 17] or [56, 32]).

    Without rows, the code takes as many rows as fit 512 rows, 16,384 ones and
    2,048 packed map words.
    """
    if rows is not None:
        lengths = [pattern[index % len(pattern)] for index in range(rows)]
        return random_code(lengths, columns, seed)

    lengths = []
    ones = 0
    while len(lengths) < MAX_ROWS:
        length = pattern[len(lengths) % len(pattern)]
        if ones + length > MAX_ONES:
            break
        lengths.append(length)
        ones += length
    while True:
        code = random_code(lengths, columns, seed)
        if len(pack_rows(code, columns)) <= MAX_WORDS:
            return code
        lengths.pop()


def code_33_25(seed=1):
    """448 rows of 33 ones and 64 rows of 25 (every eighth row): 16,384 ones that
    fit 2,048 words only when words are shared across row ends."""
    lengths = [25 if index % 8 == 7 else 33 for index in range(MAX_ROWS)]
    return random_code(lengths, MAX_COLUMNS, seed)


def small_code(rows=4, row_length=17, columns=64, seed=1):
    return random_code([row_length] * rows, columns, seed)


def noisy_llrs(columns, flips=0, seed=1, magnitude=31):
    """Channel LLRs of the all-zero codeword with flips columns received wrong.

    Correct columns get a value from 3/4 of magnitude to magnitude, and flipped
    ones a negative value of magnitude 1 to magnitude / 2. The codes here have
    rows of 17 to 64 ones, so the check messages are weak unless the correct
    columns lie near full scale.
    """
    if not 2 <= magnitude <= 31:
        raise ValueError("magnitude must lie in 2 to 31")
    generator = random.Random(seed)
    llrs = [generator.randint(3 * magnitude // 4, magnitude) for _ in range(columns)]
    for column in generator.sample(range(columns), flips):
        llrs[column] = -generator.randint(1, magnitude // 2)
    return llrs


def gaussian_llrs(columns, seed=1, sigma=0.68, scale=24.0):
    """Channel LLRs of the all-zero codeword sent as +1 over an additive Gaussian channel of deviation
    sigma, scaled by scale units per received unit, rounded half away from zero and clamped to 6 bits.

    The defaults give about 7% wrong signs, with a third of the values at 31 and the rest spread over the
    whole range. Unlike noisy_llrs, many correct columns are weak too.
    """
    generator = random.Random(seed)
    llrs = []
    for _ in range(columns):
        value = scale * generator.gauss(1.0, sigma)
        rounded = int(value + 0.5) if value >= 0 else -int(-value + 0.5)
        llrs.append(max(-32, min(31, rounded)))
    return llrs


def spread_code(seed=1, word_spacing=12):
    """A full-size irregular code: 512 rows of 17 to 47 ones, none a multiple of 8, in pairs that add up to
    64, so 16,384 ones in all. The rows are made in ascending length, and rows that share a column lie at
    least word_spacing full map words apart in that order."""
    generator = random.Random(seed)
    lengths = []
    for _ in range(MAX_ROWS // 2):
        length = generator.choice([value for value in range(17, 32) if value % 8])
        lengths += [length, 64 - length]
    return random_code(sorted(lengths), MAX_COLUMNS, seed, word_spacing=word_spacing)
