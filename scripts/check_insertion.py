#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_insertion.py   Core and transmit insertion delay, rate match
# ----------------------------------------------------------------------

import argparse
import itertools
import statistics
import sys

from arrivals import TableError, read_table

CORE_LIMIT_PS = 350.0
MATCH_LIMIT_PS = 25.0
TX_LIMIT_PS = 350.0

# Core clock of each case; the speed grade runs the same tree as rate_a
CASES = {"rate_a": "clk_a", "rate_a_fast": "clk_a", "rate_b": "clk_b"}


def tree_flops(rows, clock):
    return [row["latency_ps"] for row in rows
            if row["clock"] == clock and row["kind"] == "flop" and row["group"] == "tree"]


def unmeasured(values):
    return sum(1 for value in values if value is None)


def main():
    parser = argparse.ArgumentParser()
    for case in CASES:
        parser.add_argument(f"--{case.replace('_', '-')}", dest=case, help=f"arrival table of {case}")
    args = parser.parse_args()

    # one table of each case, each of its own mode
    tables = {}
    try:
        for case in CASES:
            path = getattr(args, case)
            if path is None:
                print(f"insertion FAIL: no arrival table of {case}")
                return 1
            header, rows = read_table(path)
            if header["mode"] != case:
                print(f"insertion FAIL: {path} is a table of {header['mode']}, given as {case}")
                return 1
            tables[case] = (header, rows)
    except TableError as error:
        print(f"insertion FAIL: {error}")
        return 1

    # core flops in each case, transmit flops in all
    for case, (_, rows) in tables.items():
        unclocked = [row["pin"] for row in rows if row["clock"] == "none"]
        if unclocked:
            print(f"insertion FAIL: {case}: {len(unclocked)} registers reached by no clock, first {unclocked[0]}")
            return 1

    core = {case: tree_flops(tables[case][1], clock) for case, clock in CASES.items()}
    transmit = {case: tree_flops(tables[case][1], "clk_tx") for case in CASES}
    for case in CASES:
        for clock, values in ((CASES[case], core[case]), ("clk_tx", transmit[case])):
            if not values:
                print(f"insertion FAIL: no flop reached through the tree by {clock} in {case}")
                return 1
            if unmeasured(values):
                print(f"insertion FAIL: {unmeasured(values)} flops on {clock} in {case} "
                      f"without an arrival of their active edge")
                return 1
    if len({len(values) for values in core.values()}) != 1:
        counts = ", ".join(f"{len(values)} on {CASES[case]} in {case}" for case, values in core.items())
        print(f"insertion FAIL: core flops differ between the cases: {counts}")
        return 1

    # figures
    header_a = tables["rate_a"][0]
    print(f"layout {header_a['layout']}, {header_a['parasitics']}, SS, late derates")
    print(f"{'case':12} {'clock':8} {'flops':>6} {'mean ps':>9} {'latest ps':>10} {'limit ps':>9}")
    latest = {case: max(values) for case, values in core.items()}
    mean = {case: statistics.fmean(values) for case, values in core.items()}
    for case, values in core.items():
        print(f"{case:12} {CASES[case]:8} {len(values):6d} {mean[case]:9.1f} {latest[case]:10.1f} {CORE_LIMIT_PS:9.0f}")
    for case, values in transmit.items():
        print(f"{case:12} {'clk_tx':8} {len(values):6d} {statistics.fmean(values):9.1f} {max(values):10.1f} "
              f"{TX_LIMIT_PS:9.0f}")
    tx_latest = max(max(values) for values in transmit.values())

    # The rate match is the widest gap between any two cases, in mean and in latest arrival.
    match_mean = max(abs(mean[one] - mean[other]) for one, other in itertools.combinations(CASES, 2))
    match_latest = max(abs(latest[one] - latest[other]) for one, other in itertools.combinations(CASES, 2))
    print(f"rate match, mean {match_mean:.1f} ps, latest {match_latest:.1f} ps, limit {MATCH_LIMIT_PS:.0f} ps")

    # verdict
    misses = [f"{CASES[case]} in {case} latest {value:.1f} ps"
              for case, value in latest.items() if value > CORE_LIMIT_PS]
    if max(match_mean, match_latest) > MATCH_LIMIT_PS:
        misses.append(f"rate match {max(match_mean, match_latest):.1f} ps")
    if tx_latest > TX_LIMIT_PS:
        misses.append(f"clk_tx latest {tx_latest:.1f} ps")
    figure = (f"clk_a {latest['rate_a']:.1f}/{mean['rate_a']:.1f} ps, "
              f"clk_a at rate_a_fast {latest['rate_a_fast']:.1f}/{mean['rate_a_fast']:.1f} ps, "
              f"clk_b {latest['rate_b']:.1f}/{mean['rate_b']:.1f} ps "
              f"(latest/mean, limit {CORE_LIMIT_PS:.0f}), match {max(match_mean, match_latest):.1f} ps "
              f"(limit {MATCH_LIMIT_PS:.0f}), clk_tx {tx_latest:.1f} ps (limit {TX_LIMIT_PS:.0f})")
    if misses:
        print(f"insertion FAIL: {figure}; over: {', '.join(misses)}")
        return 1
    print(f"insertion PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
