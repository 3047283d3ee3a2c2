#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_insertion.py   Core and transmit insertion delay, rate match
# ----------------------------------------------------------------------

import argparse
import statistics
import sys

from arrivals import TableError, read_table

CORE_LIMIT_PS = 350.0
MATCH_LIMIT_PS = 25.0
TX_LIMIT_PS = 350.0


def tree_flops(rows, clock):
    return [row["latency_ps"] for row in rows
            if row["clock"] == clock and row["kind"] == "flop" and row["group"] == "tree"]


def unmeasured(values):
    return sum(1 for value in values if value is None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rate-a", required=True, help="arrival table of rate_a")
    parser.add_argument("--rate-b", required=True, help="arrival table of rate_b")
    args = parser.parse_args()

    try:
        header_a, rows_a = read_table(args.rate_a)
        header_b, rows_b = read_table(args.rate_b)
    except TableError as error:
        print(f"insertion FAIL: {error}")
        return 1

    # core flops in each rate, transmit flops in both
    for header, rows in ((header_a, rows_a), (header_b, rows_b)):
        unclocked = [row["pin"] for row in rows if row["clock"] == "none"]
        if unclocked:
            print(f"insertion FAIL: {header['mode']}: {len(unclocked)} registers reached by no clock, first {unclocked[0]}")
            return 1

    core = {"clk_a": tree_flops(rows_a, "clk_a"), "clk_b": tree_flops(rows_b, "clk_b")}
    transmit = tree_flops(rows_a, "clk_tx") + tree_flops(rows_b, "clk_tx")
    for name, values in list(core.items()) + [("clk_tx", transmit)]:
        if not values:
            print(f"insertion FAIL: no flop reached through the tree by {name}")
            return 1
        if unmeasured(values):
            print(f"insertion FAIL: {unmeasured(values)} flops on {name} without an arrival of their active edge")
            return 1
    if len(core["clk_a"]) != len(core["clk_b"]):
        print(f"insertion FAIL: {len(core['clk_a'])} core flops on clk_a, {len(core['clk_b'])} on clk_b")
        return 1

    # figures
    print(f"layout {header_a['layout']}, {header_a['parasitics']}, SS, late derates")
    print(f"{'clock':8} {'flops':>6} {'mean ps':>9} {'latest ps':>10} {'limit ps':>9}")
    latest = {}
    mean = {}
    for name, values in core.items():
        latest[name] = max(values)
        mean[name] = statistics.fmean(values)
        print(f"{name:8} {len(values):6d} {mean[name]:9.1f} {latest[name]:10.1f} {CORE_LIMIT_PS:9.0f}")
    tx_latest = max(transmit)
    print(f"{'clk_tx':8} {len(transmit) // 2:6d} {statistics.fmean(transmit):9.1f} {tx_latest:10.1f} {TX_LIMIT_PS:9.0f}")
    match_mean = abs(mean["clk_a"] - mean["clk_b"])
    match_latest = abs(latest["clk_a"] - latest["clk_b"])
    print(f"rate match, mean {match_mean:.1f} ps, latest {match_latest:.1f} ps, limit {MATCH_LIMIT_PS:.0f} ps")

    # verdict
    misses = [f"{name} latest {value:.1f} ps" for name, value in latest.items() if value > CORE_LIMIT_PS]
    if max(match_mean, match_latest) > MATCH_LIMIT_PS:
        misses.append(f"rate match {max(match_mean, match_latest):.1f} ps")
    if tx_latest > TX_LIMIT_PS:
        misses.append(f"clk_tx latest {tx_latest:.1f} ps")
    figure = (f"clk_a {latest['clk_a']:.1f}/{mean['clk_a']:.1f} ps, clk_b {latest['clk_b']:.1f}/{mean['clk_b']:.1f} ps "
              f"(latest/mean, limit {CORE_LIMIT_PS:.0f}), match {max(match_mean, match_latest):.1f} ps "
              f"(limit {MATCH_LIMIT_PS:.0f}), clk_tx {tx_latest:.1f} ps (limit {TX_LIMIT_PS:.0f})")
    if misses:
        print(f"insertion FAIL: {figure}; over: {', '.join(misses)}")
        return 1
    print(f"insertion PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
