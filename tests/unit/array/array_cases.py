#!/usr/bin/env python3
"""Passes through the rotation array and what the model says must come out."""

import argparse
import copy
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import jd_fixed as fx  # noqa: E402

CELLS = 4
ROW = 54
BAND = 32
CELL_LATENCY = 24

# A replayed row takes its rotation when its first element reaches the end of
# the cell's delay line, 11 cycles after entering the cell.
HEAD_DELAY = 11
IDENTITY_WORD = 1 << 20

# command codes, one 96-bit word a command
OP_END = 0
OP_CLEAR = 1
OP_MODE = 2
OP_LOAD = 3
OP_STREAM = 4
OP_DRAIN = 5
OP_UNLOAD = 6
OP_RESET = 7
OP_DISCARD = 8
OP_REPLAY = 9
OP_ROTATION = 10


# A load carries its pivot position in the gap field. A stream or rotation
# command may hand over a captured rotation, named by its cell and its place
# among that cell's captures.
def command(op, cell=0, pos=0, flags=0, gap=0, entry=(0, 0), word=0, rotation=None):
    re, im = entry
    packed = (op << 92) | (cell << 90) | (pos << 84) | (flags << 80) | (gap << 72)
    packed |= ((im & 0x3FFFF) << 54) | ((re & 0x3FFFF) << 36) | (word & 0xFFFFFFFF)
    if rotation is not None:
        rotation_cell, number = rotation
        packed |= (1 << 71) | (rotation_cell << 69) | (number << 54)
    return packed


def rotation_word(rotation):
    """The 21-bit word of a rotation: flip, orthogonal and second directions, identity."""
    if rotation is None or rotation.identity:
        return IDENTITY_WORD
    word = int(rotation.flip)
    for index, direction in enumerate(rotation.orth_dirs):
        word |= int(direction > 0) << (1 + index)
    for index, direction in enumerate(rotation.second_dirs):
        word |= int(direction > 0) << (10 + index)
    return word


def load_command(index, pos, value, opens=False, pivot_pos=0):
    return command(OP_LOAD, cell=index, pos=pos, flags=int(opens), gap=pivot_pos, entry=value)


class Cell:
    def __init__(self):
        self.valid = False
        self.pivot_pos = 0
        self.held = {}
        self.rotation = None


class Bench:
    """Keeps the command list, the expected output and the cells' state."""

    def __init__(self, rng):
        self.rng = rng
        self.commands = []
        self.expected = []
        self.elements = 0
        self.cells = [Cell() for _ in range(CELLS)]
        self.mode = fx.CIRCULAR
        self.identities = 0
        self.rotations = 0
        self.replaying = False
        self.captures = []
        self.captured = [[] for _ in range(CELLS)]

    # set-up

    def clear(self):
        self.commands.append(command(OP_CLEAR))
        for cell in self.cells:
            cell.valid = False
            cell.held = {}

    def set_mode(self, mode):
        self.mode = mode
        self.commands.append(command(OP_MODE, flags=int(mode == fx.HYPERBOLIC)))

    def set_replay(self, replaying):
        self.replaying = replaying
        self.commands.append(command(OP_REPLAY, flags=int(replaying)))

    def load(self, index, entries, pivot_pos=0):
        """Load a row; its first load opens it and names its pivot position."""
        cell = self.cells[index]
        cell.valid = True
        cell.pivot_pos = pivot_pos
        for number, (pos, value) in enumerate(entries.items()):
            cell.held[pos] = value
            self.commands.append(load_command(index, pos, value, number == 0, pivot_pos))

    def unload_word(self, index, pos):
        value = self.cells[index].held[pos]
        return fx.pack_word((fx.array_to_store(value[0]), fx.array_to_store(value[1])))

    # one cell's work on one streamed row of (pos, (re, im)) store values

    def cell_row(self, cell, row):
        pos, first = row[0]
        cell.rotation = None
        if not cell.valid or pos not in cell.held:
            return row, False
        if self.mode == fx.HYPERBOLIC and pos != cell.pivot_pos:
            return row, False

        streamed = (fx.store_to_array(first[0]), fx.store_to_array(first[1]))
        held = cell.held[pos]
        if self.mode == fx.HYPERBOLIC:
            rotation = fx.vectoring(held[0], streamed, self.mode)
        else:
            rotation = fx.vectoring(streamed[0], held, self.mode)
        cell.rotation = rotation
        self.rotations += 1
        self.identities += rotation.identity

        out = []
        if self.mode == fx.HYPERBOLIC:
            if not rotation.identity:
                cell.held[pos] = (rotation.pivot, 0)
        else:
            cell.held[pos] = (0, 0)
            pivot = first if rotation.identity else (
                fx.array_to_store(rotation.pivot), 0)
            out.append((pos, pivot))

        out.extend(self.apply(cell, rotation, row[1:]))
        return out, True

    def apply(self, cell, rotation, elements):
        """Rotate streamed elements against the cell's held entries."""
        out = []
        for element_pos, value in elements:
            if element_pos not in cell.held:
                out.append((element_pos, value))
                continue
            streamed = (fx.store_to_array(value[0]), fx.store_to_array(value[1]))
            held = cell.held[element_pos]
            if self.mode == fx.HYPERBOLIC:
                held, streamed = fx.apply_rotation(rotation, held, streamed)
            else:
                streamed, held = fx.apply_rotation(rotation, streamed, held)
            cell.held[element_pos] = (int(held[0]), int(held[1]))
            out.append((element_pos, (fx.array_to_store(streamed[0]),
                                      fx.array_to_store(streamed[1]))))
        return out

    def stream(self, row, gaps=None):
        """Send one row; gaps[i] idle cycles go before element i."""
        sources = []
        for index, (pos, value) in enumerate(row):
            gap = gaps[index] if gaps else 0
            flags = (int(index == 0) << 1) | int(index == len(row) - 1)
            self.commands.append(command(OP_STREAM, pos=pos, flags=flags, gap=gap,
                                         word=fx.pack_word(value)))
            sources.append(self.elements)
            self.elements += 1

        # carry the source of every element through the cells
        tagged = list(zip(sources, row))
        for index, cell in enumerate(self.cells):
            plain = [item for _, item in tagged]
            out, rotated = self.cell_row(cell, plain)
            if rotated and self.mode == fx.HYPERBOLIC:
                tagged = tagged[1:]
            tagged = [(source, item) for (source, _), item in zip(tagged, out)]
            self.capture(index, cell.rotation)
        self.expect(tagged)

    def capture(self, index, rotation):
        number = len(self.captured[index])
        self.captured[index].append(rotation)
        self.captures.append((number << 48) | (index << 40) | rotation_word(rotation))

    def expect(self, tagged):
        for index, (source, (pos, value)) in enumerate(tagged):
            first = int(index == 0)
            last = int(index == len(tagged) - 1)
            self.expected.append((source << 48) | (first << 47) | (last << 46)
                                 | (pos << 40) | fx.pack_word(value))

    def replay(self, rows, shadow, first_capture, rng, row_gaps=None):
        """Stream the vector parts alone and hand every cell its captured rotation.

        rows holds (band part, vector part) pairs. The expected output comes
        from the model's live pass of the whole rows on the shadow cells, which
        hold the same band entries and the replayed vector parts. Each word
        goes out once the cell has taken the previous row's word and before
        the row's first element reaches the end of the cell's delay line.
        """
        starts = []
        events = {}
        cycle = 0
        for number, (_, vector_row) in enumerate(rows):
            cycle += row_gaps[number] if row_gaps else 0
            starts.append(cycle)
            for index, (pos, value) in enumerate(vector_row):
                flags = (int(index == 0) << 1) | int(index == len(vector_row) - 1)
                events[cycle] = [(pos, value, flags), None]
                cycle += 1

        windows = []
        for number in range(len(rows)):
            for index in range(CELLS):
                offset = CELL_LATENCY * index + HEAD_DELAY
                release = starts[number - 1] + offset if number else -CELLS
                windows.append((starts[number] + offset - 1, release, index, number))
        taken = set()
        for deadline, release, index, number in sorted(windows):
            start = release if rng.random() < 0.5 else rng.randint(release, deadline)
            free = [t for t in range(start, deadline + 1) if t not in taken]
            free += [t for t in range(release, start) if t not in taken]
            assert free, "no free cycle for a rotation word"
            taken.add(free[0])
            events.setdefault(free[0], [None, None])[1] = (index, first_capture[index] + number)

        gap = 0
        for cycle in range(min(events), max(events) + 1):
            if cycle not in events:
                gap += 1
                continue
            assert gap < 256
            element, rotation = events[cycle]
            if element:
                pos, value, flags = element
                self.commands.append(command(OP_STREAM, pos=pos, flags=flags, gap=gap,
                                             word=fx.pack_word(value), rotation=rotation))
            else:
                self.commands.append(command(OP_ROTATION, gap=gap, rotation=rotation))
            gap = 0

        for number, (band_row, vector_row) in enumerate(rows):
            tagged = [(None, item) for item in band_row]
            for item in vector_row:
                tagged.append((self.elements, item))
                self.elements += 1
            for index, cell in enumerate(shadow):
                out, rotated = self.cell_row(cell, [item for _, item in tagged])
                if rotated and self.mode == fx.HYPERBOLIC:
                    tagged = tagged[1:]
                tagged = [(source, item) for (source, _), item in zip(tagged, out)]
                stored = self.captured[index][first_capture[index] + number]
                assert rotation_word(cell.rotation) == rotation_word(stored)
            self.expect([(source, item) for source, item in tagged if source is not None])

        for cell, model in zip(self.cells, shadow):
            cell.held = {pos: model.held[pos] for pos in cell.held}

    def drain(self):
        self.commands.append(command(OP_DRAIN))

    def unload_all(self):
        for index, cell in enumerate(self.cells):
            for pos in sorted(cell.held):
                self.commands.append(command(OP_UNLOAD, cell=index, pos=pos,
                                             word=self.unload_word(index, pos)))

    def reset(self):
        """Reset in mid-pass: what is in flight is lost and every cell is empty."""
        self.commands.append(command(OP_RESET))
        for cell in self.cells:
            cell.valid = False
            cell.held = {}

    def finish(self):
        self.commands.append(command(OP_END))


# random values

def array_value(rng, bits=17):
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def store_value(rng, bits=16):
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def random_gaps(rng, length, chance):
    return [rng.randrange(1, 40) if rng.random() < chance else 0 for _ in range(length)]


# passes

def generator_pass(bench, rng, first_pass, gap_chance, wide=False):
    bench.clear()
    bench.set_mode(fx.CIRCULAR)
    bits = 18 if wide else 16
    for index in range(CELLS):
        bench.load(index, {pos: (array_value(rng, bits), array_value(rng, bits))
                           for pos in range(ROW)})
    for pivot in range(16):
        row = []
        for pos in range(pivot, ROW):
            if first_pass:
                value = (0, 0)
            elif pos == pivot:
                value = (rng.randrange(0, 1 << 15), 0)
            else:
                value = (store_value(rng, 15), store_value(rng, 15))
            row.append((pos, value))
        bench.stream(row, random_gaps(rng, len(row), gap_chance))
    bench.drain()
    bench.unload_all()


def schur_pass(bench, rng, start, gap_chance, small_pivot=None, short_cell=None,
               empty_cell=None, large_entry=False, stray_cell=None):
    bench.clear()
    bench.set_mode(fx.HYPERBOLIC)
    for index in range(CELLS):
        pivot_pos = start + index
        if index == stray_cell:
            pivot_pos += 5
        if index == empty_cell:
            continue
        end = 41 if index == short_cell else ROW
        entries = {pos: (array_value(rng, 16), array_value(rng, 16))
                   for pos in range(pivot_pos, end)}
        pivot = rng.randrange(1 << 15, 1 << 16)
        if index == small_pivot:
            pivot = rng.randrange(-4, fx.PIVOT_MIN + 1)
        entries[pivot_pos] = (pivot, 0)
        bench.load(index, entries, pivot_pos)
    for _ in range(16):
        row = [(pos, (store_value(rng, 12), store_value(rng, 12))) for pos in range(start, ROW)]
        if large_entry:
            row[0] = (start, (rng.randrange(20000, 32768), rng.randrange(-12000, 12000)))
        bench.stream(row, random_gaps(rng, len(row), gap_chance))
    bench.drain()
    bench.unload_all()


def reset_pass(bench, rng):
    """Half a Schur pass, a reset, then a whole one."""
    bench.clear()
    bench.set_mode(fx.HYPERBOLIC)
    bench.commands.append(command(OP_DISCARD))
    for index in range(CELLS):
        for pos in range(index, ROW):
            bench.commands.append(load_command(index, pos, (rng.randrange(1 << 15, 1 << 16), 0),
                                               pos == index, index))
    for _ in range(4):
        for pos in range(ROW):
            bench.commands.append(command(OP_STREAM, pos=pos, flags=int(pos == 0) << 1,
                                          word=rng.getrandbits(32)))
    bench.reset()
    schur_pass(bench, rng, start=0, gap_chance=0.02)


def replay_pass(bench, rng, mode, start, vector_end, gap_chance=0.0, row_gaps=None,
                empty_cell=None, small_pivot=None, sparse_cell=None):
    """Field 1's pass live with its rotations captured, then field 2's vector
    through the same rotations, its rows holding vector entries alone."""
    hyperbolic = mode == fx.HYPERBOLIC
    vector = range(BAND, vector_end + 1)

    held = []
    for index in range(CELLS):
        if index == empty_cell:
            held.append(None)
            continue
        pivot_pos = start + index if hyperbolic else 0
        band = {pos: (array_value(rng, 16), array_value(rng, 16)) for pos in range(pivot_pos, BAND)}
        if hyperbolic:
            pivot = rng.randrange(1 << 15, 1 << 16)
            if index == small_pivot:
                pivot = rng.randrange(-4, fx.PIVOT_MIN + 1)
            band[pivot_pos] = (pivot, 0)
        if index == sparse_cell:
            band.update({pos: (0, 0) for pos in range(0, BAND, 2)})
        fields = [{pos: (array_value(rng, 16), array_value(rng, 16)) for pos in vector}
                  for _ in range(2)]
        held.append((pivot_pos, band, fields))

    rows = []
    for number in range(16):
        first = start if hyperbolic else start + number
        band_row = []
        for pos in range(first, BAND):
            if hyperbolic:
                value = (store_value(rng, 12), store_value(rng, 12))
            elif pos == first:
                value = (rng.randrange(0, 1 << 15), 0)
            else:
                value = (store_value(rng, 15), store_value(rng, 15))
            band_row.append((pos, value))
        bits = 12 if hyperbolic else 15
        fields = [[(pos, (store_value(rng, bits), store_value(rng, bits))) for pos in vector]
                  for _ in range(2)]
        rows.append((band_row, fields))

    # field 1, live
    bench.clear()
    bench.set_mode(mode)
    for index, cell in enumerate(held):
        if cell is not None:
            pivot_pos, band, fields = cell
            bench.load(index, {**band, **fields[0]}, pivot_pos)
    first_capture = [len(captured) for captured in bench.captured]
    for band_row, fields in rows:
        row = band_row + fields[0]
        bench.stream(row, random_gaps(rng, len(row), gap_chance))
    bench.drain()
    bench.unload_all()

    # field 2, replayed, against the model's live pass with field 2's vector
    shadow = []
    for cell in held:
        model = Cell()
        if cell is not None:
            pivot_pos, band, fields = cell
            model.valid = True
            model.pivot_pos = pivot_pos
            model.held = {**band, **fields[1]}
        shadow.append(model)
    bench.clear()
    bench.set_replay(True)
    for index, cell in enumerate(held):
        if cell is not None:
            bench.load(index, cell[2][1])
    bench.replay([(band_row, fields[1]) for band_row, fields in rows], shadow, first_capture,
                 rng, row_gaps)
    bench.drain()
    bench.unload_all()
    bench.set_replay(False)


def build(seed):
    rng = random.Random(seed)
    bench = Bench(rng)
    last = CELLS - 1
    generator_pass(bench, rng, first_pass=True, gap_chance=0.0)
    generator_pass(bench, rng, first_pass=False, gap_chance=0.0)
    generator_pass(bench, rng, first_pass=False, gap_chance=0.05, wide=True)
    schur_pass(bench, rng, start=0, gap_chance=0.0)
    schur_pass(bench, rng, start=4, gap_chance=0.05, small_pivot=1, short_cell=min(2, last))
    schur_pass(bench, rng, start=8, gap_chance=0.05, empty_cell=min(2, last))
    schur_pass(bench, rng, start=12, gap_chance=0.0, large_entry=True)
    schur_pass(bench, rng, start=4, gap_chance=0.0, stray_cell=1)
    generator_pass(bench, rng, first_pass=False, gap_chance=0.1)

    # Rows of 26 elements, shorter than the stream allows, with gaps, so that
    # requests meet more often.
    schur_pass(bench, rng, start=28, gap_chance=0.2)
    reset_pass(bench, rng)

    # Replays of the generator (rows of 22) and of Schur steps 1 to 3 (21, 20
    # and 19), back to back, then with a few idle cycles between rows.
    replay_pass(bench, rng, fx.CIRCULAR, start=0, vector_end=53, sparse_cell=last)
    replay_pass(bench, rng, fx.CIRCULAR, start=15, vector_end=53, gap_chance=0.05, empty_cell=last)
    replay_pass(bench, rng, fx.HYPERBOLIC, start=0, vector_end=52)
    replay_pass(bench, rng, fx.HYPERBOLIC, start=6, vector_end=51, small_pivot=1, empty_cell=min(2, last))
    replay_pass(bench, rng, fx.HYPERBOLIC, start=12, vector_end=50, gap_chance=0.05)
    replay_pass(bench, rng, fx.HYPERBOLIC, start=3, vector_end=50,
                row_gaps=[rng.choice([0, 0, 1, 5, 30]) for _ in range(16)])
    bench.finish()
    return bench


def build_short_rows(seed):
    """Replayed rows of 13 entries back to back, one cycle too close."""
    rng = random.Random(seed)
    bench = Bench(rng)
    replay_pass(bench, rng, fx.HYPERBOLIC, start=0, vector_end=44)
    bench.finish()
    return bench


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    global CELLS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cells", type=int, default=CELLS, choices=(2, 3, 4))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of an output and of an unloaded entry, to see the bench fail")
    parser.add_argument("--short-rows", action="store_true",
                        help="replay rows too close together, to see the array's row check fire")
    args = parser.parse_args()
    CELLS = args.cells

    bench = build_short_rows(args.seed) if args.short_rows else build(args.seed)
    if args.corrupt:
        bench.expected[len(bench.expected) // 2] ^= 1 << 16
        unload = max(i for i, word in enumerate(bench.commands) if word >> 92 == OP_UNLOAD)
        bench.commands[unload] ^= 1
    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / "array_commands.hex", bench.commands, 24)
    write_hex(args.out / "array_expected.hex", [len(bench.expected)] + bench.expected, 16)
    write_hex(args.out / "array_captures.hex", [len(bench.captures)] + bench.captures, 16)
    print(f"{CELLS} cells: {len(bench.commands)} commands, {bench.elements} elements in, "
          f"{len(bench.expected)} out, {bench.rotations} rotations, "
          f"{bench.identities} identities, {len(bench.captures)} captures")


if __name__ == "__main__":
    main()
