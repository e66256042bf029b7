#!/usr/bin/env python3
"""Hold the hand-off abstract to the routed DEF: pins, supply straps and blockages."""

import argparse
import re
import sys

BLOCKED = ["li1", "met1", "met2", "met3", "met4"]
SUPPLIES = ("VDD", "VSS")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    pins = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if "USE SIGNAL" not in entry:
            continue
        layer, x0, y0, x1, y1 = re.search(
            r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry).groups()
        px, py, orient = re.search(r"PLACED \( (-?\d+) (-?\d+) \) (\S+)", entry).groups()
        if orient != "N":
            sys.exit(f"FAIL check_lef: pin {name} is placed {orient}, which this check does not turn")
        box = [(int(x0) + int(px)) / units, (int(y0) + int(py)) / units,
               (int(x1) + int(px)) / units, (int(y1) + int(py)) / units]
        pins[name] = (layer, box)

    straps = {net: [] for net in SUPPLIES}
    section = text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]
    for entry in section.split("\n    - ")[1:]:
        net = entry.split()[0]
        if net not in straps:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                r"met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            if y0 == y1:
                box = [int(x0), int(y0) - half, int(x1), int(y0) + half]
            else:
                box = [int(x0) - half, int(y0), int(x0) + half, int(y1)]
            straps[net].append([v / units for v in box])
    return die, pins, straps


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    block = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            block = words[1]
            pins[block] = {}
        elif words[0] == "OBS":
            block = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] == block:
            block = None
        elif words[0] == "END" and block == "OBS" and len(words) == 1:
            block = None
        elif words[0] == "LAYER" and block:
            layer = words[1]
        elif words[0] == "RECT" and block:
            box = [float(v) for v in words[1:5]]
            target = obstructions if block == "OBS" else pins[block]
            target.setdefault(layer, []).append(box)
    return size, pins, obstructions


def same(a, b):
    return all(abs(p - q) < 0.0015 for p, q in zip(a, b))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    die, def_pins, straps = read_def(args.def_file)
    size, lef_pins, obstructions = read_lef(args.lef)
    faults = []

    if size is None or not same(size, (die[2] - die[0], die[3] - die[1])):
        faults.append(f"size {size} differs from the die {die}")

    # Signal pins
    for name, (layer, box) in sorted(def_pins.items()):
        shapes = lef_pins.get(name, {})
        if not any(same(box, shape) for shape in shapes.get(layer, [])):
            faults.append(f"pin {name}: no {layer} shape at {box}, the abstract has {shapes}")
    for name in sorted(set(lef_pins) - set(def_pins) - set(SUPPLIES)):
        faults.append(f"pin {name} is not a port of the routed design")

    # Supply straps
    for net in SUPPLIES:
        shapes = lef_pins.get(net, {})
        if set(shapes) != {"met5"}:
            faults.append(f"supply {net} has shapes on {sorted(shapes)}, not on met5 alone")
        for box in straps[net]:
            if not any(same(box, shape) for shape in shapes.get("met5", [])):
                faults.append(f"supply {net}: met5 strap {box} is no pin shape")

    # Blockages
    whole = [0.0, 0.0, die[2] - die[0], die[3] - die[1]]
    for layer in BLOCKED:
        if not any(same(whole, box) for box in obstructions.get(layer, [])):
            faults.append(f"{layer} is not blocked over the whole block")
    for layer in sorted(set(obstructions) - set(BLOCKED)):
        faults.append(f"{layer} is blocked, which must stay free for the chip")

    for fault in faults[:20]:
        print(f"  {fault}")
    strap_count = sum(len(straps[net]) for net in SUPPLIES)
    if faults:
        print(f"FAIL check_lef: {len(faults)} faults in {args.lef}")
        sys.exit(1)
    print(f"PASS check_lef: {len(def_pins)} signal pins on their layers and places, "
          f"{strap_count} met5 straps as supply pins, {', '.join(BLOCKED)} blocked over "
          f"{whole[2]:.2f} x {whole[3]:.2f} um, nothing else blocked")


if __name__ == "__main__":
    main()
