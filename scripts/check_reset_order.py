#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_reset_order.py   Handshakes against the core reset's release
# ----------------------------------------------------------------------
"""Reads the reports of reset_order.tcl, one per mode and corner, and
requires every handshake that the core reset clears to lag the released
core reset, each against its own clk_cfg edge, by less than the limit, on
the layout and as the constraints bound it."""

import argparse
import re
import sys

RESET = re.compile(r"^reset (\S+) (\S+) arrival (-?[\d.]+) capture (-?[\d.]+) bound (-?[\d.]+)$")
HANDSHAKE = re.compile(r"^handshake (\S+) (\S+) arrival (-?[\d.]+) capture (-?[\d.]+) bound (-?[\d.]+) "
                       r"lag (-?[\d.]+) bound_lag (-?[\d.]+)$")
HEADER = re.compile(r"^mode (\S+) corner (\S+)$")


def read_report(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or not HEADER.match(lines[0]) or lines[-1] != "end":
        raise ValueError(f"{path}: no header or no end line")
    mode, corner = HEADER.match(lines[0]).groups()
    handshakes = []
    reset_seen = False
    for line in lines[1:-1]:
        if RESET.match(line):
            reset_seen = True
        elif HANDSHAKE.match(line):
            fields = HANDSHAKE.match(line).groups()
            handshakes.append((fields[0], float(fields[5]), float(fields[6])))
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    if not reset_seen or len(handshakes) != 8:
        raise ValueError(f"{path}: {len(handshakes)} handshakes, reset line {'found' if reset_seen else 'missing'}")
    return mode, corner, handshakes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    failures = []
    print(f"{'mode':<12} {'corner':<6} {'worst lag':>11} {'bound lag':>11}  handshake")
    for path in arguments.reports:
        try:
            mode, corner, handshakes = read_report(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        worst = max(handshakes, key=lambda item: item[1])
        worst_bound = max(handshakes, key=lambda item: item[2])
        print(f"{mode:<12} {corner:<6} {worst[1]:>11.1f} {worst_bound[2]:>11.1f}  {worst[0]}")
        for name, lag, bound_lag in handshakes:
            if lag >= arguments.limit_ps:
                failures.append(f"{mode} {corner}: {name} arrives {lag:.1f} ps later than the core reset on the layout")
            if bound_lag >= arguments.limit_ps:
                failures.append(f"{mode} {corner}: {name} may lag the core reset by {bound_lag:.1f} ps "
                                f"within its bound")
    for failure in failures:
        print(f"reset order: {failure}")
    if failures:
        print(f"reset order FAIL: {len(failures)} findings against {arguments.limit_ps:.1f} ps")
        return 1
    print(f"reset order PASS: every lag below {arguments.limit_ps:.1f} ps in {len(arguments.reports)} reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
