import random

import numpy as np
import pytest

import me_cycle
import me_model as model

CAND_ROWS = (3, 4, 5)


def random_window(rng, low=0, high=255):
    return [[rng.randint(low, high) for _ in range(64)] for _ in range(64)]


def random_ref(rng, low=0, high=255):
    return [[rng.randint(low, high) for _ in range(8)] for _ in range(8)]


def gradient_window():
    return [[x + y for x in range(64)] for y in range(64)]


def cut_ref(window, qx, qy):
    return [[model.sample(window, qx + 4 * i, qy + 4 * j) for i in range(8)] for j in range(8)]


def edge_case(edge):
    """Ramp window whose exact match lies on one edge, with a predictor that reaches it."""
    ramp = [4 * x for x in range(64)]
    ref_ramp = [4 * i for i in range(8)]
    block, pred, vector = 0, -8, -64
    if edge in ("right", "bottom"):
        ramp = ramp[::-1]
        ref_ramp = [4 * (7 - i) for i in range(8)]
        block, pred, vector = 3, 8, 64
    window = [list(ramp) for _ in range(64)]
    ref = [list(ref_ramp) for _ in range(8)]
    if edge in ("left", "right"):
        return window, ref, block, pred, 0, (vector, 0, 0)

    # Top and bottom are the transposes
    window = [list(column) for column in zip(*window)]
    ref = [list(column) for column in zip(*ref)]
    block = 12 if edge == "bottom" else 0
    return window, ref, block, 0, pred, (0, vector, 0)


def excluded_steps(trace):
    """Steps of a trace that hold at least one candidate outside the window."""
    steps = set()
    for step, result in enumerate(trace):
        for qx, qy, _, _ in all_candidates(result, step):
            if not (model.valid_coordinate(qx) and model.valid_coordinate(qy)):
                steps.add(step)
    return steps


def wrapped_columns(trace):
    """True when a lane of some step reads a pixel or tap past the left or right edge."""
    for step, result in enumerate(trace):
        spacing, radius = model.STEPS[step]
        cx = result.center[0]
        low = (cx - spacing * radius) // 4
        high = (cx + spacing * radius) // 4 + 7 + (spacing % 4 != 0)
        if low < 0 or high > 63:
            return True
    return False


def wrapped_rows(reads):
    return any(b != a + 1 for step_reads in reads for rows in step_reads
               for a, b in zip(rows, rows[1:]))


def all_candidates(trace_step, step):
    spacing, radius = model.STEPS[step]
    cx, cy = trace_step.center
    return [(cx + spacing * kx, cy + spacing * ky, kx, ky)
            for ky in range(-radius, radius + 1) for kx in range(-radius, radius + 1)]


def assert_same_search(window, ref, block, pred_x, pred_y):
    expected = model.search_steps(window, ref, block, pred_x, pred_y)
    direct = model.search_block(window, ref, block, pred_x, pred_y)
    for cand_rows in CAND_ROWS:
        pipelined = model.search_block_pipelined(window, ref, block, pred_x, pred_y, cand_rows)
        assert pipelined.winners == expected, (cand_rows, block, pred_x, pred_y)
        assert tuple(pipelined[:3]) == direct, (cand_rows, block, pred_x, pred_y)
    return expected


# Interpolation

def numpy_block(window, qx, qy):
    w = np.asarray(window, dtype=np.int64)
    x, fx = divmod(qx, 4)
    y, fy = divmod(qy, 4)
    padded = np.pad(w, ((0, 1), (0, 1)))
    a = padded[y:y + 8, x:x + 8]
    b = padded[y:y + 8, x + 1:x + 9]
    c = padded[y + 1:y + 9, x:x + 8]
    d = padded[y + 1:y + 9, x + 1:x + 9]
    return ((4 - fx) * (4 - fy) * a + fx * (4 - fy) * b + (4 - fx) * fy * c + fx * fy * d + 8) >> 4


def test_interpolation_matches_formula():
    rng = random.Random(11)
    window = random_window(rng)
    for _ in range(300):
        qx, qy = rng.randint(0, 4 * 56 - 1), rng.randint(0, 4 * 56 - 1)
        ref = random_ref(rng)
        expected = int(np.abs(numpy_block(window, qx, qy) - np.asarray(ref)).sum())
        assert model.candidate_sad(window, ref, qx, qy) == expected


def test_integer_position_is_pixel():
    rng = random.Random(12)
    window = random_window(rng)
    for _ in range(200):
        x, y = rng.randint(0, 63), rng.randint(0, 63)
        assert model.sample(window, 4 * x, 4 * y) == window[y][x]


# Ranks

def test_rank_table_follows_rule():
    offsets = [(kx, ky) for ky in range(-2, 3) for kx in range(-2, 3)]
    ordered = sorted(offsets, key=lambda o: (o[0] ** 2 + o[1] ** 2, o[1], o[0]))
    for rank, (kx, ky) in enumerate(ordered):
        assert model.offset_rank(kx, ky) == rank

    inner = sorted(model.offset_rank(kx, ky) for ky in (-1, 0, 1) for kx in (-1, 0, 1))
    assert inner == list(range(9))


@pytest.mark.parametrize("cand_rows", CAND_ROWS)
def test_lane_rank_table(cand_rows):
    ranks = model.rank_table(cand_rows)
    offsets = model.lane_offsets(cand_rows)
    expected_passes = {3: [2, 2, 1, 1], 4: [2, 2, 1, 1], 5: [1, 1, 1, 1]}[cand_rows]
    assert [len(passes) for passes in ranks] == expected_passes

    for step, (_, radius) in enumerate(model.STEPS):
        seen = []
        for pass_ranks, pass_offsets in zip(ranks[step], offsets[step]):
            assert len(pass_ranks) == 5 * cand_rows
            for rank, offset in zip(pass_ranks, pass_offsets):
                assert (rank is None) == (offset is None)
                if offset is not None:
                    assert rank == model.offset_rank(*offset)
                    seen.append(offset)
        side = range(-radius, radius + 1)
        assert sorted(seen) == sorted((kx, ky) for kx in side for ky in side)


# Known answers

def test_hand_worked_gradient():
    window = gradient_window()
    ref = [[i + j for i in range(8)] for j in range(8)]
    assert model.search_block(window, ref, 0, 0, 0) == (-42, -42, 64 * 11)


def test_hand_worked_low_corner():
    window = gradient_window()
    ref = [[i + j for i in range(8)] for j in range(8)]
    trace = model.search_steps(window, ref, 0, -32, -32)
    assert [step.center for step in trace] == [(32, 32), (0, 0), (0, 0), (0, 0)]
    assert model.search_block(window, ref, 0, -32, -32) == (-64, -64, 0)


def test_hand_worked_high_corner():
    window = [[x + 2 * y for x in range(64)] for y in range(64)]
    ref = [[168 + i + 2 * j for i in range(8)] for j in range(8)]
    trace = model.search_steps(window, ref, 15, 31, 31)
    assert [step.center for step in trace] == [(192, 192), (224, 224), (224, 224), (224, 224)]
    assert model.search_block(window, ref, 15, 31, 31) == (64, 64, 0)


@pytest.mark.parametrize("edge", ("left", "right", "top", "bottom"))
def test_exact_match_on_edge(edge):
    window, ref, block, pred_x, pred_y, expected = edge_case(edge)
    assert model.search_block(window, ref, block, pred_x, pred_y) == expected
    for cand_rows in CAND_ROWS:
        pipelined = model.search_block_pipelined(window, ref, block, pred_x, pred_y, cand_rows)
        assert tuple(pipelined[:3]) == expected, cand_rows

    # Steps 2 to 4 sit on the edge and exclude the candidates beyond it
    trace = model.search_steps(window, ref, block, pred_x, pred_y)
    assert all(step.winner == trace[-1].winner and step.sad == 0 for step in trace)
    assert [step.center for step in trace[1:]] == [trace[-1].winner] * 3
    assert excluded_steps(trace) == {1, 2, 3}


def test_flat_window_returns_centers():
    rng = random.Random(13)
    for _ in range(20):
        value = rng.randint(0, 255)
        window = [[value] * 64 for _ in range(64)]
        ref = random_ref(rng)
        block = rng.randrange(16)
        pred_x, pred_y = rng.randint(-32, 31), rng.randint(-32, 31)
        bx, by = model.block_origin(block)
        cx = min(48, max(8, bx + pred_x))
        cy = min(48, max(8, by + pred_y))
        sad = sum(abs(value - v) for row in ref for v in row)
        assert model.search_block(window, ref, block, pred_x, pred_y) == (
            4 * (cx - bx), 4 * (cy - by), sad)


def test_sad_and_vector_ranges():
    dark = [[0] * 64 for _ in range(64)]
    bright = [[255] * 8 for _ in range(8)]
    assert model.search_block(dark, bright, 3, 31, -32) == (32, -32, 16320)

    window = gradient_window()
    ref = [[i + j for i in range(8)] for j in range(8)]
    mv_x, _, _ = model.search_block(window, ref, 3, -32, 0)
    assert mv_x == -160

    window, ref, _, _, _, _ = edge_case("bottom")
    assert model.search_block(window, ref, 0, 0, 31) == (0, 160, 0)
    word = model.encode_result(-160, 160, 16320, 0, 3)
    assert model.decode_result(word)["mv_x"] == -160
    assert model.decode_result(word)["mv_y"] == 160


def smooth_window(rng, cell=8):
    grid = [[rng.randint(0, 255) for _ in range(64 // cell + 2)] for _ in range(64 // cell + 2)]
    window = []
    for y in range(64):
        gy, fy = divmod(y, cell)
        row = []
        for x in range(64):
            gx, fx = divmod(x, cell)
            row.append(((cell - fx) * (cell - fy) * grid[gy][gx]
                        + fx * (cell - fy) * grid[gy][gx + 1]
                        + (cell - fx) * fy * grid[gy + 1][gx]
                        + fx * fy * grid[gy + 1][gx + 1]) // (cell * cell))
        window.append(row)
    return window


def test_reference_cut_from_window_is_found():
    # A greedy search can stop in a local minimum, so only most cases must hit.
    rng = random.Random(14)
    found = 0
    for _ in range(40):
        window = smooth_window(rng)
        block = rng.randrange(16)
        bx, by = model.block_origin(block)
        qx = 4 * bx + rng.randint(-20, 20)
        qy = 4 * by + rng.randint(-20, 20)
        ref = cut_ref(window, qx, qy)
        mv_x, mv_y, sad = model.search_block(window, ref, block, 0, 0)
        found += (mv_x, mv_y, sad) == (qx - 4 * bx, qy - 4 * by, 0)
    assert found >= 20


# Pipelined search against the direct one

def test_pipelined_random_windows():
    rng = random.Random(21)
    for _ in range(60):
        window = random_window(rng)
        block = rng.randrange(16)
        bx, by = model.block_origin(block)
        if rng.random() < 0.5:
            ref = cut_ref(window, 4 * bx + rng.randint(-40, 40), 4 * by + rng.randint(-40, 40))
        else:
            ref = random_ref(rng)
        assert_same_search(window, ref, block, rng.randint(-32, 31), rng.randint(-32, 31))


def test_pipelined_flat_windows():
    rng = random.Random(22)
    for _ in range(20):
        value = rng.randint(0, 255)
        window = [[value] * 64 for _ in range(64)]
        assert_same_search(window, random_ref(rng), rng.randrange(16),
                           rng.randint(-32, 31), rng.randint(-32, 31))


def tie_windows(rng):
    # Two-level and periodic content make many candidates share the least SAD.
    # Rows repeating every 3 or 12 pixels tie offset ky = 1 with ky = -2, which
    # sit in different passes at 3 rows, and the later pass must win.
    for period in (3, 12) * 8:
        tile = [rng.randint(0, 255) for _ in range(period)]
        block = rng.randrange(16)
        pred_y = rng.randint(-6, 6)
        c1 = min(48, max(8, model.block_origin(block)[1] + pred_y))
        window = [[tile[y % period]] * 64 for y in range(64)]
        ref = [[tile[(c1 + 4 + j) % period]] * 8 for j in range(8)]
        yield window, ref, block, pred_y
    for _ in range(30):
        window = [[rng.randint(0, 1) for _ in range(64)] for _ in range(64)]
        yield window, [[0] * 8 for _ in range(8)], rng.randrange(16), rng.randint(-6, 6)
    for _ in range(30):
        period = rng.choice((2, 4, 8))
        tile = [[rng.randint(0, 255) for _ in range(period)] for _ in range(period)]
        window = [[tile[y % period][x % period] for x in range(64)] for y in range(64)]
        ref = [[tile[(j + 1) % period][(i + 1) % period] for i in range(8)] for j in range(8)]
        yield window, ref, rng.randrange(16), rng.randint(-6, 6)
    for _ in range(30):
        tile = [rng.randint(0, 255) for _ in range(3)]
        profile = [tile[min(abs(x - 32) // 2, 2)] for x in range(64)]
        window = [[(profile[x] + profile[y]) >> 1 for x in range(64)] for y in range(64)]
        yield window, random_ref(rng, 0, 40), rng.randrange(16), rng.randint(-6, 6)


def test_pipelined_ties():
    rng = random.Random(23)
    tied_steps = 0
    tie_off_center = 0
    tie_across_passes = 0
    tie_won_by_later_pass = 0
    for window, ref, block, pred_y in tie_windows(rng):
        pred_x = rng.randint(-6, 6)
        trace = assert_same_search(window, ref, block, pred_x, pred_y)

        # Tie coverage
        for step, result in enumerate(trace):
            sads = [(model.candidate_sad(window, ref, qx, qy), ky)
                    for qx, qy, _, ky in all_candidates(result, step)]
            tied = [ky for sad, ky in sads if sad == result.sad]
            if len(tied) > 1:
                tied_steps += 1
                tie_off_center += result.winner != result.center
                if step < 2 and min(tied) <= 0 < max(tied):
                    tie_across_passes += 1
                    winner_ky = (result.winner[1] - result.center[1]) // model.STEPS[step][0]
                    tie_won_by_later_pass += winner_ky > 0
    assert tied_steps >= 50
    assert tie_off_center >= 10
    assert tie_across_passes >= 10
    assert tie_won_by_later_pass >= 10


def edge_pred(rng):
    return rng.choice((rng.randint(-32, -20), rng.randint(20, 31), rng.randint(-32, 31)))


def edge_coordinate(rng):
    return rng.choice((rng.randint(0, 12), rng.randint(212, 224), rng.randint(0, 224)))


def edge_searches(rng, count):
    """Random searches driven toward the window's edges and corners."""
    for n in range(count):
        block = rng.randrange(16)
        bx, by = model.block_origin(block)
        kind = n % 4

        # Exact match near an edge, with a predictor toward it
        if kind == 0:
            window = smooth_window(rng)
            qx, qy = edge_coordinate(rng), edge_coordinate(rng)
            pred_x = max(-32, min(31, qx // 4 - bx + rng.randint(-4, 4)))
            pred_y = max(-32, min(31, qy // 4 - by + rng.randint(-4, 4)))
            yield window, cut_ref(window, qx, qy), block, pred_x, pred_y

        # Noisy ramp falling toward an edge or corner, against a dark block
        elif kind == 1:
            slope_x, slope_y = rng.choice((-3, 0, 3)), rng.choice((-3, 3))
            if rng.random() < 0.5:
                slope_x, slope_y = slope_y, slope_x
            window = [[max(0, min(255, 128 + (slope_x * (2 * x - 63) + slope_y * (2 * y - 63)) // 2
                                  + rng.randint(-8, 8)))
                       for x in range(64)] for y in range(64)]
            yield (window, random_ref(rng, 0, 20), block, edge_pred(rng),
                   edge_pred(rng))

        # Noise with predictors past the first clamp
        elif kind == 2:
            ref = random_ref(rng)
            if rng.random() < 0.5:
                ref = cut_ref(random_window(rng), rng.randint(0, 224), rng.randint(0, 224))
            yield (random_window(rng), ref, block, rng.choice((-32, 31)),
                   rng.choice((-32, 31)))

        # Edge ramps with noise
        else:
            window, ref, block, pred_x, pred_y, _ = edge_case(
                rng.choice(("left", "right", "top", "bottom")))
            window = [[max(0, min(255, v + rng.randint(-3, 3))) for v in row] for row in window]
            yield window, ref, block, pred_x, pred_y


def test_winners_stay_in_window():
    rng = random.Random(24)
    on_edge = 0
    for window, ref, block, pred_x, pred_y in edge_searches(rng, 120):
        trace = model.search_steps(window, ref, block, pred_x, pred_y)
        bx, by = model.block_origin(block)
        c1 = (4 * min(48, max(8, bx + pred_x)), 4 * min(48, max(8, by + pred_y)))
        assert trace[0].center == c1
        for step in range(1, 4):
            assert trace[step].center == trace[step - 1].winner, (step, block, pred_x, pred_y)
        for result in trace:
            assert all(0 <= q <= 224 for q in result.winner), (block, pred_x, pred_y)
        on_edge += any(q in (0, 224) for q in trace[-1].winner)
    assert on_edge >= 30


def test_pipelined_at_edges():
    rng = random.Random(25)
    gradient = gradient_window()
    cases = [(gradient, [[i + j for i in range(8)] for j in range(8)], 0, -32, -32),
             (gradient, [[112 + i + j for i in range(8)] for j in range(8)], 15, 31, 31),
             (gradient, [[56 + i + j for i in range(8)] for j in range(8)], 3, 31, -32),
             (gradient, [[56 + i + j for i in range(8)] for j in range(8)], 12, -32, 31)]
    cases += [edge_case(edge)[:5] for edge in ("left", "right", "top", "bottom")]
    cases += list(edge_searches(rng, 200))

    excluded = {1: 0, 2: 0, 3: 0}
    row_wraps = 0
    column_wraps = 0
    for window, ref, block, pred_x, pred_y in cases:
        trace = assert_same_search(window, ref, block, pred_x, pred_y)
        reads = model.search_block_pipelined(window, ref, block, pred_x, pred_y, 3).reads
        for step in excluded_steps(trace):
            excluded[step] += 1
        row_wraps += wrapped_rows(reads)
        column_wraps += wrapped_columns(trace)
    assert min(excluded.values()) >= 40, excluded
    assert row_wraps >= 40
    assert column_wraps >= 40


# Rows read

def planned_rows(trace, cand_rows):
    c1 = trace[0].center[1] // 4
    c2 = trace[1].center[1] // 4
    c3 = trace[2].center[1]
    c4 = trace[3].center[1]
    step4 = (c4 - 1) // 4
    if cand_rows == 5:
        return [[(c1 - 8, 24)], [(c2 - 2, 12)], [(c3 // 4 - 1, 10)], [(step4, 10)]]
    if cand_rows == 4:
        return [[(c1 - 8, 20), (c1 + 8, 8)], [(c2 - 2, 11), (c2 + 2, 8)],
                [(c3 // 4 - 1, 10)], [(step4, 10)]]
    return [[(c1 - 8, 16), (c1 + 4, 12)], [(c2 - 2, 10), (c2 + 1, 9)],
            [(c3 // 4 - 1, 10)], [(step4, 10)]]


@pytest.mark.parametrize("cand_rows,total", [(5, 56), (4, 67), (3, 67)])
def test_rows_read_per_step(cand_rows, total):
    rng = random.Random(31)
    gradient = gradient_window()
    steep = [[x + 2 * y for x in range(64)] for y in range(64)]
    cases = [(steep, 15, 31, 31, [[168 + i + 2 * j for i in range(8)] for j in range(8)]),
             (gradient, 0, -32, -32, [[i + j for i in range(8)] for j in range(8)])]
    for _ in range(60):
        ref = cut_ref(gradient, rng.randint(0, 223), rng.randint(0, 223))
        cases.append((gradient, rng.randrange(16), rng.randint(-32, 31), rng.randint(-32, 31), ref))

    for edge in ("top", "bottom"):
        window, ref, block, pred_x, pred_y, _ = edge_case(edge)
        cases.append((window, block, pred_x, pred_y, ref))

    wraps = [0] * 4
    for window, block, pred_x, pred_y, ref in cases:
        trace = model.search_steps(window, ref, block, pred_x, pred_y)
        reads = model.search_block_pipelined(window, ref, block, pred_x, pred_y, cand_rows).reads
        expected = planned_rows(trace, cand_rows)
        for step, (step_reads, step_plan) in enumerate(zip(reads, expected)):
            assert step_reads == [[(first + i) % 64 for i in range(count)]
                                  for first, count in step_plan]
            wraps[step] += any(not 0 <= first <= 64 - count for first, count in step_plan)
        assert sum(len(rows) for step_reads in reads for rows in step_reads) == total

    # Step 1 is clamped and never wraps
    assert wraps[0] == 0
    assert min(wraps[1:]) >= 4, wraps


# Port words

def test_instruction_word():
    word = model.encode_instruction(10, -1, 5, 1, 0x81)
    assert word == 0xA | 0x3F << 4 | 5 << 10 | 1 << 16 | 0x81 << 17
    assert word < 1 << 48
    assert model.decode_instruction(word) == {
        "block": 10, "pred_x": -1, "pred_y": 5, "last": 1, "tag": 0x81}
    assert model.decode_instruction(model.encode_instruction(0, -32, 31, 0, 255)) == {
        "block": 0, "pred_x": -32, "pred_y": 31, "last": 0, "tag": 255}


def test_result_word():
    word = model.encode_result(-159, 37, 16320, 0xC3, 15)
    assert word == (-159 & 0x1FF) | 37 << 9 | 16320 << 18 | 0xC3 << 32 | 15 << 40
    assert model.decode_result(word) == {
        "mv_x": -159, "mv_y": 37, "sad": 16320, "tag": 0xC3, "block": 15, "reserved": 0}


def test_expected_result_word():
    window = gradient_window()
    ref = [[i + j for i in range(8)] for j in range(8)]
    word = model.expected_result(window, ref, model.encode_instruction(0, -32, -32, 0, 9))
    assert word == model.encode_result(-64, -64, 0, 9, 0)


def test_window_beats():
    window = [[(x + 7 * y) & 0xFF for x in range(64)] for y in range(64)]
    beats = model.window_beats(window)
    assert len(beats) == 128
    assert all(0 <= beat < 1 << 256 for beat in beats)
    assert beats[0] & 0xFF == 0 and (beats[0] >> 8) & 0xFF == 1
    assert beats[1] & 0xFF == 32
    assert (beats[2 * 5 + 1] >> (8 * 31)) & 0xFF == (63 + 35) & 0xFF
    assert model.window_from_beats(beats) == window


def test_ref_beats():
    ref = [[16 * y + x for x in range(8)] for y in range(8)]
    beats = model.ref_beats(ref)
    assert len(beats) == 2
    assert (beats[0] >> 8 * (8 * 3 + 2)) & 0xFF == ref[3][2]
    assert beats[1] & 0xFF == ref[4][0]
    assert (beats[1] >> 8 * 31) & 0xFF == ref[7][7]
    assert model.ref_from_beats(beats) == ref


def test_numpy_input():
    rng = np.random.default_rng(41)
    window = rng.integers(0, 256, (64, 64))
    ref = rng.integers(0, 256, (8, 8))
    assert model.search_block(window, ref, 6, 3, -4) == model.search_block(
        window.tolist(), ref.tolist(), 6, 3, -4)
    assert model.window_beats(window) == model.window_beats(window.tolist())


@pytest.mark.parametrize("arguments", [
    (16, 0, 0), (0, 32, 0), (0, 0, -33)])
def test_bad_arguments_rejected(arguments):
    window = [[0] * 64 for _ in range(64)]
    ref = [[0] * 8 for _ in range(8)]
    with pytest.raises(ValueError):
        model.search_block(window, ref, *arguments)


def test_bad_pixels_rejected():
    window = [[0] * 64 for _ in range(64)]
    window[3][5] = 256
    with pytest.raises(ValueError):
        model.search_block(window, [[0] * 8 for _ in range(8)], 0, 0, 0)
    with pytest.raises(ValueError):
        model.window_beats([[0] * 63 for _ in range(64)])


# Cycle model

def test_cycle_model_reads_per_block():
    assert me_cycle.step_reads(5) == (24, 12, 10, 10)
    assert me_cycle.step_reads(4) == (28, 19, 10, 10)
    assert me_cycle.step_reads(3) == (28, 19, 10, 10)


@pytest.mark.parametrize("cand_rows", (5, 3))
def test_alternating_arbiter_matches_prediction(cand_rows):
    for loop in range(11, 16):
        rate, gap = me_cycle.slot_rate(cand_rows, loop, "alternate")
        assert rate == pytest.approx(sum(me_cycle.step_reads(cand_rows)) + 1.5 * (loop - 2))
        assert gap == loop


def test_plan_arbiter_rate_and_turnaround():
    for loop in range(11, 16):
        for offset in (0, 1, 7, 20, 33, 56):
            rate, gap = me_cycle.slot_rate(5, loop, "plan", offset, 120)
            assert 57 - 1e-9 <= rate <= 61 + 1e-9, (loop, offset, rate)
            assert loop <= gap <= loop + 1, (loop, offset, gap)


def test_fill_orders_at_plan_loop():
    natural = me_cycle.fill_rate(5, 12, "plan", "natural")
    drained = me_cycle.fill_rate(5, 12, "plan", "drained")
    ahead = me_cycle.fill_rate(5, 12, "plan", "ahead")
    assert natural[0] <= 72 and natural[2] <= 15
    assert natural[0] == pytest.approx(61.125)
    assert drained[0] > natural[0] + 8
    assert ahead[0] > natural[0] + 6
    assert me_cycle.fill_rate(3, 12, "plan", "natural")[0] <= 90
