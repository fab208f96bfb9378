"""Bit-exact reference model of the Osoyoos-ME block search and port words."""

from collections import namedtuple

WINDOW_SIZE = 64
BLOCK_SIZE = 8
GROUP_BLOCKS = 16
PRED_MIN, PRED_MAX = -32, 31
CAND_ROWS_ACCEPTED = (3, 4, 5)

LANE_COLUMNS = 5
ALIGN_SPAN = 24
FRACTIONAL_ROWS = 10

# Valid candidate positions in quarter pixels, on each axis
POSITION_MAX = 4 * (WINDOW_SIZE - BLOCK_SIZE)

# Rank of offset (kx, ky) in RANK_5X5[ky + 2][kx + 2]
RANK_5X5 = (
    (21, 13, 9, 14, 22),
    (15, 5, 1, 6, 16),
    (10, 2, 0, 3, 11),
    (17, 7, 4, 8, 18),
    (23, 19, 12, 20, 24),
)

# Steps as (spacing in quarter pixels, radius in candidate steps)
STEPS = ((16, 2), (4, 2), (2, 1), (1, 1))

StepTrace = namedtuple("StepTrace", "center winner sad")
PipelinedSearch = namedtuple("PipelinedSearch", "mv_x mv_y sad winners reads")


def offset_rank(kx, ky):
    return RANK_5X5[ky + 2][kx + 2]


def block_origin(block):
    if not 0 <= block < GROUP_BLOCKS:
        raise ValueError(f"block {block} outside 0..15")
    return 16 + 8 * (block % 4), 16 + 8 * (block // 4)


def _clamp(value, low, high):
    return max(low, min(high, value))


def _pixels(array, size, name):
    rows = [[int(v) for v in row] for row in array]
    if len(rows) != size or any(len(row) != size for row in rows):
        raise ValueError(f"{name} must be {size}x{size}")
    if any(not 0 <= v <= 255 for row in rows for v in row):
        raise ValueError(f"{name} holds a value outside 0..255")
    return rows


def _check_search_arguments(block, pred_x, pred_y):
    block_origin(block)
    for value in (pred_x, pred_y):
        if not PRED_MIN <= value <= PRED_MAX:
            raise ValueError(f"predictor {value} outside -32..31")


# Geometry

def sample(window, qx, qy):
    """Interpolated pixel at quarter-pel position (qx, qy)."""
    x, fx = divmod(qx, 4)
    y, fy = divmod(qy, 4)
    taps = (
        ((4 - fx) * (4 - fy), x, y),
        (fx * (4 - fy), x + 1, y),
        ((4 - fx) * fy, x, y + 1),
        (fx * fy, x + 1, y + 1),
    )
    total = 8
    for weight, tx, ty in taps:
        if weight:
            total += weight * window[ty][tx]
    return total >> 4


def candidate_sad(window, ref, qx, qy):
    total = 0
    for j in range(BLOCK_SIZE):
        for i in range(BLOCK_SIZE):
            total += abs(sample(window, qx + 4 * i, qy + 4 * j) - ref[j][i])
    return total


def step_center(step, block, pred_x, pred_y, winner):
    """Center of a step in quarter pixels, from the previous step's winner."""
    if step == 0:
        bx, by = block_origin(block)
        return (4 * _clamp(bx + pred_x, 8, 48), 4 * _clamp(by + pred_y, 8, 48))
    return winner


def valid_coordinate(q):
    """True when a candidate coordinate in quarter pixels lies in [0, 56] pixels."""
    return 0 <= q <= POSITION_MAX


# Direct search

def search_steps(window, ref, block, pred_x, pred_y):
    """Centers, winners and SADs of the four steps, all in quarter pixels."""
    window = _pixels(window, WINDOW_SIZE, "window")
    ref = _pixels(ref, BLOCK_SIZE, "ref")
    _check_search_arguments(block, pred_x, pred_y)

    trace = []
    winner = None
    for step, (spacing, radius) in enumerate(STEPS):
        cx, cy = step_center(step, block, pred_x, pred_y, winner)
        best = None
        for ky in range(-radius, radius + 1):
            for kx in range(-radius, radius + 1):
                qx, qy = cx + spacing * kx, cy + spacing * ky
                if not (valid_coordinate(qx) and valid_coordinate(qy)):
                    continue
                key = (candidate_sad(window, ref, qx, qy), offset_rank(kx, ky))
                if best is None or key < best[0]:
                    best = (key, (qx, qy))
        winner = best[1]
        trace.append(StepTrace((cx, cy), winner, best[0][0]))
    return trace


def search_block(window, ref, block, pred_x, pred_y):
    """Best quarter-pel vector of a block relative to its origin, and its SAD."""
    last = search_steps(window, ref, block, pred_x, pred_y)[-1]
    bx, by = block_origin(block)
    return last.winner[0] - 4 * bx, last.winner[1] - 4 * by, last.sad


# Lanes and rank table

def step_passes(step, cand_rows):
    """Candidate-row offsets ky of each window pass of a step."""
    radius = STEPS[step][1]
    offsets = list(range(-radius, radius + 1))
    return [offsets[i:i + cand_rows] for i in range(0, len(offsets), cand_rows)]


def lane_offsets(cand_rows):
    """Offset (kx, ky) held by each lane, indexed [step][pass][lane], or None."""
    # Lane 5 * row + column holds kx = column - 2 and the pass's row-th
    # candidate row, so a 3x3 step uses columns 1 to 3 of rows 0 to 2 and
    # its center sits on lane row 1, not on the 5x5 center row.
    if cand_rows not in CAND_ROWS_ACCEPTED:
        raise ValueError(f"CAND_ROWS {cand_rows} outside 3..5")
    table = []
    for step, (_, radius) in enumerate(STEPS):
        passes = []
        for rows in step_passes(step, cand_rows):
            lanes = [None] * (cand_rows * LANE_COLUMNS)
            for row, ky in enumerate(rows):
                for kx in range(-radius, radius + 1):
                    lanes[row * LANE_COLUMNS + kx + 2] = (kx, ky)
            passes.append(lanes)
        table.append(passes)
    return table


def rank_table(cand_rows):
    """Rank carried by each lane, indexed [step][pass][lane]; None for an idle lane."""
    return [[[None if offset is None else offset_rank(*offset) for offset in lanes]
             for lanes in passes]
            for passes in lane_offsets(cand_rows)]


def pass_extent(step, center_y, rows):
    """First row and row count of one pass, before the row address wraps."""
    spacing = STEPS[step][0]
    top = center_y + spacing * rows[0]
    bottom = center_y + spacing * rows[-1]
    if spacing % 4 == 0:
        return top // 4, bottom // 4 - top // 4 + BLOCK_SIZE

    # Fractional steps always read ten rows, so the row count does not depend
    # on the center's phase. At a half-pixel center the tenth row adds nothing.
    return top // 4, FRACTIONAL_ROWS


def step_rows(step, center_y, rows):
    """Window rows read by one pass of a step whose candidate rows have offsets rows."""
    first, count = pass_extent(step, center_y, rows)
    return [(first + i) % WINDOW_SIZE for i in range(count)]


# Pipelined search

def _better(a, b):
    """Least (SAD, rank) of two argmin entries (sad, rank, lane); None is idle."""
    if a is None:
        return b
    if b is None:
        return a
    return a if a[:2] < b[:2] else b


def _argmin_tree(entries):
    while len(entries) > 1:
        entries = entries + [None] * (-len(entries) % 3)
        next_level = []
        for i in range(0, len(entries), 3):
            next_level.append(_better(_better(entries[i], entries[i + 1]), entries[i + 2]))
        entries = next_level
    return entries[0]


def _aligned_row(window_row, left):
    return [window_row[(left + i) % WINDOW_SIZE] for i in range(ALIGN_SPAN)]


def search_block_pipelined(window, ref, block, pred_x, pred_y, cand_rows=5):
    """The search as the row pipeline does it, with the rows it reads."""
    window = _pixels(window, WINDOW_SIZE, "window")
    ref = _pixels(ref, BLOCK_SIZE, "ref")
    _check_search_arguments(block, pred_x, pred_y)
    offsets = lane_offsets(cand_rows)
    ranks = rank_table(cand_rows)
    lane_count = cand_rows * LANE_COLUMNS

    winner = None
    winners = []
    reads = []
    for step, (spacing, radius) in enumerate(STEPS):
        cx, cy = step_center(step, block, pred_x, pred_y, winner)
        integer = spacing % 4 == 0
        left = (cx - spacing * radius) // 4

        # Column phases
        columns = {}
        for kx in range(-radius, radius + 1):
            x, fx = divmod(cx + spacing * kx, 4)
            columns[kx] = (x - left, fx)

        # Valid masks
        side = range(-radius, radius + 1)
        valid_x = {k: valid_coordinate(cx + spacing * k) for k in side}
        valid_y = {k: valid_coordinate(cy + spacing * k) for k in side}

        step_best = None
        step_reads = []
        for pass_index, pass_rows in enumerate(step_passes(step, cand_rows)):
            lanes = offsets[step][pass_index]
            accumulator = [0] * lane_count
            rows_summed = [0] * lane_count
            previous = None
            first = pass_extent(step, cy, pass_rows)[0]
            rows = step_rows(step, cy, pass_rows)
            step_reads.append(rows)

            # Lanes count rows from the pass's first row, so r runs past the
            # window's edge while the address wraps.
            for r, address in enumerate(rows, first):
                aligned = _aligned_row(window[address], left)

                if integer:
                    for lane, offset in enumerate(lanes):
                        if offset is None:
                            continue
                        kx, ky = offset
                        j = r - (cy + spacing * ky) // 4
                        if 0 <= j < BLOCK_SIZE:
                            base = columns[kx][0]
                            accumulator[lane] += sum(
                                abs(aligned[base + i] - ref[j][i]) for i in range(BLOCK_SIZE))
                            rows_summed[lane] += 1
                    continue

                # Horizontal phase of every column, then vertical against the
                # previous row. The first row of a pass only primes the pair.
                phase = {}
                for kx, (base, fx) in columns.items():
                    phase[kx] = [(4 - fx) * aligned[base + i] + fx * aligned[base + i + 1]
                                 for i in range(BLOCK_SIZE)]
                if previous is not None:
                    for lane, offset in enumerate(lanes):
                        if offset is None:
                            continue
                        kx, ky = offset
                        y, fy = divmod(cy + spacing * ky, 4)
                        j = r - 1 - y
                        if 0 <= j < BLOCK_SIZE:
                            upper, lower = previous[kx], phase[kx]
                            accumulator[lane] += sum(
                                abs((((4 - fy) * upper[i] + fy * lower[i] + 8) >> 4) - ref[j][i])
                                for i in range(BLOCK_SIZE))
                            rows_summed[lane] += 1
                previous = phase

            entries = []
            for lane, offset in enumerate(lanes):
                if offset is None:
                    entries.append(None)
                    continue
                if rows_summed[lane] != BLOCK_SIZE:
                    raise AssertionError(
                        f"step {step + 1} pass {pass_index} lane {lane} summed "
                        f"{rows_summed[lane]} rows")

                # An excluded lane may hold wrapped pixels and enters as idle.
                kx, ky = offset
                if not (valid_x[kx] and valid_y[ky]):
                    entries.append(None)
                    continue
                entries.append((accumulator[lane], ranks[step][pass_index][lane],
                                offset))
            step_best = _better(step_best, _argmin_tree(entries))

        sad, _, (kx, ky) = step_best
        winner = (cx + spacing * kx, cy + spacing * ky)
        winners.append(StepTrace((cx, cy), winner, sad))
        reads.append(step_reads)

    bx, by = block_origin(block)
    return PipelinedSearch(winner[0] - 4 * bx, winner[1] - 4 * by, winners[-1].sad,
                           winners, reads)


# Port words

def _signed_field(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{name} {value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def _unsigned_field(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} {value} does not fit {bits} bits")
    return value


def _to_signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def encode_instruction(block, pred_x, pred_y, last, tag):
    _check_search_arguments(block, pred_x, pred_y)
    return (block
            | _signed_field(pred_x, 6, "pred_x") << 4
            | _signed_field(pred_y, 6, "pred_y") << 10
            | _unsigned_field(int(last), 1, "last") << 16
            | _unsigned_field(tag, 8, "tag") << 17)


def decode_instruction(word):
    return {
        "block": word & 0xF,
        "pred_x": _to_signed((word >> 4) & 0x3F, 6),
        "pred_y": _to_signed((word >> 10) & 0x3F, 6),
        "last": (word >> 16) & 1,
        "tag": (word >> 17) & 0xFF,
    }


def encode_result(mv_x, mv_y, sad, tag, block):
    return (_signed_field(mv_x, 9, "mv_x")
            | _signed_field(mv_y, 9, "mv_y") << 9
            | _unsigned_field(sad, 14, "sad") << 18
            | _unsigned_field(tag, 8, "tag") << 32
            | _unsigned_field(block, 4, "block") << 40)


def decode_result(word):
    return {
        "mv_x": _to_signed(word & 0x1FF, 9),
        "mv_y": _to_signed((word >> 9) & 0x1FF, 9),
        "sad": (word >> 18) & 0x3FFF,
        "tag": (word >> 32) & 0xFF,
        "block": (word >> 40) & 0xF,
        "reserved": (word >> 44) & 0xF,
    }


def expected_result(window, ref, instruction):
    """Result word for an instruction word, searched on the given window and reference."""
    fields = decode_instruction(instruction)
    mv_x, mv_y, sad = search_block(window, ref, fields["block"], fields["pred_x"],
                                   fields["pred_y"])
    return encode_result(mv_x, mv_y, sad, fields["tag"], fields["block"])


# Fill beats

def window_beats(window):
    window = _pixels(window, WINDOW_SIZE, "window")
    beats = []
    for row in window:
        for half in (0, 32):
            beats.append(sum(row[half + i] << (8 * i) for i in range(32)))
    return beats


def ref_beats(ref):
    ref = _pixels(ref, BLOCK_SIZE, "ref")
    beats = []
    for first in (0, 4):
        beats.append(sum(ref[first + y][x] << (8 * (8 * y + x))
                         for y in range(4) for x in range(BLOCK_SIZE)))
    return beats


def window_from_beats(beats):
    if len(beats) != 2 * WINDOW_SIZE:
        raise ValueError("a window is 128 beats")
    return [[(beats[2 * r + x // 32] >> (8 * (x % 32))) & 0xFF for x in range(WINDOW_SIZE)]
            for r in range(WINDOW_SIZE)]


def ref_from_beats(beats):
    if len(beats) != 2:
        raise ValueError("a reference block is 2 beats")
    return [[(beats[y // 4] >> (8 * (8 * (y % 4) + x))) & 0xFF for x in range(BLOCK_SIZE)]
            for y in range(BLOCK_SIZE)]
