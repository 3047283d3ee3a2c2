#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_skew.py   Clock skew per domain in every mode
# ----------------------------------------------------------------------

import argparse
import sys

from arrivals import TableError, read_table

SKEW_LIMIT_PS = 80.0
MODES = ("rate_a", "rate_a_fast", "rate_b", "scan_shift", "scan_capture")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="arrival table of each mode")
    args = parser.parse_args()

    # Every register behind a tree root (mux output, test mux) is one domain of its clock, so
    # clk_scan in scan_shift spans the core, transmit and configuration trees. The clock mux's
    # own flops sit on the clock pins ahead of the trees and form a domain of their own.
    domains = {}
    layouts = set()
    pins = {}
    try:
        for path in args.tables:
            header, rows = read_table(path)
            layouts.add(f"{header['layout']}, {header['parasitics']}")
            pins[header["mode"]] = {row["pin"] for row in rows}
            for row in rows:
                domains.setdefault((header["mode"], row["clock"], row["group"]), []).append(row)
    except TableError as error:
        print(f"skew FAIL: {error}")
        return 1

    modes = {mode for mode, _, _ in domains}
    if modes != set(MODES) or len(args.tables) != len(MODES):
        print(f"skew FAIL: tables of {sorted(modes)}, the modes are {list(MODES)}")
        return 1
    # Every mode must list the same registers, so that none drops out of a mode unseen.
    registers = set().union(*pins.values())
    absent = {mode: registers - listed for mode, listed in pins.items() if registers - listed}
    if absent:
        mode, names = sorted(absent.items())[0]
        print(f"skew FAIL: {sum(map(len, absent.values()))} registers absent from a mode's table, "
              f"first: {mode} {sorted(names)[0]}")
        return 1
    if ("scan_shift", "clk_scan", "tree") not in domains:
        print("skew FAIL: clk_scan reaches no register in scan_shift")
        return 1

    # figures
    print(f"layout {' / '.join(sorted(layouts))}, SS, late derates")
    print(f"{'mode':12} {'clock':9} {'domain':7} {'sinks':>6} {'min ps':>8} {'max ps':>8} {'skew ps':>8}")
    worst = None
    missing = []
    for key in sorted(domains, key=lambda key: (MODES.index(key[0]), key[1], key[2])):
        values = [row["latency_ps"] for row in domains[key] if row["latency_ps"] is not None]
        missing += [f"{key[0]} {row['pin']}" for row in domains[key] if row["latency_ps"] is None]
        if not values:
            print(f"{key[0]:12} {key[1]:9} {key[2]:7} {0:6d}  no arrival")
            continue
        skew = max(values) - min(values)
        print(f"{key[0]:12} {key[1]:9} {key[2]:7} {len(values):6d} {min(values):8.1f} {max(values):8.1f} {skew:8.1f}")
        if worst is None or skew > worst[0]:
            worst = (skew, key)
    if missing:
        print(f"{len(missing)} registers without an arrival of their active edge, first: {missing[0]}")

    # verdict
    skew, (mode, clock, group) = worst
    figure = (f"worst {skew:.1f} ps ({mode} {clock} {group}), limit {SKEW_LIMIT_PS:.0f} ps, "
              f"{len(domains)} domains, {len(registers)} registers in each mode")
    if missing:
        figure += f", {len(missing)} registers unmeasured"
    if skew > SKEW_LIMIT_PS or missing:
        print(f"skew FAIL: {figure}")
        return 1
    print(f"skew PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
