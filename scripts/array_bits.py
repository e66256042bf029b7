#!/usr/bin/env python3
"""List register arrays whose flops do not drive the bit of their own element.

Usage: scripts/array_bits.py RTL_FILE...

The RTL is read with read_slang and proc, as the RTL comparison reads it. A
register array with an asynchronous reset then becomes one vector, and an
unpacked one is laid out against its element order, so its bit names no
longer match the element names that synthesis gives the flops.
"""
import json
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

STUBS = """
(* blackbox *) module sky130_sram_2kbyte_1rw1r_32x512_8(input clk0, csb0, web0,
  input [3:0] wmask0, input [8:0] addr0, input [31:0] din0, output [31:0] dout0,
  input clk1, csb1, input [8:0] addr1, output [31:0] dout1); endmodule
(* blackbox *) module sky130_fd_sc_hd__sdlclkp_1(input CLK, GATE, SCE, output GCLK); endmodule
"""


def read_design(files, folder):
    stubs = folder / "stubs.v"
    stubs.write_text(STUBS)
    netlist = folder / "proc.json"
    include = Path(files[0]).parent
    script = (f"read_slang --top jd --single-unit --keep-hierarchy --compat=vcs --ignore-assertions -I{include} {' '.join(files)} {stubs}; "
              f"hierarchy -top jd; proc; write_json {netlist}")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return json.loads(netlist.read_text())


def misnamed(module):
    bit_names = {}
    for name, net in module["netnames"].items():
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            position = offset + (width - 1 - index if net.get("upto") else index)
            bit_names.setdefault(bit, (name, position))
    found = Counter()
    for cell_name, cell in module["cells"].items():
        match = re.match(r"\$driver\$(\w+)\[(\d+)\]", cell_name)
        if "dff" not in cell["type"] or not match:
            continue
        q = cell["connections"].get("Q", [])
        first = bit_names.get(q[0]) if q else None
        if first is None or first[0] != match.group(1):
            continue
        if first[1] // len(q) != int(match.group(2)):
            found[match.group(1)] += 1
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    with tempfile.TemporaryDirectory() as folder:
        design = read_design(sys.argv[1:], Path(folder))
    total = 0
    for module_name, module in sorted(design["modules"].items()):
        for array, count in sorted(misnamed(module).items()):
            print(f"{module_name.split('$')[0]:16} {array:24} {count:3} elements on another bit")
            total += count
    print(f"{total} flops drive a bit of another name")


if __name__ == "__main__":
    main()
