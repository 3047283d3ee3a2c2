#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_lengths.py   Chain lengths of the scan report, for the testbench
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

CHAINS = 16
LONGEST = 700
ROW = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="scan_chains.rpt of the layout")
    parser.add_argument("--out", required=True, help="one hex length a line, chain 0 first")
    args = parser.parse_args()

    path = pathlib.Path(args.report)
    if not path.is_file():
        print(f"scan FAIL: {path}: missing")
        return 1
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "group", "length"]:
        print(f"scan FAIL: {path}: no chain table")
        return 1

    lengths = {}
    for number, line in enumerate(lines[1:], 2):
        match = ROW.match(line.strip())
        if not match:
            print(f"scan FAIL: {path}:{number}: unparsed line: {line}")
            return 1
        chain, length = int(match.group(1)), int(match.group(3))
        if chain in lengths:
            print(f"scan FAIL: {path}:{number}: chain {chain} listed twice")
            return 1
        if length > LONGEST:
            print(f"scan FAIL: {path}:{number}: chain {chain} holds {length} flops, more than {LONGEST}")
            return 1
        lengths[chain] = length
    if sorted(lengths) != list(range(CHAINS)):
        print(f"scan FAIL: {path}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
        return 1

    pathlib.Path(args.out).write_text("".join(f"{lengths[chain]:x}\n" for chain in range(CHAINS)))
    print(f"scan_lengths: {CHAINS} chains, {sum(lengths.values())} flops, longest {max(lengths.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
