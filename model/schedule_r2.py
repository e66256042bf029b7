#!/usr/bin/env python3
"""Cycle model of the R = 2 schedule attempts, with the factor computed once a slot."""

import argparse
from dataclasses import dataclass, field

from schedule import (CODES, FIELD_CHIPS, FIELD_SYMBOLS, FIFO_DEPTH, FRAMINGS,
                      FREE_AFTER_GENERATOR, INPUT_ROWS, RESPONSE_BEATS, SYMBOLS, Z_BASE, Timing,
                      backsub_rows, field_pass, generator_passes, schur_passes)

BOUND = 48000
VECTOR_WORDS = FIELD_SYMBOLS
GENERATOR_WORDS = 512
ATTEMPTS = ("forward", "reload", "replay")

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


def receive(timing, number, previous):
    """Burst writer and FIFO: each chip waits until its word holds no live data."""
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
            waiting = sum(1 for earlier in written if earlier > arrival)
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


RUNNERS = {"forward": run_forward, "reload": run_reload, "replay": run_replay}


def factor_pass(timing, growth=0):
    """The engine's field pass, optionally lengthened in its last Schur step."""
    cycles = field_pass(timing)
    cycles.steps = cycles.steps[:-1] + [cycles.steps[-1] + growth]
    return cycles


def run_slots(attempt, timing, count, growth=0):
    field_start, slot_chips = FRAMINGS[timing.framing]
    pass_cycles = factor_pass(timing, growth)
    resources = Resources()
    slots = []
    previous = None
    for number in range(count):
        field_done, chips, fifo_peak, chip_wait, dropped = receive(timing, number, previous)

        # the response port waits while u_resp still holds live data
        deadline = timing.chip_time(number * slot_chips + field_start[1]) + timing.response_delay
        response_done = max(deadline, resources.response + RESPONSE_BEATS + 1)
        last_chip = timing.chip_time(number * slot_chips + field_start[1] + FIELD_CHIPS - 1)

        slot = Slot(last_chip, deadline, response_done, field_done, fifo_peak, chip_wait, dropped)
        slots.append(slot)
        if dropped:
            break
        done = RUNNERS[attempt](timing, pass_cycles, slot, resources, chips)
        slot.last_symbol = done + timing.output_latency
        previous = slot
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

    @property
    def sustained(self):
        return self.dropped is None and max(self.latencies) <= self.latencies[0] + ROUNDING

    @property
    def meets(self):
        return self.sustained and max(self.latencies) <= BOUND


def figures(attempt, timing, count=6, growth=0):
    slots, resources = run_slots(attempt, timing, count, growth)
    done = [slot for slot in slots if not slot.dropped]
    dropped = len(done) if len(done) < len(slots) else None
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
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--attempt", choices=ATTEMPTS, nargs="+", default=list(ATTEMPTS))
    parser.add_argument("--cells", type=int, default=2)
    parser.add_argument("--slots", type=int, default=6)
    parser.add_argument("--framing", choices=sorted(FRAMINGS), default="slot")
    parser.add_argument("--cell-latency", type=int, default=Timing.cell_latency)
    parser.add_argument("--pass-growth", type=int, default=0,
                        help="cycles added to the factor pass's last Schur step")
    args = parser.parse_args()
    timing = Timing(cells=args.cells, framing=args.framing, cell_latency=args.cell_latency)
    _, slot_chips = FRAMINGS[timing.framing]
    print(f"R = {timing.cells}, {timing.framing} framing, slot period "
          f"{timing.chip_time(slot_chips)} cycles, bound {BOUND}")
    print(f"  factor pass {factor_pass(timing, args.pass_growth).total}, back-substitution {backsub_rows(timing)[1]}, "
          f"replay generator {replay_generator(timing)}, replay Schur steps {replay_schur(timing)[1]}")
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


if __name__ == "__main__":
    main()
