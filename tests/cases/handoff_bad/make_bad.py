#!/usr/bin/env python3
"""Make bad hand-off views from good ones: a Liberty whose setup arc of
sym_tready is 0.2 ns longer, and an abstract with met5 blocked and the
sym_tvalid pin moved 1 um north."""

import argparse
import re
from pathlib import Path

SHIFT_NS = 0.2


def bad_liberty(text):
    lines = text.split("\n")
    in_pin = in_setup = False
    changed = 0
    for index, line in enumerate(lines):
        if re.match(r'\s*pin\("sym_tready"\)', line):
            in_pin = True
        elif in_pin and re.match(r'\s*pin\(', line):
            break
        elif in_pin and "timing_type" in line:
            in_setup = "setup_rising" in line
        elif in_setup and ("values(" in line or line.startswith(' "')):
            lines[index] = re.sub(r"-?\d+\.\d+", lambda m: f"{float(m.group()) + SHIFT_NS:.5f}", line)
            changed += 1
    if not changed:
        raise SystemExit("make_bad: no setup arc of sym_tready found")
    return "\n".join(lines)


def bad_abstract(text):
    text = re.sub(r"(  PIN sym_tvalid\n(?:.*\n)*?\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)",
                  lambda m: f"{m.group(1)}{m.group(2)} {float(m.group(3)) + 1:g} {m.group(4)} {float(m.group(5)) + 1:g}",
                  text, count=1)
    size = re.search(r"SIZE (\S+) BY (\S+)", text)
    return text.replace("  OBS\n", f"  OBS\n    LAYER met5 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / Path(args.lib).name).write_text(bad_liberty(Path(args.lib).read_text()))
    (out / Path(args.lef).name).write_text(bad_abstract(Path(args.lef).read_text()))


if __name__ == "__main__":
    main()
