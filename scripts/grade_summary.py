#!/usr/bin/env python3
# ----------------------------------------------------------------------
# grade_summary.py   Failing endpoints by class, from grade_paths.tcl
# ----------------------------------------------------------------------

import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="endpoint tables of grade_paths.tcl")
    parser.add_argument("--check", default="setup", choices=("setup", "hold"))
    parser.add_argument("--near-ps", type=float, default=0.0, help="also count endpoints under this slack")
    args = parser.parse_args()

    for path in args.tables:
        rows = []
        totals = {}
        with open(path) as table:
            lines = table.read().splitlines()
        if not lines or not lines[0].startswith("# "):
            print(f"grade summary: {path}: no header")
            return 1
        for line in lines[1:]:
            if line.startswith("check\t"):
                continue
            if line.startswith("# "):
                fields = line.split()
                if len(fields) != 6 or fields[2] != "worst" or fields[4] != "tns":
                    print(f"grade summary: {path}: unparsed line: {line}")
                    return 1
                totals[fields[1]] = (float(fields[3]), float(fields[5]))
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                print(f"grade summary: {path}: unparsed line: {line}")
                return 1
            rows.append((fields[0], fields[1], float(fields[2])))
        if set(totals) != {"setup", "hold"}:
            print(f"grade summary: {path}: totals missing")
            return 1

        print(lines[0][2:])
        worst, tns = totals[args.check]
        print(f"{args.check}: worst {worst:.2f} ps, total negative {tns:.2f} ps")
        classes = collections.defaultdict(list)
        for check, name, slack in rows:
            if check == args.check:
                classes[name].append(slack)
        print(f"{'class':28s} {'failing':>8s} {'worst ps':>9s} {'tns ps':>10s} {'under ' + str(args.near_ps):>10s}")
        for name, slacks in sorted(classes.items(), key=lambda item: min(item[1])):
            failing = [slack for slack in slacks if slack < 0]
            near = [slack for slack in slacks if slack < args.near_ps]
            print(f"{name:28s} {len(failing):8d} {min(slacks):9.2f} {sum(failing):10.2f} {len(near):10d}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
