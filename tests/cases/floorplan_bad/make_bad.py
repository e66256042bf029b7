#!/usr/bin/env python3
"""Bad floorplans for check_floorplan.py, made from a good placed DEF."""

import re
import sys

good_def, out_dir = sys.argv[1], sys.argv[2]
text = open(good_def).read()

# u_gen_a left unturned
rotated, count = re.subn(r"(- \S*u_gen_a\S*u_macro sky130_sram_2kbyte_1rw1r_32x512_8"
                         r".*?\( -?\d+ -?\d+ \) )\S+", r"\1N", text, count=1, flags=re.S)
assert count == 1, "u_gen_a not found"
open(f"{out_dir}/macro_unturned.def", "w").write(rotated)

# a soft-symbol pin moved to the west edge
pattern = r"(- sym_tdata\[0\] .*?PLACED \( )(-?\d+) (-?\d+)( \) )\S+"
moved, count = re.subn(pattern, r"\g<1>0 \3\4W", text, count=1, flags=re.S)
assert count == 1, "sym_tdata[0] not found"
open(f"{out_dir}/pin_west.def", "w").write(moved)

# rx_clk on the west edge, at rx_valid's place
valid = re.search(r"- rx_valid .*?PLACED \( (-?\d+) (-?\d+) \) (\S+)", text, flags=re.S)
assert valid, "rx_valid not found"
pattern = r"(- rx_clk .*?PLACED \( )-?\d+ -?\d+( \) )\S+"
moved, count = re.subn(pattern, rf"\g<1>{valid[1]} {int(valid[2]) + 2000}\g<2>{valid[3]}",
                       text, count=1, flags=re.S)
assert count == 1, "rx_clk not found"
open(f"{out_dir}/rx_clk_west.def", "w").write(moved)
