#!/usr/bin/env python3
"""Writes the bench cases in tests/cases, with results from the search of the Osoyoos-ME plan
(section Search) and port words from the reference model.

Every file there is generated: edit this script and rerun it from the project's root with
    python3 tests/gen_cases.py
"""

import os
import random
import sys
from collections import namedtuple

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.me_model import encode_instruction, encode_result, ref_beats, window_beats  # noqa: E402

OUT = os.path.join(ROOT, "tests", "cases")

RANK = [[21, 13, 9, 14, 22],
        [15, 5, 1, 6, 16],
        [10, 2, 0, 3, 11],
        [17, 7, 4, 8, 18],
        [23, 19, 12, 20, 24]]

# Largest valid candidate position on each axis, in quarter pixels
QMAX = 4 * 56

# Spacing in quarter pixels and reach in candidate steps
STEPS = ((16, 2), (4, 2), (2, 1), (1, 1))

Step = namedtuple("Step", "qx qy sad rank ties lures")


def clamp(value, low, high):
    return max(low, min(high, value))


def valid(q):
    return 0 <= q <= QMAX


def block_origin(block):
    return 16 + 8 * (block % 4), 16 + 8 * (block // 4)


# Search

# Rows and columns wrap at 64 as they do in the hardware. Only excluded candidates reach
# past the edge, and their SADs serve only to find cases where one of them would have won.
def sample(window, qx, qy):
    x, fx, y, fy = qx >> 2, qx & 3, qy >> 2, qy & 3
    x0, x1, y0, y1 = x % 64, (x + 1) % 64, y % 64, (y + 1) % 64
    total = (4 - fx) * (4 - fy) * window[y0][x0] + 8
    if fx:
        total += fx * (4 - fy) * window[y0][x1]
    if fy:
        total += (4 - fx) * fy * window[y1][x0]
    if fx and fy:
        total += fx * fy * window[y1][x1]
    return total >> 4


def block_sad(window, ref, qx, qy):
    return sum(abs(sample(window, qx + 4 * i, qy + 4 * j) - ref[j][i])
               for j in range(8) for i in range(8))


def search_trace(window, ref, block, pred_x, pred_y):
    """Every step's winner, with the number of valid candidates on its SAD and the number of
    excluded candidates that would have beaten it."""
    bx, by = block_origin(block)
    cx, cy = 4 * clamp(bx + pred_x, 8, 48), 4 * clamp(by + pred_y, 8, 48)
    steps = []
    for spacing, reach in STEPS:
        scored, excluded = [], []
        for ky in range(-reach, reach + 1):
            for kx in range(-reach, reach + 1):
                qx, qy = cx + spacing * kx, cy + spacing * ky
                key = (block_sad(window, ref, qx, qy), RANK[ky + 2][kx + 2], qx, qy)
                (scored if valid(qx) and valid(qy) else excluded).append(key)
        best = min(scored)
        ties = sum(1 for key in scored if key[0] == best[0])
        lures = sum(1 for key in excluded if key[:2] < best[:2])
        steps.append(Step(best[2], best[3], best[0], best[1], ties, lures))
        cx, cy = best[2], best[3]
    return steps


def search_block(window, ref, block, pred_x, pred_y):
    last = search_trace(window, ref, block, pred_x, pred_y)[-1]
    bx, by = block_origin(block)
    return last.qx - 4 * bx, last.qy - 4 * by, last.sad


def on_edge(qx, qy):
    return qx in (0, QMAX) or qy in (0, QMAX)


# Pictures

def texture(rng, scale=8, noise=6):
    cells = 64 // scale + 2
    grid = [[rng.randrange(256) for _ in range(cells)] for _ in range(cells)]
    window = []
    for y in range(64):
        gy, fy = divmod(y, scale)
        row = []
        for x in range(64):
            gx, fx = divmod(x, scale)
            mix = (grid[gy][gx] * (scale - fx) * (scale - fy) + grid[gy][gx + 1] * fx * (scale - fy)
                   + grid[gy + 1][gx] * (scale - fx) * fy + grid[gy + 1][gx + 1] * fx * fy)
            row.append(clamp(mix // (scale * scale) + rng.randint(-noise, noise), 0, 255))
        window.append(row)
    return window


def flat(value):
    return [[value] * 64 for _ in range(64)]


def tiled(rng, period_x, period_y, levels):
    tile = [[rng.choice(levels) for _ in range(period_x)] for _ in range(period_y)]
    return [[tile[y % period_y][x % period_x] for x in range(64)] for y in range(64)]


def patch(rng, window, qx, qy, noise=0):
    return [[clamp(sample(window, qx + 4 * i, qy + 4 * j) + rng.randint(-noise, noise), 0, 255)
             for i in range(8)] for j in range(8)]


def noise_block(rng):
    return [[rng.randrange(256) for _ in range(8)] for _ in range(8)]


def near_match(rng, window, block, pred_x, pred_y, spread=40, noise=3):
    """Reference taken from the window close to where the search will look."""
    bx, by = block_origin(block)
    qx = clamp(4 * clamp(bx + pred_x, 8, 48) + rng.randint(-spread, spread), 0, QMAX)
    qy = clamp(4 * clamp(by + pred_y, 8, 48) + rng.randint(-spread, spread), 0, QMAX)
    return patch(rng, window, qx, qy, noise)


# Case assembly and output

class Case:
    def __init__(self, name, title, salt):
        self.name = name
        self.title = title
        self.salt = salt
        self.windows = []

    def add(self, pixels, instructions):
        assert 1 <= len(instructions) <= 16
        self.windows.append((pixels, instructions))

    def natural_order(self):
        order = []
        for number, (_, instructions) in enumerate(self.windows):
            order += [("w", number, beat) for beat in range(128)]
            order += [("r", number, half) for _ in instructions for half in (0, 1)]
        return order

    # Each file starts with its entry count. Fill entries are {window, 3'b0, fill_ref, data}
    # in bus order, instructions {8'b0, window, instr_data}, results the model's result_data.
    def write(self, order=None):
        order = order or self.natural_order()
        refs = []
        instr_lines, result_lines = [], []
        tag = self.salt
        for number, (pixels, instructions) in enumerate(self.windows):
            for index, (block, pred_x, pred_y, ref) in enumerate(instructions):
                last = index == len(instructions) - 1
                tag = (tag + 37) & 255
                mv_x, mv_y, sad = search_block(pixels, ref, block, pred_x, pred_y)
                word = encode_instruction(block, pred_x, pred_y, last, tag)
                instr_lines.append("%016x" % (number << 48 | word))
                result_lines.append("%012x" % encode_result(mv_x, mv_y, sad, tag, block))
                refs.append((number, ref_beats(ref)))

        beats = [window_beats(pixels) for pixels, _ in self.windows]
        fill_lines = []
        next_window_beat = [0] * len(self.windows)
        ref_cursor = 0
        half_cursor = 0
        for kind, number, _ in order:
            if kind == "w":
                beat = next_window_beat[number]
                next_window_beat[number] += 1
                fill_lines.append("%02x0%064x" % (number, beats[number][beat]))
            else:
                owner, halves = refs[ref_cursor]
                assert owner == number
                fill_lines.append("%02x1%064x" % (number, halves[half_cursor]))
                half_cursor ^= 1
                ref_cursor += half_cursor == 0
        assert ref_cursor == len(refs) and all(n == 128 for n in next_window_beat)

        header = "// Generated by tests/gen_cases.py (python3 tests/gen_cases.py): %s\n" % self.title
        for suffix, lines in (("fill", fill_lines), ("instr", instr_lines), ("result", result_lines)):
            with open(os.path.join(OUT, "%s.%s.hex" % (self.name, suffix)), "w") as handle:
                handle.write(header)
                handle.write("%x\n" % len(lines))
                handle.write("\n".join(lines) + "\n")
        print("%-16s %2d windows %4d instructions %5d beats"
              % (self.name, len(self.windows), len(instr_lines), len(fill_lines)))


def streamed(rng, count_choices, pred_range=6, blocks=None):
    """One window of natural motion with the given instruction count."""
    pixels = texture(rng)
    count = rng.choice(count_choices)
    instructions = []
    for index in range(count):
        block = blocks[index] if blocks else rng.randrange(16)
        pred_x, pred_y = rng.randint(-pred_range, pred_range), rng.randint(-pred_range, pred_range)
        instructions.append((block, pred_x, pred_y, near_match(rng, pixels, block, pred_x, pred_y)))
    return pixels, instructions


def full_window(rng, pred_range=6):
    return streamed(rng, [16], pred_range, blocks=list(range(16)))


# Cases

def case_workload():
    rng = random.Random(101)
    case = Case("workload", "sustained workload, 7 windows of 16 blocks", 11)
    for _ in range(7):
        case.add(*full_window(rng))
    case.write()


def case_random():
    rng = random.Random(202)
    case = Case("random", "random predictors, 1 to 16 instructions, repeated blocks", 23)
    counts = [16, 1, 7, 12, 3, 16, 9, 2, 14, 5]
    for count in counts:
        pixels = texture(rng, scale=rng.choice([4, 8, 16]), noise=rng.randint(0, 20))
        instructions = []
        for _ in range(count):
            if instructions and rng.random() < 0.25:
                block, pred_x, pred_y, ref = rng.choice(instructions)
                if rng.random() < 0.5:
                    pred_x, pred_y = rng.randint(-32, 31), rng.randint(-32, 31)
            else:
                block = rng.randrange(16)
                pred_x, pred_y = rng.randint(-32, 31), rng.randint(-32, 31)
                if rng.random() < 0.2:
                    ref = noise_block(rng)
                else:
                    ref = near_match(rng, pixels, block, pred_x, pred_y, spread=48, noise=rng.randint(0, 8))
            instructions.append((block, pred_x, pred_y, ref))
        case.add(pixels, instructions)
    case.write()


def case_edges():
    rng = random.Random(303)
    case = Case("edges", "predictors beyond the step 1 clamp, one and sixteen instructions", 41)
    corners = [(-32, -32), (31, -32), (-32, 31), (31, 31)]
    group_corners = [0, 3, 12, 15]
    targets = [(0, 0), (QMAX, 0), (0, QMAX), (QMAX, QMAX), (1, 2), (QMAX - 1, QMAX - 2),
               (6, 110), (110, 6), (218, 110), (110, 218)]

    # every group corner with every predictor corner, references at the window edges; the
    # last one reads the top rows in its final step while window 2 waits for this buffer
    pixels = texture(rng, scale=8, noise=10)
    instructions = []
    for block in group_corners[::-1]:
        for pred_x, pred_y in corners[::-1]:
            qx, qy = rng.choice(targets)
            instructions.append((block, pred_x, pred_y, patch(rng, pixels, qx, qy, 2)))
    instructions[-1] = (0, -32, -32, patch(rng, pixels, 0, 0))
    case.add(pixels, instructions)

    pixels = texture(rng)
    case.add(pixels, [(0, -32, -32, patch(rng, pixels, 0, 0))])

    # predictors just beyond and just inside the step 1 clamp, both axes
    pixels = texture(rng, scale=4, noise=4)
    instructions = []
    for block, pred_x, pred_y in [(0, -9, 0), (0, -8, 0), (3, 9, 0), (3, 8, 0), (0, 0, -9), (12, 0, 9),
                                  (12, 0, 8), (15, 9, 9), (15, 31, -32), (5, -32, 31), (10, 31, 31),
                                  (6, -32, -32), (9, -25, 0), (14, 0, 17), (11, 17, 0), (1, 0, -25)]:
        bx, by = block_origin(block)
        qx = clamp(4 * (bx + pred_x) + rng.randint(-20, 20), 0, QMAX)
        qy = clamp(4 * (by + pred_y) + rng.randint(-20, 20), 0, QMAX)
        instructions.append((block, pred_x, pred_y, patch(rng, pixels, qx, qy, 1)))
    case.add(pixels, instructions)

    pixels = texture(rng)
    case.add(pixels, [(15, 31, 31, patch(rng, pixels, QMAX, QMAX))])

    # winners driven into each corner, so that later steps are centered on the edge
    pixels = texture(rng, scale=8, noise=3)
    instructions = []
    for index in range(16):
        block = group_corners[index % 4]
        pred_x, pred_y = corners[(index // 4 + index) % 4]
        qx = rng.choice([0, 1, 2, 3, 4, 5, QMAX - 5, QMAX - 2, QMAX])
        qy = rng.choice([0, 1, 2, 3, 4, 5, QMAX - 5, QMAX - 2, QMAX])
        instructions.append((block, pred_x, pred_y, patch(rng, pixels, qx, qy)))
    case.add(pixels, instructions)

    # full-scale pixels: the largest SAD (64 x 255) and rounding at both ends of the range
    zeros, full = [[0] * 8 for _ in range(8)], [[255] * 8 for _ in range(8)]
    case.add(flat(255), [(0, -32, -32, zeros), (15, 31, 31, zeros), (6, 3, -2, full)])
    case.add(flat(0), [(9, 0, 0, full), (3, 31, -32, zeros)])
    pixels = tiled(rng, 64, 64, [0, 255])
    instructions = []
    for block in range(16):
        pred_x, pred_y = rng.randint(-32, 31), rng.randint(-32, 31)
        if block % 2:
            ref = [[rng.choice([0, 255]) for _ in range(8)] for _ in range(8)]
        else:
            ref = near_match(rng, pixels, block, pred_x, pred_y, spread=30)
        instructions.append((block, pred_x, pred_y, ref))
    instructions[0] = (0, 31, 8, patch(rng, pixels, QMAX, 96))
    case.add(pixels, instructions)
    case.write()


# Mirrors of a window and its instructions, which move a match to the opposite edge

def mirror_x(pixels, instructions):
    return ([row[::-1] for row in pixels],
            [(block ^ 3, -pred_x, pred_y, [row[::-1] for row in ref])
             for block, pred_x, pred_y, ref in instructions])


def mirror_y(pixels, instructions):
    return pixels[::-1], [(block ^ 12, pred_x, -pred_y, ref[::-1]) for block, pred_x, pred_y, ref in instructions]


def transpose(pixels, instructions):
    def flip(rows):
        return [list(column) for column in zip(*rows)]
    return flip(pixels), [(4 * (block % 4) + block // 4, pred_y, pred_x, flip(ref))
                          for block, pred_x, pred_y, ref in instructions]


def edge_instruction(rng, pixels):
    """A block and predictor at the step 1 clamp, with a reference near the window's edge.

    A target beyond the edge takes the reference from wrapped pixels, so that an excluded
    candidate would match it better than any valid one."""
    near = [0, 0, 1, 2, 3, 4, 6, -1, -2, -3, -4, -5, -6]
    while True:
        sides = [rng.choice(["low", "high", "free"]) for _ in range(2)]
        if sides == ["free", "free"]:
            continue
        cells, predictors, targets = [], [], []
        for side in sides:
            if side == "free":
                cell = rng.randrange(4)
                predictor = rng.randint(-6, 6)
                centre = 4 * clamp(16 + 8 * cell + predictor, 8, 48)
                target = centre + rng.randint(-24, 24)
            elif side == "low":
                cell = rng.choice([0, 1])
                predictor = rng.randint(-31, 14 - 16 - 8 * cell)
                target = rng.choice(near)
            else:
                cell = rng.choice([2, 3])
                predictor = rng.randint(42 - 16 - 8 * cell, 31)
                target = QMAX - rng.choice(near)
            cells.append(cell)
            predictors.append(predictor)
            targets.append(target)
        block = cells[0] + 4 * cells[1]
        ref = patch(rng, pixels, targets[0], targets[1], rng.choice([0, 0, 1, 3]))
        steps = search_trace(pixels, ref, block, predictors[0], predictors[1])
        if any(on_edge(step.qx, step.qy) for step in steps[1:]):
            return (block, predictors[0], predictors[1], ref), steps


def case_window_edge():
    rng = random.Random(313)
    case = Case("window_edge", "matches on the window's edge, unclamped later steps", 47)

    # Every window row holds 4x at column x, so reference rows of 0, 4, ..., 28 match exactly
    # at x = 0, and rows of 1, 5, ..., 29 or 2, 6, ..., 30 a quarter or a half pixel inside it.
    ramp = [[4 * x for x in range(64)] for _ in range(64)]
    rows = [[[4 * i + phase for i in range(8)] for _ in range(8)] for phase in (0, 1, 2)]
    left = (ramp, [(0, -8, 0, rows[0]), (4, -20, 3, rows[0]), (9, -31, -7, rows[1]),
                   (13, -16, 31, rows[2]), (8, -24, 0, rows[0]), (3, -31, 0, rows[0])])
    for pixels, instructions in (left, mirror_x(*left), transpose(*left), mirror_y(*transpose(*left))):
        case.add(pixels, instructions)

    # textured windows with the search pushed to the edges
    edge_steps = lures = 0
    for _ in range(4):
        pixels = texture(rng, scale=rng.choice([4, 8]), noise=rng.randint(0, 6))
        instructions = []
        for _ in range(16):
            instruction, steps = edge_instruction(rng, pixels)
            instructions.append(instruction)
            edge_steps += sum(on_edge(step.qx, step.qy) for step in steps[1:])
            lures += sum(step.lures > 0 for step in steps[1:])
        case.add(pixels, instructions)
    print("%-16s %d winners of steps 2 to 4 on an edge, %d steps where an excluded candidate scored lower"
          % (case.name, edge_steps, lures))
    case.write()


def legal_merge(rng, case, split_chance):
    """Random bus order that keeps both ordering rules."""
    windows = [("w", n, b) for n in range(len(case.windows)) for b in range(128)]
    refs = [("r", n, h) for n, (_, ins) in enumerate(case.windows) for _ in ins for h in (0, 1)]
    order = []
    sent_beats = [0] * len(case.windows)
    ref_sent = [0] * len(case.windows)
    ref_total = [2 * len(ins) for _, ins in case.windows]
    w_index = r_index = 0
    while w_index < len(windows) or r_index < len(refs):
        window_ok = False
        if w_index < len(windows):
            number = windows[w_index][1]
            window_ok = number < 2 or ref_sent[number - 2] == ref_total[number - 2]
        ref_ok = r_index < len(refs) and sent_beats[refs[r_index][1]] == 128
        mid_block = r_index % 2 == 1
        if ref_ok and (not window_ok or (mid_block and rng.random() > split_chance)
                       or (not mid_block and rng.random() < 0.4)):
            order.append(refs[r_index])
            ref_sent[refs[r_index][1]] += 1
            r_index += 1
        else:
            assert window_ok
            order.append(windows[w_index])
            sent_beats[windows[w_index][1]] += 1
            w_index += 1
    return order


def case_order():
    rng = random.Random(404)
    case = Case("order", "fill beats and reference blocks interleaved within the ordering rules", 59)
    for count in [16, 5, 16, 3, 1, 16, 9]:
        case.add(*streamed(rng, [count]))
    case.write(legal_merge(rng, case, split_chance=0.05))


def case_together():
    rng = random.Random(505)
    case = Case("together", "two instructions a window, started together", 67)
    for blocks in [(0, 1), (5, 10), (15, 15), (3, 12), (6, 9)]:
        pixels = texture(rng)
        instructions = []
        for block in blocks:
            pred_x, pred_y = rng.randint(-10, 10), rng.randint(-10, 10)
            instructions.append((block, pred_x, pred_y, near_match(rng, pixels, block, pred_x, pred_y)))
        case.add(pixels, instructions)
    case.write()


def tied_candidates(rng, want):
    """Structured windows and references with equal lowest SADs at two or more steps."""
    found = []
    levels = [[0, 255], [10, 20, 30], [0, 64, 128, 192], [100, 101]]
    while len(found) < want:
        period_x, period_y = rng.choice([1, 2, 4, 8]), rng.choice([1, 2, 4, 8])
        pixels = tiled(rng, period_x, period_y, rng.choice(levels))
        block = rng.randrange(16)
        pred_x, pred_y = rng.randint(-12, 12), rng.randint(-12, 12)
        bx, by = block_origin(block)
        qx = clamp(4 * (bx + pred_x) + rng.randint(-24, 24), 0, QMAX)
        qy = clamp(4 * (by + pred_y) + rng.randint(-24, 24), 0, QMAX)
        ref = patch(rng, pixels, qx, qy)
        if rng.random() < 0.3:
            ref[rng.randrange(8)][rng.randrange(8)] ^= 0x40
        steps = search_trace(pixels, ref, block, pred_x, pred_y)
        tied = [step.rank for step in steps if step.ties > 1]
        if len(tied) >= 2 and any(rank != 0 for rank in tied):
            found.append((pixels, (block, pred_x, pred_y, ref)))
    return found


def copied_pair(rng, first, second):
    """Step 1 candidates made equal by copying one 8x8 patch onto the other."""
    pixels = texture(rng, noise=12)
    block = rng.randrange(16)
    pred_x, pred_y = rng.randint(-3, 3), rng.randint(-3, 3)
    bx, by = block_origin(block)
    cx, cy = clamp(bx + pred_x, 8, 48), clamp(by + pred_y, 8, 48)
    ax, ay = cx + 4 * first[0], cy + 4 * first[1]
    tx, ty = cx + 4 * second[0], cy + 4 * second[1]
    for j in range(8):
        for i in range(8):
            pixels[ty + j][tx + i] = pixels[ay + j][ax + i]
    ref = [[pixels[ay + j][ax + i] for i in range(8)] for j in range(8)]
    return pixels, (block, pred_x, pred_y, ref)


def case_ties():
    rng = random.Random(606)
    case = Case("ties", "flat blocks and tied candidates at several steps", 73)

    # flat: every SAD equal at every step, including centres at the step 1 clamp
    instructions = []
    for block, pred_x, pred_y in [(0, 0, 0), (5, -32, 31), (15, 31, 31), (10, 3, -4), (0, -32, -32),
                                  (3, 31, -32), (12, -5, 31), (7, 1, 1)]:
        instructions.append((block, pred_x, pred_y, [[40] * 8 for _ in range(8)]))
    case.add(flat(200), instructions)

    # step 1 pairs where rank, not raster order, decides, and equal-rank pairs
    pairs = [((-2, -2), (1, 1)), ((1, 1), (-2, -2)), ((-1, 0), (1, 0)), ((1, 0), (-1, 0)),
             ((0, -1), (-1, 1)), ((2, 2), (0, -2)), ((-2, 0), (0, 2)), ((2, -1), (-1, 2))]
    for start in (0, 4):
        group = [copied_pair(rng, a, b) for a, b in pairs[start:start + 4]]
        for pixels, instruction in group:
            case.add(pixels, [instruction])

    # structured windows with ties at later steps
    for pixels, instruction in tied_candidates(rng, 8):
        case.add(pixels, [instruction])
    case.write()


def case_reset_core():
    rng = random.Random(707)
    before = Case("reset_core_pre", "traffic cut short by a core reset", 83)
    for _ in range(4):
        before.add(*full_window(rng))
    before.write()
    after = Case("reset_core", "traffic after a core reset", 89)
    for count in [16, 6]:
        after.add(*streamed(rng, [count]))
    after.write()


def case_reset_cfg():
    rng = random.Random(808)
    case = Case("reset_cfg", "traffic across register-port resets", 97)
    for _ in range(4):
        case.add(*full_window(rng))
    case.write()


def case_enable():
    rng = random.Random(909)
    case = Case("enable", "traffic with the enable cleared and set", 103)

    # the first window's reference blocks all fit the buffer, so it loads before the enable
    case.add(*streamed(rng, [3]))
    for _ in range(2):
        case.add(*full_window(rng))
    case.write()


def case_drain():
    rng = random.Random(1010)
    case = Case("drain", "windows drained one at a time", 109)
    for count in [3, 16, 1, 7, 12, 2]:
        case.add(*streamed(rng, [count]))
    case.write()


def case_registers():
    rng = random.Random(1111)
    case = Case("registers", "light traffic for the register checks", 113)
    for count in [3, 3, 5]:
        case.add(*streamed(rng, [count]))
    case.write()


def main():
    os.makedirs(OUT, exist_ok=True)
    for build in (case_workload, case_random, case_edges, case_window_edge, case_order, case_together,
                  case_ties, case_reset_core, case_reset_cfg, case_enable, case_drain, case_registers):
        build()


if __name__ == "__main__":
    main()
