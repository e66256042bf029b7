#!/usr/bin/env python3
"""Floorplan and scan rules on a placed DEF."""

import argparse
import os
import re
import sys
from collections import defaultdict

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"

# column, row and orientation of each macro
MACRO_PLAN = {
    "u_burst1": (1, "north", "R90"),
    "u_burst2": (1, "south", "MYR90"),
    "u_resp": (2, "north", "R90"),
    "u_z": (2, "south", "R270"),
    "u_gen_a": (3, "north", "MXR90"),
    "u_gen_b": (3, "south", "R270"),
    "u_factor0": (4, "north", "R90"),
    "u_factor1": (4, "south", "MYR90"),
    "u_factor2": (5, "north", "MXR90"),
    "u_factor3": (5, "south", "R270"),
}
CHANNELS_UM = (60.0, 60.0, 80.0, 100.0)
CHANNEL_TOLERANCE_UM = 1.0
HALO_UM = 10.0
UTILIZATION_TARGET = 48.0
UTILIZATION_TOLERANCE = 2.0
SCAN_CHAINS = 8
TOP_SIGNAL_LAYER = "met4"

# Pin edges of doc/floorplan.rst: rx_* and resp_* west, sym_* east, and the
# rest south, the clocks and resets of every domain among them
SOUTH_PORTS = {"clk_core", "clk_ctl", "rx_clk", "core_rst_n", "ctl_rst_n", "rx_rst_n"}
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
SITE_WIDTH_UM = 0.46
ROW_HEIGHT_UM = 2.72
GRID_UM = 0.005

# DEF orientation names as OpenDB writes them
DEF_ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
              "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
            text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units,
                     (x + count_x * step_x) / units, y / units + ROW_HEIGHT_UM * count_y))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.match(
            r"\s*- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, int(x) / units, int(y) / units, orient)
        elif entry.strip().startswith("-"):
            name = entry.split()[1]
            components[name] = (entry.split()[2], "UNPLACED", None, None, None)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        pins[name.group(1)] = (layer.group(1) if layer else None,
                               int(place.group(2)) / units if place else None,
                               int(place.group(3)) / units if place else None,
                               special)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        body = entry.split("+")[0]
        nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", body)
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
        nets[name.group(1)].append(("#layers", " ".join(sorted(layers))))
    return die, rows, components, pins, nets


def unescape(name):
    return name.replace("\\", "")


def macro_box(x, y, orient, size):
    width, height = size
    if orient in ("R90", "R270", "MYR90", "MXR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, ok, message):
        if ok:
            print(f"pass  {message}")
        else:
            print(f"FAIL  {message}")
            self.failures.append(message)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--entering", required=True,
                        help="DEF of the cells entering placement (grid stage)")
    parser.add_argument("--setup", required=True, help="the flow's setup.tcl")
    parser.add_argument("--kit", required=True, help="run-time kit folder")
    args = parser.parse_args()

    cells = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lef")
    sizes = read_lef_sizes([os.path.join(cells, "sky130_fd_sc_hd.lef"),
                            os.path.join(cells, "sky130_ef_sc_hd.lef"),
                            os.path.join(args.kit, SRAM + ".lef")])
    die, rows, components, pins, nets = read_def(args.placed)
    result = Checker()

    # Core and macros
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))
    macros = {}
    for name, (master, status, x, y, orient) in components.items():
        if master != SRAM:
            continue
        plain = unescape(name)
        owner = [key for key in MACRO_PLAN if re.search(rf"(^|[./]){key}([./]|$)", plain)]
        result.check(len(owner) == 1, f"macro {plain} belongs to one planned wrapper")
        if len(owner) == 1:
            macros[owner[0]] = (plain, status, x, y, DEF_ORIENT.get(orient, orient))
    result.check(sorted(macros) == sorted(MACRO_PLAN),
                 f"all ten planned macros present ({len(macros)} found)")
    if sorted(macros) != sorted(MACRO_PLAN):
        report(result)

    boxes = {key: macro_box(x, y, orient, sizes[SRAM])
             for key, (_, _, x, y, orient) in macros.items()}
    halo_boxes = [(b[0] - HALO_UM, b[1] - HALO_UM, b[2] + HALO_UM, b[3] + HALO_UM)
                  for b in boxes.values()]

    # Macro orientation and position
    columns = defaultdict(list)
    for key, (column, row, orient) in MACRO_PLAN.items():
        plain, status, x, y, actual = macros[key]
        box = boxes[key]
        result.check(actual == orient, f"{key} turned {orient} (found {actual})")
        result.check(status in ("FIXED", "FIRM"), f"{key} fixed ({status})")
        on_grid = all(abs(v / GRID_UM - round(v / GRID_UM)) < 1e-6 for v in (x, y))
        on_site = abs((x - core[0]) / SITE_WIDTH_UM - round((x - core[0]) / SITE_WIDTH_UM)) < 1e-6
        result.check(on_grid and on_site, f"{key} on the manufacturing grid and the sites")
        residue = box[3] % 6.9
        result.check(abs(residue - 0.8) <= 0.5,
                     f"{key} top edge {box[3]:.2f} is {residue:.2f} um above a multiple of 6.9 um")
        if row == "south":
            result.check(box[1] - core[1] < HALO_UM, f"{key} within a halo of the south core edge")
        else:
            result.check(core[3] - box[3] < HALO_UM, f"{key} within a halo of the north core edge")
        columns[column].append((row, box))

    band_bottom = max(b[3] for r, b in sum(columns.values(), []) if r == "south")
    band_top = min(b[1] for r, b in sum(columns.values(), []) if r == "north")
    for column in range(1, 6):
        for row, box in columns[column]:
            result.check((row == "north") == (box[1] >= band_top) and
                         (row == "south") == (box[3] <= band_bottom),
                         f"column {column} {row} macro on its side of the band")
    result.check(boxes["u_burst1"][0] - core[0] < SITE_WIDTH_UM,
                 "column 1 flush with the west core edge")
    result.check(core[2] - boxes["u_factor2"][2] < SITE_WIDTH_UM,
                 "column 5 flush with the east core edge")
    column_keys = [("u_burst1", "u_resp"), ("u_resp", "u_gen_a"),
                   ("u_gen_a", "u_factor0"), ("u_factor0", "u_factor2")]
    for (west, east), planned in zip(column_keys, CHANNELS_UM):
        width = boxes[east][0] - boxes[west][2]
        result.check(abs(width - planned) <= CHANNEL_TOLERANCE_UM,
                     f"channel {west}-{east} {width:.2f} um against {planned:.0f}")
    for north, south in zip(("u_burst1", "u_resp", "u_gen_a", "u_factor0", "u_factor2"),
                            ("u_burst2", "u_z", "u_gen_b", "u_factor1", "u_factor3")):
        result.check(abs(boxes[north][0] - boxes[south][0]) < 1e-6,
                     f"{north} and {south} share a column")

    # Keep-outs
    placed_cells = []
    unplaced = 0
    for name, (master, status, x, y, orient) in components.items():
        if master == SRAM:
            continue
        if x is None:
            unplaced += 1
            continue
        width, height = sizes[master]
        placed_cells.append((unescape(name), (x, y, x + width, y + height)))
    result.check(unplaced == 0, f"every cell placed ({unplaced} unplaced)")
    outside = [n for n, b in placed_cells
               if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or
               b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6]
    result.check(not outside, f"routing strip free of cells ({len(outside)} in it)")
    in_halo = [n for n, b in placed_cells if any(overlap(b, h) for h in halo_boxes)]
    result.check(not in_halo, f"macro halos free of cells ({len(in_halo)} in them"
                 + (f", such as {in_halo[0]})" if in_halo else ")"))

    # Utilization of the cells entering placement
    _, entry_rows, entry_components, _, _ = read_def(args.entering)
    cell_area = sum(sizes[m][0] * sizes[m][1]
                    for m, *_ in entry_components.values() if m != SRAM)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = 0.0
    for box in boxes.values():
        halo = (max(box[0] - HALO_UM, core[0]), max(box[1] - HALO_UM, core[1]),
                min(box[2] + HALO_UM, core[2]), min(box[3] + HALO_UM, core[3]))
        blocked += (halo[2] - halo[0]) * (halo[3] - halo[1])
    free_area = core_area - blocked
    utilization = 100.0 * cell_area / free_area
    print(f"figure utilization_pct {utilization:.1f} "
          f"(cells {cell_area / 1e6:.4f} mm2 over {free_area / 1e6:.4f} mm2; "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um)")
    result.check(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {utilization:.1f}% within "
                 f"{UTILIZATION_TOLERANCE:.0f} points of {UTILIZATION_TARGET:.0f}%")

    # Pin sides
    mouth = (boxes["u_gen_a"][2], boxes["u_factor0"][0])
    misplaced = []
    signal_pins = 0
    for name, (layer, x, y, special) in pins.items():
        if special:
            continue
        signal_pins += 1
        plain = unescape(name)
        if plain in SOUTH_PORTS:
            ok = y is not None and abs(y - die[1]) < 2 and mouth[0] <= x <= mouth[1]
        elif plain.startswith(("rx_", "resp_")):
            ok = x is not None and abs(x - die[0]) < 2 and band_bottom < y < band_top
        elif plain.startswith("sym_"):
            ok = x is not None and abs(x - die[2]) < 2 and band_bottom < y < band_top
        else:
            ok = y is not None and abs(y - die[1]) < 2 and mouth[0] <= x <= mouth[1]
        if not ok:
            misplaced.append(plain)
    result.check(not misplaced, f"{signal_pins} signal pins on their planned edges"
                 + (f" ({len(misplaced)} not, such as {misplaced[0]})" if misplaced else ""))

    # Routing layers
    setup = open(args.setup).read()
    match = re.search(r"set_routing_layers -signal (\w+)-(\w+) -clock (\w+)-(\w+)", setup)
    result.check(match is not None, "setup.tcl sets the signal and clock layers")
    if match:
        top = max(LAYER_ORDER.index(match.group(2)), LAYER_ORDER.index(match.group(4)))
        result.check(top <= LAYER_ORDER.index(TOP_SIGNAL_LAYER),
                     f"no signal or clock layer above {TOP_SIGNAL_LAYER} in the settings")
    high_pins = [n for n, p in pins.items()
                 if not p[3] and p[0] in LAYER_ORDER
                 and LAYER_ORDER.index(p[0]) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)]
    result.check(not high_pins, f"no signal pin above {TOP_SIGNAL_LAYER}")
    high_wires = [n for n, terms in nets.items()
                  for key, layers in terms if key == "#layers"
                  and any(l in LAYER_ORDER and LAYER_ORDER.index(l) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)
                          for l in layers.split())]
    result.check(not high_wires, f"no signal wire above {TOP_SIGNAL_LAYER}")

    # Scan chains
    pin_net = {}
    net_terms = {}
    for net, terms in nets.items():
        net_terms[net] = [(c, p) for c, p in terms if c != "#layers"]
        for component, pin in net_terms[net]:
            pin_net[(component, pin)] = net
    scan_flops = {name for name, (master, *_) in components.items()
                  if re.match(r"sky130_fd_sc_hd__s(e)?df", master)}
    plain_flops = [name for name, (master, *_) in components.items()
                   if re.match(r"sky130_fd_sc_hd__e?df", master)]
    result.check(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} plain)")
    latches = {name for name, (master, *_) in components.items()
               if master.startswith("sky130_fd_sc_hd__dlxtn")}
    repeaters = {}
    for name, (master, *_) in components.items():
        if re.match(r"sky130_fd_sc_hd__(bufinv|inv|clkinv|clkinvlp)_", master):
            repeaters[name] = "Y"
        elif re.match(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate|dlymetal)", master):
            repeaters[name] = "X"

    def next_scan_pins(net, chain):
        # Repair can put buffers and inverter pairs into the scan path, so they
        # are passed through.
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for component, pin in net_terms.get(current, []):
                if (component in scan_flops and pin == "SCD") or \
                        (component in latches and pin == "D") or \
                        (component == "PIN" and pin == f"scan_out[{chain}]"):
                    found.append((component, pin))
                elif component in repeaters and pin == "A":
                    output = pin_net.get((component, repeaters[component]))
                    if output:
                        pending.append(output)
        return found

    chained = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        port = f"scan_in[{chain}]"
        net = pin_net.get(("PIN", port))
        length = 0
        last = None
        ends = False
        steps = 0
        while net is not None and steps <= len(scan_flops) + len(latches):
            steps += 1
            loads = next_scan_pins(net, chain)
            if len(loads) != 1:
                break
            component, _ = loads[0]
            if component == "PIN":
                ends = True
                break
            if component in scan_flops:
                length += 1
                chained.add(component)
                last = component
            net = pin_net.get((component, "Q"))
        result.check(ends and length > 0,
                     f"chain {chain} runs from {port} to scan_out[{chain}] ({length} flops)")
        if last is not None:
            first_stage = re.search(r"(^|[./])(meta|stage1_n)(\[\d+\])?$", unescape(last))
            result.check(not first_stage,
                         f"chain {chain} does not end on a synchronizer's first stage")
        lengths.append(length)
    result.check(chained == scan_flops,
                 f"every scan flop on a chain ({len(scan_flops - chained)} left off)")
    result.check(max(lengths) - min(lengths) <= 1,
                 f"chains balanced ({min(lengths)} to {max(lengths)} flops)")
    lockups = sum(1 for m, *_ in components.values() if m.startswith("sky130_fd_sc_hd__dlxtn"))
    print(f"note  {lockups} lock-up latches")

    report(result)


def report(result):
    if result.failures:
        print(f"check_floorplan: {len(result.failures)} failed")
        sys.exit(1)
    print("check_floorplan: passed")
    sys.exit(0)


if __name__ == "__main__":
    main()
