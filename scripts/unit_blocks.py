#!/usr/bin/env python3
"""Cells of one kept unit of the unit-keeping netlist, by block of its RTL."""

import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "COUT", "SUM", "HI", "LO", "GCLK"}

# Each rule is (pattern on a register or port name, block of the register,
# block of the logic in front of it). The first match wins.
RULES = {
    "jd_rot_cell": [
        (r"^(row_(re|im)|loaded|row_valid|pivot_pos|pivot)\b", "row store", "row store write decode"),
        (r"^(line_held_(re|im)\[0\]|request_(re|im|pivot)|unload_word)\b", "delay line", "row store read mux"),
        (r"^line_", "delay line", "delay line"),
        (r"^stage_(p|n)_(re|im)\[0\]", "pipeline registers", "stage 0, flip"),
        (r"^stage_(p|n)_(re|im)\[([1-5])\]", "pipeline registers", r"orthogonal stage \3"),
        (r"^stage_(p|n)_(re|im)\[6\]", "pipeline registers", "gain trees"),
        (r"^stage_(p|n)_(re|im)\[(7|8|9|10|11)\]", "pipeline registers", r"second stage \3"),
        (r"^out_data\b", "pipeline registers", "gain trees"),
        (r".", "pipeline registers", "control"),
    ],
    "jd_vec_cell": [
        (r"^held_(re|im|pivot|flip)\b", "request registers", "request flip"),
        (r"^found\[([1-6])\]", "pipeline registers", r"orthogonal stage \1"),
        (r"^found_second\[(\d+)\]", "pipeline registers", r"second stage \1"),
        (r"^stage_(x|y)\[([1-5])\]", "pipeline registers", r"orthogonal stage \2"),
        (r"^stage_(x|y)\[6\]", "pipeline registers", "gain trees"),
        (r"^stage_(x|y)\[(7|8|9|10|11)\]", "pipeline registers", r"second stage \2"),
        (r"staged_|^rotation_|^pivot_value\b", "hand-over registers", "gain trees"),
        (r"^stage_pivot\b", "pivot line", "pivot line"),
        (r".", "pipeline registers", "control"),
    ],
    "jd_backsub": [
        (r"^window\b", "window", "window write decode"),
        (r"^operand\b", "pipeline registers", "window read mux"),
        (r"^(fifo_data|sym_(data|user|last))\b", "symbol FIFO", "symbol FIFO"),
        (r"^(rr|ii|ri|ir)_(low|high)\b", "pipeline registers", "partial products"),
        (r"^product_(re|im)\b", "pipeline registers", "complex product sum"),
        (r"^acc_(re|im)\b", "pipeline registers", "accumulator"),
        (r"^t_(re|im)\b", "pipeline registers", "row result scaling"),
        (r"^(tu_|scaled_)", "pipeline registers", "reciprocal multiply"),
        (r"^(z_word|z4_|z5_)", "pipeline registers", "burst word registers"),
        (r".", "pipeline registers", "control"),
    ],
}

# A logic cell whose readers fall in several blocks goes to the first entry here
# whose blocks it all feeds. Control is left out of the choice when a gate also
# feeds another block.
PRIORITY = {
    "jd_rot_cell": [({"gain trees"}, "gain trees"), ({"row store read mux"}, "row store read mux"),
                    ({"row store write decode"}, "row store write decode")],
    "jd_vec_cell": [({"gain trees"}, "gain trees")],
    "jd_backsub": [({"symbol FIFO", "window write decode"}, "symbol saturation"),
                   ({"window read mux"}, "window read mux"), ({"accumulator"}, "accumulator")],
}


def read_module(path, name):
    """Cells of the module as (type, name, {pin: net})."""
    cells = []
    outputs = set()
    inside = False
    cell = None
    cell_start = re.compile(r"^\s+(sky130_\w+)\s+(\S+)\s*\($")
    pin = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if line.startswith(f"module {name}("):
                    inside = True
                continue
            if line.startswith("endmodule"):
                break
            if line.strip().startswith("output"):
                for port in re.findall(r"([\\\w$.\[\]]+)\s*[;,]", line):
                    outputs.add(port)
                continue
            match = cell_start.match(line)
            if match:
                cell = (match.group(1), match.group(2), {})
                cells.append(cell)
                continue
            match = pin.match(line)
            if match and cell is not None:
                cell[2][match.group(1)] = match.group(2).strip()
            elif line.strip() == ");":
                cell = None
    if not inside:
        sys.exit(f"module {name} not found in {path}")
    return cells, outputs


def is_register(cell_type):
    return re.search(r"__(e?df|sdf|dl[xr])", cell_type) is not None


def base_name(net_or_cell):
    """Register or port name without the register suffix."""
    return net_or_cell.lstrip("\\").strip().split("$")[0]


def classify(rules, name, which):
    for pattern, register_block, logic_block in rules:
        match = re.search(pattern, name)
        if match:
            block = register_block if which == "register" else logic_block
            return match.expand(block)
    return "control"


def count_blocks(path, module, mixed_sets):
    cells, outputs = read_module(path, module)
    rules = RULES[module]

    # readers of each net
    readers = defaultdict(list)
    for index, (cell_type, _, pins) in enumerate(cells):
        for pin_name, net in pins.items():
            if pin_name not in OUTPUT_PINS:
                readers[net].append(index)
    port_outputs = {base_name(port) for port in outputs}

    # blocks that each logic cell feeds, up to the next registers or ports
    memo = {}

    def sinks(index):
        if index in memo:
            return memo[index]
        memo[index] = frozenset()
        found = set()
        _, _, pins = cells[index]
        for pin_name, net in pins.items():
            if pin_name not in OUTPUT_PINS:
                continue
            if re.sub(r"\[\d+\]$", "", base_name(net)) in port_outputs:
                found.add(classify(rules, base_name(net), "logic"))
            for reader in readers.get(net, []):
                reader_type, reader_name, _ = cells[reader]
                if is_register(reader_type):
                    found.add(classify(rules, base_name(reader_name), "logic"))
                else:
                    found |= sinks(reader)
        memo[index] = frozenset(found)
        return memo[index]

    blocks = Counter()
    order = PRIORITY[module]
    for index, (cell_type, name, _) in enumerate(cells):
        if is_register(cell_type):
            blocks[classify(rules, base_name(name), "register") + ", registers"] += 1
            continue
        found = sinks(index)
        if len(found) > 1:
            found = found - {"control"}
        if len(found) == 1:
            blocks[next(iter(found))] += 1
        elif not found:
            blocks["unread"] += 1
        else:
            chosen = next((name for needed, name in order if needed <= found), None)
            blocks[chosen if chosen else "mixed"] += 1
            if not chosen:
                mixed_sets[" + ".join(sorted(found))] += 1
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("module", choices=sorted(RULES))
    parser.add_argument("netlists", nargs="+", help="one netlist, or several side by side")
    parser.add_argument("--rst", action="store_true", help="print an RST table")
    parser.add_argument("--mixed", action="store_true", help="list the block sets of gates that feed several blocks")
    parser.add_argument("--groups", type=int, default=0,
                        help="split the netlists into so many groups of seeds, and give each group's mean")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    mixed_sets = Counter()
    columns = [count_blocks(path, args.module, mixed_sets) for path in args.netlists]
    if args.groups:
        size = len(columns) // args.groups
        if size * args.groups != len(columns):
            sys.exit("the netlists do not split into equal groups")
        means = []
        for start in range(0, len(columns), size):
            group = columns[start:start + size]
            names = set().union(*group)
            means.append(Counter({name: round(sum(c[name] for c in group) / size) for name in names}))
        columns = means
    if args.mixed:
        for found, count in mixed_sets.most_common(20):
            print(f"{count:6}  {found}")

    names = sorted(set().union(*columns), key=lambda name: (name.endswith("registers"), name))
    width = max(len(name) for name in names + ["block"])
    rule = "=" * width + "  ========" * len(columns)
    if args.rst:
        print(rule)
        print(f"{'block':{width}}" + "".join(f"  {'cells':>8}" for _ in columns))
        print(rule)
    for name in names:
        print(f"{name:{width}}" + "".join(f"  {column[name]:8,}" for column in columns))
    if args.rst:
        print(rule)
    print(f"{'total':{width}}" + "".join(f"  {sum(column.values()):8,}" for column in columns))
    if args.rst:
        print(rule)


if __name__ == "__main__":
    main()
