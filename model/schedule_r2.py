#!/usr/bin/env python3
"""Cycle model of the R = 2 schedule attempts, with the factor computed once a slot."""

import argparse
from dataclasses import dataclass, field

from schedule import (CODES, FIELD_CHIPS, FIELD_START, FIELD_SYMBOLS, FREE_AFTER_GENERATOR,
                      INPUT_ROWS, SLOT_CHIPS, SYMBOLS, Z_BASE, Timing, backsub_rows, field_pass)

BOUND = 48000
FIFO_DEPTH = 16
RESPONSE_BEATS = 496
VECTOR_WORDS = FIELD_SYMBOLS
GENERATOR_WORDS = 512
ATTEMPTS = ("forward", "reload", "replay")


# MAC jobs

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
    return starts, now


def block_solve_cycles(timing):
    """y_n = R00^-H b_n for all 22 blocks, 16 rows of j terms each."""
    per_block = sum(code + timing.backsub_row_cycles for code in range(CODES))
    return SYMBOLS * per_block


def copy_cycles(timing, words):
    return timing.read_latency + words


# vector-only passes on the array

def replay_generator(timing):
    """Field 2's generator with the stored rotations: vector parts only."""
    cells = timing.cells
    total = 0
    for first in range(0, INPUT_ROWS, cells):
        rows = min(INPUT_ROWS, first + cells) - first
        load = timing.read_latency + rows * SYMBOLS
        stream = timing.read_latency + CODES * SYMBOLS
        total += load + stream + cells * timing.cell_latency
    return total


def replay_schur(timing):
    """Field 2's Schur steps with the stored rotations, as pass end offsets per step."""
    cells = timing.cells
    steps = []
    now = 0
    for step in range(1, timing.depth):
        vector = SYMBOLS - step
        ends = []
        for first in range(0, CODES, cells):
            pivots = min(CODES, first + cells) - first
            load = timing.read_latency + pivots * vector
            stream = timing.read_latency + CODES * vector
            unload = pivots * vector
            now += load + stream + cells * timing.cell_latency + unload
            ends.append(now)
        steps.append(ends)
    return steps


def last_generator_pass(timing):
    first = (INPUT_ROWS - 1) // timing.cells * timing.cells
    rows = range(first, INPUT_ROWS)
    load = timing.read_latency + sum(max(CODES if row < CODES else 32, SYMBOLS) for row in rows)
    stream = timing.read_latency + sum(32 - pivot + SYMBOLS for pivot in range(CODES))
    return load + stream + timing.drain


# slot bookkeeping

@dataclass
class Slot:
    last_chip: int
    deadline: int
    response_done: int
    field_done: list
    fifo_peak: int
    chip_wait: int
    times: dict = field(default_factory=dict)
    word_free: list = field(default_factory=list)
    last_symbol: int = 0

    @property
    def latency(self):
        return self.last_symbol - self.last_chip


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
    field_done = []
    written_fields = []
    fifo_peak = 0
    chip_wait = 0
    for field_index in range(2):
        written = []
        for word in range(FIELD_CHIPS):
            arrival = timing.chip_time(number * SLOT_CHIPS + FIELD_START[field_index] + word)
            free = previous.word_free[field_index](word) if previous else 0
            write = max(arrival, free, written[-1] + 1 if written else 0)
            written.append(write)
            chip_wait = max(chip_wait, write - arrival)
            waiting = sum(1 for earlier in written if earlier > arrival)
            fifo_peak = max(fifo_peak, waiting)
        field_done.append(written[-1])
        written_fields.append(written)
    return field_done, written_fields, fifo_peak, chip_wait


def matched_filter(timing, start, response_done, chips):
    """Windows in order, each once its last chip is written and the response is in."""
    now = start
    for window in range(SYMBOLS):
        ready = max(response_done, chips[CODES * window + INPUT_ROWS - 1] + 1)
        now = max(now, ready) + window_cycles(timing)
    return now


# attempts

def factor_pass_start(timing, slot, resources, pass_cycles):
    # only the last generator pass writes a factor macro
    early = pass_cycles.generator - last_generator_pass(timing)
    return max(slot.field_done[0], slot.response_done, resources.array,
               resources.factor - early)


def run_forward(timing, slot, resources, chips):
    """Field 2's z from b = T^H x and R^H z = b, both on the MAC."""
    pass_cycles = field_pass(timing)
    _, backsub = backsub_rows(timing)
    forward, forward_total = forward_rows(timing)
    times = slot.times

    # matched filter while the factor pass runs
    mac_start = max(resources.mac, slot.response_done)
    times["matched filter done"] = matched_filter(timing, mac_start, slot.response_done, chips[1])

    # factor pass, y_A moved to u_resp once V is dead
    start = factor_pass_start(timing, slot, resources, pass_cycles)
    generator_done = start + pass_cycles.generator
    copies_done = max(generator_done, resources.gen_b) + pass_cycles.copies
    step_one = copies_done + pass_cycles.steps[0]
    move_done = max(step_one, times["matched filter done"]) + copy_cycles(timing, VECTOR_WORDS)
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
    resources.array_busy = pass_cycles.total + copy_cycles(timing, VECTOR_WORDS)
    resources.mac_busy = SYMBOLS * window_cycles(timing) + 2 * backsub + forward_total
    resources.array = pass_done
    resources.mac = done
    resources.factor = done
    resources.response = forward_start
    resources.gen_b = done
    return done


def run_reload(timing, slot, resources, chips):
    """Field 2's y from V and R00 on the MAC, then a second pass of Schur steps only."""
    pass_cycles = field_pass(timing)
    rows, backsub = backsub_rows(timing)
    times = slot.times

    start = factor_pass_start(timing, slot, resources, pass_cycles)
    generator_done = start + pass_cycles.generator

    # y of field 2 while the factor pass runs
    mac_start = max(resources.mac, slot.response_done)
    times["matched filter done"] = matched_filter(timing, mac_start, slot.response_done, chips[1])
    solved = max(times["matched filter done"], generator_done) + block_solve_cycles(timing)

    # factor pass
    copies_done = generator_done + pass_cycles.copies
    step_one = copies_done + pass_cycles.steps[0]
    move_done = max(step_one, times["matched filter done"]) + copy_cycles(timing, VECTOR_WORDS)
    pass_done = move_done + sum(pass_cycles.steps[1:])

    # generators from u_factor0, y turned to z order, Schur steps again
    reload = max(copy_cycles(timing, GENERATOR_WORDS), 2 * copy_cycles(timing, VECTOR_WORDS))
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
    resources.array_busy = (pass_cycles.total + copy_cycles(timing, VECTOR_WORDS) + reload
                            + sum(pass_cycles.steps))
    resources.mac_busy = SYMBOLS * window_cycles(timing) + block_solve_cycles(timing) + 2 * backsub
    resources.array = second_done
    resources.mac = done
    resources.factor = done
    resources.response = backsub_one + backsub
    return done


def run_replay(timing, slot, resources, chips):
    """Every rotation of the factor pass is stored and replayed on field 2's vector."""
    pass_cycles = field_pass(timing)
    rows, backsub = backsub_rows(timing)
    generator_replay = replay_generator(timing)
    schur_replay = replay_schur(timing)
    times = slot.times

    # factor pass generator, y_A of field 1 to u_resp
    start = factor_pass_start(timing, slot, resources, pass_cycles)
    generator_done = start + pass_cycles.generator
    moved = generator_done + copy_cycles(timing, VECTOR_WORDS)

    # field 2's generator, then the Schur steps of both
    replayed = max(moved, slot.field_done[1]) + generator_replay
    copies_done = replayed + pass_cycles.copies
    pass_done = copies_done + sum(pass_cycles.steps)
    step_ends = [[pass_done + end for end in ends] for ends in schur_replay]
    replay_done = step_ends[-1][-1]
    times.update({"factor pass start": start, "generator done": generator_done,
                  "field 2 generator replayed": replayed, "factor pass done": pass_done,
                  "Schur replay done": replay_done})

    backsub_one = max(resources.mac, pass_done)
    backsub_two = max(backsub_one + backsub, replay_done)
    done = backsub_two + backsub
    times.update({"back-substitution 2 start": backsub_two, "last result": done})

    # step 1's rotations sit in u_burst2 words 0 to 159, 32 to a pass
    per_pass = 2 * CODES
    slot.word_free = [
        lambda word: generator_done,
        lambda word: (step_ends[0][word // per_pass] if word < FREE_AFTER_GENERATOR
                      else backsub_two + rows[Z_BASE - word]),
    ]
    resources.array_busy = (pass_cycles.total + copy_cycles(timing, VECTOR_WORDS)
                            + generator_replay + schur_replay[-1][-1])
    resources.mac_busy = 2 * backsub
    resources.array = replay_done
    resources.mac = done
    resources.factor = done
    resources.response = max(backsub_one + backsub, step_ends[1][-1])
    return done


RUNNERS = {"forward": run_forward, "reload": run_reload, "replay": run_replay}


def run_slots(attempt, timing, count):
    resources = Resources()
    slots = []
    previous = None
    for number in range(count):
        field_done, chips, fifo_peak, chip_wait = receive(timing, number, previous)

        # the response port waits while u_resp still holds live data
        deadline = timing.chip_time(number * SLOT_CHIPS + FIELD_START[1]) + timing.response_delay
        response_done = max(deadline, resources.response + RESPONSE_BEATS)
        last_chip = timing.chip_time(number * SLOT_CHIPS + FIELD_START[1] + FIELD_CHIPS - 1)

        slot = Slot(last_chip, deadline, response_done, field_done, fifo_peak, chip_wait)
        done = RUNNERS[attempt](timing, slot, resources, chips)
        slot.last_symbol = done + timing.output_latency
        slots.append(slot)
        previous = slot
    return slots, resources


@dataclass
class Figures:
    attempt: str
    latencies: list
    array_busy: int
    mac_busy: int
    fifo_peak: int
    chip_wait: int
    response_wait: int
    after_last_chip: list

    @property
    def sustained(self):
        return self.latencies[-1] <= self.latencies[0] and self.fifo_peak <= FIFO_DEPTH

    @property
    def meets(self):
        return self.sustained and max(self.latencies) <= BOUND


def figures(attempt, timing, count=6):
    slots, resources = run_slots(attempt, timing, count)
    return Figures(
        attempt=attempt,
        latencies=[slot.latency for slot in slots],
        array_busy=resources.array_busy,
        mac_busy=resources.mac_busy,
        fifo_peak=max(slot.fifo_peak for slot in slots),
        chip_wait=max(slot.chip_wait for slot in slots),
        response_wait=max(slot.response_done - slot.deadline for slot in slots),
        after_last_chip=[{name: value - slot.last_chip for name, value in slot.times.items()}
                         for slot in (slots[0], slots[-1])],
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--attempt", choices=ATTEMPTS, nargs="+", default=list(ATTEMPTS))
    parser.add_argument("--cells", type=int, default=2)
    parser.add_argument("--slots", type=int, default=6)
    parser.add_argument("--cell-latency", type=int, default=16)
    parser.add_argument("--vector-latency", type=int, default=14)
    args = parser.parse_args()
    timing = Timing(cells=args.cells, cell_latency=args.cell_latency,
                    vector_latency=args.vector_latency)
    print(f"slot period {timing.chip_time(SLOT_CHIPS)} cycles, bound {BOUND}")
    for attempt in args.attempt:
        result = figures(attempt, timing, args.slots)
        first, last = result.after_last_chip
        print(f"{attempt}, cycles after the last chip, first and last slot")
        for name in first:
            print(f"  {name:28s} {first[name]:7d} {last[name]:7d}")
        print("  last chip to last symbol, slot by slot: "
              + " ".join(str(latency) for latency in result.latencies))
        print(f"  array busy {result.array_busy} and MAC busy {result.mac_busy} cycles a slot")
        print(f"  largest FIFO fill {result.fifo_peak} chips, longest chip wait "
              f"{result.chip_wait} cycles, longest response hold {result.response_wait} cycles")
        print(f"  slots sustained: {'yes' if result.sustained else 'no'}, "
              f"bound met: {'yes' if result.meets else 'no'}")


if __name__ == "__main__":
    main()
