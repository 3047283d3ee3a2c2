#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_summary.py   Hold buffers by endpoint kind, scene, clock pair
# ----------------------------------------------------------------------

import argparse
import collections
import sys


def read_rows(paths):
    """{head: (buffers, area)} and {head: [(slack, mode, corner, from, to, sink, kind, start)]}."""
    chains = {}
    paths_of = collections.defaultdict(list)
    for path in paths:
        mode = None
        count = None
        with open(path) as table:
            for number, line in enumerate(table, 1):
                if line.startswith("# mode "):
                    mode = line.split()[2]
                    continue
                if line.startswith("# end "):
                    count = int(line.split()[2])
                    continue
                if line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) != 10 or mode is None:
                    sys.exit(f"hold summary: {path}:{number}: unparsed line")
                head, buffers, area, sink, kind, corner, slack, source, end, start = fields
                chains[head] = (int(buffers), float(area))
                if slack != "none":
                    paths_of[head].append((float(slack), mode, corner, source, end, sink, f"{kind}/{start}"))
        if count is None:
            sys.exit(f"hold summary: {path}: truncated")
    return chains, paths_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="hold_buffers.tcl table of each mode")
    args = parser.parse_args()
    chains, paths_of = read_rows(args.tables)

    # Each chain is charged to the scene and clock pair of its worst path.
    kinds = collections.defaultdict(lambda: [0, 0, 0.0])
    scenes = collections.Counter()
    pairs = collections.Counter()
    slacks = collections.defaultdict(collections.Counter)
    for head, (buffers, area) in chains.items():
        if paths_of[head]:
            slack, mode, corner, start, end, sink, kind = min(paths_of[head])
            band = f"{min(int(slack // 10) * 10, 50):>3d}"
        else:
            mode, corner, start, end, kind, band = "-", "-", "-", "-", "untimed", "  -"
        kinds[kind][0] += 1
        kinds[kind][1] += buffers
        kinds[kind][2] += area
        scenes[(mode, corner)] += buffers
        pairs[(kind, start, end)] += buffers
        slacks[kind][band] += buffers

    total = sum(value[1] for value in kinds.values())
    print(f"{'endpoint/start':16} {'chains':>7} {'buffers':>8} {'area um2':>9}")
    for kind, (count, buffers, area) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        print(f"{kind:16} {count:7d} {buffers:8d} {area:9.1f}")
    print(f"{'all':16} {len(chains):7d} {total:8d} {sum(v[2] for v in kinds.values()):9.1f}")
    print()
    print(f"{'mode':11} {'corner':6} {'buffers':>8}")
    for (mode, corner), buffers in sorted(scenes.items()):
        print(f"{mode:11} {corner:6} {buffers:8d}")
    print()
    print(f"{'endpoint/start':16} {'from':9} {'to':9} {'buffers':>8}")
    for (kind, start, end), buffers in pairs.most_common():
        print(f"{kind:16} {start:9} {end:9} {buffers:8d}")
    print()
    print("buffers by final hold slack of the chain (ps, lower edge of a 10 ps band)")
    for kind, bands in sorted(slacks.items()):
        print(f"{kind:16} " + "  ".join(f"{band}: {count}" for band, count in sorted(bands.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
