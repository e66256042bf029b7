#!/usr/bin/env python3
"""Cycle model of the pass schedule and of back-to-back slots."""

import argparse
import bisect
import math
from dataclasses import dataclass, field

CODES = 16
SYMBOLS = 22
BAND = 32
ROW_LEN = 54
INPUT_ROWS = 31
FIELD_CHIPS = 367
FIELD_SYMBOLS = SYMBOLS * CODES
FIFO_DEPTH = 16
RX_CLOCKS_PER_CHIP = 12
RESPONSE_BEATS = 496

# First chip of each field and chips per slot. The slot framing has the
# midamble between the fields, as the front end sends them. The packed
# framing sends field 1 right after field 0 and the next slot right after
# field 1, as the testbench did before it followed the frame timing.
FRAMINGS = {
    "slot": ((0, 496), 864),
    "packed": ((0, FIELD_CHIPS), 2 * FIELD_CHIPS),
}
Z_BASE = 511
FREE_AFTER_GENERATOR = 160

SCHEDULES = ("serial", "walk", "early", "follow", "chained", "retire", "parallel")


@dataclass
class Timing:
    cells: int = 4
    depth: int = 4
    schedule: str = "early"
    framing: str = "slot"
    per_macro: bool = False
    late_factor: bool = False
    chip_cycles: float = 78.125 / 1.28
    response_delay: int = 8000
    cell_latency: int = 24
    read_latency: int = 4
    write_latency: int = 2
    unload_latency: int = 2
    cell_free: int = 33
    flush: int = 7
    backsub_row_cycles: int = 1
    backsub_latency: int = 33
    z_free_delay: int = 5  # pass end to the first freed z word
    output_latency: int = 2

    @property
    def drain(self):
        """Last stream read to the last result written back."""
        return self.read_latency + self.cells * self.cell_latency + self.write_latency

    def chip_time(self, chip):
        """Core cycle at which a chip, counted from the first slot's start, arrives."""
        return math.ceil(chip * self.chip_cycles)

    @property
    def fifo_crossing(self):
        """Cycles before a chip's arrival by which a read must come to free its entry."""
        return math.ceil(self.chip_cycles / RX_CLOCKS_PER_CHIP)


@dataclass
class PassCycles:
    generator: int = 0
    copies: int = 0
    steps: list = field(default_factory=list)
    loads: int = 0
    unloads: int = 0
    drains: int = 0
    streams: int = 0
    other: int = 0
    # offset from the pass start at which each factor macro is first written
    factor_need: list = field(default_factory=list)

    @property
    def total(self):
        return self.generator + self.copies + sum(self.steps)


# pass geometry

def generator_passes(cells):
    """Input rows held in each generator pass."""
    return [list(range(first, min(INPUT_ROWS, first + cells))) for first in range(0, INPUT_ROWS, cells)]


def schur_passes(cells):
    """Pivot rows held in each pass of a Schur step."""
    return [list(range(first, min(CODES, first + cells))) for first in range(0, CODES, cells)]


def schur_span(step, pivot):
    """Positions of a held A row, and of every B row streamed against it."""
    return list(range(pivot, ROW_LEN - step))


GENERATOR_STREAM = [list(range(row, ROW_LEN)) for row in range(CODES)]


# The pass engine: in "serial" a Schur pass loads, streams, drains and reads
# back in turn; in "walk" each cell reads back its row and loads the next
# pass's in one walk over the positions as soon as the stream has left it; in
# "early", as built, the next stream also starts while the last cell walks.

def handover(timing, old, old_step, new, new_step):
    """Position of the last cell's walk after which the next stream starts.

    It is past the old row's diagonal and the new row's first entry, and the
    walk has no more than 24 (R - 1) cycles left, so that it ends before the
    stream reaches the last cell.
    """
    if new is None:
        first = old + 1
    elif old is None or new > old:
        first = new
    else:
        first = old + 1
    last = ROW_LEN - 1 - (old_step if old is not None else new_step)
    new_last = ROW_LEN - 1 - new_step
    for position in range(first, last):
        doubles = 0
        if old is not None and new is not None and position <= new_last:
            doubles = new_last - max(position, BAND - 1)
        if last - position + doubles <= timing.cell_latency * (timing.cells - 1):
            return position
    return last


def walk_cycles(timing, old_pivots, old_step, new_pivots, new_step):
    """Cycles of the walk from one Schur pass's rows to the next's."""
    now = 0
    for cell in range(timing.cells):
        now = max(now, timing.cell_latency * cell)
        old = old_pivots[cell] if cell < len(old_pivots) else None
        new = new_pivots[cell] if cell < len(new_pivots) else None
        if old is None and new is None:
            now += 1
            continue
        first = min(pivot for pivot in (old, new) if pivot is not None)
        last = ROW_LEN - 1 - (old_step if old is not None else new_step)
        if timing.schedule == "early" and cell == timing.cells - 1:
            last = handover(timing, old, old_step, new, new_step)
        for position in range(first, last + 1):
            unload = old is not None and position in schur_span(old_step, old)
            load = new is not None and position in schur_span(new_step, new)
            now += 2 if unload and load and position >= BAND else 1
    return now


def built_pass(timing):
    cycles = PassCycles()
    cells = timing.cells
    now = 0

    passes = generator_passes(cells)
    for index, rows in enumerate(passes):
        load = ROW_LEN * len(rows) + (cells - len(rows))
        if timing.schedule == "early" and len(rows) == cells:
            load -= ROW_LEN - 1
        stream = sum(len(positions) for positions in GENERATOR_STREAM)
        drain = timing.drain if index >= len(passes) - 2 else timing.cell_free
        if index == len(passes) - 1:
            cycles.factor_need.append(now)
        now += 1 + load + stream + drain
        cycles.other += 1
        cycles.loads += load
        cycles.streams += stream
        cycles.drains += drain
    cycles.generator = now

    cycles.copies = SYMBOLS * CODES + timing.flush
    now += cycles.copies

    schur = [(step, pivots) for step in range(1, timing.depth) for pivots in schur_passes(cells)]
    for index, (step, pivots) in enumerate(schur):
        if index == 0 or step != schur[index - 1][0]:
            begin = now
        load = sum(len(schur_span(step, pivot)) for pivot in pivots) + (cells - len(pivots))
        stream = CODES * len(schur_span(step, pivots[0]))
        unload = load
        if timing.schedule == "early" and len(pivots) == cells:
            load -= len(schur_span(step, pivots[-1])) - 1
        if pivots[0] == 0:
            cycles.factor_need.append(now + 1 + load + stream + timing.cell_free)
        if timing.schedule == "serial" or index == 0:
            now += 1 + load
            cycles.loads += load
            cycles.other += 1
        now += stream + timing.cell_free
        cycles.streams += stream
        cycles.drains += timing.cell_free
        if timing.schedule == "serial" or index == len(schur) - 1:
            now += unload + timing.flush
            cycles.unloads += unload
            cycles.other += timing.flush
        else:
            following_step, following = schur[index + 1]
            walk = walk_cycles(timing, pivots, step, following, following_step)
            now += walk
            cycles.loads += walk
        if index == len(schur) - 1 or schur[index + 1][0] != step:
            cycles.steps.append(now - begin)
    return cycles


# The follow schedule as planned (doc/spec.rst, "Pass engine: the follow
# schedule"): the walk runs on two lanes, the band lane over positions 0 to 31
# and the vector lane over 32 to 53, each on its own cell; the stream enters a
# cell only after both lanes have left it.

LANE_READY = 26  # last stream read to the first cell free, counted from the read after it
GENERATOR_SLACK = 20


def lane_cells(timing, old_pivots, old_step, new_pivots, new_step):
    """Band and vector lane cycles of each cell in one walk, and whether the
    vector part ends with read-backs alone and starts with a load."""
    band = []
    vector = []
    ends_unload = []
    starts_load = []
    for cell in range(timing.cells):
        old = old_pivots[cell] if cell < len(old_pivots) else None
        new = new_pivots[cell] if cell < len(new_pivots) else None
        if old is None and new is None:
            band.append(1)
            vector.append(1)
            ends_unload.append(False)
            starts_load.append(False)
            continue
        # generator rows are dropped after their pass, never read back
        old_span = set(schur_span(old_step, old)) if old is not None else set()
        if new is None:
            new_span = set()
        elif new_step:
            new_span = set(schur_span(new_step, new))
        else:
            new_span = set(range(ROW_LEN))
        touched = old_span | new_span
        band.append(len([p for p in touched if p < BAND]))
        vector.append(sum(2 if (p in old_span and p in new_span) else 1
                          for p in touched if p >= BAND))
        last = max(p for p in touched)
        ends_unload.append(last in old_span and last not in new_span)
        starts_load.append(BAND in new_span)
    return band, vector, ends_unload, starts_load


def lane_walk(timing, ready, lanes, generator):
    """Run both lanes from the cycle the first cell is free; return (stream start, walk end).

    A vector load waits three cycles after a read-back, whose burst write
    comes four cycles after it is issued. In the generator the stream starts
    when the band lane is done, or once the rest of the walk, counted with
    full rows in the cells to come, fits in 24 (R - 1) + 20 cycles.
    """
    band, vector, ends_unload, starts_load = lanes
    cells = timing.cells
    band_free = 0
    vector_free = 0
    band_start = []
    vector_start = []
    vector_end = []
    for cell in range(cells):
        start = max(ready + timing.cell_latency * cell, band_free)
        band_start.append(start)
        band_free = start + band[cell]
        start = max(band_free, vector_free)
        if cell and ends_unload[cell - 1] and starts_load[cell]:
            start = max(start, vector_free + 3)
        vector_start.append(start)
        vector_free = start + vector[cell]
        vector_end.append(vector_free)
    last = cells - 1
    if generator:
        stream = band_free
        limit = timing.cell_latency * last + GENERATOR_SLACK
        for cell in range(cells):
            full_left = BAND * (last - cell) + BAND + (ROW_LEN - BAND)
            stream = min(stream, max(band_start[cell], band_start[cell] + full_left - limit))
    else:
        stream = max(vector_start[last], vector_end[last] - timing.cell_latency * last)
    return stream, max(vector_end)


def lane_pass(timing):
    cycles = PassCycles()
    cells = timing.cells
    now = 0

    passes = generator_passes(cells)
    stream_end = None
    for index, rows in enumerate(passes):
        rows_new = [0] * len(rows)
        if stream_end is None:
            ready = now + 1
        elif index >= len(passes) - 1:
            # the last pass follows a full drain and a clear
            ready = stream_end + timing.drain + 1
        else:
            ready = stream_end + LANE_READY + 1
        start, _ = lane_walk(timing, ready, lane_cells(timing, [], 0, rows_new, 0), generator=True)
        if index == len(passes) - 1:
            cycles.factor_need.append(ready - 1)
        cycles.loads += start - (stream_end if stream_end is not None else now)
        stream = sum(len(positions) for positions in GENERATOR_STREAM)
        cycles.streams += stream
        stream_end = start + stream
    now = stream_end + timing.drain
    cycles.drains += timing.drain
    cycles.generator = now

    cycles.copies = SYMBOLS * CODES + timing.flush
    now += cycles.copies

    schur = [(step, pivots) for step in range(1, timing.depth) for pivots in schur_passes(cells)]
    if not schur:
        return cycles
    old = []
    old_step = 0
    stream_end = None
    for index, (step, pivots) in enumerate(schur):
        if index == 0 or step != schur[index - 1][0]:
            begin = now if stream_end is None else stream_end
            if index > 0:
                cycles.steps.append(begin - step_begin)
            step_begin = begin
        ready = now + 1 if stream_end is None else stream_end + LANE_READY
        start, _ = lane_walk(timing, ready, lane_cells(timing, old, old_step, pivots, step), generator=False)
        if pivots[0] == 0:
            cycles.factor_need.append(ready)
        cycles.loads += start - (stream_end if stream_end is not None else now)
        stream = CODES * len(schur_span(step, pivots[0]))
        cycles.streams += stream
        stream_end = start + stream
        old, old_step = pivots, step
    _, end = lane_walk(timing, stream_end + LANE_READY, lane_cells(timing, old, old_step, [], old_step),
                       generator=False)
    end += timing.unload_latency + timing.write_latency + timing.flush
    cycles.unloads += end - stream_end
    cycles.steps.append(end - step_begin)
    return cycles


# passes chained entry by entry

class Chain:
    """Held rows that change entry by entry between passes.

    An entry of a held row is free once the last streamed row that uses it has
    passed the cell: at once in the generator, whose input rows are dropped,
    and after the rotation (one cell latency) in a Schur step, whose rows are
    read back. In "chained" an entry waits instead until the whole stream has
    left its cell. This idealizes the follow schedule: the stream may meet a
    load or a read-back in the same cell, which needs a second read and write
    port on every row store. A Schur entry is read back through one unload path before
    the next row's entry is written. Loads go
    through one path, a word a cycle, cell by cell and position by position,
    except in "parallel", where each cell has a path of its own. A vector
    entry's read-back and load share the burst macro's one port.
    """

    def __init__(self, timing):
        self.timing = timing
        self.cells = timing.cells
        self.held = [[] for _ in range(timing.cells)]
        self.keep = False
        self.free = {}
        self.unload_end = 0

    def stream(self, start, rows):
        """Stream the rows from start; note when each held entry is free. Returns the last read's cycle + 1."""
        timing = self.timing
        entry = {}
        now = start
        for positions in rows:
            for position in positions:
                entry[position] = now + timing.read_latency
                now += 1
        self.free = {}
        last_entry = now - 1 + timing.read_latency
        for cell in range(self.cells):
            for position in self.held[cell]:
                if timing.schedule == "chained":
                    ready = last_entry + timing.cell_latency * (cell + 1)
                elif self.keep:
                    ready = entry[position] + timing.cell_latency * (cell + 1)
                else:
                    ready = entry[position] + timing.cell_latency * cell + 1
                self.free[(cell, position)] = ready
        return now

    def hold(self, held, keep, rows, not_before):
        """Load the next rows behind the current ones; return the earliest start of their stream."""
        timing = self.timing
        load_path = 0
        unload_path = 0
        port = 0
        written = {}
        for cell in range(timing.cells):
            if timing.schedule == "parallel":
                load_path = 0
            old = self.held[cell] if self.free else []
            if self.keep and self.free:
                for position in old:
                    read = max(unload_path, self.free[(cell, position)])
                    if position >= BAND:
                        read = max(read, port)
                        port = read + 1
                    unload_path = read + 1
                    self.unload_end = max(self.unload_end, read + timing.unload_latency + timing.write_latency)
                    self.free[(cell, position)] = read + timing.unload_latency
            for position in held[cell] if cell < len(held) else []:
                ready = self.free.get((cell, position), 0) - timing.read_latency
                read = max(load_path, ready)
                if self.keep and position >= BAND:
                    read = max(read, port)
                    port = read + 1
                load_path = read + 1
                written[(cell, position)] = read + timing.read_latency
        start = not_before
        for positions in rows[:1]:
            for offset, position in enumerate(positions):
                for cell in range(timing.cells):
                    if (cell, position) in written:
                        arrival = timing.read_latency + offset + timing.cell_latency * cell
                        start = max(start, written[(cell, position)] + 1 - arrival)
        self.cells = timing.cells
        self.held = [held[cell] if cell < len(held) else [] for cell in range(timing.cells)]
        self.keep = keep
        return start

    def finish(self):
        """Read back the held rows after the last pass; return when the last word is written."""
        if self.keep:
            self.hold([], False, [[]], 0)
        return self.unload_end


def chained_pass(timing):
    cycles = PassCycles()
    cells = timing.cells
    chain = Chain(timing)

    # Gaps between streams count as loads, and the last read-back as unloads.
    def advance(now, held, keep, rows):
        start = chain.hold(held, keep, rows, now)
        cycles.loads += start - now
        end = chain.stream(start, rows)
        cycles.streams += end - start
        return start, end

    now = 0
    passes = generator_passes(cells)
    for index, rows in enumerate(passes):
        held = [list(range(ROW_LEN)) for _ in rows]
        start, now = advance(now, held, False, GENERATOR_STREAM)
        if index == len(passes) - 1:
            cycles.factor_need.append(start)
    now += timing.drain
    cycles.drains += timing.drain
    cycles.generator = now

    cycles.copies = SYMBOLS * CODES + timing.read_latency + timing.flush
    now += cycles.copies
    chain = Chain(timing)

    for step in range(1, timing.depth):
        begin = now
        for index, pivots in enumerate(schur_passes(cells)):
            held = [schur_span(step, pivot) for pivot in pivots]
            rows = [schur_span(step, pivots[0])] * CODES
            start, now = advance(now, held, True, rows)
            if index == 0:
                if step == 1 and timing.late_factor:
                    cycles.factor_need[0] = start
                cycles.factor_need.append(min(chain.free.values()))
        if step == timing.depth - 1:
            end = chain.finish() + timing.flush
            cycles.unloads += end - now
            now = end
        cycles.steps.append(now - begin)
    return cycles


def field_pass(timing):
    if timing.schedule in ("serial", "walk", "early"):
        return built_pass(timing)
    if timing.schedule == "follow":
        return lane_pass(timing)
    return chained_pass(timing)


# back-substitution

def backsub_rows(timing):
    """Cycle offset at which each row i starts, in reading order, and the total."""
    starts = {}
    now = 0
    for index in range(FIELD_SYMBOLS - 1, -1, -1):
        block, code = divmod(index, CODES)
        terms = min(BAND - 1, FIELD_SYMBOLS - 1 - CODES * block) - code
        starts[index] = now
        now += terms + timing.backsub_row_cycles
    return starts, now + timing.backsub_latency


def factor_release(timing, rows, total):
    """Offset from a back-substitution's start after which it reads each factor macro no more."""
    release = []
    for macro in range(timing.depth):
        block = min(macro, timing.depth - 1)
        release.append(rows[CODES * block - 1] if block > 0 else total)
    return release


# back-to-back slots

@dataclass
class SlotTimes:
    start: int
    last_chip: int
    field_done: list = field(default_factory=list)
    response_done: int = 0
    pass_start: list = field(default_factory=list)
    generator_done: list = field(default_factory=list)
    pass_done: list = field(default_factory=list)
    backsub_start: list = field(default_factory=list)
    backsub_done: list = field(default_factory=list)
    factor_wait: int = 0
    last_symbol: int = 0
    fifo_peak: int = 0
    dropped: bool = False

    @property
    def latency(self):
        return self.last_symbol - self.last_chip

    @property
    def late(self):
        """Cycles by which the first pass starts after the slot's response is in."""
        return self.pass_start[0] - self.response_done


def run_slots(timing, count, late=None):
    """Slots back to back; late gives each slot's response that many cycles past its deadline."""
    pass_cycles = field_pass(timing)
    rows, backsub_cycles = backsub_rows(timing)
    release = factor_release(timing, rows, backsub_cycles)
    field_start, slot_chips = FRAMINGS[timing.framing]
    slots = []
    array_free = 0
    backsub_free = 0
    response_free = 0
    previous = None

    for number in range(count):
        first = number * slot_chips
        slot = SlotTimes(start=timing.chip_time(first),
                         last_chip=timing.chip_time(first + field_start[1] + FIELD_CHIPS - 1))

        # burst writer: a chip waits in the FIFO for a free word
        # The write side sees a read only once the read pointer has crossed into
        # rx_clk, so a chip finds an entry free only if it was read at least
        # fifo_crossing cycles before the chip arrived.
        for field_index in range(2):
            written = []
            for word in range(FIELD_CHIPS):
                arrival = timing.chip_time(first + field_start[field_index] + word)
                free = 0
                if previous is not None:
                    if word < FREE_AFTER_GENERATOR:
                        free = previous.generator_done[field_index]
                    else:
                        free = previous.backsub_start[field_index] + rows[Z_BASE - word] + timing.z_free_delay
                write = max(arrival, free, written[-1] + 1 if written else 0)
                waiting = len(written) - bisect.bisect_right(written, arrival - timing.fifo_crossing)
                slot.fifo_peak = max(slot.fifo_peak, waiting)
                if waiting >= FIFO_DEPTH:
                    slot.dropped = True
                    break
                written.append(write)
            if slot.dropped:
                break
            slot.field_done.append(written[-1])

        # The response is taken once the previous slot's second generator is
        # done. A dropped slot still takes its own.
        deadline = timing.chip_time(first + field_start[1]) + timing.response_delay
        if late:
            deadline += late[number]
        taken = previous.generator_done[1] + RESPONSE_BEATS + 1 if previous else 0
        slot.response_done = max(deadline, taken, response_free + RESPONSE_BEATS)
        response_free = slot.response_done
        if slot.dropped:
            slots.append(slot)
            continue

        for field_index in range(2):
            ready = max(slot.field_done[field_index], array_free)
            if field_index == 0:
                ready = max(ready, slot.response_done)
            shift = 0
            generator_shift = 0
            if field_index == 0 and previous is not None:
                for macro, need in enumerate(pass_cycles.factor_need):
                    if timing.per_macro:
                        free = previous.backsub_start[1] + release[macro]
                    else:
                        free = previous.backsub_done[1]
                    shift = max(shift, free - (ready + need))
                    if need < pass_cycles.generator:
                        generator_shift = shift
                slot.factor_wait = shift
            slot.pass_start.append(ready)
            slot.generator_done.append(ready + pass_cycles.generator + generator_shift)
            array_free = ready + pass_cycles.total + shift
            slot.pass_done.append(array_free)
            begin = max(array_free, backsub_free, slot.field_done[1])
            slot.backsub_start.append(begin)
            backsub_free = begin + backsub_cycles
            slot.backsub_done.append(backsub_free)
        slot.last_symbol = backsub_free + timing.output_latency
        slots.append(slot)
        previous = slot
    return pass_cycles, backsub_cycles, slots


def response_slack(timing, count, limit=20000):
    """Largest lateness of every response at which all slots are kept, by bisection."""
    def kept(late):
        _, _, slots = run_slots(timing, count, [late] * count)
        return not any(slot.dropped for slot in slots)

    low, high = 0, limit
    if not kept(low):
        return None
    while high - low > 1:
        middle = (low + high) // 2
        if kept(middle):
            low = middle
        else:
            high = middle
    return low


# report

def sustained(slots, count):
    return len(slots) == count and not any(slot.dropped for slot in slots) \
        and all(slot.late == 0 for slot in slots)


def report(cells_list, count, timing_args):
    lines = []
    for cells in cells_list:
        timing = Timing(cells=cells, **timing_args)
        pass_cycles, backsub_cycles, slots = run_slots(timing, count)
        done = [slot for slot in slots if not slot.dropped]
        lines.append(f"R = {cells}, {timing.schedule} schedule, {timing.framing} framing"
                     + (", factor macros released one by one" if timing.per_macro else "")
                     + (", u_factor0 written in Schur step 1" if timing.late_factor else ""))
        lines.append(f"  generator           {pass_cycles.generator:7d}  "
                     f"({len(generator_passes(cells))} passes)")
        lines.append(f"  copies              {pass_cycles.copies:7d}")
        for step, step_cycles in enumerate(pass_cycles.steps, 1):
            lines.append(f"  Schur step {step}        {step_cycles:7d}  "
                         f"({len(schur_passes(cells))} passes)")
        lines.append(f"  one field's pass    {pass_cycles.total:7d}  (streams {pass_cycles.streams}, "
                     f"loads {pass_cycles.loads}, unloads {pass_cycles.unloads}, "
                     f"drains {pass_cycles.drains}, other {pass_cycles.other})")
        lines.append(f"  back-substitution   {backsub_cycles:7d}")
        lines.append("  last chip to last symbol, slot by slot: "
                     + " ".join(str(slot.latency) for slot in done))
        lines.append("  first pass late by, slot by slot: "
                     + " ".join(str(slot.late) for slot in done))
        lines.append("  factor wait, slot by slot: "
                     + " ".join(str(slot.factor_wait) for slot in done))
        dropped = [str(number) for number, slot in enumerate(slots) if slot.dropped]
        if dropped:
            lines.append(f"  slots dropped, the sample FIFO overflowing: {' '.join(dropped)}")
        lines.append(f"  largest FIFO fill {max(slot.fifo_peak for slot in slots)} chips")
        if not dropped:
            lines.append(f"  every response may be {response_slack(timing, count)} cycles late")
        lines.append(f"  back-to-back slots sustained: {'yes' if sustained(slots, count) else 'no'}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", type=int, nargs="+", default=[2, 3, 4])
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--slots", type=int, default=6)
    parser.add_argument("--schedule", choices=SCHEDULES, default="early")
    parser.add_argument("--framing", choices=sorted(FRAMINGS), default="slot")
    parser.add_argument("--per-macro", action="store_true")
    parser.add_argument("--late-factor", action="store_true")
    parser.add_argument("--cell-latency", type=int, default=24)
    parser.add_argument("--response-delay", type=int, default=8000)
    args = parser.parse_args()
    timing_args = {"depth": args.depth, "schedule": args.schedule, "framing": args.framing,
                   "per_macro": args.per_macro, "late_factor": args.late_factor, "cell_latency": args.cell_latency,
                   "response_delay": args.response_delay}
    print("\n".join(report(args.cells, args.slots, timing_args)))


if __name__ == "__main__":
    main()
