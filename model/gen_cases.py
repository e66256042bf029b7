#!/usr/bin/env python3
"""Write the testbench vectors in tests/cases/ from the slot model."""

import argparse
import os
import re
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jd_model as jd  # noqa: E402
import schedule  # noqa: E402
import schedule_r2  # noqa: E402
import td_signal as ts  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
DEFAULT_OUT = os.path.join(ROOT, "tests", "cases")
PACKAGE = os.path.join(ROOT, "rtl", "jd_pkg.sv")


@dataclass
class SlotPlan:
    seed: int
    depth: int = 4
    mask: int = 0xFFFF
    taps: int = 8
    zero_codes: tuple = ()
    scale: int = 0x02
    column_norm: float = 25000.0
    weak_codes: tuple = ()
    weak_gain: float = 1.0
    late: int = 0


CASES = {
    "workload": [SlotPlan(1001, taps=4), SlotPlan(1002, taps=8), SlotPlan(1003, taps=12),
                 SlotPlan(1004, taps=16), SlotPlan(1005, taps=2), SlotPlan(1006, taps=10)],
    "depths": [SlotPlan(2001, depth=1, taps=3), SlotPlan(2002, depth=2, taps=6),
               SlotPlan(2003, depth=3, taps=10)],
    "masks": [SlotPlan(3001, mask=0x5A3C, taps=5), SlotPlan(3002, mask=0x0100, taps=7),
              SlotPlan(3003, mask=0x0000, taps=6)],
    # Code 0's pivot is the first of every pass, so its zero response gets a
    # slot of its own after code 5's.
    "zeropivot": [SlotPlan(4001, taps=4, zero_codes=(5,)), SlotPlan(4002, taps=4, zero_codes=(0,))],
    # reset value of SCALE, so a run without register writes still matches
    "smallslot": [SlotPlan(5001, depth=1, mask=0x000F, taps=2, scale=0x33, column_norm=12000.0)],
    # the second slot runs at the register reset values
    "ctlreset": [SlotPlan(5001, depth=1, mask=0x000F, taps=2, scale=0x33, column_norm=12000.0),
                 SlotPlan(5101, depth=4, mask=0xFFFF, taps=6, scale=0x33, column_norm=12000.0)],
    # Code 3's response is cut to 0.5%, and then to 0.3%, which drives the
    # reciprocal, the back-substitution and the hyperbolic gain correction
    # into their clamps.
    "saturate": [SlotPlan(6002, taps=8, weak_codes=(3,), weak_gain=0.005),
                 SlotPlan(6001, taps=8, weak_codes=(3,), weak_gain=0.003)],
    # The second slot's response comes 12,000 cycles late, so the third slot
    # overruns the sample FIFO at every size from R = 2 to 4.
    "late_drop": [SlotPlan(7001, taps=6), SlotPlan(7002, taps=9, late=12000),
                  SlotPlan(7003, taps=14), SlotPlan(7004, taps=3)],
    # the early-response run of the replay schedule at depth 1
    "replay_d1": [SlotPlan(8001, depth=1, taps=4), SlotPlan(8002, depth=1, taps=8),
                  SlotPlan(8003, depth=1, taps=12), SlotPlan(8004, depth=1, taps=16),
                  SlotPlan(8005, depth=1, taps=2), SlotPlan(8006, depth=1, taps=10)],
}

# The testbench marks field 1's first chip 53 cycles after the rx port takes
# it and ends the response 3 cycles before mark plus deadline, so its
# responses come 50 cycles after the specification's deadline.
BENCH_DEADLINE_OFFSET = 50

# The model must drop the same slots with every late response this much
# earlier or later, so that a few cycles between model and RTL cannot move a drop.
LATE_MARGIN = 2000


def built_rot_cells():
    """ROT_CELLS as the RTL package sets it."""
    with open(PACKAGE) as handle:
        match = re.search(r"localparam int ROT_CELLS = (\d+);", handle.read())
    if not match:
        sys.exit(f"gen_cases.py: ROT_CELLS not found in {PACKAGE}")
    return int(match.group(1))


def slot_files(plan):
    # A slot with every code masked off still carries every code's data.
    slot = ts.make_slot(np.random.default_rng(plan.seed), taps=plan.taps, mask=plan.mask or 0xFFFF,
                        zero_codes=plan.zero_codes, scale=plan.scale,
                        column_norm=plan.column_norm)
    resp_words = slot.resp_words
    if plan.weak_codes:
        v_store = slot.v_store.copy()
        for code in plan.weak_codes:
            v_store[:, code] = np.round(v_store[:, code] * plan.weak_gain)
        resp_words = jd.response_words(v_store.real.astype(np.int64), v_store.imag.astype(np.int64))
    config = jd.SlotConfig(plan.depth, plan.mask, plan.scale)
    result = jd.run_slot(slot.x_re, slot.x_im, resp_words, config)

    cfg = (plan.mask << 16) | (plan.scale << 8) | (plan.depth - 1)
    chips = [((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF)
             for field_index in range(jd.FIELDS)
             for i, q in zip(slot.x_re[field_index], slot.x_im[field_index])]
    expect = [(tlast << 48) | (tuser << 32) | tdata for tdata, tuser, tlast in result.symbols]
    return cfg, chips, resp_words, expect, result.zero_pivot


def write_hex(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def write_case(out_dir, name, plans):
    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    cfgs, chips, resp, expect, pivots = [], [], [], [], []
    for plan in plans:
        cfg, slot_chips, slot_resp, slot_expect, pivot = slot_files(plan)
        cfgs.append(cfg)
        chips += slot_chips
        resp += slot_resp
        expect += slot_expect
        pivots.append(pivot)

    write_hex(os.path.join(folder, "n.hex"), [len(plans)], 8)
    write_hex(os.path.join(folder, "cfg.hex"), cfgs, 8)
    write_hex(os.path.join(folder, "chips.hex"), chips, 6)
    write_hex(os.path.join(folder, "resp.hex"), resp, 8)
    write_hex(os.path.join(folder, "expect.hex"), expect, 16)
    write_hex(os.path.join(folder, "pivot.hex"), pivots, 4)
    if any(plan.late for plan in plans):
        write_hex(os.path.join(folder, "late.hex"), late_words(plans), 8)


def model_drops(timing, lateness):
    late = [cycles + BENCH_DEADLINE_OFFSET for cycles in lateness]
    slots, _ = schedule_r2.run_slots("replay-follow", timing, len(late), late=late)
    return [slot.dropped for slot in slots]


def late_words(plans, cells=None):
    """Each slot's lateness with bit 16 set where the schedule model drops the slot."""
    timing = schedule.Timing(cells=cells or built_rot_cells())
    lateness = [plan.late for plan in plans]
    drops = model_drops(timing, lateness)
    for shift in (-LATE_MARGIN, LATE_MARGIN):
        moved = [cycles + shift if cycles else 0 for cycles in lateness]
        if model_drops(timing, moved) != drops:
            raise ValueError(f"at R = {timing.cells} the drops change within {LATE_MARGIN} cycles "
                             f"of the lateness {lateness}")
    return [(int(drop) << 16) | plan.late for plan, drop in zip(plans, drops)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        write_case(args.out, name, CASES[name])
        print(f"{name}: {len(CASES[name])} slots")


if __name__ == "__main__":
    main()
