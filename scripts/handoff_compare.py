#!/usr/bin/env python3
"""Compare the port figures of the hand-off views with sign-off's own."""

import argparse
import csv
import sys

SLACK_TOLERANCE_NS = 0.02
CAPACITANCE_TOLERANCE_PF = 0.0005

# Sign-off's table keeps only the worst path of each endpoint. resp_tvalid's
# worst hold path ends at u_resp_in.m_csb, whose own worst hold path starts at
# a register, so the table has no figure for it.
NOT_COMPARED = {
    ("resp_tvalid", "hold_slack_ns"): "its worst endpoint's worst path starts elsewhere",
}


def read_figures(path):
    with open(path) as handle:
        return {(row["port"], row["figure"]): row["value"] for row in csv.DictReader(handle, delimiter="\t")}


def signoff_slacks(path):
    """Least slack of each input as a start point and each output as an end point."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            check, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
            key = {
                "setup": (start, "setup_slack_ns"),
                "hold": (start, "hold_slack_ns"),
                "output setup": (end, "setup_slack_ns"),
                "output hold": (end, "hold_slack_ns"),
            }.get(check)
            if key:
                slacks[key] = min(slacks.get(key, slack), slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check-dir", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--name", default="", help="prefix of the test top's figures, for a trial view")
    parser.add_argument("corners", nargs="+", help="ss, tt or ff")
    args = parser.parse_args()

    names = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
    rows = []
    misses = 0
    missing = 0
    compared = 0
    for corner in args.corners:
        view = read_figures(f"{args.check_dir}/{args.name or corner}_top.tsv")
        block = read_figures(f"{args.check_dir}/{corner}_block.tsv")
        signoff = signoff_slacks(f"{args.signoff_dir}/timing/func/{names[corner]}/sta.tsv")

        for (port, figure), value in view.items():
            if figure == "capacitance_pf":
                reference, source, tolerance = block.get((port, figure)), "block SPEF", CAPACITANCE_TOLERANCE_PF
            else:
                reference, source, tolerance = signoff.get((port, figure)), "sign-off", SLACK_TOLERANCE_NS
            reason = NOT_COMPARED.get((port, figure))
            if reason is None and (reference is None or value == ""):
                reason = "no figure"
            if reason:
                rows.append((names[corner], port, figure, value, reference, source, None, f"not compared: {reason}"))
                if reason == "no figure":
                    misses += 1
                    missing += 1
                continue
            difference = float(value) - float(reference)
            verdict = "ok" if abs(difference) <= tolerance else "OVER"
            misses += verdict != "ok"
            compared += 1
            rows.append((names[corner], port, figure, value, reference, source, difference, verdict))

    print(f"{'corner':<13} {'port':<14} {'figure':<15} {'view':>10} {'reference':>10} {'from':<11} {'diff':>8}  verdict")
    for corner, port, figure, value, reference, source, difference, verdict in rows:
        # capacitance shown in fF
        scale = 1000 if figure == "capacitance_pf" else 1
        figure = "capacitance_ff" if scale == 1000 else figure
        value = f"{float(value) * scale:.4f}" if value not in ("", None) else "-"
        reference = f"{float(reference) * scale:.4f}" if reference is not None else "-"
        difference = f"{difference * scale:+.4f}" if difference is not None else ""
        print(f"{corner:<13} {port:<14} {figure:<15} {value:>10} {reference:>10} {source:<11} {difference:>8}  {verdict}")

    if misses:
        print(f"FAIL handoff_check: {misses} figures over {SLACK_TOLERANCE_NS} ns or "
              f"{CAPACITANCE_TOLERANCE_PF * 1000} fF, or missing, of {compared + missing}")
        sys.exit(1)
    print(f"PASS handoff_check: {compared} figures within {SLACK_TOLERANCE_NS} ns and "
          f"{CAPACITANCE_TOLERANCE_PF * 1000} fF at {len(args.corners)} corners")


if __name__ == "__main__":
    main()
