#!/usr/bin/env python3
"""Cycle model of the R = 2 schedule attempts, with the factor computed once a slot."""

import argparse
import bisect
from dataclasses import dataclass, field, replace

from schedule import (BAND, CODES, FIELD_CHIPS, FIELD_SYMBOLS, FIFO_DEPTH, FRAMINGS,
                      FREE_AFTER_GENERATOR, INPUT_ROWS, LANE_READY, RESPONSE_BEATS, SYMBOLS,
                      Z_BASE, Timing, backsub_rows, field_pass, generator_passes, schur_passes)

BOUND = 48000
SLOT_PERIOD = 52734
VECTOR_WORDS = FIELD_SYMBOLS
GENERATOR_WORDS = 512
ATTEMPTS = ("forward", "reload", "replay", "replay-follow")

# Chip times are rounded up to whole cycles, so two slots in the same state
# can end one cycle apart.
ROUNDING = 1


# MAC jobs, each ending with the back-substitution's pipeline

def window_cycles(timing):
    """One window of the matched filter b = T^H x: 16 sums of 31 products."""
    return CODES * (INPUT_ROWS + timing.backsub_row_cycles)


def forward_rows(timing):
    """Start of each row of R^H z = b in reading order (i upward), and the total."""
    starts = {}
    now = 0
    for index in range(FIELD_SYMBOLS):
        block, code = divmod(index, CODES)
        terms = code + (CODES if block > 0 else 0)
        starts[index] = now
        now += terms + timing.backsub_row_cycles
    return starts, now + timing.backsub_latency


def block_solve_cycles(timing):
    """y_n = R00^-H b_n for all 22 blocks, 16 rows of j terms each."""
    per_block = sum(code + timing.backsub_row_cycles for code in range(CODES))
    return SYMBOLS * per_block + timing.backsub_latency


def matched_filter(timing, start, response_done, chips):
    """Windows in order, each once its last chip is written and the response is in."""
    now = start
    for window in range(SYMBOLS):
        ready = max(response_done, chips[CODES * window + INPUT_ROWS - 1] + 1)
        now = max(now, ready) + window_cycles(timing)
    return now + timing.backsub_latency


def copy_cycles(timing, words):
    """A macro-to-macro copy, one word a cycle, then the engine's flush."""
    return words + timing.flush


# vector-only passes on the array, counted as the pass engine counts a field's pass

def vector_walk(timing, old_lengths, new_lengths):
    """Read-back of one pass's vector rows and load of the next's, cell by cell.

    Both go through the burst macro's one port, so a position that is read
    back and loaded takes two cycles. With the early start the next stream
    begins once the last cell has no more than 24 (R - 1) cycles left.
    """
    now = 0
    for cell in range(timing.cells):
        now = max(now, timing.cell_latency * cell)
        old = old_lengths[cell] if cell < len(old_lengths) else 0
        new = new_lengths[cell] if cell < len(new_lengths) else 0
        costs = [2 if position < min(old, new) else 1 for position in range(max(old, new, 1))]
        if timing.schedule == "early" and cell == timing.cells - 1:
            costs = walk_before_handover(timing, costs)
        now += sum(costs)
    return now


def walk_before_handover(timing, costs):
    """Positions of the last cell's walk that pass before the next stream starts."""
    for position in range(len(costs)):
        if sum(costs[position + 1:]) <= timing.cell_latency * (timing.cells - 1):
            return costs[:position + 1]
    return costs


def replay_generator(timing):
    """Field 2's generator with the stored rotations: vector parts only."""
    passes = generator_passes(timing.cells)
    now = 0
    for index, rows in enumerate(passes):
        load = SYMBOLS * len(rows) + (timing.cells - len(rows))
        if timing.schedule == "early" and len(rows) == timing.cells:
            load -= SYMBOLS - 1
        stream = CODES * SYMBOLS
        drain = timing.drain if index >= len(passes) - 2 else timing.cell_free
        now += 1 + load + stream + drain
    return now


def replay_schur(timing):
    """Field 2's Schur steps with the stored rotations.

    Returns the offset at which each pass's stream has left the array, step
    by step, and the end of the last read-back.
    """
    passes = [(step, pivots) for step in range(1, timing.depth) for pivots in schur_passes(timing.cells)]
    stream_ends = [[] for _ in range(1, timing.depth)]
    now = 0
    for index, (step, pivots) in enumerate(passes):
        length = SYMBOLS - step
        held = length * len(pivots) + (timing.cells - len(pivots))
        if index == 0:
            load = held
            if timing.schedule == "early" and len(pivots) == timing.cells:
                load -= length - 1
            now += 1 + load

        now += CODES * length + timing.cell_free
        stream_ends[step - 1].append(now)

        if index == len(passes) - 1:
            now += held + timing.flush
        else:
            following_step, following = passes[index + 1]
            now += vector_walk(timing, [length] * len(pivots),
                               [SYMBOLS - following_step] * len(following))
    return stream_ends, now


# slot bookkeeping

@dataclass
class Slot:
    last_chip: int
    deadline: int
    response_done: int
    field_done: list
    fifo_peak: int
    chip_wait: int
    dropped: bool
    times: dict = field(default_factory=dict)
    word_free: list = field(default_factory=list)
    last_symbol: int = 0
    stall: dict = field(default_factory=dict)
    resp_ready: int = 0
    rotation_wait: int = 0
    port_use: dict = field(default_factory=dict)

    @property
    def latency(self):
        return self.last_symbol - self.last_chip

    @property
    def late(self):
        """Cycles by which the factor pass starts after the response deadline."""
        return self.times["factor pass start"] - self.deadline


@dataclass
class Resources:
    array: int = 0
    mac: int = 0
    factor: int = 0
    response: int = 0
    gen_b: int = 0
    array_busy: int = 0
    mac_busy: int = 0
    plan: list = None
    slots: int = 0
    occupancy: object = field(default_factory=lambda: Occupancy())


def receive(timing, number, previous, crossing=False):
    """Burst writer and FIFO: each chip waits until its word holds no live data.

    With crossing, a read frees its entry for a chip only once it has reached
    the write side through the rx_clk synchronizer, as in schedule.py.
    """
    field_start, slot_chips = FRAMINGS[timing.framing]
    field_done = []
    written_fields = []
    fifo_peak = 0
    chip_wait = 0
    dropped = False
    for field_index in range(2):
        written = []
        for word in range(FIELD_CHIPS):
            arrival = timing.chip_time(number * slot_chips + field_start[field_index] + word)
            free = previous.word_free[field_index](word) if previous else 0
            seen = arrival - timing.fifo_crossing if crossing else arrival
            waiting = len(written) - bisect.bisect_right(written, seen)
            fifo_peak = max(fifo_peak, waiting)
            if waiting >= FIFO_DEPTH:
                dropped = True
            write = max(arrival, free, written[-1] + 1 if written else 0)
            written.append(write)
            chip_wait = max(chip_wait, write - arrival)
        field_done.append(written[-1])
        written_fields.append(written)
    return field_done, written_fields, fifo_peak, chip_wait, dropped


# attempts

def factor_pass_start(slot, resources, pass_cycles):
    # the factor pass first writes a factor macro in its last generator pass
    return max(slot.field_done[0], slot.response_done, resources.array,
               resources.factor - min(pass_cycles.factor_need))


def run_forward(timing, pass_cycles, slot, resources, chips):
    """Field 2's z from b = T^H x and R^H z = b, both on the MAC."""
    _, backsub = backsub_rows(timing)
    forward, forward_total = forward_rows(timing)
    move = copy_cycles(timing, VECTOR_WORDS)
    times = slot.times

    # matched filter while the factor pass runs
    mac_start = max(resources.mac, slot.response_done)
    times["matched filter done"] = matched_filter(timing, mac_start, slot.response_done, chips[1])

    # factor pass, y_A moved to u_resp once V is dead
    start = factor_pass_start(slot, resources, pass_cycles)
    generator_done = start + pass_cycles.generator
    copies_done = max(generator_done, resources.gen_b) + pass_cycles.copies
    step_one = copies_done + pass_cycles.steps[0]
    move_done = max(step_one, times["matched filter done"]) + move
    pass_done = move_done + sum(pass_cycles.steps[1:])
    times.update({"factor pass start": start, "generator done": generator_done,
                  "y_A moved to u_resp": move_done, "factor pass done": pass_done})

    # back-substitution 1, forward substitution 2, back-substitution 2
    backsub_one = max(pass_done, times["matched filter done"])
    forward_start = backsub_one + backsub
    backsub_two = forward_start + forward_total
    done = backsub_two + backsub
    times.update({"forward substitution start": forward_start,
                  "back-substitution 2 start": backsub_two, "last result": done})

    slot.word_free = [
        lambda word: generator_done if word < FREE_AFTER_GENERATOR else move_done,
        lambda word: forward_start + forward[word] if word < FIELD_SYMBOLS else times["matched filter done"],
    ]
    resources.array_busy = pass_cycles.total + move
    resources.mac_busy = (SYMBOLS * window_cycles(timing) + timing.backsub_latency
                          + 2 * backsub + forward_total)
    resources.array = pass_done
    resources.mac = done
    resources.factor = done
    resources.response = forward_start
    resources.gen_b = done
    return done


def run_reload(timing, pass_cycles, slot, resources, chips):
    """Field 2's y from V and R00 on the MAC, then a second pass of Schur steps only."""
    rows, backsub = backsub_rows(timing)
    move = copy_cycles(timing, VECTOR_WORDS)
    times = slot.times

    start = factor_pass_start(slot, resources, pass_cycles)
    generator_done = start + pass_cycles.generator

    # y of field 2 while the factor pass runs
    mac_start = max(resources.mac, slot.response_done)
    times["matched filter done"] = matched_filter(timing, mac_start, slot.response_done, chips[1])
    solved = max(times["matched filter done"], generator_done) + block_solve_cycles(timing)

    # factor pass
    copies_done = generator_done + pass_cycles.copies
    step_one = copies_done + pass_cycles.steps[0]
    move_done = max(step_one, times["matched filter done"]) + move
    pass_done = move_done + sum(pass_cycles.steps[1:])

    # generators from u_factor0, y turned to z order, Schur steps again
    reload = max(copy_cycles(timing, GENERATOR_WORDS), 2 * move)
    reload_done = max(pass_done, solved) + reload
    second_done = reload_done + sum(pass_cycles.steps)
    times.update({"factor pass start": start, "generator done": generator_done,
                  "field 2 y solved": solved, "y_A moved to u_resp": move_done,
                  "factor pass done": pass_done, "generators reloaded": reload_done,
                  "second pass done": second_done})

    backsub_one = max(pass_done, solved)
    backsub_two = max(backsub_one + backsub, second_done)
    done = backsub_two + backsub
    times.update({"back-substitution 2 start": backsub_two, "last result": done})

    slot.word_free = [
        lambda word: generator_done if word < FREE_AFTER_GENERATOR else move_done,
        lambda word: reload_done if word < FREE_AFTER_GENERATOR else backsub_two + rows[Z_BASE - word],
    ]
    resources.array_busy = pass_cycles.total + move + reload + sum(pass_cycles.steps)
    resources.mac_busy = (SYMBOLS * window_cycles(timing) + timing.backsub_latency
                          + block_solve_cycles(timing) + 2 * backsub)
    resources.array = second_done
    resources.mac = done
    resources.factor = done
    resources.response = backsub_one + backsub
    return done


def run_replay(timing, pass_cycles, slot, resources, chips):
    """Every rotation of the factor pass is stored and replayed on field 2's vector."""
    rows, backsub = backsub_rows(timing)
    move = copy_cycles(timing, VECTOR_WORDS)
    generator_replay = replay_generator(timing)
    stream_ends, schur_replay = replay_schur(timing)
    times = slot.times

    # factor pass generator, y_A of field 1 to u_resp
    start = factor_pass_start(slot, resources, pass_cycles)
    generator_done = start + pass_cycles.generator
    moved = generator_done + move

    # field 2's generator, then the Schur steps of both
    replayed = max(moved, slot.field_done[1]) + generator_replay
    copies_done = replayed + pass_cycles.copies
    pass_done = copies_done + sum(pass_cycles.steps)
    step_ends = [[pass_done + end for end in ends] for ends in stream_ends]
    replay_done = pass_done + schur_replay
    times.update({"factor pass start": start, "generator done": generator_done,
                  "field 2 generator replayed": replayed, "factor pass done": pass_done,
                  "Schur replay done": replay_done})

    backsub_one = max(resources.mac, pass_done)
    backsub_two = max(backsub_one + backsub, replay_done)
    done = backsub_two + backsub
    times.update({"back-substitution 2 start": backsub_two, "last result": done})

    # step 1's rotations sit in u_burst2 words 0 to 159, one pass's worth after another
    per_pass = timing.cells * CODES
    slot.word_free = [
        lambda word: generator_done,
        lambda word: (step_ends[0][word // per_pass] if word < FREE_AFTER_GENERATOR
                      else backsub_two + rows[Z_BASE - word]),
    ]
    resources.array_busy = pass_cycles.total + move + generator_replay + schur_replay
    resources.mac_busy = 2 * backsub
    resources.array = replay_done
    resources.mac = done
    resources.factor = done
    resources.response = max(backsub_one + backsub, step_ends[1][-1])
    return done


# replay on the follow engine

MACROS = ("u_resp", "u_gen_a", "u_gen_b", "u_z", "u_burst1", "u_burst2",
          "u_factor0", "u_factor1", "u_factor2", "u_factor3")
WORDS = 512
ENTRY = 3  # stream read to cell 0
# Free triangle words (32 j + c, c < j) in the RTL's order: rows j and 16 - j
# together, then row 8.
TRIANGLE = [word for pair in range(7)
            for word in ([32 * (pair + 1) + column for column in range(pair + 1)]
                         + [32 * (15 - pair) + column for column in range(15 - pair)])]
TRIANGLE += [32 * 8 + column for column in range(8)]
UPPER = [word for word in range(WORDS) if word not in set(TRIANGLE)]
STEP_ROTATIONS = CODES * CODES

# Gate before the R = 2 replay goes to RTL. Slots must be sustained, and both
# 48,000 less the largest latency and 52,734 less the array's work a slot must
# exceed the allowance below: the follow engine's model-to-RTL difference at
# R = 2 (89 cycles a field's pass), scaled by the array's work a slot in field
# passes, plus the RTL costs that the model leaves out.
RTL_DIFFERENCE = 89
FOLLOW_PASS_R2 = 33357
UNMODELLED = {
    "rotation read issue, one cycle a replay pass": None,
    "port meetings of the burst writer and a copy, 6 a copy, three copies": 18,
    "a flush at each of the three new phase changes": 3 * 7,
    "back-substitution, model to testbench": 8,
    "rotation writes, buffered two deep": 0,
    "AXI4-Lite traffic": 0,
}


def gate_allowance(timing, array_busy):
    costs = dict(UNMODELLED)
    passes = len(generator_passes(timing.cells)) + (timing.depth - 1) * len(schur_passes(timing.cells))
    costs["rotation read issue, one cycle a replay pass"] = passes
    scaled = -(-RTL_DIFFERENCE * array_busy // FOLLOW_PASS_R2)
    return scaled + sum(costs.values()), scaled, costs


class OccupancyError(Exception):
    pass


class Occupancy:
    """Owners of every macro word over time; two owners of one word at once raise."""

    def __init__(self):
        self.uses = {macro: [[] for _ in range(WORDS)] for macro in MACROS}

    def claim(self, macro, words, owner, start, end):
        for word in words:
            self.claim_word(macro, word, owner, start, end)

    def claim_word(self, macro, word, owner, start, end):
        if end < start:
            raise OccupancyError(f"{macro} word {word}: {owner} ends at {end} before it starts at {start}")
        self.uses[macro][word].append((start, end, owner))

    def check(self):
        for macro, table in self.uses.items():
            for word, uses in enumerate(table):
                uses.sort(key=lambda use: (use[0], use[1]))
                last_end, last_owner = None, None
                for start, end, owner in uses:
                    if last_end is not None and start < last_end and start < end:
                        raise OccupancyError(f"{macro} word {word}: {last_owner} until {last_end}, "
                                             f"{owner} from {start}")
                    if last_end is None or end > last_end:
                        last_end, last_owner = end, owner
        return True


def rotation_plan(depth):
    """Homes of the Schur rotations: (step, macro, words), filled pivot by pivot, row by row."""
    if depth == 4:
        return [(1, "u_factor2", TRIANGLE[:96]), (1, "u_resp", list(range(160))),
                (2, "u_factor2", TRIANGLE[96:]), (2, "u_factor1", TRIANGLE),
                (2, "u_factor0", TRIANGLE[:112]),
                (3, "u_gen_a", TRIANGLE), (3, "u_burst1", list(range(FIELD_CHIPS, FIELD_CHIPS + 136)))]
    return [(step, "u_factor3", list(range(STEP_ROTATIONS * (step - 1), STEP_ROTATIONS * step)))
            for step in range(1, depth)]


def rotation_homes(depth, plan=None):
    """(step, held row, streamed row) to (macro, word); step 0 is the generator."""
    homes = {}
    for row in range(INPUT_ROWS):
        for pivot in range(CODES):
            homes[(0, row, pivot)] = ("u_gen_b", CODES * row + pivot)
    for step in range(1, depth):
        slots = [(macro, word) for home_step, macro, words in (plan or rotation_plan(depth))
                 if home_step == step for word in words]
        if len(slots) != STEP_ROTATIONS:
            raise OccupancyError(f"step {step} has {len(slots)} rotation words for {STEP_ROTATIONS} rotations")
        for index, home in enumerate(slots):
            homes[(step, index // CODES, index % CODES)] = home
    return homes


@dataclass
class ReplayPass:
    step: int
    held: list
    length: int
    stream: int
    walk: list
    source: str


def vector_lane(timing, ready, old, new):
    """Start and end of the vector lane on each cell, entries read back (old) and loaded (new)."""
    walk = []
    free = 0
    for cell in range(timing.cells):
        cost = 2 * min(old[cell], new[cell]) + abs(old[cell] - new[cell]) or 1
        start = max(ready + timing.cell_latency * cell, free)
        if cell and old[cell - 1] > new[cell - 1] and new[cell]:
            start = max(start, free + 3)
        free = start + cost
        walk.append((start, free))
    return walk


def follow_generator_replay(timing, delays=None):
    """Field 2's generator on stored rotations: vector parts only, lanes as in lane_pass.

    The lanes only load here, so the stream starts once every cell's loads
    stay a position ahead of the stream's reads and end before its first
    write-back in the cell.
    """
    delays = delays or {}
    cells = timing.cells
    groups = generator_passes(cells)
    passes = []
    stream_end = None
    for index, rows in enumerate(groups):
        if stream_end is None:
            ready = 1
        elif index == len(groups) - 1:
            ready = stream_end + timing.drain + 1
        else:
            ready = stream_end + LANE_READY + 1
        new = [SYMBOLS if cell < len(rows) else 0 for cell in range(cells)]
        walk = vector_lane(timing, ready, [0] * cells, new)
        stream = 0
        for cell, (start, end) in enumerate(walk):
            reach = ENTRY + timing.cell_latency * cell
            stream = max(stream, start + timing.read_latency + 1 - reach,
                         end + timing.read_latency - (reach + timing.cell_latency - 1))
        stream += delays.get(index, 0)
        passes.append(ReplayPass(0, rows, SYMBOLS, stream, walk, "u_z"))
        stream_end = stream + CODES * SYMBOLS
    return passes, stream_end + timing.drain, []


def follow_schur_replay(timing, delays=None):
    """Field 2's Schur steps on stored rotations, lanes and stream start as in lane_pass.

    The first stream reads y_B from the y_A copy in u_burst2, on the port
    that the lane loads from, so it starts only once the lane is done.
    """
    delays = delays or {}
    cells = timing.cells
    groups = [(step, pivots) for step in range(1, timing.depth) for pivots in schur_passes(cells)]
    passes = []
    if not groups:
        return passes, 0, []
    old = [0] * cells
    stream_end = None
    for index, (step, pivots) in enumerate(groups):
        ready = 1 if stream_end is None else stream_end + LANE_READY
        new = [SYMBOLS - step if cell < len(pivots) else 0 for cell in range(cells)]
        walk = vector_lane(timing, ready, old, new)
        if index == 0:
            stream, source = max(end for _, end in walk), "u_burst2"
        else:
            start, end = walk[-1]
            stream, source = max(start, end - timing.cell_latency * (cells - 1)), "u_z"
        stream += delays.get(index, 0)
        passes.append(ReplayPass(step, pivots, SYMBOLS - step, stream, walk, source))
        stream_end = stream + CODES * (SYMBOLS - step)
        old = new
    final = vector_lane(timing, stream_end + LANE_READY, old, [0] * cells)
    end = max(end for _, end in final) + timing.unload_latency + timing.write_latency + timing.flush
    return passes, end, final


def lane_busy(offset, passes, final):
    """Cycles in which a replay holds u_burst2's port: lane walks and a stream read there."""
    cycles = set()
    for replay_pass in passes:
        for start, end in replay_pass.walk:
            cycles.update(range(offset + start, offset + end))
        if replay_pass.source == "u_burst2":
            begin = offset + replay_pass.stream
            cycles.update(range(begin, begin + CODES * replay_pass.length))
    for start, end in final:
        cycles.update(range(offset + start, offset + end))
    return cycles


def read_rotations(timing, offset, passes, homes, busy):
    """One rotation read path; each cell's input holds two rotations.

    A read may issue once the cell's previous row has taken its rotation, and
    its data must reach the cell as the row's first element does. Reads go
    earliest deadline first, on cycles when their macro's port is free.
    Returns each rotation's read cycle and the lateness of each pass.
    """
    requests = []
    opened = [offset] * timing.cells
    for index, replay_pass in enumerate(passes):
        for row in range(CODES):
            for cell, held in enumerate(replay_pass.held):
                enter = (offset + replay_pass.stream + row * replay_pass.length + ENTRY
                         + timing.cell_latency * cell)
                key = (replay_pass.step, held, row)
                requests.append((enter - timing.read_latency, opened[cell], index, key))
                opened[cell] = enter - timing.read_latency + 1
    requests.sort()
    taken = set()
    reads = {}
    late = {}
    for deadline, opening, index, key in requests:
        macro, _ = homes[key]
        cycle = opening
        while cycle in taken or cycle in busy.get(macro, ()):
            cycle += 1
        taken.add(cycle)
        reads[key] = cycle
        if cycle > deadline:
            late[index] = max(late.get(index, 0), cycle - deadline)
    return reads, late


def replay_phase(timing, build, offset, homes, busy_of):
    """Passes of one replay, each stream held back until its rotations can come."""
    delays = {}
    for _ in range(64):
        passes, total, final = build(timing, delays)
        busy = busy_of(lane_busy(offset, passes, final))
        reads, late = read_rotations(timing, offset, passes, homes, busy)
        if not late:
            return passes, total, reads, sum(delays.values())
        first = min(late)
        delays[first] = delays.get(first, 0) + late[first]
    raise RuntimeError("rotation reads never settle")


def backsub_busy(timing, start, rows):
    """Port cycles that one back-substitution takes from each factor macro and its z macro."""
    busy = {}
    bounds = {}
    for index, offset in rows.items():
        macro = f"u_factor{min(index // CODES, timing.depth - 1)}"
        low, high = bounds.get(macro, (offset, offset))
        bounds[macro] = (min(low, offset), max(high, offset + BAND))
    for macro, (low, high) in bounds.items():
        busy[macro] = set(range(start + low, start + high))
    busy["z"] = {start + offset for offset in rows.values()}
    return busy


def run_replay_follow(timing, pass_cycles, slot, resources, chips):
    """Attempt 3 on the follow engine: one factor pass, field 2 replayed, with a word plan."""
    rows, backsub = backsub_rows(timing)
    move = copy_cycles(timing, VECTOR_WORDS)
    homes = rotation_homes(timing.depth, resources.plan)
    times = slot.times
    number = resources.slots
    resources.slots += 1

    # factor pass generator, then field 1's y to u_resp
    start = factor_pass_start(slot, resources, pass_cycles)
    generator_done = start + pass_cycles.generator
    moved = generator_done + move

    # field 2's generator on the stored rotations
    replay_start = max(moved, slot.field_done[1])
    generator_passes_, generator_replay, generator_reads, generator_wait = replay_phase(
        timing, follow_generator_replay, replay_start, homes, lambda lane: {"u_burst2": lane})
    replayed = replay_start + generator_replay

    # copies and the factor pass's Schur steps
    copies_done = replayed + pass_cycles.copies
    step_begin = [copies_done + sum(pass_cycles.steps[:step]) for step in range(len(pass_cycles.steps))]
    pass_done = copies_done + sum(pass_cycles.steps)

    # back-substitution 1 runs while field 2's Schur steps replay
    backsub_one = max(resources.mac, pass_done, slot.field_done[1]) + slot.stall.get(1, 0)
    first_busy = backsub_busy(timing, backsub_one, rows)

    def schur_busy(lane):
        busy = {macro: cycles for macro, cycles in first_busy.items() if macro.startswith("u_factor")}
        busy["u_resp"] = first_busy["z"]
        busy["u_burst2"] = lane
        return busy

    schur_passes_, schur_replay, schur_reads, schur_wait = replay_phase(
        timing, follow_schur_replay, pass_done, homes, schur_busy)
    replay_done = pass_done + schur_replay
    backsub_two = max(backsub_one + backsub, replay_done) + slot.stall.get(2, 0)
    done = backsub_two + backsub

    resp_reads = [cycle for key, cycle in schur_reads.items() if homes[key][0] == "u_resp"]
    resp_free = max([backsub_one + rows[0] + timing.z_free_delay] + [cycle + 1 for cycle in resp_reads])
    times.update({"factor pass start": start, "generator done": generator_done,
                  "y_A moved to u_resp": moved, "field 2 generator replayed": replayed,
                  "factor pass done": pass_done, "back-substitution 1 start": backsub_one,
                  "Schur replay done": replay_done, "back-substitution 2 start": backsub_two,
                  "u_resp free": resp_free, "last result": done})
    slot.rotation_wait = generator_wait + schur_wait
    slot.port_use = {"back-substitution 1": first_busy,
                     "rotation reads": [(homes[key][0], cycle) for key, cycle in schur_reads.items()]}

    slot.word_free = [
        lambda word: generator_done,
        lambda word: (replayed if word < FREE_AFTER_GENERATOR
                      else backsub_two + rows[Z_BASE - word] + timing.z_free_delay),
    ]

    # word owners
    occupancy = resources.occupancy
    for field_index, macro, free in ((0, "u_burst1", generator_done), (1, "u_burst2", replayed)):
        for word, written in enumerate(chips[field_index]):
            occupancy.claim_word(macro, word, f"slot {number} field {field_index + 1} chip", written, free)
    occupancy.claim("u_resp", range(RESPONSE_BEATS), f"slot {number} response",
                    slot.response_done - RESPONSE_BEATS, generator_done)
    occupancy.claim("u_gen_a", UPPER, f"slot {number} A", start, pass_done)
    occupancy.claim("u_z", range(VECTOR_WORDS), f"slot {number} field 1 y", start, moved)
    occupancy.claim("u_z", range(VECTOR_WORDS), f"slot {number} field 2 y", replay_start, copies_done)
    occupancy.claim("u_gen_b", range(WORDS), f"slot {number} B", replayed, pass_done)
    occupancy.claim("u_z", range(VECTOR_WORDS), f"slot {number} field 1 y_B", copies_done, pass_done)
    occupancy.claim("u_z", range(VECTOR_WORDS), f"slot {number} field 2 y_B", pass_done, replay_done)
    for index in range(FIELD_SYMBOLS):
        occupancy.claim_word("u_resp", Z_BASE - index, f"slot {number} field 1 y_A", generator_done,
                             backsub_one + rows[index] + timing.z_free_delay)
        occupancy.claim_word("u_burst2", Z_BASE - index, f"slot {number} field 2 y_A", replayed,
                             backsub_two + rows[index] + timing.z_free_delay)
    release = [max(offset + BAND for index, offset in rows.items()
                   if min(index // CODES, timing.depth - 1) == macro) for macro in range(timing.depth)]
    for macro in range(timing.depth):
        written = start + pass_cycles.factor_need[0] if macro == 0 else step_begin[macro - 1]
        occupancy.claim(f"u_factor{macro}", UPPER, f"slot {number} R_{macro}", written,
                        backsub_two + release[macro])
    for key, cycle in list(generator_reads.items()) + list(schur_reads.items()):
        macro, word = homes[key]
        step = key[0]
        written = start if step == 0 else step_begin[step - 1]
        occupancy.claim_word(macro, word, f"slot {number} rotations of step {step}", written, cycle + 1)

    resources.array_busy = pass_cycles.total + move + generator_replay + schur_replay
    resources.mac_busy = 2 * backsub
    resources.array = replay_done
    resources.mac = done
    resources.factor = done
    resources.response = resp_free
    return done


RUNNERS = {"forward": run_forward, "reload": run_reload, "replay": run_replay,
           "replay-follow": run_replay_follow}


def factor_pass(timing, growth=0):
    """The engine's field pass, optionally lengthened in its last Schur step."""
    cycles = field_pass(timing)
    if cycles.steps:
        cycles.steps = cycles.steps[:-1] + [cycles.steps[-1] + growth]
    else:
        cycles.generator += growth
    return cycles


def run_slots(attempt, timing, count, growth=0, late=0, stall=None, plan=None):
    """Slots back to back. late delays every response past its deadline, or
    each slot's by its own entry where it is a list, and stall maps (slot,
    field) to the cycles that sym_tready is low at the start of that field's
    symbols. A dropped slot takes its response and the next slot goes on."""
    follow = attempt == "replay-follow"
    if follow:
        timing = replace(timing, schedule="follow")
    field_start, slot_chips = FRAMINGS[timing.framing]
    pass_cycles = factor_pass(timing, growth)
    resources = Resources(plan=plan)
    slots = []
    previous = None
    for number in range(count):
        field_done, chips, fifo_peak, chip_wait, dropped = receive(timing, number, previous, crossing=follow)

        # the response port waits while u_resp still holds live data
        deadline = timing.chip_time(number * slot_chips + field_start[1]) + timing.response_delay
        lateness = late[number] if isinstance(late, (list, tuple)) else late
        response_done = max(deadline + lateness, resources.response + RESPONSE_BEATS + 1)
        last_chip = timing.chip_time(number * slot_chips + field_start[1] + FIELD_CHIPS - 1)

        slot = Slot(last_chip, deadline, response_done, field_done, fifo_peak, chip_wait, dropped)
        slot.resp_ready = resources.response
        slot.stall = {field_index: cycles for (stalled, field_index), cycles in (stall or {}).items()
                      if stalled == number}
        slots.append(slot)

        # the response of a dropped slot is read and discarded
        if dropped:
            resources.response = response_done
            continue

        done = RUNNERS[attempt](timing, pass_cycles, slot, resources, chips)
        slot.last_symbol = done + timing.output_latency
        previous = slot
    if follow:
        resources.occupancy.check()
    return slots, resources


@dataclass
class Figures:
    attempt: str
    latencies: list
    late: list
    dropped: int
    array_busy: int
    mac_busy: int
    fifo_peak: int
    chip_wait: int
    response_wait: int
    slot_period: int
    after_last_chip: list
    response_window: list = field(default_factory=list)
    rotation_wait: int = 0

    @property
    def sustained(self):
        return self.dropped is None and max(self.latencies) <= self.latencies[0] + ROUNDING

    @property
    def meets(self):
        return self.sustained and max(self.latencies) <= BOUND


def figures(attempt, timing, count=6, growth=0, late=0, stall=None, plan=None):
    slots, resources = run_slots(attempt, timing, count, growth, late, stall, plan)
    done = [slot for slot in slots if not slot.dropped]
    dropped = next((number for number, slot in enumerate(slots) if slot.dropped), None)
    _, slot_chips = FRAMINGS[timing.framing]
    return Figures(
        attempt=attempt,
        latencies=[slot.latency for slot in done],
        late=[slot.late for slot in done],
        dropped=dropped,
        array_busy=resources.array_busy,
        mac_busy=resources.mac_busy,
        fifo_peak=max(slot.fifo_peak for slot in slots),
        chip_wait=max(slot.chip_wait for slot in slots),
        response_wait=max(slot.response_done - slot.deadline for slot in done),
        slot_period=timing.chip_time(slot_chips),
        after_last_chip=[{name: value - slot.last_chip for name, value in slot.times.items()}
                         for slot in (done[0], done[-1])],
        response_window=[slot.deadline - slot.resp_ready for slot in done[1:]],
        rotation_wait=max(slot.rotation_wait for slot in done),
    )


# limits, each found by bisection

def largest(kept, high):
    """Largest value in 0..high for which kept holds, kept being monotonic; None if not even 0."""
    if not kept(0):
        return None
    low = 0
    while high - low > 1:
        middle = (low + high) // 2
        if kept(middle):
            low = middle
        else:
            high = middle
    return low


def response_slack(attempt, timing, count=6, limit=20000):
    """How late every response may end before a slot is dropped."""
    return largest(lambda late: figures(attempt, timing, count, late=late).dropped is None, limit)


def stall_limit(attempt, timing, count=6, slot=1, field_index=2, limit=20000):
    """Longest sym_tready low at the start of one field's symbols with every
    other slot kept and within the bound."""
    def kept(cycles):
        result = figures(attempt, timing, count, stall={(slot, field_index): cycles})
        others = [latency for number, latency in enumerate(result.latencies) if number != slot]
        return result.dropped is None and max(others) <= BOUND
    return largest(kept, limit)


def growth_limit(attempt, timing, count=6, limit=20000):
    """Most the factor pass may grow with slots sustained and the bound met."""
    return largest(lambda growth: figures(attempt, timing, count, growth=growth).meets, limit)


def gate(attempt, timing, counts=range(6, 13), growth=0):
    """The figures that the gate compares, at every slot count."""
    results = [figures(attempt, timing, count, growth) for count in counts]
    sustained = all(result.sustained for result in results)
    latency_margin = BOUND - max(max(result.latencies) for result in results)
    array_margin = SLOT_PERIOD - max(result.array_busy for result in results)
    allowance, _, _ = gate_allowance(timing, max(result.array_busy for result in results))
    passes = sustained and latency_margin > allowance and array_margin > allowance
    return passes, latency_margin, array_margin, allowance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--attempt", choices=ATTEMPTS, nargs="+", default=list(ATTEMPTS))
    parser.add_argument("--cells", type=int, default=2)
    parser.add_argument("--slots", type=int, default=6)
    parser.add_argument("--framing", choices=sorted(FRAMINGS), default="slot")
    parser.add_argument("--cell-latency", type=int, default=Timing.cell_latency)
    parser.add_argument("--pass-growth", type=int, default=0,
                        help="cycles added to the factor pass's last Schur step")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--limits", action="store_true",
                        help="find the response, stall and growth limits of replay-follow, and its gate")
    args = parser.parse_args()
    timing = Timing(cells=args.cells, depth=args.depth, framing=args.framing, cell_latency=args.cell_latency)
    _, slot_chips = FRAMINGS[timing.framing]
    print(f"R = {timing.cells}, {timing.framing} framing, slot period "
          f"{timing.chip_time(slot_chips)} cycles, bound {BOUND}")
    follow = replace(timing, schedule="follow")
    print(f"  factor pass {factor_pass(timing, args.pass_growth).total}, back-substitution {backsub_rows(timing)[1]}, "
          f"replay generator {replay_generator(timing)}, replay Schur steps {replay_schur(timing)[1]}")
    print(f"  on the follow engine: factor pass {factor_pass(follow, args.pass_growth).total}, "
          f"replay generator {follow_generator_replay(follow)[1]}, "
          f"replay Schur steps {follow_schur_replay(follow)[1]}")
    for attempt in args.attempt:
        result = figures(attempt, timing, args.slots, args.pass_growth)
        first, last = result.after_last_chip
        print(f"{attempt}, cycles after the last chip, first and last slot run")
        for name in first:
            print(f"  {name:28s} {first[name]:7d} {last[name]:7d}")
        print("  last chip to last symbol, slot by slot: "
              + " ".join(str(latency) for latency in result.latencies))
        print("  factor pass late by, slot by slot: " + " ".join(str(late) for late in result.late))
        if result.dropped is not None:
            print(f"  slot {result.dropped} dropped: the sample FIFO overflows")
        print(f"  array busy {result.array_busy} and MAC busy {result.mac_busy} cycles a slot")
        print(f"  largest FIFO fill {result.fifo_peak} chips, longest chip wait "
              f"{result.chip_wait} cycles, longest response hold {result.response_wait} cycles")
        print(f"  slots sustained: {'yes' if result.sustained else 'no'}, "
              f"bound met: {'yes' if result.meets else 'no'}")
        if attempt != "replay-follow" or result.dropped is not None:
            continue
        print(f"  rotation read waits {result.rotation_wait} cycles, word plan checked")
        print("  resp_tready high before the deadline, slot by slot: "
              + " ".join(str(window) for window in result.response_window))
        if not args.limits:
            continue
        print(f"  every response may be {response_slack(attempt, timing, args.slots)} cycles late")
        for field_index in (1, 2):
            print(f"  sym_tready may be low {stall_limit(attempt, timing, args.slots, 1, field_index)} "
                  f"cycles at the start of slot 1's field {field_index} symbols")
        print(f"  factor pass growth allowed {growth_limit(attempt, timing, args.slots)}")
        passes, latency_margin, array_margin, allowance = gate(attempt, timing)
        print(f"  gate at 6 to 12 slots: latency margin {latency_margin}, array margin {array_margin}, "
              f"allowance {allowance}: {'passes' if passes else 'fails'}")


if __name__ == "__main__":
    main()
