#!/usr/bin/env python3
"""Write race_sweep.txt: case 1d at every chip edge from three before the fall
of rx_rst_n to two after it, each at 19 placements of the fall in the rx_clk
period, in the format of cases.txt.

Usage: tests/cases/pairing/make_race_sweep.py
"""
from pathlib import Path

FALLS_PS = [1, 3500, 7000, 10500, 12600, 12700, 14000, 17500, 21000, 24500,
            28000, 32000, 38000, 44000, 50000, 56000, 60000, 64000, 65103]

lines = []
for chip in range(-3, 3):
    for fall in FALLS_PS:
        reset_edges = (chip + 4) * 3 % 18 + 3
        lines.append(f"s{chip}_{fall}|+pairing_case=1d +race_chip={chip} +race_fall={fall} "
                     f"+reset_edges={reset_edges}")

output = Path(__file__).resolve().parent / "race_sweep.txt"
output.write_text("\n".join(lines) + "\n")
