"""Cycle model of the two search slots, the window read port and the fill bus."""

import argparse
import math

import me_model

SLOTS = 2
BLOCKS_PER_WINDOW = 16
WINDOW_BEATS = 128
REF_BEATS = 2
REF_ENTRIES = 3

# The reference entry is held until the last row has left the difference
# stage, which is stage 4, so it frees four cycles after the last read.
REF_RELEASE = 4

# The result reaches the pins about 12 cycles after the last read, after the
# merge at stage 10, the result queue and the pin register. Only the drained
# fill order depends on it.
RESULT_LATENCY = 12

# Cycles from the last beat of a window or reference block to the first read
# of a search that waits for it
ISSUE_LATENCY = 1

ARBITERS = ("plan", "alternate")
FILL_ORDERS = ("natural", "drained", "ahead")


def step_reads(cand_rows):
    """Reads of each step, from the functional model's row addresses."""
    center = 4 * 28
    reads = []
    for step in range(len(me_model.STEPS)):
        reads.append(sum(len(me_model.step_rows(step, center, rows))
                         for rows in me_model.step_passes(step, cand_rows)))
    return tuple(reads)


class Slot:
    def __init__(self):
        self.search = None
        self.step = 0
        self.done = 0
        self.ready = 0
        self.last_read = None
        self.free_from = 0


class FillBus:
    """In-order fill bus: one beat a cycle, window then reference beats."""

    def __init__(self, windows, order):
        self.order = order
        # The ahead order sends window N+1 before the reference blocks of
        # window N, the earliest that the two fill rules allow.
        windows_first = [("window", window, WINDOW_BEATS) for window in range(windows)]
        refs = [[("ref", window * BLOCKS_PER_WINDOW + block, REF_BEATS)
                 for block in range(BLOCKS_PER_WINDOW)] for window in range(windows)]
        self.items = []
        for window in range(windows):
            if order == "ahead":
                if window == 0:
                    self.items += windows_first[:2]
                elif window + 1 < windows:
                    self.items.append(windows_first[window + 1])
            else:
                self.items.append(windows_first[window])
            self.items += refs[window]
        self.head = 0
        self.beat = 0
        self.window_complete = {}
        self.ref_loaded = {}
        self.buffer_free = [0, 0]
        self.entry_free = [0] * REF_ENTRIES
        self.window_drained = {}

    def step(self, t):
        if self.head == len(self.items):
            return
        kind, index, length = self.items[self.head]

        # Admission of an item's first beat
        if self.beat == 0:
            if kind == "window":
                if t < self.buffer_free[index % 2]:
                    return
                if self.order == "drained" and index > 0:
                    if t < self.window_drained.get(index - 1, math.inf):
                        return
                self.buffer_free[index % 2] = math.inf
            else:
                if t < self.entry_free[index % REF_ENTRIES]:
                    return
                self.entry_free[index % REF_ENTRIES] = math.inf

        self.beat += 1
        if self.beat == length:
            if kind == "window":
                self.window_complete[index] = t
            else:
                self.ref_loaded[index] = t
            self.head += 1
            self.beat = 0

    def startable(self, search, t):
        window = search // BLOCKS_PER_WINDOW
        return (self.window_complete.get(window, math.inf) + ISSUE_LATENCY <= t
                and self.ref_loaded.get(search, math.inf) + ISSUE_LATENCY <= t)


def simulate(cand_rows, loop, arbiter, offset=0, searches=200, fill=None):
    """Run the two slots until `searches` searches have issued their last read.

    With fill set to a FillBus the searches wait for their window and reference
    block; otherwise the supply of searches is unlimited. Slot 1 may start
    `offset` cycles after slot 0 to place the slots apart.
    """
    if arbiter not in ARBITERS:
        raise ValueError(f"unknown arbiter {arbiter}")
    reads = step_reads(cand_rows)
    slots = [Slot() for _ in range(SLOTS)]
    slots[1].free_from = offset
    next_search = 0
    finished = {}
    gaps = []
    last_grant = SLOTS - 1
    searches_per_window = {}
    t = 0

    while len(finished) < searches:

        # Issue in instruction order to a free slot
        for slot in slots:
            if (slot.search is None and t >= slot.free_from and next_search < searches
                    and (fill is None or fill.startable(next_search, t))):
                slot.search = next_search
                slot.step = 0
                slot.done = 0
                slot.ready = t
                next_search += 1

        # Read port arbitration
        requests = [i for i, slot in enumerate(slots)
                    if slot.search is not None and t >= slot.ready]
        if requests:
            if arbiter == "plan":
                grant = min(requests, key=lambda i: (slots[i].done != 0, slots[i].search))
            elif len(requests) == 1:
                grant = requests[0]
            else:
                grant = (last_grant + 1) % SLOTS
            last_grant = grant

            slot = slots[grant]
            if slot.done == 0 and slot.step > 0:
                gaps.append(t - slot.last_read)
            slot.done += 1
            if slot.done == reads[slot.step]:
                slot.last_read = t
                slot.step += 1
                slot.done = 0
                slot.ready = t + loop
                if slot.step == len(reads):
                    finished[slot.search] = (t, grant)
                    if fill is not None:
                        release(fill, slot.search, t, finished, searches_per_window)
                    slot.search = None
                    slot.free_from = t + 1

        if fill is not None:
            fill.step(t)
        t += 1

    return finished, gaps


def release(fill, search, t, finished, searches_per_window):
    """Free the reference entry and, after a window's last search, its buffer."""
    fill.entry_free[search % REF_ENTRIES] = t + REF_RELEASE
    window = search // BLOCKS_PER_WINDOW
    searches_per_window[window] = searches_per_window.get(window, 0) + 1
    if searches_per_window[window] == BLOCKS_PER_WINDOW:
        last = max(finished[window * BLOCKS_PER_WINDOW + k][0] for k in range(BLOCKS_PER_WINDOW))
        fill.buffer_free[window % 2] = last + 1
        fill.window_drained[window] = last + RESULT_LATENCY


def sustained(finished, skip):
    """Cycles per block after the first skip searches.

    Each slot's rate is taken between its own completions, because the two
    slots finish in pairs and a window across both would be off by a cycle.
    """
    blocks_per_cycle = 0.0
    for slot in range(SLOTS):
        times = sorted(t for search, (t, owner) in finished.items()
                       if owner == slot and search >= skip)
        blocks_per_cycle += (len(times) - 1) / (times[-1] - times[0])
    return 1 / blocks_per_cycle


def slot_rate(cand_rows, loop, arbiter, offset=0, searches=200):
    finished, gaps = simulate(cand_rows, loop, arbiter, offset, searches)
    return sustained(finished, searches // 5), max(gaps)


def apart_rate(cand_rows, loop, arbiter, searches=120):
    """Worst rate and turnaround over every start offset of slot 1 within a block."""
    worst_rate, worst_gap = 0.0, 0
    for offset in range(1, sum(step_reads(cand_rows)) + 1):
        rate, gap = slot_rate(cand_rows, loop, arbiter, offset, searches)
        worst_rate = max(worst_rate, rate)
        worst_gap = max(worst_gap, gap)
    return worst_rate, worst_gap


def fill_rate(cand_rows, loop, arbiter="plan", order="natural", windows=8):
    """Steady cycles per block from window 1 on, overall cycles per block, longest gap."""
    fill = FillBus(windows, order)
    searches = windows * BLOCKS_PER_WINDOW
    finished, gaps = simulate(cand_rows, loop, arbiter, 0, searches, fill)
    window_end = [max(finished[w * BLOCKS_PER_WINDOW + k][0] for k in range(BLOCKS_PER_WINDOW))
                  for w in range(windows)]
    steady = (window_end[-1] - window_end[0]) / ((windows - 1) * BLOCKS_PER_WINDOW)
    overall = (window_end[-1] + 1) / searches
    return steady, overall, max(gaps)


def predicted_alternate(cand_rows, loop):
    return sum(step_reads(cand_rows)) + 1.5 * (loop - 2)


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def report(loops):
    slot_rows = []
    fill_rows = []
    for cand_rows in (5, 3):
        for loop in loops:
            row = [str(cand_rows), str(loop)]
            for arbiter in ARBITERS:
                together = slot_rate(cand_rows, loop, arbiter)
                apart = apart_rate(cand_rows, loop, arbiter)
                row += [f"{together[0]:.1f}", str(together[1]),
                        f"{apart[0]:.1f}", str(apart[1])]
            row.append(f"{predicted_alternate(cand_rows, loop):.1f}")
            slot_rows.append(row)

            row = [str(cand_rows), str(loop)]
            for order in FILL_ORDERS:
                steady, overall, gap = fill_rate(cand_rows, loop, "plan", order)
                row += [f"{steady:.1f}", f"{overall:.1f}", str(gap)]
            fill_rows.append(row)

    slot_header = ["rows", "L",
                   "plan, together", "gap", "plan, apart", "gap",
                   "alternate, together", "gap", "alternate, apart", "gap",
                   "reads + 1.5 (L - 2)"]
    fill_header = ["rows", "L"]
    for order in FILL_ORDERS:
        fill_header += [f"{order}, steady", f"{order}, overall", "gap"]
    return rst_table(slot_header, slot_rows), rst_table(fill_header, fill_rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--loops", type=int, nargs="+", default=list(range(11, 16)))
    arguments = parser.parse_args()
    slot_table, fill_table = report(arguments.loops)
    print(slot_table)
    print()
    print(fill_table)


if __name__ == "__main__":
    main()
