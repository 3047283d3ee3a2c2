#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_summary.py   Hold cells by scene, clock pair, endpoint, sender
# ----------------------------------------------------------------------

import argparse
import collections
import re
import sys

FIELDS = 12


def read_rows(paths):
    """{head: (cells, area)} and {head: [(slack, mode, corner, from, to, sink, kind, start, startpoint, endpoint)]}."""
    chains = {}
    paths_of = collections.defaultdict(list)
    totals = None
    for path in paths:
        mode = None
        count = None
        with open(path) as table:
            for number, line in enumerate(table, 1):
                if line.startswith("# mode "):
                    mode = line.split()[2]
                    continue
                if line.startswith("# end "):
                    words = line.split()
                    count = int(words[2])
                    totals = (int(words[4]), int(words[6]))
                    continue
                if line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) != FIELDS or mode is None:
                    sys.exit(f"hold summary: {path}:{number}: unparsed line")
                head, cells, area, sink, kind, corner, slack, source, end, start, startpoint, endpoint = fields
                chains[head] = (int(cells), float(area))
                if slack != "none":
                    paths_of[head].append((float(slack), mode, corner, source, end, sink, kind, start, startpoint, endpoint))
        if count is None:
            sys.exit(f"hold summary: {path}: truncated")
    return chains, paths_of, totals


def group(name, start):
    """Sending or receiving group of a pin or port: the first levels of its name, channels folded."""
    if start == "port":
        return "port " + re.sub(r"\[\d+\]$", "", name)
    parts = re.sub(r"\\", "", name).replace("/", ".").split(".")
    levels = 2 if parts[0] in ("u_regs",) or re.match(r"u_ch\d", parts[0]) else 1
    text = ".".join(parts[:levels]) if len(parts) > levels else parts[0]
    text = re.sub(r"\[\d+\]", "[c]", text)
    return re.sub(r"^(u_ch|u_ctrl|u_gate)\d", r"\1c", text)


def table(title, counter, width):
    print(title)
    for key, cells in counter.most_common():
        print("  " + "  ".join(f"{part:<{size}}" for part, size in zip(key, width)) + f"  {cells:6d}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="hold_buffers.tcl table of each mode")
    args = parser.parse_args()
    chains, paths_of, (cells_all, delay_cells) = read_rows(args.tables)

    # Each chain is charged to the scene, clock pair and groups of its worst path.
    kinds = collections.defaultdict(lambda: [0, 0, 0.0])
    scenes = collections.Counter()
    pairs = collections.Counter()
    senders = collections.Counter()
    slacks = collections.defaultdict(collections.Counter)
    for head, (cells, area) in chains.items():
        if paths_of[head]:
            slack, mode, corner, source, end, sink, kind, start, startpoint, endpoint = min(paths_of[head])
            band = f"{min(int(slack // 10) * 10, 50):>3d}"
            receiver = group(endpoint, "port" if "/" not in endpoint else "register")
            sender = group(startpoint, start)
        else:
            mode, corner, source, end, kind, start, band = "-", "-", "-", "-", "untimed", "-", "  -"
            receiver = sender = "-"
        kinds[(kind, start)][0] += 1
        kinds[(kind, start)][1] += cells
        kinds[(kind, start)][2] += area
        scenes[(mode, corner)] += cells
        pairs[(mode, corner, source, end, kind)] += cells
        senders[(mode, sender, receiver, kind)] += cells
        slacks[kind][band] += cells

    total = sum(value[1] for value in kinds.values())
    if total != cells_all:
        sys.exit(f"hold summary: the chains hold {total} cells, the layout {cells_all}")
    print(f"hold cells: {cells_all}, of which {delay_cells} delay cells and {cells_all - delay_cells} buffers")
    print()
    print(f"{'endpoint':9} {'start':9} {'chains':>7} {'cells':>7} {'area um2':>9}")
    for (kind, start), (count, cells, area) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        print(f"{kind:9} {start:9} {count:7d} {cells:7d} {area:9.1f}")
    print(f"{'all':19} {len(chains):7d} {total:7d} {sum(v[2] for v in kinds.values()):9.1f}")
    print()
    table("cells by binding mode and corner", scenes, (12, 6))
    table("cells by mode, corner, clock pair and endpoint", pairs, (12, 6, 9, 9, 8))
    table("cells by mode, sending group, receiving group and endpoint", senders, (12, 30, 30, 8))
    print("cells by final hold slack of the chain (ps, lower edge of a 10 ps band)")
    for kind, bands in sorted(slacks.items()):
        print(f"  {kind:9} " + "  ".join(f"{band}: {count}" for band, count in sorted(bands.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
