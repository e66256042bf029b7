#!/usr/bin/env python3
"""Port and clock figures of a sign-off run, for doc/integration.rst.

Reads sign-off's endpoint tables (timing/func/CORNER/sta.tsv) and prints, for
each group of ports that the integration notes list, the least setup slack at
ss and the least hold slack at ff, and for each clock the mean arrival at its
registers at every corner. An input's slack is the least of the paths that
start at it, an output's the least of those that end at it, as in
scripts/handoff_compare.py. A group with no figure, or a missing table, is an
error.
"""

import argparse
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
CLOCKS = ("clk_core", "clk_ctl", "rx_clk")

# (label, direction, pattern on the port name)
GROUPS = (
    ("rx_valid, rx_first, rx_field, rx_i, rx_q", "in", r"rx_(valid|first|field|i|q)(\[\d+\])?"),
    ("resp_tvalid, resp_tdata, resp_tlast", "in", r"resp_t(valid|data|last)(\[\d+\])?"),
    ("resp_tready", "out", r"resp_tready"),
    ("sym_tready", "in", r"sym_tready"),
    ("sym_tvalid, sym_tdata, sym_tlast, sym_tuser", "out", r"sym_t(valid|data|last|user)(\[\d+\])?"),
    ("axil_* inputs", "in", r"axil_\w+(\[\d+\])?"),
    ("axil_* outputs, irq", "out", r"(axil_\w+|irq)(\[\d+\])?"),
)


def read_table(path):
    """Return the ports with their direction, the slack rows and the sinks."""
    ports, slacks, sinks = {}, [], {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"port_figures: cannot read {path}: {error}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) > 2:
                ports[fields[1]] = fields[2]
            elif fields[0] == "slack" and len(fields) > 6:
                slacks.append((fields[2], float(fields[4]), fields[5], fields[6]))
            elif fields[0] == "sink" and len(fields) > 3:
                sinks.setdefault(fields[1], []).append(float(fields[3]))
    if not ports or not slacks or not sinks:
        sys.exit(f"port_figures: {path} lacks port, slack or sink lines")
    return ports, slacks, sinks


def least(slacks, ports, pattern, direction, kind):
    """Least slack of the group's ports for kind 'setup' or 'hold'."""
    regex = re.compile(pattern + r"$")
    names = {name for name, way in ports.items() if way == ("input" if direction == "in" else "output")
             and regex.match(name)}
    values = []
    for check, slack, end, start in slacks:
        if direction == "in" and check == kind and start in names:
            values.append(slack)
        if direction == "out" and check == f"output {kind}" and end in names:
            values.append(slack)
    return (min(values) if values else None), len(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_dir", help="sign-off's output folder, e.g. build/signoff/jd")
    args = parser.parse_args()
    tables = {corner: read_table(f"{args.signoff_dir}/timing/func/{corner}/sta.tsv") for corner in CORNERS}

    failed = False
    print(f"{'ports':45s} {'dir':4s} {'count':>5s} {'setup ss':>9s} {'hold ff':>9s}")
    for label, direction, pattern in GROUPS:
        setup, count = least(tables["ss_100C_1v60"][1], tables["ss_100C_1v60"][0], pattern, direction, "setup")
        hold, _ = least(tables["ff_n40C_1v95"][1], tables["ff_n40C_1v95"][0], pattern, direction, "hold")
        if count == 0 or setup is None or hold is None:
            failed = True
        text = [f"{value:9.3f}" if value is not None else "     none" for value in (setup, hold)]
        print(f"{label:45s} {direction:4s} {count:5d} {text[0]} {text[1]}")
    print()
    print(f"{'clock':10s} " + " ".join(f"{corner:>13s}" for corner in CORNERS))
    for clock in CLOCKS:
        means = []
        for corner in CORNERS:
            arrivals = tables[corner][2].get(clock)
            if not arrivals:
                failed = True
                means.append("         none")
            else:
                means.append(f"{sum(arrivals) / len(arrivals):10.3f} ns")
        print(f"{clock:10s} " + " ".join(means))
    if failed:
        sys.exit("port_figures: a group or clock has no figure")


if __name__ == "__main__":
    main()
