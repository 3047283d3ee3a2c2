# ----------------------------------------------------------------------
# eco_splice.py   Changed nets' wiring spliced into the patched DEF
# ----------------------------------------------------------------------
"""Usage: eco_splice.py PATCHED.def ROUTED.def NETS OUT.def

Every net named in NETS takes its entry from ROUTED.def; every other line of
PATCHED.def is kept as it is. A net missing from either NETS section fails."""

import re
import sys


def net_entries(lines):
    """Start and end line of each entry in the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if inside and line.startswith("END NETS"):
            return entries
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            start = number
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number)
            start = None
    raise SystemExit("eco splice: no complete NETS section")


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    patched_path, routed_path, nets_path, out_path = sys.argv[1:]
    patched = open(patched_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    changed = [name for name in open(nets_path).read().split() if name]
    if not changed:
        raise SystemExit("eco splice: no changed nets")

    # DEF escapes brackets in names
    def def_name(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    replacements = {}
    for name in changed:
        key = def_name(name)
        if key not in patched_entries or key not in routed_entries:
            raise SystemExit(f"eco splice: net {name} missing from a NETS section")
        start, end = routed_entries[key]
        text = routed[start:end + 1]
        if not any("ROUTED" in line for line in text):
            raise SystemExit(f"eco splice: net {name} has no wiring in {routed_path}")
        replacements[patched_entries[key][0]] = (patched_entries[key][1], text)

    out = []
    number = 0
    while number < len(patched):
        if number in replacements:
            end, text = replacements[number]
            out.extend(text)
            number = end + 1
        else:
            out.append(patched[number])
            number += 1
    with open(out_path, "w") as file:
        file.writelines(out)
    print(f"eco splice: {len(changed)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()
