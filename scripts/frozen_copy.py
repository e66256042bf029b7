#!/usr/bin/env python3
# Sets ROT_CELLS in an RTL copy and ties off the replay ports of one unit

import argparse
import pathlib
import re
import sys

# Ports that release 1.2 lacks: inputs are tied low inside the module and
# outputs become internal nets, so that the unit keeps its hierarchy and the
# frozen unit's ports.
NEW_PORTS = {
    "jd_rot_cell": ["replay", "replay_load", "replay_rotation", "capture_valid", "capture_rotation"],
    "jd_array": ["replay", "replay_valid", "replay_cell", "replay_rotation",
                 "capture_valid", "capture_cell", "capture_rotation"],
    "jd_backsub": ["z_rd_next", "f_rd_next", "f_sel_next"],
}


def set_rot_cells(rtl, count):
    package = rtl / "jd_pkg.sv"
    text, found = re.subn(r"localparam int ROT_CELLS = \d+;", f"localparam int ROT_CELLS = {count};",
                          package.read_text())
    if found != 1:
        sys.exit(f"{package}: ROT_CELLS found {found} times")
    package.write_text(text)


def tie_off(rtl, unit):
    source = rtl / f"{unit}.sv"
    lines = source.read_text().splitlines()

    start = next(index for index, line in enumerate(lines) if line.startswith(f"module {unit}"))
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == ");")

    # Port lines out of the header
    port_line = re.compile(r"^\s*(input|output)\s+logic\b(.*?)\b(\w+),?\s*$")
    declarations = []
    for name in NEW_PORTS[unit]:
        matches = [index for index in range(start, end)
                   if (found := port_line.match(lines[index])) and found.group(3) == name]
        if len(matches) != 1:
            sys.exit(f"{source}: port {name} found {len(matches)} times")
        found = port_line.match(lines[matches[0]])
        direction, kind = found.group(1), " ".join(found.group(2).split())
        declarations.append("  " + " ".join(filter(None, ["logic", kind, name])) + ";")
        if direction == "input":
            declarations.append(f"  assign {name} = '0;")
        del lines[matches[0]]
        end -= 1

    # The last port takes no comma
    last = end - 1
    while not lines[last].strip() or lines[last].strip().startswith("//"):
        last -= 1
    lines[last] = lines[last].rstrip().rstrip(",")

    lines[end + 1:end + 1] = ["", "  // Ports that the frozen release lacks"] + declarations
    source.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=pathlib.Path, help="folder of the RTL copy, edited in place")
    parser.add_argument("--rot-cells", type=int, required=True)
    parser.add_argument("--unit", choices=sorted(NEW_PORTS))
    args = parser.parse_args()

    set_rot_cells(args.rtl, args.rot_cells)
    if args.unit:
        tie_off(args.rtl, args.unit)


if __name__ == "__main__":
    main()
